# Late change ECO on the routed lane

set lane_flow [file join [file dirname [info script]] .. ebe_lane]
set out $::env(ECO_OUT)
file mkdir $out

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "eco: read $::env(BASE_DB), [llength [$block getInsts]] instances"

# The second gap sum is built of SLVT cells, which the base lane does not
# use: read their abstracts into the database first.
if {[$db findMaster MAJx3_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(SLVT_LEF)
  puts "eco: read the SLVT cells' abstracts"
}

# Take out the fill
set filled [llength [$block getInsts]]
remove_fillers
puts "eco: removed [expr {$filled - [llength [$block getInsts]]}] fill cells"

# Route settings of the lane
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
source [file join $lane_flow route_global.tcl]
global_route -start_incremental

# Apply the patch
# Every net that gains or loses a pin is routed again.
set new_cells {}
set new_flops {}
set touched {}
set removed {}
set swapped {}
set near {}
set at {}

proc touch {net} {
  if {$net ne "NULL"} {
    lappend ::touched [$net getName]
  }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 7101 "Net $name exists."
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 7102 "Cannot add $name ($master)."
  }
  dict for {pin net_name} $pins {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 7103 "$name/$pin: no net $net_name."
    }
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_cells $cell
}

proc eco_rewire {name pin net_name} {
  set cell [$::block findInst $name]
  set iterm [$cell findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [$::block findNet $net_name]
  $iterm connect $net
  touch $net
}

proc eco_remove {name} {
  set cell [$::block findInst $name]
  if {$cell eq "NULL"} {
    utl::error FLW 7104 "No instance $name to remove."
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  lappend ::removed $name
  odb::dbInst_destroy $cell
}

# Give a base cell another master at its own origin and orientation
proc eco_swap {name master pins} {
  set old [$::block findInst $name]
  if {$old eq "NULL"} {
    utl::error FLW 7107 "No instance $name to swap."
  }
  # Keep the database's own name, whose bit brackets are escaped, or the
  # extracted parasitics no longer name the new instance
  set name [$old getName]
  set location [$old getLocation]
  set orient [$old getOrient]
  set placement [$old getPlacementStatus]
  foreach iterm [$old getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict for {pin net_name} $pins {
    set net [$::block findNet $net_name]
    [$cell findITerm $pin] connect $net
    touch $net
  }
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus $placement
  lappend ::swapped $name
}

proc eco_near {name base} {
  lappend ::near [list [$::block findInst $name] [$::block findInst $base]]
}

proc eco_at {name x y} {
  lappend ::at [list [$::block findInst $name] $x $y]
}

proc eco_flop {name twin} {
  lappend ::new_flops [list [$::block findInst $name] [$::block findInst $twin]]
}

source $::env(ECO_PATCH)
global_connect
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength $swapped] given another master in place"

# Place each new cell at the centre of the placed cells it connects to
# Cells that connect only to other new cells follow in later passes.
proc neighbours_centre {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return ""
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A flop, a copied compare gate or a buffer of a base flop starts on the
# base cell that the patch names, and a gate that takes a removed one's
# place starts where that one stood.
set fixed_targets {}
foreach pair [concat $new_flops $near] {
  lassign $pair cell twin
  lassign [$twin getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend fixed_targets $cell
}
foreach target $at {
  lassign $target cell x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend fixed_targets $cell
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach cell $new_cells {
    if {[lsearch -exact $fixed_targets $cell] >= 0} {
      continue
    }
    set centre [neighbours_centre $cell]
    if {$centre ne ""} {
      $cell setLocation {*}$centre
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $new_cells {
  if {![$cell isPlaced]} {
    utl::error FLW 7105 "No place found for [$cell getName]."
  }
}

# Clock the new flops from leaves of the existing tree
# A SOLDER_LIMIT flop takes the nearest leaf buffer's net, among its twin's
# and the other leaves, that stays within the largest base leaf's sink
# count. A MIN_SPACE_SOLDER flop stays on the rule gate's net.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set leaves {}
set leaf_cap 0
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
    set leaf_cap [expr {max($leaf_cap, [sinks $net])}]
  }
}
puts "eco: [llength $leaves] clock leaves, the largest with $leaf_cap sinks"
set leaf_load [dict create]
foreach pair $new_flops {
  lassign $pair flop twin
  set twin_net [[$twin findITerm CLK] getNet]
  if {![string match clknet_leaf_* [$twin_net getName]]} {
    touch $twin_net
    continue
  }
  lassign [$flop getLocation] fx fy
  set best ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
    if {$net ne $twin_net && $distance > 30 * $units} {
      continue
    }
    if {[sinks $net] >= $leaf_cap} {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 7106 "No clock leaf with room near [$flop getName]."
  }
  set leaf [lindex $best 0]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  touch $leaf
  dict incr leaf_load [$leaf getName]
}
dict for {leaf count} $leaf_load {
  puts "eco: clock leaf $leaf takes $count new flops, now [sinks [$block findNet $leaf]] sinks"
}

# Legalize the new cells alone
# Every base cell is locked, so that none of them moves, and set back after.
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set targets [dict create]
foreach cell $new_cells {
  dict set targets [$cell getName] [$cell getLocation]
}
source [file join $lane_flow merger_room.tcl]
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# Report how far legalization took the new cells
set moves {}
foreach cell $new_cells {
  lassign [dict get $targets [$cell getName]] tx ty
  lassign [$cell getLocation] x y
  lappend moves [list [expr {(abs($x - $tx) + abs($y - $ty)) / double($units)}] [$cell getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set total 0.0
foreach move $moves {
  set total [expr {$total + [lindex $move 0]}]
}
puts [format "eco: legalization moved the new cells %.2f um on average, at most %.2f um (%s), %d over 2 um" \
  [expr {$total / max(1, [llength $moves])}] [lindex $moves 0 0] [lindex $moves 0 1] \
  [llength [lsearch -all [lmap move $moves { expr {[lindex $move 0] > 2.0} }] 1]]]
foreach move [lrange $moves 0 9] {
  puts [format "eco:   %-36s %.2f um" [lindex $move 1] [lindex $move 0]]
}

# Route the touched nets again
set touched [lsort -unique $touched]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $touched] nets touched, $destroyed wires taken out"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc [file join $out route_drc.rpt] -verbose 1

# Fill again
filler_placement $::env(FILL_CELLS)
check_placement

# Write the ECO database, DEF and netlist
write_db [file join $out 6_final.odb]
write_def [file join $out 6_final.def]
write_verilog [file join $out 6_final.v]
puts "eco: wrote [file join $out 6_final.odb], .def and .v"
