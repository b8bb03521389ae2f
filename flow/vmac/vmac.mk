# Top flow

# Run ORFS on the top, on the hand-off views that the slice flow writes
VMAC_SLICE_VIEWS ?= $(SLICE_VIEWS)
VMAC_RESULTS = build/flow/vmac/results/asap7/vmac/base
vmac_make = $(call flow_make,vmac) VMAC_SLICE_VIEWS=$(VMAC_SLICE_VIEWS)

.PHONY: vmac-synth vmac-floorplan vmac-place vmac-cts vmac-grt vmac-grt-guides vmac-route vmac-eco vmac-eco-physical vmac-port-net-names vmac-final vmac-check vmac-timing vmac-congestion vmac-cuts vmac-image vmac-image-routed vmac-bumps views views-check vmac-clean

# Synthesise the spine around the slices, which needs no slice views yet
vmac-synth:
	$(vmac_make) $(VMAC_RESULTS)/1_2_yosys.v

vmac-floorplan:
	$(vmac_make) floorplan

vmac-place:
	$(vmac_make) place

# Later stages, each from the database that the stage before it saved
vmac-cts:
	$(vmac_make) do-cts

vmac-grt:
	$(vmac_make) do-5_1_grt

# Guides of a global route that stopped on congestion (5_1_grt-failed.odb), handed to the
# detailed router as the stage with -allow_congestion would have written them
vmac-grt-guides:
	$(vmac_make) run RUN_SCRIPT=flow/vmac/grt_guides.tcl RUN_LOG_NAME_STEM=5_1_grt_guides

vmac-route:
	$(vmac_make) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed ECO, in place, before the final stage: setup and hold repair by threshold-voltage
# swaps on the routed wires. The swaps run twice, each in a session of its own: the second reads
# the first's database afresh and mends what is left. After the hold rounds' swaps, the
# session's own setup figures are wrong, for a cause not yet found: run 016's ECO read +10.6 ps
# where a fresh session read -2.7 ps on the same database, and run 018's first pass read
# -1631.7 ps where the second pass, reading its database afresh, found -4.6 ps and one endpoint
# to mend. Run 020's second pass swapped one cell and then read -1123.6 ps at SS, so it too
# only warns, and a third session judges without swapping (ECO_JUDGE = 1).
VMAC_ECO_SWAPS = ECO_SDC=constraints/vmac_func.sdc ECO_HOLD_MARGIN=8 ECO_PORT_HOLD_MARGIN=16 ECO_SETUP_MARGIN=5 \
  ECO_CLOCK_TCL=flow/vmac/eco_taps.tcl ECO_LATE_CLOCK=580
vmac-eco:
	$(vmac_make) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(vmac_make) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold $(VMAC_ECO_SWAPS) ECO_INTERIM=1
	$(vmac_make) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_2 $(VMAC_ECO_SWAPS) ECO_INTERIM=1
	$(vmac_make) run RUN_SCRIPT=flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_judge $(VMAC_ECO_SWAPS) ECO_JUDGE=1

# Physical ECO on the routed database: repeaters on the output ports' wires, larger drivers,
# split clock leaves and repeaters into the slices, with only the nets they touch routed anew
# (flow/vmac/eco_physical.tcl), ahead of vmac-eco. Margins: data slew 20 ps under the 320 ps
# limit, clock slew 5 ps under sign-off's 60 at TT, repeaters on port wires at most 80 um apart.
# ECO_SLICE_SETUP_MARGIN=0 leaves the repeaters into the slices to paths that miss setup. The
# nets of cells within 3 um of a changed cell are routed again with the touched ones.
VMAC_ECO_PHYSICAL = ECO_SDC=constraints/vmac_func.sdc ECO_MAX_SLEW=320 ECO_SLEW_MARGIN=20 \
  ECO_CLOCK_SLEW=60 ECO_CLOCK_SLEW_MARGIN=5 ECO_CLOCK_CORNER=typical ECO_SLICE_SETUP_MARGIN=0 \
  ECO_WIRE_DELAY=100 ECO_REPEATER=BUFx8_ASAP7_75t_L ECO_PORT_SPACING=80 ECO_NEIGHBOUR_DISTANCE=3 ECO_ROUTE_ATTEMPTS=4
vmac-eco-physical:
	$(vmac_make) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(vmac_make) run RUN_SCRIPT=flow/vmac/eco_physical.tcl RUN_LOG_NAME_STEM=5_4_eco_physical \
	  CORNERS="slow fast typical" $(VMAC_ECO_PHYSICAL)

# Port nets named again on a database placed before port_buffers.tcl named them right
# (flow/vmac/port_net_names.tcl); on a newer database it renames nothing and only checks.
PORT_NAMES_ODB ?= 5_route.odb
vmac-port-net-names:
	$(vmac_make) run RUN_SCRIPT=flow/vmac/port_net_names.tcl RUN_LOG_NAME_STEM=5_4_port_net_names PORT_NAMES_ODB=$(PORT_NAMES_ODB)

vmac-final:
	$(vmac_make) do-finish
	$(vmac_make) do-gds

# Checks on the placed top, constraints in each mode and then macros and supplies
VMAC_CHECK_ODB ?= 3_place.odb
vmac-check:
	for mode in func shift; do \
	  $(vmac_make) run RUN_SCRIPT=flow/common/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(VMAC_CHECK_ODB) CHECK_SDC=constraints/vmac_$$mode.sdc || exit 1; \
	done
	$(vmac_make) run RUN_SCRIPT=flow/common/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(VMAC_CHECK_ODB)

# Reports on the placed top, before the clock tree
vmac-timing: vmac-place
	$(vmac_make) run RUN_SCRIPT=flow/vmac/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

vmac-congestion: vmac-place
	$(vmac_make) run RUN_SCRIPT=flow/vmac/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# Overflow of the top's global route by column cut, from the stage's database and reports
VMAC_GRT_ODB ?= 5_1_grt.odb
vmac-cuts:
	$(vmac_make) run RUN_SCRIPT=flow/vmac/congestion.tcl RUN_LOG_NAME_STEM=5_cuts CONGESTION_ODB=$(VMAC_GRT_ODB)

vmac-image: vmac-place
	$(vmac_make) run RUN_SCRIPT=flow/vmac/image.tcl RUN_LOG_NAME_STEM=3_image

# Layout picture of the routed top, from its GDS
# M5 to M7 only: M8 and M9 carry power over the whole die, and M2 to M4 only darken the slices.
vmac-image-routed:
	klayout -zz -r flow/common/gds_image.py -rd gds_file=$(VMAC_RESULTS)/6_final.gds \
	  -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=build/flow/vmac/vmac_routed.png \
	  -rd colours="M5=d040d0 M6=30c0c0 M7=e0c020" -rd size=900x643

# Feed points for the static drop analysis, on an assumed 50 um bump grid for each rail
vmac-bumps: vmac-floorplan
	$(vmac_make) run RUN_SCRIPT=flow/vmac/bumps.tcl RUN_LOG_NAME_STEM=bumps
	cp build/flow/vmac/reports/asap7/vmac/base/bumps.toml signoff/vmac_bumps.toml

# Hand-off views of the routed top, one corner a session
# The functional session of each corner writes the SPEF, the Liberty and the port constraints,
# and the slow one also the abstract and the netlist. The shift session writes that mode's port
# constraints on the same SPEF.
VIEWS_DB ?= $(VMAC_RESULTS)
VIEWS_OUT ?= build/views/vmac
VIEW_CORNERS = slow fast typical
views:
	mkdir -p $(VIEWS_OUT)
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    $(vmac_make) run RUN_SCRIPT=flow/vmac/write_views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_OUT)) || exit 1; \
	  done; \
	done
	cp $(VIEWS_DB)/6_final.gds $(VIEWS_OUT)/vmac.gds
	cp $(VMAC_SLICE_VIEWS)/vmac_slice.v $(VIEWS_OUT)/vmac_slice.v

# Read the views back, and compare the Liberty views' port timing with the routed netlist's
# Every port's setup and hold slack is taken as write_timing_model takes it, from the routed
# netlist and SPEF with the slices' Liberty views and from the Liberty view alone. Setup and
# hold at the inputs must agree within 1 ps, which leaves room for rounding alone. The clock to
# output arcs count the 10 fF port load twice, so they may read up to 30 ps later (a port
# driver's delay into 10 fF at SS is under 30 ps), and never more than 1 ps earlier.
VIEWS_CHECK_DIR ?= build/checks/views
VIEWS_PORT_TOLERANCE ?= 1.0
VIEWS_PORT_LATE_TOLERANCE ?= 30
views-check: SHELL = /bin/bash
views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; failed=""; \
	VIEWS_OUT=$(VIEWS_OUT) TECH_LEF=$$($(call flow_make,vmac_slice) print-TECH_LEF | sed 's/^[A-Z_]*: //') \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_abstract.tcl 2>&1 \
	  | tee $(VIEWS_CHECK_DIR)/abstract.log || failed="$$failed abstract"; \
	for corner in $(VIEW_CORNERS); do \
	  tag=$$(case $$corner in slow) echo WC;; fast) echo BC;; *) echo TC;; esac); \
	  libraries=$$($(call flow_make,vmac_slice) print-$${tag}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //'); \
	  export VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner PORTS_LIBS="$$libraries" \
	    PORTS_SLICE_LIB=$(VMAC_SLICE_VIEWS)/vmac_slice_$$corner.lib PORTS_SLICE_SPEF=$(VMAC_SLICE_VIEWS)/vmac_slice_$$corner.spef; \
	  sta -exit -no_splash -threads $(NUM_CORES) scripts/views_netlist.tcl 2>&1 | grep -v '^Warning 1212' \
	    | tee $(VIEWS_CHECK_DIR)/netlist_$$corner.log || failed="$$failed netlist/$$corner"; \
	  PORTS_SOURCE=routed PORTS_TABLE=$(VIEWS_CHECK_DIR)/ports_routed_$$corner.txt \
	    sta -exit -no_splash -threads $(NUM_CORES) scripts/views_ports.tcl 2>&1 | grep -v '^Warning 1212' \
	    | tee $(VIEWS_CHECK_DIR)/ports_routed_$$corner.log || failed="$$failed routed/$$corner"; \
	  PORTS_SOURCE=model PORTS_TABLE=$(VIEWS_CHECK_DIR)/ports_model_$$corner.txt \
	    PORTS_REFERENCE=$(VIEWS_CHECK_DIR)/ports_routed_$$corner.txt PORTS_TOLERANCE=$(VIEWS_PORT_TOLERANCE) PORTS_LATE_TOLERANCE=$(VIEWS_PORT_LATE_TOLERANCE) \
	    sta -exit -no_splash -threads $(NUM_CORES) scripts/views_ports.tcl 2>&1 \
	    | tee $(VIEWS_CHECK_DIR)/ports_model_$$corner.log || failed="$$failed ports/$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS CHECK FAIL in$$failed"; exit 1; fi; echo "VIEWS CHECK PASS at $(VIEW_CORNERS)"

vmac-clean:
	rm -rf build/flow/vmac
