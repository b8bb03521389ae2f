# Physical ECO on the routed top

# The swaps of flow/common/eco_hold.tcl keep footprints and wires, so slew that comes from a weak
# driver or a long wire is mended here: larger drivers, repeaters and split clock leaves, with
# only the new and resized cells legalized and only their nets routed again. Each pass takes the
# pins over a limit less a margin, since the new wires may read a little worse than the old.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Parasitics first, then the constraints, in sign-off's order: the port budgets count from a
# register that the constraints pick by its clock arrival when they are read.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set ::db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_slew $::env(ECO_MAX_SLEW)
set slew_margin $::env(ECO_SLEW_MARGIN)
set clock_slew $::env(ECO_CLOCK_SLEW)
set clock_slew_margin $::env(ECO_CLOCK_SLEW_MARGIN)
set clock_corner $::env(ECO_CLOCK_CORNER)
set slice_margin $::env(ECO_SLICE_SETUP_MARGIN)
set wire_delay_limit $::env(ECO_WIRE_DELAY)
set dont_use [split $::env(DONT_USE_CELLS)]

# Names of the instances that this stage resizes or adds, which alone may move
set ::eco_changed {}
# Nets whose wires are destroyed and laid anew
set ::eco_nets {}

proc eco_touch { inst } {
  dict set ::eco_changed [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set ::eco_nets [$net getName] 1
    }
  }
}

proc dont_use { name } {
  foreach pattern $::dont_use {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Library cells of the same function and flavour with a larger drive, weakest first
# ASAP7 names a cell FUNCTIONx<drive>[f]_ASAP7_75t_<flavour>.
proc larger_cells { master } {
  if { ![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> function drive suffix flavour] } {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if { ![regexp "^${function}x(\[0-9\]+)(f?)_ASAP7_75t_${flavour}\$" $name -> other other_suffix] } {
      continue
    }
    if { [dont_use $name] || $other < $drive || ($other == $drive && $other_suffix <= $suffix) } {
      continue
    }
    lappend found [list $other $other_suffix $name]
  }
  return [lmap entry [lsort -index 1 [lsort -integer -index 0 $found]] { lindex $entry 2 }]
}

proc grow { inst_name master } {
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
  eco_touch [$::block findInst $inst_name]
}

# Pins over a slew limit less the margin at a corner, with their slews, from the timer's report
proc slew_pins { corner limit } {
  set_max_transition $limit [current_design]
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit_read slew] } {
      set pin [get_pins -quiet $name]
      if { $pin != "" } {
        dict set pins $name $slew
      }
    }
  }
  return $pins
}

proc driver_of { pin_name } {
  set pin [get_pins $pin_name]
  if { [get_property $pin direction] == "output" } {
    return $pin
  }
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
}

proc worst_load_slew { driver corner } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    set slew [sta::redirect_string_begin]
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
      set worst [expr { max($worst, $value) }]
    }
  }
  return $worst
}

# The global router takes note of every net that the edits below touch
remove_fillers
global_route -start_incremental -allow_congestion

# 1. Data slew: a larger driver, or a repeater at the far loads where none is large enough
set target [expr { $max_slew - $slew_margin }]
set grown 0
set repeaters 0
foreach corner $::env(CORNERS) {
  dict for {name slew} [slew_pins $corner $target] {
    set driver [driver_of $name]
    if { $driver == "" } {
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    if { $driver_iterm == "NULL" || [[$driver_iterm getNet] getSigType] == "CLOCK" } {
      continue
    }
    set inst [$driver_iterm getInst]
    set inst_name [$inst getName]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [worst_load_slew $driver $corner] <= $target } {
      continue
    }
    set master [[$inst getMaster] getName]
    set fixed 0
    foreach larger [larger_cells $master] {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$larger] 0]
      set reached [worst_load_slew $driver $corner]
      puts [format "  %s as %s: %.1f ps" $inst_name $larger $reached]
      if { $reached <= $target } {
        set fixed 1
        break
      }
    }
    if { $fixed } {
      eco_touch $inst
      incr grown
      utl::info FLW 981 [format "Slew %.1f ps at %s, %s: driver %s from %s to %s." $slew $name $corner $inst_name $master $larger]
      continue
    }
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$master] 0]
    # A repeater at the loads over the limit, driven from the old wire
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      if { [worst_load_slew $load $corner] > $target || [get_full_name $load] == $name } {
        lappend far $load
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    set x [expr { double($sum_x) / [llength $far] / $dbu }]
    set y [expr { double($sum_y) / [llength $far] / $dbu }]
    set buffer_name eco_slew_[incr repeaters]
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -net [get_nets -of_objects $driver] -load_pins $far \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
    set buffer_name [$buffer getName]
    eco_touch $buffer
    eco_touch $inst
    utl::info FLW 982 [format "Slew %.1f ps at %s, %s: repeater %s for %d loads, no larger %s serves." $slew $name $corner $buffer_name [llength $far] $master]
  }
}
utl::info FLW 983 "Data slew: $grown drivers enlarged, $repeaters repeaters added."

# 1b. Slew at the output ports
# A north port's wire runs from its driver in the spine to the mouth of a 5 um channel and then
# about 110 um up it, and the router laid some of them on M3 (run 018: 752.2 ps at scan_out[25]).
# Repeaters at most ECO_PORT_SPACING apart, the last at the channel's mouth, keep each piece
# under the limit on any layer. The port keeps its net and the old driver moves to a new one.
proc slew_ports { corner limit } {
  set_max_transition $limit [current_design]
  set report [sta::redirect_string_begin]
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  set ports {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit_read slew] } {
      if { [get_ports -quiet $name] != "" && [get_pins -quiet $name] == "" } {
        dict set ports $name $slew
      }
    }
  }
  return $ports
}
set target [expr { $max_slew - $slew_margin }]
set spacing [expr { round($::env(ECO_PORT_SPACING) * $dbu) }]
# The channels' mouths: the lowest edge of the slices above the die's middle
set die [$block getDieArea]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
set mouth_y [$die yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $middle } {
    set mouth_y [expr { min($mouth_y, [[$inst getBBox] yMin]) }]
  }
}
set mouth_y [expr { $mouth_y - round(2.0 * $dbu) }]
set port_repeaters 0
set port_nets {}
foreach corner $::env(CORNERS) {
  dict for {name slew} [slew_ports $corner $target] {
    if { [dict exists $port_nets $name] } {
      continue
    }
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" || [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::warn FLW 975 "Port $name over the slew target has no driving cell."
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    if { $py < $mouth_y } {
      utl::warn FLW 976 "Port $name over the slew target is not on the north edge; left as it is."
      continue
    }
    dict set port_nets $name 1
    lassign [$driver getAvgXY] found dx dy
    # The path: along the spine at the driver's height to the port's column, then up to the mouth
    set horizontal [expr { abs($px - $dx) }]
    set vertical [expr { max(0, $mouth_y - $dy) }]
    set length [expr { $horizontal + $vertical }]
    set count [expr { max(1, int(ceil(double($length) / $spacing))) }]
    set points {}
    for { set i 1 } { $i <= $count } { incr i } {
      set along [expr { double($length) * $i / $count }]
      if { $along <= $horizontal } {
        set x [expr { $dx + ($px > $dx ? 1 : -1) * $along }]
        set y $dy
      } else {
        set x $px
        set y [expr { $dy + ($along - $horizontal) }]
      }
      lappend points [list [expr { round($x) }] [expr { round($y) }]]
    }
    # Driver -> n1 -> r1 -> n2 -> ... -> rk -> the port's net
    set driver_inst [$driver getInst]
    $driver disconnect
    set upstream [odb::dbNet_create $block eco_port_${port_repeaters}_net]
    $driver connect $upstream
    eco_touch $driver_inst
    set index 0
    foreach point $points {
      incr index
      set repeater [odb::dbInst_create $block [$::db findMaster $::env(ECO_REPEATER)] eco_port_[incr port_repeaters]]
      [$repeater findITerm A] connect $upstream
      if { $index < [llength $points] } {
        set upstream [odb::dbNet_create $block eco_port_${port_repeaters}_net]
        [$repeater findITerm Y] connect $upstream
      } else {
        [$repeater findITerm Y] connect $net
      }
      $repeater setLocation [lindex $point 0] [lindex $point 1]
      $repeater setPlacementStatus PLACED
      eco_touch $repeater
    }
    dict set ::eco_nets [$net getName] 1
    utl::info FLW 977 [format "Slew %.1f ps at port %s, %s: %d repeaters over %.1f um from %s." $slew $name $corner \
      [llength $points] [expr { double($length) / $dbu }] [$driver_inst getName]]
  }
}
utl::info FLW 978 "Port slew: [dict size $port_nets] ports, $port_repeaters repeaters."

# 2. Clock slew at the registers: split the leaf, with a copy of its buffer on the same input
# A larger buffer would shift the leaf's arrival; a copy on the same input keeps it within a
# few ps and halves the wire that each buffer drives.
set target [expr { $clock_slew - $clock_slew_margin }]
# The pins' largest slew over all corners picks the candidates, and the clock corner decides.
set candidates {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [get_property $pin slew_max] > $target } {
    dict set candidates [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set leaves {}
foreach net_name [dict keys $candidates] {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
  if { $driver != "" && [worst_load_slew $driver $clock_corner] > $target } {
    dict set leaves $net_name [get_full_name $driver]
  }
}
utl::info FLW 980 "[dict size $candidates] clock leaves read over [format %.0f $target] ps at some corner, [dict size $leaves] of them at $clock_corner."
set split 0
dict for {net_name driver_name} $leaves {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [[sta::sta_to_db_pin [get_pins $driver_name]] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] < 4 } {
    utl::warn FLW 984 "Clock leaf $net_name over the slew target has [llength $sinks] registers, too few to split."
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set moved [lrange $sorted $half end]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_eco]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set leaf [odb::dbNet_create $block [$net getName]_eco]
  $leaf setSigType CLOCK
  [$copy findITerm Y] connect $leaf
  set sum_x 0
  set sum_y 0
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $copy setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $copy setPlacementStatus PLACED
  eco_touch $copy
  dict set ::eco_nets [$net getName] 1
  incr split
  utl::info FLW 985 "Clock leaf $net_name split: [llength $moved] of [llength $sinks] registers moved to [$copy getName]."
}
utl::info FLW 986 "Clock slew: $split leaves split."

# 3. Setup into the slices: a repeater halfway along the longest wire of each near path
# The slices' timing views read paths into a slice several ps better than flat timing (run 016:
# the ctl_cplx path met at the top and missed by 4.0 ps flat), so paths that end at a slice pin
# keep a margin of their own. A wire whose delay exceeds the limit gets a repeater halfway
# between its driver and the far pin, which then drives that pin alone.
set slice_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name == vmac_slice" *] -filter "direction==input"]
set rebuffered 0
if { [llength $slice_pins] > 0 } {
  set ends [find_timing_paths -path_delay max -to $slice_pins -slack_max $slice_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous != "" && [get_property $pin direction] == "input" && [get_property $previous direction] == "output" } {
        set delay [expr { $arrival - $previous_arrival }]
        if { $delay > $best_delay } {
          set best_delay $delay
          set best [list $previous $pin]
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
    if { $best == "" || $best_delay < $wire_delay_limit } {
      continue
    }
    lassign $best from to
    set from_iterm [sta::sta_to_db_pin $from]
    set to_iterm [sta::sta_to_db_pin $to]
    if { $from_iterm == "NULL" || $to_iterm == "NULL" } {
      continue
    }
    set from_inst [$from_iterm getInst]
    lassign [$from_inst getLocation] x0 y0
    lassign [$to_iterm getAvgXY] found x1 y1
    set x [expr { ($x0 + $x1) / 2.0 / $dbu }]
    set y [expr { ($y0 + $y1) / 2.0 / $dbu }]
    set buffer_name eco_wire_[incr rebuffered]
    insert_buffer -buffer_cell $::env(ECO_REPEATER) -net [get_nets -of_objects $to] -load_pins [list $to] \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[[$to_iterm getNet] getFirstOutput] getInst]
    set buffer_name [$buffer getName]
    eco_touch $buffer
    utl::info FLW 987 [format "Wire of %.1f ps from %s to %s (slack %.1f ps): repeater %s." \
      $best_delay [get_full_name $from] [get_full_name $to] [expr { [$end slack] * 1e12 }] $buffer_name]
  }
}
utl::info FLW 988 "Setup into the slices: $rebuffered repeaters added."

if { [dict size $::eco_changed] == 0 } {
  utl::info FLW 989 "Nothing to mend; the routed database stays as it is."
  exit 0
}

# Legalize the changed cells alone, with the rest locked in place
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $::eco_changed [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
dict for {name value} $::eco_changed {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 990 [format "%s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Route the touched nets anew, with the signal nets of their neighbours
# On a routed database the router takes pin access only for the nets it routes, and stops with
# DRT-1231 when it rips up an untouched net beside a new cell (run 019: the D pin of a register
# in the row next to a new clock buffer). Nets of the cells within ECO_NEIGHBOUR_DISTANCE of a
# changed cell are therefore routed again too, and a net that still stops the router has its
# wire destroyed and the route runs again.
set reach [expr { round($::env(ECO_NEIGHBOUR_DISTANCE) * $dbu) }]
set bin [expr { round(10.0 * $dbu) }]
set bins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" $inst
}
set neighbour_nets 0
dict for {name value} $::eco_changed {
  set box [[$block findInst $name] getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  for { set bx [expr { $x0 / $bin - 1 }] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr { $y0 / $bin - 1 }] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins "$bx $by"] } {
        continue
      }
      foreach other [dict get $bins "$bx $by"] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && [$net getSigType] == "SIGNAL" && ![dict exists $::eco_nets [$net getName]] } {
            dict set ::eco_nets [$net getName] 1
            incr neighbour_nets
          }
        }
      }
    }
  }
}
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "[dict size $::eco_changed] cells changed, [dict size $::eco_nets] nets to route, $neighbour_nets of them beside a changed cell."
global_route -end_incremental -allow_congestion
set drc_report $::env(REPORTS_DIR)/5_4_eco_physical_drc.rpt
set attempts 0
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { ![regexp {Pin (\S+) does not have access point} $output -> pin_name] || [incr attempts] > $::env(ECO_ROUTE_ATTEMPTS) } {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL" } {
    error $message
  }
  odb::dbWire_destroy [[$iterm getNet] getWire]
  utl::warn FLW 994 "The router found no access to $pin_name; its net's wire is destroyed and the route runs again."
}

# Fill, supplies, and the routed database in place of the old one
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
close $handle
# A route with violations is kept apart, and the database before the ECO stays in place for
# the stages after it (run 020 wrote it over 5_route.odb before stopping, and the later stages
# took it on).
if { $violations > 0 } {
  write_db $::env(RESULTS_DIR)/5_4_eco_physical_failed.odb
  utl::error FLW 992 "The ECO's detailed route leaves $violations violations ($drc_report); 5_route.odb is left as it was."
}
write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 993 "The ECO's detailed route leaves no violation."
