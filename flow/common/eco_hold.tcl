# Setup and hold repair on the routed block, by threshold-voltage swaps

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# Read the routed wires' parasitics for each corner, and the block's constraints as sign-off
# does, after the tree
# eco_extract.tcl wrote the parasitics in a session of its own, since extraction drops the
# router's patches from the database that this session writes. One SPEF read for all corners
# left fast-corner hold several ps off sign-off's. Where the ECO repairs setup (the top), the
# parasitics come first, as in sign-off: the top's port budgets count from a register that
# the constraints pick by its clock arrival when they are read. Read before the parasitics,
# they picked another register on run 016, and the slack from st_ready moved by 2.9 ps.
proc read_eco_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
}
set setup_pass [expr { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) != "" }]
if { $setup_pass } {
  read_eco_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if { !$setup_pass } {
  read_eco_parasitics
}
proc report_slack { when } {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s: hold %.1f ps, setup %.1f ps" $when $corner [worst_slack -min -corner $corner] [worst_slack -max -corner $corner]]
  }
}
# 1 where hold or setup misses at the corner
proc misses { corner } {
  return [expr { [worst_slack -min -corner $corner] < 0 || [worst_slack -max -corner $corner] < 0 }]
}
report_slack "Before the ECO"

# A judging pass (ECO_JUDGE = 1) swaps nothing: it reads the database that the swapping passes
# wrote, in a session of its own, and stops on a hold or setup miss at any corner. The swapping
# passes' setup figures after their own hold swaps are not to be trusted (see flow/vmac/vmac.mk).
if { [info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE) == 1 } {
  foreach corner $::env(CORNERS) {
    if { [misses $corner] } {
      utl::error FLW 967 "The ECO's database misses hold or setup at $corner."
    }
  }
  utl::info FLW 968 "The ECO's database meets hold and setup at every corner."
  exit 0
}

# The instances that drive the points of the given paths, in path order, leaving out the
# cells whose name matches skip
proc path_drivers { ends skip } {
  set drivers {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [$pin instance]
      if { $inst != "NULL" && ![regexp $skip [get_property $inst ref_name]] } {
        lappend drivers $inst
      }
    }
  }
  return $drivers
}

# Swap an instance to the flavour that the map gives, and remember it so that no pass swaps it
# again; 1 if it was swapped
proc swap_flavour { inst flavour_map } {
  global swapped
  set target [string map $flavour_map [get_property $inst ref_name]]
  set library_cell [lindex [get_lib_cells */$target] 0]
  if { $library_cell == "" } {
    return 0
  }
  replace_cell $inst $library_cell
  dict set swapped [get_full_name $inst] $target
  return 1
}

# Balance the clock first, where the block has a script for it (the top's H-tree taps), so that
# the passes below see the final clock arrivals
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) != "" } {
  source $::env(ECO_CLOCK_TCL)
  report_slack "After the clock balance"
}

# Speed up the data cells of each long path by one threshold voltage, where ECO_SETUP_MARGIN
# is set (the top sets it; the slice needs no setup pass)
# As for hold below, a cell of the next faster flavour keeps footprint, pins and wires. SLVT
# stays within a fifth of the standard cells (fill, taps and decap left out), under the
# specification's quarter.
set swapped {}
if { $setup_pass } {
  set faster { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL }
  set standard_cells 0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(FILL|TAPCELL|DECAP)} $master] } {
      continue
    }
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
      incr standard_cells
      if { $flavour == "SL" } {
        incr slvt_cells
      }
    }
  }
  set slvt_budget [expr { int(0.2 * $standard_cells) }]
  for { set round 1 } { $round <= 6 } { incr round } {
    set ends [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 10000 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      break
    }
    set before [dict size $swapped]
    # A clock gate's enable is checked against its clock like a latch, and the gate's own
    # setup time counts: a late enable may take an SLVT gate. On the routed top of run 013 the
    # last setup miss (-22.6 ps in this pass) ended at the store port gate's enable, with no
    # swap left on its data path.
    foreach end $ends {
      set pin [get_property $end endpoint]
      set inst [$pin instance]
      if { $inst != "NULL" && [get_property $pin lib_pin_name] == "ENA"
           && [regexp {^ICG.*_ASAP7_75t_L$} [get_property $inst ref_name]]
           && ![dict exists $swapped [get_full_name $inst]] && $slvt_cells < $slvt_budget } {
        if { [swap_flavour $inst $faster] } {
          incr slvt_cells
        }
      }
    }
    foreach inst [path_drivers $ends {^(ICG|fake|BUFx12_|BUFx16f_)}] {
      set cell [get_property $inst ref_name]
      if { [dict exists $swapped [get_full_name $inst]] || ![regexp {_ASAP7_75t_(R|L)$} $cell -> flavour] } {
        continue
      }
      if { $flavour == "L" && $slvt_cells >= $slvt_budget } {
        continue
      }
      if { [swap_flavour $inst $faster] && $flavour == "L" } {
        incr slvt_cells
      }
    }
    set count [expr { [dict size $swapped] - $before }]
    utl::info FLW 963 "Setup round $round: [llength $ends] endpoints under the margin, $count cells swapped to a faster flavour, $slvt_cells SLVT of $standard_cells cells."
    if { $count == 0 } {
      break
    }
  }
  report_slack "After the setup swaps"
}

# Speed up the drivers of pins over their slew limit, by one threshold voltage a round
# On the routed top of run 013, 188 pins were over the 320 ps limit at SS, nearly all on the
# spine's long nets to the slice pins (permute results and crossbar words) that global-route
# wires had read under it. Their drivers at SLVT left 2 of them over, by at most 4 ps. A
# driver sped up here keeps its flavour in the hold rounds below.
proc slew_drivers { } {
  set drivers {}
  foreach corner $::env(CORNERS) {
    set file $::env(REPORTS_DIR)/5_4_eco_slew_$corner.rpt
    report_check_types -max_slew -violators -corner $corner > $file
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { $pin == "" } {
        continue
      }
      if { [get_property $pin direction] == "output" } {
        lappend drivers [get_full_name [$pin instance]]
      } else {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
          lappend drivers [get_full_name [$driver instance]]
        }
      }
    }
    close $handle
  }
  return [lsort -unique $drivers]
}
set faster_one { _ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL }
for { set round 1 } { $round <= 3 } { incr round } {
  set drivers [slew_drivers]
  set count 0
  foreach name $drivers {
    set inst [get_cells $name]
    if { [regexp {^(ICG|fake|BUFx12_|BUFx16f_)} [get_property $inst ref_name]] || ![regexp {_ASAP7_75t_(R|L)$} [get_property $inst ref_name]] } {
      continue
    }
    incr count [swap_flavour $inst $faster_one]
  }
  utl::info FLW 964 "Slew round $round: [llength $drivers] drivers of pins over a slew limit, $count swapped to a faster flavour."
  if { $count == 0 } {
    break
  }
}
utl::info FLW 965 "After the slew swaps, [llength [slew_drivers]] drivers of pins over a slew limit are left."

# Slow down the data cells of each short path by one threshold voltage
# A cell of the next slower flavour has the same footprint and pins, so the routing stays as
# it is; the hold buffers that repair would add need new wires, which the router could not
# lay into this block without breaking the nets around them.
# A cell that a hold round has slowed may be slowed once more in a later round (SLVT to LVT,
# then LVT to RVT); a cell that the setup swaps sped up keeps its flavour. With each cell
# swapped once at most, the rebuilt slice kept a hold miss of 0.1 ps at FF on paths whose
# cells had all been swapped once. The launching register may be slowed too: on that slice's
# worst path, from a register through two RVT cells to a bank's enable, it was the only LVT
# cell left.
set slower { _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R }
set sped_up [dict keys $swapped]
for { set round 1 } { $round <= 4 } { incr round } {
  set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 10000 -endpoint_path_count 1]
  set found [llength $ends]
  set drivers [path_drivers $ends {^(ICG|fake|BUFx12_|BUFx16f_)}]

  # Paths from input ports may take a wider margin: on the routed top of run 013 sign-off read
  # -1.6 ps from scan_in[30] where this pass had read +4.7 ps. The drivers of the first search
  # are read first, since the next search frees its paths.
  if { [info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) != "" } {
    set port_ends [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $::env(ECO_PORT_HOLD_MARGIN) \
      -group_path_count 10000 -endpoint_path_count 1]
    incr found [llength $port_ends]
    lappend drivers {*}[path_drivers $port_ends {^(ICG|fake|BUFx12_|BUFx16f_)}]
  }
  if { $found == 0 } {
    break
  }
  set count 0
  set undone 0
  set this_round {}
  foreach inst $drivers {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if { [lsearch -exact $sped_up $name] >= 0 || [dict exists $this_round $name] || ![regexp {_ASAP7_75t_(SL|L)$} $cell] } {
      continue
    }
    dict set this_round $name 1
    if { ![swap_flavour $inst $slower] } {
      continue
    }
    # Where the ECO repairs setup, a swap that leaves a path through the cell under the setup
    # margin is undone. On run 016 the hold rounds slowed the hold buffers on the path from
    # st_ready to u_store/count[2], which sign-off then read 0.15 ps short of setup.
    if { $setup_pass } {
      set output [lindex [get_pins -quiet -of_objects $inst -filter "direction==output"] 0]
      if { $output != "" && [get_property $output slack_max] < $::env(ECO_SETUP_MARGIN) } {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        dict unset swapped $name
        incr undone
        continue
      }
    }
    incr count
  }
  utl::info FLW 961 "Round $round: $found endpoints under the margin, $count cells swapped to a slower flavour, $undone swaps undone for setup."
  if { $count == 0 } {
    break
  }
}
report_slack "After the ECO"

# Keep the swaps, and stop if hold or setup still misses at any corner
# The database is written first, since each swap only narrows a miss, so that the final stage
# and sign-off can report what is left.
write_db $::env(RESULTS_DIR)/5_route.odb
# A swapping pass with ECO_INTERIM = 1 only warns: a later session reads its database afresh
# and judges, since this session's setup figures after the hold rounds are not to be trusted.
foreach corner $::env(CORNERS) {
  if { [misses $corner] } {
    if { [info exists ::env(ECO_INTERIM)] && $::env(ECO_INTERIM) == 1 } {
      utl::warn FLW 966 "This pass reads a hold or setup miss at $corner; the next pass judges it afresh."
    } else {
      utl::error FLW 962 "The ECO leaves a hold or setup miss at $corner."
    }
  }
}
