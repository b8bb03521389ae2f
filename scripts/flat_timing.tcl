# Flat timing across the slice and the top

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice vmac_slice
puts "Flat timing of $design, mode $mode, corner $corner"

source [file join [file dirname [info script]] judge.tcl]

proc finish { } {
  global failures
  puts [expr { $failures ? "FLAT TIMING FAIL ($failures items)" : "FLAT TIMING PASS" }]
  exit [expr { $failures ? 1 : 0 }]
}

# Read a limit, which a make variable may tighten for a trial
proc limit { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# Check that every input exists before anything is read
set libraries $::env(FLAT_LIBS)
set netlists [list $::env(FLAT_SLICE_NETLIST)]
set parasitics [list $::env(FLAT_SLICE_SPEF)]
if { $design != $slice } {
  lappend netlists $::env(FLAT_TOP_NETLIST)
  lappend parasitics $::env(FLAT_TOP_SPEF)
}
set sdc_file $::env(FLAT_SDC)
judge [expr { [llength $libraries] > 0 }] "[llength $libraries] Liberty files for corner $corner"
foreach file [concat $libraries $netlists $parasitics $sdc_file] {
  if { ![file exists $file] } {
    judge 0 "$file is missing"
  }
}
if { $failures > 0 } {
  finish
}

# Read the corner's Liberty and the netlists of both levels
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  puts "Reading $netlist"
  read_verilog $netlist
}
link_design $design

# Read the parasitics, the slice's once for each of its instances
set instances {}
if { $design == $slice } {
  puts "Reading $::env(FLAT_SLICE_SPEF)"
  read_spef $::env(FLAT_SLICE_SPEF)
} else {
  puts "Reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $slice" *] { get_full_name $cell }]]
  judge [expr { [llength $instances] == 8 }] "[llength $instances] instances of $slice (8 expected)"
  foreach instance $instances {
    puts "Reading $::env(FLAT_SLICE_SPEF) for $instance"
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
puts "Reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Check that every driver with a load has parasitics
# Drivers without loads, such as the tree builder's dummy loads and the input ports that the top
# reads nowhere, have no net in the SPEF. A driver is a pin or an input port; the run 013 check
# counted every port among the unannotated, the 41 unread inputs with them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  # A port's net carries the port's name in the netlist.
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 1 } {
    set net [get_nets -quiet -of_objects $driver]
  } elseif { [llength [get_ports -quiet $name]] == 1 && [llength [get_nets -quiet $name]] == 1 } {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if { $net != "" && $net != "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend unannotated $name
  }
}
judge [expr { [llength $unannotated] == 0 }] \
  "[llength $unannotated] loaded drivers without parasitics[expr { [llength $unannotated] ? ", first [lindex $unannotated 0]" : "" }]"

# Report setup and hold slack of the whole design
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  judge [expr { $wns >= 0 }] [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
}

# Check that shift mode times scan_en to the scan flops and clock gates
# Functional mode holds scan_en at 0. Shift mode leaves it free, so paths from the port must
# reach scan enables (SE of the scan flops, the clock gates' test enables) with setup and hold
# slack, in the slices too, whose timing views carry no arc on scan_en.
if { $mode == "shift" } {
  set scan_en [get_ports -quiet scan_en]
  judge [expr { [llength $scan_en] == 1 }] "port scan_en found"
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $scan_en -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    # Setup reaches each endpoint from both of scan_en's delays, one of them through a crossing's
    # bound, so endpoints are counted once
    set seen [dict create]
    set in_slices 0
    set worst ""
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      if { ![dict exists $seen $endpoint] } {
        dict set seen $endpoint 1
        if { [regexp {^u_slice_[0-9]+/} $endpoint] } {
          incr in_slices
        }
      }
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    set endpoints [dict size $seen]
    if { $endpoints == 0 } {
      judge 0 "scan_en $check: no timed path from the port"
    } else {
      judge [expr { $worst >= 0 && ($design == $slice || $in_slices > 0) }] [format \
        "scan_en %s worst %.1f ps over %d endpoints, %d of them in slices" $check $worst $endpoints $in_slices]
    }
  }
}

# Check hold on the paths between the slices and the spine
# Every such path crosses a slice instance's pins, so the paths through those pins are the
# boundary paths. The clock pin carries no data and is left out.
if { $design != $slice } {
  set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }] -filter "name != clk"]

  # Read each set of paths before the next search, which frees it
  set worst [find_timing_paths -path_delay min -through $boundary]
  judge [expr { [llength $worst] == 1 }] "[llength $boundary] slice pins, [llength $worst] worst boundary hold path found"
  if { [llength $worst] == 1 } {
    set worst_slack [get_property $worst slack]
    set failing [find_timing_paths -path_delay min -through $boundary -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set directions [dict create slice-to-spine 0 spine-to-slice 0 slice-to-slice 0]
    foreach path $failing {
      set from [regexp {^u_slice_[0-9]+/} [get_full_name [get_property $path startpoint]]]
      set to [regexp {^u_slice_[0-9]+/} [get_full_name [get_property $path endpoint]]]
      dict incr directions [expr { $from ? ($to ? "slice-to-slice" : "slice-to-spine") : "spine-to-slice" }]
    }
    judge [expr { [llength $failing] == 0 }] [format "boundary hold worst %.1f ps, %d endpoints failing (%s)" \
      $worst_slack [llength $failing] [join [lmap {key count} $directions { string cat "$count $key" }] ", "]]
    puts "Worst boundary hold path"
    report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# Check the spread of clock arrivals at the H-tree taps
# A slice tap is the slice's clock pin, which has no timing node of its own, so its arrival
# is read at the cells that the pin drives inside the slice.
if { $design != $slice } {
  set taps {}
  foreach instance $instances {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
      if { [get_property $pin is_hierarchical] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if { ![string match -nocase *inf $arrival] } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] > 0 } {
      lappend taps $instance/clk [tcl::mathfunc::min {*}$arrivals]
    }
  }
  foreach pin [get_pins -quiet clock_spine_*/Y] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string match -nocase *inf $arrival] } {
      lappend taps [get_full_name $pin] $arrival
    }
  }
  foreach {name arrival} $taps {
    puts [format "      tap %-24s %7.1f ps" $name $arrival]
  }
  set times [dict values $taps]
  set max_spread [limit TARGET_TAP_SPREAD_PS 15]
  if { [dict size $taps] == 12 } {
    set spread [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    judge [expr { $spread <= $max_spread }] [format "tap arrival spread %.1f ps over 12 taps (at most %g)" $spread $max_spread]
  } else {
    judge 0 "[dict size $taps] of 12 H-tree taps found (8 slice clock pins, 4 clock_spine buffers)"
  }
}

# Check insertion delay and skew at the register clock pins of each clock
# The banks are clocked by buffers of their own and are no register sinks of the tree. Neither
# mode holds a clock gate's test enable at 1 (functional mode holds scan_en at 0, and shift
# mode leaves it free), so every register clock pin has an arrival in each mode.
set max_insertion [limit TARGET_INSERTION_PS 600]
set max_skew [limit TARGET_SKEW_PS 100]
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string match -nocase *inf $arrival] } {
      incr unclocked
    } else {
      lappend arrivals $arrival
    }
  }
  if { $unclocked > 0 } {
    judge 0 "$unclocked register clock pins of $clock get no clock edge in mode $mode"
  }
  if { [llength $arrivals] == 0 } {
    judge 0 "clock $clock reaches no register"
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  judge [expr { $latest <= $max_insertion }] \
    [format "clock %s insertion delay %.1f ps at %d register clock pins (at most %g)" $clock $latest [llength $arrivals] $max_insertion]
  judge [expr { $latest - $earliest <= $max_skew }] \
    [format "clock %s skew %.1f ps, arrivals %.1f to %.1f ps (at most %g)" $clock [expr { $latest - $earliest }] $earliest $latest $max_skew]
}

finish
