# vmac: before the final report

# The platform gives M8 and M9 no resistance, and the power grid's top straps run there, so
# the flow's drop analysis would stop (PSM-0021). Give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
