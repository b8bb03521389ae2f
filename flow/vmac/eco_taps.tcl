# Balance the H-tree's taps on the routed top, by threshold-voltage swaps of its buffers
#
# Sourced by the routed-database ECO before its setup, slew and hold passes, which then see
# the new clock arrivals. The tree is symmetric as placed, but the router lays its wires
# differently in each column: in run 013 the east end's column arrived 18 ps before the west
# end's at SS, and flat timing read a tap spread of 27.9 ps against the 15 ps limit.
#
# A slice's tap is read at its clock pin and a spine tap at its buffer's output, as flat
# timing reads them (flat timing reads a slice tap at the cells behind the pin, about 1 ps
# later, the same in every slice). Each round tries one swap to the next slower flavour
# (SLVT, LVT, RVT) on every column node and tap buffer, and keeps the one that lowers the
# largest spread over the ECO's corners most; it stops when no swap lowers it. A swap keeps the
# footprint, pins and wires. The limit holds at each corner, so the largest spread is the cost:
# the sum of the spreads kept 13.8 ps at FF against 7.5 ps at SS in run 019, and flat timing,
# which reads the spread about 1.3 ps wider, then failed it at 15.1 ps.
# Where two taps tie at an end, no single swap lowers the largest spread: in run 023 the spine
# taps of columns 2 and 3 both arrived 7 ps before their slices' taps at FF, the balance
# stopped at 15.1 ps after three rounds, and flat timing read 16.3 ps. A swap that leaves the
# largest spread as it is but lowers the taps' variance (summed over the corners) by at least
# 1 ps2 is then taken too, so that the next round can move the other tap of the tie.

proc tap_arrivals { corner } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [concat [get_pins -quiet u_slice_*/clk] [get_pins -quiet clock_spine_*/Y]] {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock key_corner edge
      if { $clock == "clk" && $key_corner == $corner && $edge == "rise" } {
        dict set arrivals [get_full_name $pin] [expr { $time * 1e12 }]
      }
    }
  }
  return $arrivals
}

proc tap_spread { corner } {
  set times [dict values [tap_arrivals $corner]]
  if { [llength $times] != 12 } {
    utl::error FLW 971 "[llength $times] of 12 H-tree taps found (8 slice clock pins, 4 spine taps)."
  }
  return [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
}

# The cost: the largest spread over the corners, and the sum over the corners of the taps'
# variance about their mean
proc tap_cost { } {
  set spread 0.0
  set variance 0.0
  foreach corner $::env(CORNERS) {
    set spread [expr { max($spread, [tap_spread $corner]) }]
    set times [dict values [tap_arrivals $corner]]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    foreach time $times {
      set variance [expr { $variance + ($time - $mean) ** 2 / [llength $times] }]
    }
  }
  return [list $spread $variance]
}

# A trial is better when it lowers the largest spread by more than 0.2 ps, or keeps it and
# lowers the variance by at least 1 ps2
proc tap_better { trial best } {
  lassign $trial trial_spread trial_variance
  lassign $best best_spread best_variance
  return [expr { $trial_spread < $best_spread - 0.2 || \
    ($trial_spread <= $best_spread && $trial_variance < $best_variance - 1.0) }]
}

set tap_slower { _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R }
set tap_buffers {}
foreach column {0 1 2 3} {
  lappend tap_buffers clock_column_$column clock_upper_$column clock_lower_$column clock_spine_$column
}
foreach corner $::env(CORNERS) {
  puts [format "Taps before the balance, %s: spread %.1f ps" $corner [tap_spread $corner]]
}
set cost [tap_cost]
for { set round 1 } { $round <= 24 } { incr round } {
  set best ""
  set best_cost $cost
  foreach name $tap_buffers {
    set inst [get_cells -quiet $name]
    if { $inst == "" } {
      utl::error FLW 972 "H-tree buffer $name not found."
    }
    set cell [get_property $inst ref_name]
    set target [string map $tap_slower $cell]
    if { $target == $cell } {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    set trial [tap_cost]
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    if { [tap_better $trial $best_cost] } {
      set best $name
      set best_cost $trial
      set best_target $target
    }
  }
  if { $best == "" } {
    break
  }
  replace_cell [get_cells $best] [lindex [get_lib_cells */$best_target] 0]
  set cost $best_cost
  utl::info FLW 973 [format "Tap round %d: %s to %s, largest spread %.1f ps, variance %.1f ps2." $round $best $best_target {*}$cost]
}
foreach corner $::env(CORNERS) {
  puts [format "Taps after the balance, %s: spread %.1f ps" $corner [tap_spread $corner]]
  dict for {pin arrival} [tap_arrivals $corner] {
    puts [format "  %-20s %7.1f ps" $pin $arrival]
  }
}

# Speed up the leaf buffers of the latest spine registers, by one threshold voltage
# The skew target counts over both levels' registers, and its earliest registers sit inside the
# slices (flat timing of run 018 at SS: u_slice_3/pi_q[119] at 492.2 ps), which this session
# cannot see. Spine registers later than ECO_LATE_CLOCK at SS have the buffer that drives their
# clock pin swapped to the next faster flavour, which keeps footprint, pins and wires. Run 018
# missed the 100 ps skew by 0.6 ps on one register at the end of its leaf (u_load/slice_data[234]
# at 592.8 ps), and its leaf buffer went to SLVT. In run 019 the tap balance made the same leaf
# late again (593.8 ps, skew 101.5 ps) with no faster flavour left, so the swap now goes up the
# tree to the first buffer or gate that has one. With the earliest slice register near 492 ps,
# the limit (ECO_LATE_CLOCK) of 580 ps leaves 12 ps of the target to the next run's routing.
if { [info exists ::env(ECO_LATE_CLOCK)] && $::env(ECO_LATE_CLOCK) != "" } {
  set late_limit [expr { $::env(ECO_LATE_CLOCK) * 1e-12 }]
  set tap_faster { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL }
  set late_buffers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set latest 0
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock key_corner edge
      if { $key_corner == "slow" && $edge == "rise" } {
        set latest [expr { max($latest, $time) }]
      }
    }
    if { $latest > $late_limit } {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if { $driver != "" } {
        dict set late_buffers [get_full_name [get_cells -of_objects $driver]] [format "%.1f" [expr { $latest * 1e12 }]]
      }
    }
  }
  # Go up the tree from a driver that is already the fastest flavour or not a buffer or gate
  set late_swaps 0
  set swapped {}
  dict for {name arrival} $late_buffers {
    set inst [get_cells $name]
    for { set level 0 } { $level < 4 } { incr level } {
      set cell [get_property $inst ref_name]
      set target [string map $tap_faster $cell]
      if { [regexp {^(BUF|ICG)} $cell] && $target != $cell } {
        break
      }
      set input [get_pins -quiet [get_full_name $inst]/[expr { [regexp {^ICG} $cell] ? "CLK" : "A" }]]
      if { $input == "" } {
        set inst ""
        break
      }
      set upstream [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
      if { $upstream == "" } {
        set inst ""
        break
      }
      set inst [get_cells -of_objects $upstream]
    }
    if { $inst == "" || $level == 4 || [dict exists $swapped [get_full_name $inst]] } {
      utl::info FLW 976 "Leaf $name ($arrival ps at SS): no faster driver found."
      continue
    }
    dict set swapped [get_full_name $inst] 1
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    incr late_swaps
    utl::info FLW 974 "Leaf $name ($arrival ps at SS): [get_full_name $inst], $level levels up, from $cell to $target."
  }
  utl::info FLW 975 "[dict size $late_buffers] leaf buffers drive registers later than $::env(ECO_LATE_CLOCK) ps at SS, $late_swaps swapped."
}
