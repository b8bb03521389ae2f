# vmac congestion at the column cuts

# On the placed database by default, which is routed globally here for five rounds. With
# CONGESTION_ODB set to a globally routed database, its guides are read as they are, and each
# of the global router's congestion reports (the final one and those of every fifth round)
# is split by the nearest cut.
source $::env(SCRIPTS_DIR)/load.tcl
if { [info exists ::env(CONGESTION_ODB)] && $::env(CONGESTION_ODB) != "" } {
  set routed_stage [file rootname $::env(CONGESTION_ODB)]
  load_design $::env(CONGESTION_ODB) [regsub -- {-failed$} $routed_stage {}].sdc
  set cuts_report $::env(REPORTS_DIR)/${routed_stage}_cuts.rpt
  set overflow_reports [lsort -dictionary [glob -nocomplain $::env(REPORTS_DIR)/congestion-*.rpt]]
  lappend overflow_reports $::env(REPORTS_DIR)/congestion.rpt
} else {
  load_design 3_place.odb 3_place.sdc
  source $::env(FASTROUTE_TCL)

  # Route globally, keeping the result even where it overflows
  global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
  set cuts_report $::env(REPORTS_DIR)/3_cuts.rpt
  set overflow_reports [list $::env(REPORTS_DIR)/3_congestion.rpt]
}

# Find the column cuts, midway between the upper row's neighbouring slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vmac_slice" && [regexp {u_slice_([0-3])$} [$inst getName]] } {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
set cuts {}
foreach west [lrange $columns 0 2] east [lrange $columns 1 3] {
  lappend cuts [expr { ([lindex $west 1] + [lindex $east 0]) / 2 }]
}

# Count at each cut the nets with pins on both sides, and the guides that cross it per layer
set report [open $cuts_report w]
foreach cut $cuts name {0|1 1|2 2|3} {
  set nets 0
  set layers [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        if { $x < $cut } { set west 1 } else { set east 1 }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        if { $x < $cut } { set west 1 } else { set east 1 }
      }
    }
    if { $west && $east } {
      incr nets
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [$box xMin] < $cut && [$box xMax] > $cut } {
        dict incr layers [[$guide getLayer] getName]
      }
    }
  }
  set line "cut $name at [format %.1f [expr { double($cut) / $dbu }]] um: $nets nets cross, guides per layer $layers"
  puts $line
  puts $report $line
}

# Split each congestion report's overflow markers by the nearest cut, with their total
# overflow and the span of their centres in x and y
# A report that names no marker counts as zero only if it exists and says nothing else.
foreach file $overflow_reports {
  # The router writes no final report when nothing overflows. Its stage log must then say so.
  if { ![file exists $file] && [file tail $file] == "congestion.rpt" } {
    set log_file $::env(LOG_DIR)/5_1_grt.log
    set total ""
    if { [file exists $log_file] } {
      set handle [open $log_file]
      set final 0
      while { [gets $handle line] >= 0 } {
        if { [string match "*Final congestion report*" $line] } {
          set final 1
        }
        if { $final && [regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s+[0-9]+ /\s+([0-9]+)} $line -> total] } {
          break
        }
      }
      close $handle
    }
    if { $total != "0" } {
      error "congestion report $file is missing, and the stage log $log_file gives no final overflow of 0"
    }
    set line "congestion.rpt: none written; the stage's final report gives 0 overflows"
    puts $line
    puts $report $line
    continue
  }
  if { ![file exists $file] } {
    error "congestion report $file is missing"
  }
  set counts [dict create]
  set handle [open $file]
  set overflow 0
  while { [gets $handle line] >= 0 } {
    if { [regexp {overflow:([0-9]+)} $line -> overflow] } {
      continue
    }
    if { [regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set x [expr { ($x0 + $x1) / 2 * $dbu }]
      set y [expr { ($y0 + $y1) / 2 }]
      set nearest ""
      set distance 1e12
      foreach cut $cuts name {0|1 1|2 2|3} {
        if { abs($x - $cut) < $distance } {
          set distance [expr { abs($x - $cut) }]
          set nearest $name
        }
      }
      dict lappend counts $nearest [list [expr { $x / $dbu }] $y $overflow]
    }
  }
  close $handle
  set line "[file tail $file]:"
  foreach name {0|1 1|2 2|3} {
    set markers [expr { [dict exists $counts $name] ? [dict get $counts $name] : {} }]
    if { [llength $markers] == 0 } {
      append line " cut $name 0 markers;"
      continue
    }
    set total 0
    set xs {}
    set ys {}
    foreach marker $markers {
      lassign $marker x y overflow
      incr total $overflow
      lappend xs $x
      lappend ys $y
    }
    append line [format " cut %s %d markers, overflow %d, x %.0f to %.0f um, y %.0f to %.0f um;" \
      $name [llength $markers] $total [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts $line
  puts $report $line
}
close $report
