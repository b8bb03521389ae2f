# vmac_slice functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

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
# The hand-off views leave the drive out, since write_timing_model would count the clock port's
# driving cell into every arc of the slice.
if { ![info exists ::hand_off_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every slice port meets one spine wire between two registers. The spine side takes 60% of the
# period (545 ps), since its wire runs across the spine strip to the column registers, and the
# slice keeps 364 ps from its pin to the port register. The minimum delays are 0, so the slice
# holds its own boundary hold margin.
set outside [at_mean_arrival clk]
set spine_share 545

# Load and store
set_input_delay {*}$outside -max $spine_share [get_ports {ld_*}]
set_input_delay {*}$outside -min 0 [get_ports {ld_*}]
set_output_delay {*}$outside -max $spine_share [get_ports {st_*}]
set_output_delay {*}$outside -min 0 [get_ports {st_*}]

# Crossbar
set_output_delay {*}$outside -max $spine_share [get_ports {xo_data*}]
set_output_delay {*}$outside -min 0 [get_ports {xo_data*}]
set_input_delay {*}$outside -max $spine_share [get_ports {xi_data*}]
set_input_delay {*}$outside -min 0 [get_ports {xi_data*}]

# Permute levels 2 to 4
set_output_delay {*}$outside -max $spine_share [get_ports {po_data*}]
set_output_delay {*}$outside -min 0 [get_ports {po_data*}]
set_input_delay {*}$outside -max $spine_share [get_ports {pi_data*}]
set_input_delay {*}$outside -min 0 [get_ports {pi_data*}]

# Micro-operation and reset
set_input_delay {*}$outside -max $spine_share [get_ports {ctl_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_* rst_n}]

# Block exponent and saturation
set_output_delay {*}$outside -max $spine_share [get_ports {ex_*}]
set_output_delay {*}$outside -min 0 [get_ports {ex_*}]

# Scan
set_input_delay {*}$outside -max $spine_share [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $spine_share [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
