# vmac clock H-tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the slices by column and the spine strip between the rows
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vmac_slice" && [regexp {u_slice_([0-9]+)$} [$inst getName] -> index] } {
    if { $index < 4 } {
      dict set upper $index $inst
    } else {
      dict set lower [expr { $index - 4 }] $inst
    }
  }
}
set spine_low [[[dict get $lower 0] getBBox] yMax]
set spine_high [[[dict get $upper 0] getBBox] yMin]
set centre_y [expr { ($spine_low + $spine_high) / 2 }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]

# Place a clock buffer with its centre near x y, on the site grid of the nearest row that
# spans it and in that row's orientation, and drive a new net
# The H-tree's buffers are SLVT: its eight levels from the clock pin to a tap took about 240 ps
# of cell delay at SS in LVT, and the latest register arrived at 609.0 ps in flat timing (run
# 013), over the 600 ps insertion delay. SLVT takes about 15% off each buffer, and leaves the
# routed ECO slower flavours to balance the taps with.
# Placed on the row grid alone (run 010), the slice taps sat outside the rows, 0.54 um beyond
# the first and last rows, and the spine taps lay in R0 on MX rows: 12 buffers had no rail under
# their supply pins, which the flow's final drop analysis reported (PSM-0039, PSM-0069).
proc clock_buffer { name x y input } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set width [$buffer_master getWidth]
  set best_row ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr { [$box xMin] + (($x - $width / 2 - [$box xMin]) / $site_width) * $site_width }]
    if { $row_x < [$box xMin] || $row_x + $width > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $best_row == "" || $distance < $best_distance } {
      set best_row $row
      set best_distance $distance
      set best_x $row_x
    }
  }
  if { $best_row == "" } {
    utl::error FLW 737 "No row holds clock buffer $name at x [expr { double($x) / [$block getDbUnitsPerMicron] }] um."
  }
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setOrient [$best_row getOrient]
  $inst setLocation $best_x [[$best_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Drive a trunk from the west pin to the root at the die centre
set clock [[$block findBTerm clk] getNet]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set trunk_x [expr { [[$clock_pin getBBox] xMax] + 2 * $dbu }]
set trunk [clock_buffer clock_trunk $trunk_x $centre_y $clock]

# Repeat the trunk twice on its way to the centre
# Unbroken, its 220 um took 150 ps of the 350 ps to the slice pins.
foreach step {1 2} {
  set trunk [clock_buffer clock_trunk_$step [expr { $trunk_x + $step * ($centre_x - $trunk_x) / 3 }] $centre_y $trunk]
}

# Branch from the root one column pitch out on M6 and half a pitch on to each column
# Every root-to-tap path then has the same wire length and the same buffers.
set pitch [expr { [[[dict get $upper 1] getBBox] xMin] - [[[dict get $upper 0] getBBox] xMin] }]
set root [clock_buffer clock_root $centre_x $centre_y $trunk]
set taps {}

# Set each middle buffer 4 um outward of the column buffer that shares its x
# Stacked two rows above that column buffer (run 018), its pin's via stack to M6 took the M5 and
# M6 tracks over the column buffer's input, whose wire then stepped 1.16 um along M4. Moving the
# middle buffer along its own branch keeps every root-to-tap path the same length.
set middle_shift [expr { round(4.0 * $dbu) }]
foreach {side sign} {west -1 east 1} {
  set middle [clock_buffer clock_${side}_middle [expr { $centre_x + $sign * ($pitch / 2 + $middle_shift) }] [expr { $centre_y + 2 * $row_height }] $root]
  set branch [clock_buffer clock_$side [expr { $centre_x + $sign * $pitch }] $centre_y $middle]
  foreach offset {-1 1} {
    set column_x [expr { $centre_x + $sign * $pitch + $offset * $pitch / 2 }]
    set column [expr { int(($column_x - [$die xMin]) / $pitch) }]
    dict set taps $column [clock_buffer clock_column_$column $column_x $centre_y $branch]
  }
}

# Hang each slice clock pin on a short M7 tap up or down from its column node
dict for {column net} $taps {
  foreach {row slices} [list upper $upper lower $lower] {
    set slice [dict get $slices $column]
    set pin [$slice findITerm clk]
    $pin disconnect
    set y [expr { $row == "upper" ? $spine_high - $row_height : $spine_low }]
    set tap [clock_buffer clock_${row}_$column [lindex [$pin getAvgXY] 1] $y $net]
    $pin connect $tap
  }
}

# Give each column a spine tap one row above its node, and move the spine's clock sinks to the nearest one
set spine_taps {}
dict for {column net} $taps {
  set x [expr { [[[dict get $upper $column] getBBox] xMin] + [[[dict get $upper $column] getMaster] getWidth] / 2 }]
  dict set spine_taps $column [clock_buffer clock_spine_$column $x [expr { $centre_y + $row_height }] $net]
}
set moved 0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if { [string match clock_* [$inst getName]] || ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr { max(0, min(3, int(($x - [$die xMin]) / $pitch))) }]
  $iterm disconnect
  $iterm connect [dict get $spine_taps $column]
  incr moved
}
utl::info FLW 731 "H-tree built: root, 2 branches, 4 column nodes, 8 slice taps and 4 spine taps, $moved spine sinks moved."

# Clone each spine clock gate into every other column that holds some of its registers
# A gate whose registers span the strip got a tree 440 um wide, and its registers were
# clocked up to 250 ps after the ungated ones. The gate keeps the column with most of its
# registers, and each copy takes the gate's enables, hangs on its own column's tap and
# clocks only that column's registers. Each moves to the middle of its registers.
# Each gate and copy becomes the kit's x4 gate in LVT. The RTL's x1 gate drove the long wire to
# the root buffer of its subtree with 105 ps of slew and 72 ps of delay at SS, and the registers
# behind it arrived up to 120 ps after the ungated registers that they exchange data with,
# which hold repair answered with chains of buffers (scratch tree stages in run 013's record).
set cloned 0
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gate_clock [[$gate findITerm CLK] getNet]
  if { [lsearch -exact [dict values $spine_taps] $gate_clock] < 0 } {
    continue
  }
  $gate swapMaster $strong_gate
  set by_column {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend by_column [expr { max(0, min(3, int(($x - [$die xMin]) / $pitch))) }] $iterm
  }
  if { [dict size $by_column] == 0 } {
    continue
  }
  set own_column ""
  dict for {column iterms} $by_column {
    if { $own_column == "" || [llength $iterms] > [llength [dict get $by_column $own_column]] } {
      set own_column $column
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [dict get $spine_taps $own_column]
  dict for {column iterms} $by_column {
    if { $column == $own_column } {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column_$column]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [dict get $spine_taps $column]
      set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_column_$column]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $gated
      }
      incr cloned
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $copy setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 733 "Cloned spine clock gates $cloned times, one copy for each further column of their registers."

# Estimate the spine's clock wires at M5 resistance, as in the slice
# The platform's 51 ohm/um would make the builder insert too many levels.
set_wire_rc -clock -layer M5

# Hand the spine taps and hclk to the tree builder, with every net behind a clock gate
# clock_tree_synthesis builds only below the nets that it is given, so the H-tree above the
# taps stays as placed; a net behind a clock gate gets a tree only if it is listed too.
proc nets_behind_gates { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
        set gated [[$inst findITerm GCLK] getNet]
        if { $gated != "NULL" } {
          lappend nets $gated
        }
      }
    }
  }
  return $nets
}
set tree_nets {}
dict for {column net} $spine_taps {
  lappend tree_nets {*}[nets_behind_gates $net]
}
lappend tree_nets {*}[nets_behind_gates [[$block findBTerm hclk] getNet]]
# The builder splits the list at spaces and looks each name up as the database spells it.
set tree_net_names [join [lmap net $tree_nets { $net getName }] " "]
# Leaf clusters of at most 10 registers within 30 um
# Clustered by the buffer's capacitance alone, leaves took up to 16 registers spread over 60 um,
# and routed as chains on the lower layers their far registers read 76 ps of clock slew at SS
# and 71 ps at TT (run 013; the limit is 60 ps at TT).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_net_names]
utl::info FLW 732 "The tree builder gets [llength $tree_nets] nets: 4 spine taps, hclk and the nets behind their clock gates."
