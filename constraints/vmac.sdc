# vmac top constraints

source /opt/signoff/sdc.tcl

# Clocks
# Shift mode runs both clocks at 10 ns from their own ports.
if { $vmac_mode == "shift" } {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 909
  set fabric_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Mode
# Functional mode holds scan_en at 0. Shift mode leaves it free, so that it is timed to every
# scan flop's SE pin and every clock gate's test enable (Scan, below).
if { $vmac_mode == "func" } {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only SRAM views
# The banks sit inside the slices, so they appear only when the top is timed flat with the
# slice netlists. Their typical views then carry 10% against the path, on delays and checks.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_32x46}]
if { [llength $sram_cells] > 0 } {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
  set_timing_derate -cell_check -early 1.10 $sram_cells
  set_timing_derate -cell_check -late 1.10 $sram_cells
}

# The slice's timing views
# write_timing_model leaves the derates out (two slice views written with and without them are
# identical), so the views' arcs are the slice's nominal latest paths. The late arcs take the
# top's own 5%. A Liberty arc holds one delay, so the early arcs take the smallest ratio of early
# to late arrival over the slice's outputs (0.840 at SS, 0.862 at FF on the slice of run 012),
# which holds both the shorter paths and the early derate. Flat timing checks the result.
set slice_cells [get_lib_cells -quiet */vmac_slice]
if { [llength $slice_cells] > 0 } {
  set_timing_derate -cell_delay -late 1.05 $slice_cells
  set_timing_derate -cell_delay -early 0.84 $slice_cells
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit on every pin, the slices' pins and the ports among them
# The libraries limit their own pins to 320 ps, but the slice's timing views and the ports carry
# no limit, so the repairs left long spine nets into the slices and to the scan outputs weak:
# on the routed top of run 016 the timer read up to 954 ps at SS on such pins, and flat timing
# lost 4 ps on one of them (u_slice_7/ctl_cplx, 780 ps), where the slice's input buffer takes
# the slow edge.
set_max_transition 320 [current_design]

# Port budgets, from the mean clock arrival at the registers
# Scan ports leave a quarter of their clock's period outside, since the spine chains start and
# end anywhere along the strip. Shift mode gives every port that quarter, as only the chains
# carry data then.
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_quarter [expr { $core_period / 4 }]
set fabric_quarter [expr { $fabric_period / 4 }]
if { $vmac_mode == "shift" } {
  set operation_budget $core_quarter
  set load_store_budget $core_quarter
  set status_budget $core_quarter
  set ahb_budget $fabric_quarter
} else {
  set operation_budget 320
  set load_store_budget 455
  set status_budget 365
  set ahb_budget 900
}

# Operations
set_input_delay {*}$core -max $operation_budget [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core -max $operation_budget [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# Load and store
set_input_delay {*}$core -max $load_store_budget [get_ports {ld_valid ld_data[*] st_ready}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data[*] st_ready}]
set_output_delay {*}$core -max $load_store_budget [get_ports {ld_ready st_valid st_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ld_ready st_valid st_data[*]}]

# Status
set_output_delay {*}$core -max $status_budget [get_ports {status_*}]
set_output_delay {*}$core -min 0 [get_ports {status_*}]

# AHB-Lite
set_input_delay {*}$fabric -max $ahb_budget [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_output_delay {*}$fabric -max $ahb_budget [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_readyout ahb_rdata[*] ahb_resp}]

# Scan
# Chains 0 to 31 shift on clk and chain 32 on hclk.
set core_scan_in {}
set core_scan_out {}
for { set chain 0 } { $chain < 32 } { incr chain } {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_quarter [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max $core_quarter [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
# In shift mode scan_en also reaches the hclk chain's flops and the hclk domain's clock gates,
# which take the same quarter of hclk, so that each domain's endpoints are timed for setup and
# hold against the delay given on their own clock. The paths from one clock's delay to the other
# clock's endpoints are crossings, bounded below.
if { $vmac_mode == "shift" } {
  set_input_delay {*}$fabric -max $fabric_quarter -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}
set_input_delay {*}$fabric -max $fabric_quarter [get_ports {scan_in[32]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$fabric -max $fabric_quarter [get_ports {scan_out[32]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[32]}]

# Resets
# rst_n and hresetn are asynchronous at the port and reach only the first stage of their
# reset synchronizers. The bound keeps the port wire within one period of the clock that
# samples it, and the hold check is false because the second stage absorbs a late or
# early sample.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Fabric to core crossings
# The request enters the core domain through a two-stage synchronizer, and the held address,
# write data and direction are sampled only after the synchronized request rises, so these
# paths need a bound of one core period and no hold check. In shift mode the bound, 10 ns, also
# covers scan_en from its hclk delay to the clk registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core to fabric crossings
# The acknowledge and the core reset state pass two-stage synchronizers, and the held read
# data is sampled only after the synchronized acknowledge rises, so these paths need a bound
# of one core period and no hold check. In shift mode the bound, 10 ns, also covers scan_en from
# its clk delay to the hclk registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
