# Top pins

# Span ports stand on the outer edge right over their lane's span pins, so
# that each span path is a short run from the lane's port register to the
# port. Every other port enters at the west edge beside the spine: AHB-Lite
# to the north, clocks, resets and records in the middle, line strobes and
# scan to the south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports on a lane's span net, or behind the gate that closes span_valid at a
# core reset
proc span_ports_of {net} {
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] getName] eq "ebe_lane"} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend ports {*}[[$other getNet] getBTerms]
      }
    }
  }
  return $ports
}

# Place the span ports over the lanes
set span_ports 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ebe_lane"} {
    continue
  }
  set edge [expr {[$inst getOrient] eq "R0" ? [$die yMax] : [$die yMin]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match span_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    foreach bterm [span_ports_of $net] {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x [expr {double($edge) / $dbu}]] \
        -pin_size {0.024 0.384} -force_to_die_boundary
      incr span_ports
    }
  }
}
utl::info FLW 7105 "Placed $span_ports span ports over their lanes."

# Sort the west ports by interface
set ahb {}
set records {}
set strobes_and_scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match span_* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match h* $name] || $name eq "irq"} {
    lappend ahb $name
  } elseif {[regexp {^(clk|rst_n|rec_)} $name]} {
    lappend records $name
  } else {
    lappend strobes_and_scan $name
  }
}

# Stack the groups on the west edge over the spine's height and 2 um on
# either side of it, on M4 and M6, each group's share in proportion to its
# ports. Pins further out beside the lanes crowd the 4 um margin west of
# lanes 0 and 4.
set spine_low [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ebe_lane"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
}
set reach [expr {2.0 * $dbu}]
set top [expr {$spine_high + $reach}]
set share [expr {($spine_high - $spine_low + 2 * $reach) / ([llength $ahb] + [llength $records] + [llength $strobes_and_scan])}]
foreach group [list $ahb $records $strobes_and_scan] {
  set bottom [expr {$top - [llength $group] * $share}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$bottom / $dbu}] [expr {$top / $dbu}]] -pin_names $group
  set top $bottom
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Fix every port, so that the flow's later pin placement leaves them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
