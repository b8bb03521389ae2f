# vmac port buffers

# Lowest edge of the upper slices: the spine's north edge
proc spine_north_edge { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spine_high [$die yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] getName] == "vmac_slice" && [$box yMin] > [$die yMax] / 2 } {
      set spine_high [expr { min($spine_high, [$box yMin]) }]
    }
  }
  return $spine_high
}

# Move the north ports' buffers to the spine's north edge, below their pins
# The north pins' nets run down a channel past the upper slices. With their buffers left where
# placement put them, 18 um into the spine, one read 322.3 ps of slew at SS against the limit
# of 320 (run 014, ahb_wdata[0] at input38/A). The move comes before the placement's repair,
# which then buffers each port buffer's own net toward its loads.
proc place_north_port_buffers { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spine_high [spine_north_edge]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if { [$bterm getSigType] != "SIGNAL" || [$bterm getNet] == "NULL" || [[$pin getBBox] yMax] < [$die yMax] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
        set x [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax] - [[$inst getMaster] getWidth]) / 2 }]
        $inst setLocation $x [expr { $spine_high - $row_height }]
        incr moved
      }
    }
  }
  utl::info FLW 753 "Moved $moved north port buffers to the spine's north edge."
}

# Drive each north output port from a strong buffer at the spine's north edge, below its pin
# The north pins' wires run about 110 um up the channels between the upper slices, which have
# no rows. From a BUFx2 port buffer at the channel's mouth, ahb_rdata[19] read 321.7 ps of slew
# at SS against the limit of 320; from buffers further inside the spine, wires of up to 200 um
# read 288 ps (ahb_rdata[4], BUFx16f 80 um inside) and, by the routed ECO's own extraction, up
# to 748 ps on the scan outputs (run 020). A BUFx8 at the mouth read under 185 ps on the same
# channel (run 020's physical ECO, scan_out[25]). The port buffer is resized; a scan output,
# which has none, gets a new buffer. Placement's repair then buffers the wire from the logic to
# it in the spine's rows. Call after place_north_port_buffers and the scan stitching.
proc buffer_north_outputs { master_name } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 755 "No master $master_name for the north output ports."
  }
  set spine_high [spine_north_edge]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set resized 0
  set added 0
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if { [$bterm getSigType] != "SIGNAL" || [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"
         || [[$pin getBBox] yMax] < [$die yMax] } {
      continue
    }
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] { if { ![$iterm isOutputSignal] } { continue }; set iterm }]
    if { [llength $drivers] != 1 || [llength [$net getITerms]] != 1 } {
      utl::error FLW 756 "North output [$bterm getName] has [llength [$net getITerms]] cell pins on its net; one driver was expected."
    }
    set x [expr { ([[$pin getBBox] xMin] + [[$pin getBBox] xMax] - [$master getWidth]) / 2 }]
    set y [expr { $spine_high - $row_height }]
    set driver [[lindex $drivers 0] getInst]
    if { [regexp {^output[0-9]+$} [$driver getName]] } {
      $driver swapMaster $master
      incr resized
    } else {
      set name "port_drive_[incr added]"
      set inst [odb::dbInst_create $block $master $name]
      set port_net [odb::dbNet_create $block "${name}_net"]
      $port_net setSigType SIGNAL
      $bterm connect $port_net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
      # The port's net keeps the port's name: a wire with a port bit's name joins the port in
      # the written netlist (run 021).
      set port_name [$net getName]
      $net rename "${name}_in"
      $port_net rename $port_name
      set driver $inst
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  utl::info FLW 757 "North output ports: $resized port buffers resized to $master_name, $added new ones added at the spine's north edge."
}
