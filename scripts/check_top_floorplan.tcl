# Top floorplan check

# Hold a placed top DEF and the top's flow settings to the floorplan's
# targets. Each finding prints as FAIL, and any FAIL, a missing input or a
# script error ends with exit status 1.
set failures 0

proc result {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "  pass  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Targets
# The die is about 7:2 with four columns of lanes. With fewer lanes it
# follows the same rule, which the outline script gives.
set ratio_range {3.3 3.7}
set widest_channel 10.0
set spine_utilization {25.0 70.0}
set max_layer M7
set supply_layer M9
set top_chains {clk 4 hclk 1}
set pin_offset 0.5

# Read the flow settings, the VAR = value lines of config.mk
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
source [file join [file dirname [file normalize $::env(FLOW_CONFIG)]] outline.tcl]

# Read the layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# Lanes by index
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ebe_lane" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
set lane_count [dict size $lanes]
set columns [expr {($lane_count + 1) / 2}]

puts "Outline"
set indices [lsort -integer [dict keys $lanes]]
result [expr {$lane_count >= 5 && $lane_count <= 8 && [lindex $indices end] == $lane_count - 1}] \
  "$lane_count lanes, indices [lindex $indices 0] to [lindex $indices end], for 5 to 8"
if {!$lane_count} {
  error "no lane in $::env(DEF_IN)"
}
set master [[dict get $lanes 0] getMaster]
set outline [top_outline [um [$master getWidth]] [um [$master getHeight]] $lane_count]
lassign [dict get $outline die] - - want_width want_height
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs([um [$die dx]] - $want_width) < 0.001 && abs([um [$die dy]] - $want_height) < 0.001}] \
  [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, as the outline rule gives for %d lanes of %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]] \
    $lane_count [um [$master getWidth]] [um [$master getHeight]]]
if {$columns == 4} {
  lassign $ratio_range low high
  result [expr {$ratio >= $low && $ratio <= $high}] [format "ratio %.2f, within %.1f to %.1f" $ratio $low $high]
} else {
  puts [format "  note  ratio %.2f with %d columns, held to the outline rule alone" $ratio $columns]
}
set core_rule [lmap value [dict get $outline core] { expr {round($value * $dbu)} }]
result [expr {$core_rule eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
  "core [dict get $outline core], as the outline rule gives it"

puts "Lanes"
# North row: lanes 0 to C-1 in R0. South row: the rest, mirrored (MX),
# lane i+C under lane i. Both rows run west to east in index order.
set north_y ""
set south_y ""
for {set index 0} {$index < $lane_count} {incr index} {
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  set north [expr {$index < $columns}]
  set want [expr {$north ? "R0" : "MX"}]
  set ok [expr {[$inst getOrient] eq $want && [$inst isFixed]}]
  if {$north} {
    if {$north_y eq ""} {
      set north_y [$box yMin]
    }
    set ok [expr {$ok && [$box yMin] == $north_y}]
  } else {
    if {$south_y eq ""} {
      set south_y [$box yMin]
    }
    set above [[dict get $lanes [expr {$index - $columns}]] getBBox]
    set ok [expr {$ok && [$box yMin] == $south_y && [$box xMin] == [$above xMin]}]
  }
  if {$index % $columns} {
    set west [[dict get $lanes [expr {$index - 1}]] getBBox]
    set ok [expr {$ok && [$box xMin] > [$west xMax]}]
  }
  result $ok [format "lane %d at %.3f %.3f in %s, %s row, column %d" $index [um [$box xMin]] [um [$box yMin]] \
    [$inst getOrient] [expr {$north ? "north" : "south"}] [expr {$index % $columns}]]
}
set spine_low [[dict get $lanes $columns] getBBox]
set spine_low [$spine_low yMax]
set spine_high $north_y
result [expr {$spine_high > $spine_low}] [format "spine %.2f um high between the rows" [um [expr {$spine_high - $spine_low}]]]

puts "Channels"
set channels {}
for {set index 0} {$index < $lane_count} {incr index} {
  if {($index + 1) % $columns == 0 || $index + 1 >= $lane_count} {
    continue
  }
  set west [[dict get $lanes $index] getBBox]
  set east [[dict get $lanes [expr {$index + 1}]] getBBox]
  set width [um [expr {[$east xMin] - [$west xMax]}]]
  lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  result [expr {$width > 0 && $width <= $widest_channel}] \
    [format "channel between lanes %d and %d %.3f um, at most %.0f um" $index [expr {$index + 1}] $width $widest_channel]
}
set kept 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      incr kept
      break
    }
  }
}
result [expr {$kept == [llength $channels]}] "$kept of [llength $channels] channels under a soft placement blockage"
set logic_in_channels 0
set buffers_in_channels 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr buffers_in_channels
      } else {
        incr logic_in_channels
      }
    }
  }
}
result [expr {$logic_in_channels == 0}] "$logic_in_channels logic cells and $buffers_in_channels buffers in the channels"

puts "Spine"
set spine_area [expr {[um [$core dx]] * [um [expr {$spine_high - $spine_low}]]}]
set spine_used 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_WELLTAP}} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    set spine_used [expr {$spine_used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $spine_used / $spine_area}]
lassign $spine_utilization low high
result [expr {$utilization >= $low && $utilization <= $high}] \
  [format "spine utilization %.1f%% of %.0f um2 (%d placed cells and taps in all), within %.0f to %.0f%%" \
    $utilization $spine_area $placed $low $high]

# Each lane's FIFO lies in the spine, across from its column's lanes.
for {set index 0} {$index < $lane_count} {incr index} {
  set lane_box [[dict get $lanes $index] getBBox]
  set count 0
  set inside 0
  set sum 0.0
  foreach inst [$block getInsts] {
    if {![string match "g_fifo\\\[$index\\\].*" [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
    set sum [expr {$sum + $x}]
    if {$x >= [$lane_box xMin] && $x <= [$lane_box xMax] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
      incr inside
    }
  }
  result [expr {$count > 0 && $inside == $count}] \
    [format "FIFO of lane %d: %d of %d cells in the spine across from the lane, mean x %.1f um" \
      $index $inside $count [expr {$count ? [um [expr {$sum / $count}]] : 0}]]
}

puts "Pins by interface"
# The lane pin behind a port, through the port's buffers and the gate that
# closes span_valid at a core reset
proc lane_pin_of {bterm} {
  set search [list [$bterm getNet]]
  for {set depth 0} {$depth < 40 && [llength $search]} {incr depth} {
    set further {}
    foreach net $search {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "ebe_lane"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|AND)} [$master getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
              lappend further [$other getNet]
            }
          }
        }
      }
    }
    set search $further
  }
  return ""
}
set west_wrong {}
set west_count 0
set span_wrong {}
set span_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {![string match span_* $name]} {
    incr west_count
    if {[$box xMin] != [$die xMin]} {
      lappend west_wrong $name
    }
    continue
  }
  incr span_count
  set iterm [lane_pin_of $bterm]
  if {$iterm eq ""} {
    lappend span_wrong "$name (no lane)"
    continue
  }
  set lane [$iterm getInst]
  set pin [$iterm getBBox]
  set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]]
  if {[$lane getOrient] eq "R0"} {
    set edge_ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set edge_ok [expr {[$box yMin] == [$die yMin]}]
  }
  regexp {\[(\d+)\]} $name -> bit
  regexp {\[(\d+)\\?\]} [$lane getName] -> lane_index
  set own [expr {$lane_index == ([string match span_data* $name] ? $bit / 48 : $bit)}]
  if {!$edge_ok || $offset > $pin_offset || !$own} {
    lappend span_wrong $name
  }
}
result [expr {$west_count > 0 && ![llength $west_wrong]}] \
  "$west_count clock, reset, record, strobe, AHB-Lite and scan pins on the west edge[expr {[llength $west_wrong] ? ", but not [lrange $west_wrong 0 4]" : ""}]"
result [expr {$span_count == 50 * $lane_count && ![llength $span_wrong]}] \
  "$span_count span pins on each lane's outer edge, within $pin_offset um of its span pins[expr {[llength $span_wrong] ? ", but not [lrange $span_wrong 0 4]" : ""}]"

puts "Routing layers"
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
result [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $max_layer}] \
  "MAX_ROUTING_LAYER is [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}], for $max_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high_pins
      }
    }
  }
}
result [expr {$high_pins == 0}] "$high_pins signal pin shapes above $max_layer"
set high_layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getRoutingLevel] > $max_level ? [$layer getName] : [continue]}
}]
set high_wires 0
set def [open $::env(DEF_IN)]
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^\s*(NETS|SPECIALNETS|END)\M} $line -> word]} {
    set section $word
    continue
  }
  if {$section eq "NETS" && [regexp {^\s*\+?\s*(ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> kind layer] && $layer in $high_layers} {
    incr high_wires
  }
}
close $def
result [expr {$high_wires == 0}] "$high_wires signal wire segments above $max_layer"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes [dict create]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict incr shapes [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set pins 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            incr pins
          }
        }
      }
    }
  }
  result [expr {[dict exists $shapes M7] && [dict exists $shapes M8] && [dict exists $shapes M9] && $pins > 0}] \
    "$net_name straps on M7 to M9 ([join [lmap layer {M7 M8 M9} { expr {[dict exists $shapes $layer] ? "[dict get $shapes $layer] on $layer" : "none on $layer"} }] {, }]), $pins pin shapes on $supply_layer"
}

puts "Scan chains"
# Each lane's four chains run from their top ports to the lane and back.
set lane_chains 0
for {set index 0} {$index < $lane_count} {incr index} {
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $index + $chain}]
    set in [lane_pin_of [$block findBTerm "scan_in\[$bit\]"]]
    set out [lane_pin_of [$block findBTerm "scan_out\[$bit\]"]]
    if {$in ne "" && $out ne "" && [$in getInst] eq [dict get $lanes $index] && [$out getInst] eq [dict get $lanes $index]
        && [[$in getMTerm] getName] eq "scan_in\[$chain\]" && [[$out getMTerm] getName] eq "scan_out\[$chain\]"} {
      incr lane_chains
    }
  }
}
result [expr {$lane_chains == 4 * $lane_count}] "$lane_chains lane chains joined to their ports, for [expr {4 * $lane_count}]"
result [expr {[dict exists $settings SCAN_CHAINS] && [dict get $settings SCAN_CHAINS] eq $top_chains}] \
  "SCAN_CHAINS is [expr {[dict exists $settings SCAN_CHAINS] ? [dict get $settings SCAN_CHAINS] : "unset"}], for $top_chains"
set open_si 0
set scan_flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    incr scan_flops
    if {[$si getNet] eq "NULL"} {
      incr open_si
    }
  }
}
result [expr {$scan_flops > 0 && $open_si == 0}] "$scan_flops scan flops of the top, $open_si with SI open"

puts [expr {$failures ? "check_top_floorplan: $failures FAIL" : "check_top_floorplan: all pass"}]
exit [expr {$failures ? 1 : 0}]
