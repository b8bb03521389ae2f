# vmac wide clock leaves

# Split every small leaf net whose registers spread over more than the span limit
# The tree builder clusters sinks only on the nets that it clusters itself. The subtree of a
# small clock gate is an H-tree whose two leaves took 12 registers over 25 by 21 um each, and
# routed as chains on M2 and M3 their far registers read 71.5 ps of clock slew at TT against
# the limit of 60 (run 014, u_ahb shadow words). Each such leaf is cut in two across its
# longer side, and the second part gets a copy of the leaf buffer at its centre; a part whose
# registers still spread over the limit is cut again (split_leaf). The tree builder's dummy
# loads stay on the first part. Larger leaves are left whole: split at 35 um
# with no limit on their size, 48 leaves were cut, a copy that drove half of a wide leaf took
# 61 ps at FF, and its registers ended up to 131 ps after the launching ones.
# The span is the net's: registers and leaf buffer. Counted over the registers alone, two u_ahb
# shadow leaves of 11 and 12 registers spread over 35 and 37 um were kept whole, but the tree
# builder had put their buffer 9 um beyond the group's edge (46 um with it), and after routing
# their far registers read 57.4 and 72.0 ps of clock slew at TT (run 021).
proc split_wide_leaves { span_limit max_sinks } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($span_limit * $dbu) }]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set driver [$output getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      } elseif { ![string match clkload* [$inst getName]] } {
        incr other
      }
    }
    if { $other > 0 || [llength $sinks] < 4 || [llength $sinks] > $max_sinks } {
      continue
    }
    # The span counts the leaf buffer too: the net's wire runs from it to the registers
    lassign [$output getAvgXY] found driver_x driver_y
    if { [sinks_span [concat $sinks [list [list $output $driver_x $driver_y]]]] <= $limit } {
      continue
    }

    # Cut the leaf, and each part again while its registers still spread too far
    set parts [list [list $driver $sinks]]
    while { [llength $parts] > 0 } {
      set parts [lassign $parts part]
      lassign $part part_driver part_sinks
      lappend parts {*}[split_leaf $block $part_driver $part_sinks $limit]
    }
    incr split
  }
  utl::info FLW 738 "Split $split clock leaves of at most $max_sinks registers that spread over more than $span_limit um, into $::clock_leaf_copies more leaves."
}

# Span of a list of {iterm x y} sinks, in database units
proc sinks_span { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }
}

# Cut one leaf in two across the longer side of its registers, where the larger part spreads
# least, and hang the second part on a copy of the leaf buffer on the same input. Each buffer is
# placed at the middle of its registers. The parts that still spread over the limit are returned
# as {driver sinks}, to be cut again.
# Cut at the median, a register 37 um from the other seven of its leaf stayed with three of them,
# and after routing it read 66.0 ps of clock slew at TT (run 022, u_exp/lsc[32]); cut where the
# larger part spreads least, it gets a leaf buffer of its own.
set ::clock_leaf_copies 0
proc split_leaf { block driver sinks limit } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set best_cut 0
  set best_span 0
  for { set cut 1 } { $cut < [llength $sorted] } { incr cut } {
    set span [expr { max([sinks_span [lrange $sorted 0 [expr { $cut - 1 }]]], [sinks_span [lrange $sorted $cut end]]) }]
    # Ties go to the cut nearest the middle
    if { $best_cut == 0 || $span < $best_span || ($span == $best_span
         && abs(2 * $cut - [llength $sorted]) < abs(2 * $best_cut - [llength $sorted])) } {
      set best_cut $cut
      set best_span $span
    }
  }
  set kept [lrange $sorted 0 [expr { $best_cut - 1 }]]
  set moved [lrange $sorted $best_cut end]

  set net [[$driver findITerm Y] getNet]
  # A part cut again keeps its buffer, whose first copy already took the plain name
  set copy_name [$driver getName]_split
  if { [$block findInst $copy_name] != "NULL" } {
    append copy_name $::clock_leaf_copies
  }
  set leaf_name [$net getName]_split
  if { [$block findNet $leaf_name] != "NULL" } {
    append leaf_name $::clock_leaf_copies
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set leaf [odb::dbNet_create $block $leaf_name]
  $leaf setSigType CLOCK
  [$copy findITerm Y] connect $leaf
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  incr ::clock_leaf_copies

  set parts {}
  foreach inst [list $driver $copy] group [list $kept $moved] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $inst setPlacementStatus PLACED
    if { [llength $group] >= 2 && [sinks_span $group] > $limit } {
      lappend parts [list $inst $group]
    }
  }
  return $parts
}
