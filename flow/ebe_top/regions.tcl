# Top placement regions

# Give the spine's cells regions, west to east: the west units, then one
# region for each lane column across from its lanes' spine pins. Global
# placement keeps every grouped cell in its own region and every other cell
# out of all regions, so every cell of the netlist is given a group. The
# regions are removed again after global placement (free_regions.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Remove the buffers that synthesis left, as the flow does before a
# timing-driven placement, so that the tie cells on the free scan outputs
# drive their ports directly and the scan stitch can find them.
remove_buffers

# Instance name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Flops, latches and clock gates
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Register behind a net, directly or through up to two inverters or buffers
# Scan flops have only an inverted output, so most registers reach a lane's
# pin through an inverter.
proc driving_register {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Lanes by index, and the spine between the rows
set lanes {}
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ebe_lane"} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  lappend lanes [list $index $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set columns [expr {([llength $lanes] + 1) / 2}]
if {![llength $lanes] || $spine_high <= $spine_low} {
  utl::error FLW 7110 "No spine between two rows of lanes."
}

# Seed each column with its lanes' FIFOs, found by name, and with every
# register that drives a lane's spine-side input or takes a lane's output.
set group_of [dict create]
set pin_span [dict create]
foreach entry $lanes {
  lassign $entry index lane
  set column [expr {$index % $columns}]
  set fifo 0
  foreach inst [$block getInsts] {
    if {[string match "g_fifo\\\[$index\\\].*" [plain_name $inst]]} {
      dict set group_of $inst $column
      incr fifo
    }
  }
  if {!$fifo} {
    utl::error FLW 7111 "No instance matches g_fifo\[$index\].*"
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] ||
        [string match span_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $pin_span $column]} {
      lassign [dict get $pin_span $column] west east
      dict set pin_span $column [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
    } else {
      dict set pin_span $column [list $x $x]
    }
    if {[$iterm isInputSignal]} {
      set register [driving_register $net]
      if {$register ne ""} {
        dict set group_of $register $column
      }
    } else {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $lane && [is_register $inst] && ![$other isOutputSignal]} {
          dict set group_of $inst $column
        }
      }
    }
  }
}

# Seed each column with its record and configuration stages: the clock gate
# of the stage, found by name, and the registers it clocks.
for {set column 0} {$column < $columns} {incr column} {
  foreach gate [$block getInsts] {
    if {![regexp "^u_(spine|fabric)\\.g_stage\\\[$column\\\]\\." [plain_name $gate]] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    dict set group_of $gate $column
    set clock [[$gate findITerm GCLK] getNet]
    if {$clock ne "NULL"} {
      foreach iterm [$clock getITerms] {
        dict set group_of [$iterm getInst] $column
      }
    }
  }
}

# Seed each column with the other per-column pipeline registers, found by
# name. Synthesis flattens packed arrays, so the register's index divided
# by the width given is its column.
set column_registers {
  {^u_(?:spine|fabric)\.g_stage\[(\d+)\]\.}             1
  {^u_spine\.stage_valid\[(\d+)\]}                     2
  {^u_spine\.g_credit\[\d+\]\.g_chain\.chain\[(\d+)\]} 1
  {^u_fabric\.stage_valid\[(\d+)\]}                    1
  {^u_fabric\.return_(?:north|south)\[(\d+)\]}         1
  {^u_fabric\.return_rdata\[(\d+)\]}                   32
  {^u_deadline\.g_head\[\d+\]\.done_pipe\[(\d+)\]}     1
  {^u_core_reset\.column_rst_n\[(\d+)\]}               1
  {^u_core_reset\.last_lane_up\[(\d+)\]}               1
}
foreach inst [$block getInsts] {
  if {[dict exists $group_of $inst] || ![is_register $inst]} {
    continue
  }
  foreach {pattern width} $column_registers {
    if {[regexp $pattern [plain_name $inst] -> index] && $index / $width < $columns} {
      dict set group_of $inst [expr {$index / $width}]
      break
    }
  }
}

# Seed the west with the record ingress, AHB slave, bridge, core reset and
# deadline trackers, found by name.
foreach inst [$block getInsts] {
  if {![dict exists $group_of $inst] && [regexp {^u_(ingress|ahb|bridge|core_reset|deadline)\.} [plain_name $inst]]} {
    dict set group_of $inst west
  }
}

# Seed each span port's gate, found by name and by the port it drives
# The gate closes span_valid at a core reset and must stand between the
# lane's span pins and the port, in the margin at the die edge, so it gets
# a region of its own there.
foreach inst [$block getInsts] {
  if {[dict exists $group_of $inst] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[regexp {^g_span_gate\[(\d+)\]} [plain_name $inst] -> index]} {
    dict set group_of $inst port_$index
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[regexp {^span_valid\[(\d+)\]$} [$bterm getName] -> index]} {
          dict set group_of $inst port_$index
        }
      }
    }
  }
}

# Let each lane vote for its own column, so that logic between a stage and
# a lane's pins stays in the lane's column. Lanes join no group.
foreach entry $lanes {
  lassign $entry index lane
  dict set group_of $lane [expr {$index % $columns}]
}

# Give every other cell the group that most of its neighbours have, and
# repeat until no cell changes, so that an early choice made on few votes is
# corrected. A cell's loads count three times and its drivers once, so that
# logic goes with the register it feeds. Wide nets (clock, reset, scan enable,
# decoded enables) count only for cells that no narrow net reaches.
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $group_of $inst] && [$master getType] eq "CORE" && ![$inst isFixed]} {
    lappend free $inst
  }
}
proc vote {inst group_of widest} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $group_of $neighbour]} {
        continue
      }
      if {$output} {
        dict incr votes [dict get $group_of $neighbour] 3
      } elseif {[$other isOutputSignal]} {
        dict incr votes [dict get $group_of $neighbour] 1
      }
    }
  }
  if {![dict size $votes]} {
    return ""
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set changes 0
  foreach inst $free {
    set group [vote $inst $group_of 32]
    if {$group eq ""} {
      set group [vote $inst $group_of 100000]
    }
    if {$group ne "" && (![dict exists $group_of $inst] || [dict get $group_of $inst] ne $group)} {
      dict set group_of $inst $group
      incr changes
    }
  }
  if {!$changes} {
    break
  }
}
set free [lmap inst $free { expr {[dict exists $group_of $inst] ? [continue] : $inst} }]
if {[llength $free]} {
  utl::info FLW 7114 "[llength $free] cells without a grouped neighbour join the west region."
}
foreach inst $free {
  dict set group_of $inst west
}
set port_members [dict create]
dict for {inst group} $group_of {
  if {[string match port_* $group]} {
    dict lappend port_members $group $inst
    dict unset group_of $inst
  }
}
if {[dict size $port_members] != [llength $lanes]} {
  utl::error FLW 7119 "Found the gates of [dict size $port_members] span ports, for [llength $lanes] lanes."
}

# Limit the cell density beside the M5 straps
# Each M5 strap pair's via stacks land on every M2 rail under it and take M3
# and M4 tracks from the gcells beside it, which global routing then gives
# 16 or 17 tracks against 20 to 25 elsewhere. Read multiplexers packed
# there overflowed M4 in the spine's middle rows. A partial blockage over
# each pair and one gcell either side keeps the logic there sparser.
set strap_density $::env(SPINE_STRAP_DENSITY)
set strap_reach [expr {round($::env(SPINE_STRAP_REACH) * $dbu)}]
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$wire yMin] < $spine_high && [$wire yMax] > $spine_low} {
        lappend strap_spans [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set bands {}
foreach span [lsort -integer -index 0 $strap_spans] {
  lassign $span low high
  set low [expr {max([$core xMin], $low - $strap_reach)}]
  set high [expr {min([$core xMax], $high + $strap_reach)}]
  if {[llength $bands] && $low <= [lindex $bands end 1]} {
    lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
  } else {
    lappend bands [list $low $high]
  }
}
if {![llength $bands]} {
  utl::error FLW 7115 "No M5 strap crosses the spine."
}
set banded 0
foreach band $bands {
  lassign $band low high
  create_blockage -region [list [expr {double($low) / $dbu}] [expr {double($spine_low) / $dbu}] \
    [expr {double($high) / $dbu}] [expr {double($spine_high) / $dbu}]] -max_density $strap_density
  incr banded [expr {$high - $low}]
}
set band_share [expr {double($banded) / ([$core xMax] - [$core xMin])}]
utl::info FLW 7116 [format "%d strap bands at %d%% density cover %.0f%% of the spine" \
  [llength $bands] $strap_density [expr {100.0 * $band_share}]]

# Size every region for its cells at SPINE_REGION_FILL of the density that
# the placement target and the strap bands allow, so that global placement
# can reach its target inside each one, and the read multiplexers have room
# beside their column's clock cluster. Each column's
# region lies over its lanes' spine pins, east of its western neighbour,
# and is widened east where its cells need more room. The spine between
# regions is left to clock and repair buffers. The west region starts 3 um
# into the spine: the west ports' buffers join no region, and would
# otherwise be pushed out beside the lanes, where their wires crowd the
# 4 um margin.
set density [expr {$::env(SPINE_REGION_FILL) * ((1.0 - $band_share) * $::env(PLACE_DENSITY) + $band_share * min($strap_density / 100.0, $::env(PLACE_DENSITY)))}]
set spine_height [expr {$spine_high - $spine_low}]
foreach entry $lanes {
  dict unset group_of [lindex $entry 1]
}
set area [dict create]
dict for {inst group} $group_of {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set area $group [expr {[dict exists $area $group] ? [dict get $area $group] + $size : $size}]
}
proc width_for {area density height} {
  return [expr {round($area / $density / $height)}]
}
set reach [expr {round(2.0 * $dbu)}]
set west_start [expr {[$core xMin] + round(3.0 * $dbu)}]
set west_end [expr {$west_start + [width_for [dict get $area west] $density $spine_height]}]
set boxes [list [list $west_start $west_end]]
set previous_end $west_end
for {set column 0} {$column < $columns} {incr column} {
  lassign [dict get $pin_span $column] pin_west pin_east
  set start [expr {max($pin_west - $reach, $previous_end)}]
  set end [expr {max($pin_east + $reach, $start + [width_for [dict get $area $column] $density $spine_height])}]
  if {$end > [$core xMax]} {
    utl::error FLW 7113 "Column $column needs the spine beyond the core's east edge."
  }

  # Keep the region across from its lanes
  # The lane FIFOs must sit across from their lanes, so a column that would
  # grow past its lanes' east edge is packed tighter instead, up to the fill
  # that the regions had before the strap bands.
  set lane_east [$core xMax]
  foreach entry $lanes {
    if {[lindex $entry 0] % $columns == $column} {
      set lane_east [expr {min($lane_east, [[[lindex $entry 1] getBBox] xMax])}]
    }
  }
  if {$end > $lane_east} {
    set end $lane_east
    if {$end - $start < [width_for [dict get $area $column] [expr {0.9 * $::env(PLACE_DENSITY)}] $spine_height]} {
      utl::error FLW 7117 "Column $column does not fit in the spine across from its lanes."
    }
  }
  lappend boxes [list $start $end]
  set previous_end $end
}

set groups [list west]
for {set column 0} {$column < $columns} {incr column} {
  lappend groups $column
}
set members [dict create]
dict for {inst group} $group_of {
  dict lappend members $group $inst
}
foreach group $groups box $boxes {
  lassign $box low high
  set name [expr {$group eq "west" ? "spine_west" : "spine_column_$group"}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low $spine_low $high $spine_high
  set dbgroup [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $group] {
    $dbgroup addInst $inst
  }
  set used [expr {100.0 * [dict get $area $group] / (double($high - $low) * $spine_height)}]
  utl::info FLW 7112 [format "Region %s: %d cells in %.1f to %.1f um, %.0f%% full" $name \
    [llength [dict get $members $group]] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $used]
}

# Give each span port's gate a region in the die-edge margin, 4 um either
# side of the lane's span_valid pin
set port_reach [expr {round(4.0 * $dbu)}]
foreach entry $lanes {
  lassign $entry index lane
  set pin [[$lane findITerm span_valid] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set lane_box [$lane getBBox]
  if {[$lane getOrient] eq "R0"} {
    set low [$lane_box yMax]
    set high [$core yMax]
  } else {
    set low [$core yMin]
    set high [$lane_box yMin]
  }
  set region [odb::dbRegion_create $block port_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max([$core xMin], $x - $port_reach)}] $low [expr {min([$core xMax], $x + $port_reach)}] $high
  set dbgroup [odb::dbGroup_create $region port_$index]
  foreach inst [dict get $port_members port_$index] {
    $dbgroup addInst $inst
  }
  utl::info FLW 7118 [format "Region port_%d: %d cells at x %.1f um, y %.1f to %.1f um" $index \
    [llength [dict get $port_members port_$index]] [expr {double($x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
