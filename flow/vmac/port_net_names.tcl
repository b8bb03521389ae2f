# vmac: give each output port's net the port's name again

# Commit 8b390b6 put each new north output buffer (port_drive_N) on a new net to its port and
# left the port's name on the net that feeds the buffer. The netlist written from such a database
# holds a wire with a port bit's name, and Verilog joins the two: run 021's scan shift saw every
# chain behind a new buffer fail. port_buffers.tcl now gives the nets these names when it makes
# the buffers; this stage gives the same names to a database made before that, and fails if any
# net other than a port's own still carries a port's name.
read_db $::env(RESULTS_DIR)/$::env(PORT_NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set port_name [$bterm getName]
  set port_net [$bterm getNet]
  set other [$block findNet $port_name]
  if { $port_net == "NULL" || $other == "NULL" || $other == $port_net } {
    continue
  }
  set drivers [lmap iterm [$port_net getITerms] { if { ![$iterm isOutputSignal] } { continue }; [$iterm getInst] getName }]
  if { [llength $drivers] != 1 || ![string match port_drive_* [lindex $drivers 0]] } {
    utl::error FLW 759 "Net $port_name is not the port's; the port's net [$port_net getName] is driven by '$drivers'."
  }
  $other rename "[lindex $drivers 0]_in"
  $port_net rename $port_name
  incr renamed
}
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net != "NULL" && $net != [$bterm getNet] } {
    utl::error FLW 759 "Net [$bterm getName] is not the port's own net."
  }
}
write_db $::env(RESULTS_DIR)/$::env(PORT_NAMES_ODB)
utl::info FLW 758 "$renamed port nets given their port's name again."
