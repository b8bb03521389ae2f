# vmac_slice shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]


# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only SRAM views
# The bank macros have a typical view only, so their delays carry 10% either way and their
# setup and hold checks 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The spine keeps the functional share, 60% of the period (6 ns), and minimum delays are 0.
# scan_en is left free in this mode, so it is timed with these budgets to every scan flop's SE
# pin and every clock gate's test enable.
set outside [at_mean_arrival clk]
set spine_share 6000
set inputs [get_ports {ld_* xi_data* pi_data* ctl_* rst_n scan_in* scan_en}]
set outputs [get_ports {st_* xo_data* po_data* ex_* scan_out*}]
set_input_delay {*}$outside -max $spine_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $spine_share $outputs
set_output_delay {*}$outside -min 0 $outputs
