# Top clock trunk, before the tree builder

# The flow sources this hook inside a procedure, and the procedures below
# share these variables.
global block dbu core site_width row_height spine_row tap_x node_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# Price clock wires as M5, where the trunk and the trees' upper levels run
set_wire_rc -clock -layer M5

# Find the lanes and the spine between their rows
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
if {$columns != 2 && $columns != 4} {
  utl::error FLW 7130 "The trunk is built for 2 or 4 lane columns, not $columns."
}

# Tap x of each column: its lanes' clk pins, which face each other
set tap_x {}
set ::column_lane_pins {}
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach entry $lanes {
    lassign $entry index lane
    if {$index % $columns == $column} {
      lappend pins [$lane findITerm clk]
    }
  }
  set box [[lindex $pins 0] getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ::column_lane_pins $pins
}

# Buffer on a spine row, snapped to the sites
set spine_row [expr {[$core yMin] + (($spine_low + $spine_high) / 2 - [$core yMin]) / $row_height * $row_height}]
proc place_clock_buffer {name master x rows} {
  upvar #0 block block core core site_width site_width row_height row_height spine_row spine_row
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $buffer setLocation $x [expr {$spine_row + $rows * $row_height}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Clock net of a driver's output
# Its name differs from the driver's, since a netlist can't give a net and
# an instance one name.
proc clock_net {name} {
  upvar #0 block block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Take every load off the clk port's net
set clk_net [[$block findBTerm clk] getNet]
set registers {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "ebe_lane"} {
    $iterm disconnect
    continue
  }
  if {![regexp {^(SDF|DFF|ICG)} $master]} {
    utl::error FLW 7131 "[$inst getName] ($master) loads clk and is no register or clock gate."
  }
  lappend registers $iterm
  $iterm disconnect
}

# Give each column a tap, which drives its lanes' clk pins and the column's
# driver. The driver feeds the column's clock gates on one net and, through
# a second driver, its ungated registers on another, so that the ungated
# registers can be delayed after the build to clock with the gated ones.
# Every register goes to the column whose tap is nearest, so the west units
# join column 0.
set gate_nets {}
set flop_nets {}
for {set column 0} {$column < $columns} {incr column} {
  set x [lindex $tap_x $column]
  set tap [place_clock_buffer clk_tap_$column BUFx12f_ASAP7_75t_L $x -2]
  set tap_net [clock_net clk_tap_$column]
  [$tap findITerm Y] connect $tap_net
  foreach pin [lindex $::column_lane_pins $column] {
    $pin connect $tap_net
  }
  set driver [place_clock_buffer clk_column_driver_$column BUFx16f_ASAP7_75t_L $x 2]
  [$driver findITerm A] connect $tap_net
  set gate_net [clock_net clk_column_$column]
  [$driver findITerm Y] connect $gate_net
  lappend gate_nets $gate_net
  set flop_driver [place_clock_buffer clk_flops_driver_$column BUFx16f_ASAP7_75t_L $x 4]
  [$flop_driver findITerm A] connect $gate_net
  set flop_net [clock_net clk_flops_$column]
  [$flop_driver findITerm Y] connect $flop_net
  lappend flop_nets $flop_net
}
set column_nets [concat $gate_nets $flop_nets]
foreach iterm $registers {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best 0
  for {set column 1} {$column < $columns} {incr column} {
    if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $best])} {
      set best $column
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $best]
  } else {
    $iterm connect [lindex $flop_nets $best]
  }
}
utl::info FLW 7132 "Moved [llength $registers] clk registers and clock gates onto [llength $column_nets] column nets."

# Build the trunk as a binary tree over the taps, each node midway between
# its halves, with a repeater halfway along a branch over 120 um, so that
# every tap sees the same stages and wire lengths.
set node_count 0
proc trunk_node {taps} {
  upvar #0 block block tap_x tap_x dbu dbu node_count node_count
  if {[llength $taps] == 1} {
    set column [lindex $taps 0]
    return [list [$block findInst clk_tap_$column] [lindex $tap_x $column]]
  }
  set half [expr {[llength $taps] / 2}]
  set children [list [trunk_node [lrange $taps 0 $half-1]] [trunk_node [lrange $taps $half end]]]
  set x [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2}]
  set node [place_clock_buffer clk_trunk_[incr node_count] BUFx16f_ASAP7_75t_L $x 0]
  set net [clock_net clk_trunk_$node_count]
  [$node findITerm Y] connect $net
  foreach child $children {
    lassign $child inst child_x
    if {abs($child_x - $x) > round(120 * $dbu)} {
      set repeater [place_clock_buffer clk_trunk_[incr node_count] BUFx16f_ASAP7_75t_L [expr {($x + $child_x) / 2}] 1]
      [$repeater findITerm A] connect $net
      set repeater_net [clock_net clk_trunk_$node_count]
      [$repeater findITerm Y] connect $repeater_net
      [$inst findITerm A] connect $repeater_net
    } else {
      [$inst findITerm A] connect $net
    }
  }
  return [list $node $x]
}
set all_columns {}
for {set column 0} {$column < $columns} {incr column} {
  lappend all_columns $column
}
lassign [trunk_node $all_columns] root root_x

# Run the trunk from the port to the root with repeaters at most 100 um apart
set port_box [[$block findBTerm clk] getBBox]
set start_x [expr {max([$port_box xMax], [$core xMin])}]
set segments [expr {int(ceil(double($root_x - $start_x) / (100 * $dbu)))}]
set net $clk_net
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {$start_x + $segment * ($root_x - $start_x) / $segments + round(2 * $dbu)}]
  set repeater [place_clock_buffer clk_trunk_[incr node_count] BUFx16f_ASAP7_75t_L $x 0]
  [$repeater findITerm A] connect $net
  set net [clock_net clk_trunk_$node_count]
  [$repeater findITerm Y] connect $net
}
[$root findITerm A] connect $net
utl::info FLW 7133 "Built the clk trunk of $node_count buffers to $columns taps."

# Keep the trunk and taps as built
# The column drivers stay free until their delay is set after the tree.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Move hclk's ungated registers behind a driver of their own
# The tree builder builds hclk and the nets behind its two clock gates
# (u_ahb.u_rdata_gate, u_bridge.u_request_gate) as separate trees, which
# left the ungated registers 80 ps ahead of the gated ones at SS. The
# driver sits amid its registers at the west end, and its input is delayed
# after the build (cts_repair.tcl) to close that gap.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_registers {}
foreach iterm [$hclk_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend hclk_registers $iterm
  }
}
if {![llength $hclk_registers]} {
  utl::error FLW 7135 "hclk drives no ungated register."
}
set sum_x 0
set sum_y 0
foreach iterm $hclk_registers {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $hclk_registers]}]
set y [expr {$sum_y / [llength $hclk_registers]}]
set hclk_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] hclk_flops_driver]
$hclk_driver setLocation [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}] \
  [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
$hclk_driver setPlacementStatus PLACED
[$hclk_driver findITerm A] connect $hclk_net
set hclk_flops_net [clock_net hclk_flops]
[$hclk_driver findITerm Y] connect $hclk_flops_net
foreach iterm $hclk_registers {
  $iterm disconnect
  $iterm connect $hclk_flops_net
}
utl::info FLW 7136 "Moved [llength $hclk_registers] ungated hclk registers onto hclk_flops_net."

# Name the gated clock nets, so that the tree builder can be given them
set gated_nets {}
set gate_count 0
set roots [concat $column_nets [list $hclk_net $hclk_flops_net]]
foreach root $roots {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    $gated rename clk_gated_[incr gate_count]
    $gated setSigType CLOCK
    lappend gated_nets $gated
  }
}
utl::info FLW 7134 "Named $gate_count gated clock nets."

# Let the tree builder buffer the column nets, hclk and the gated nets
# alone, below the trunk.
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels -max_skew 30 \
  -clk_nets [lmap net [concat $roots $gated_nets] { $net getName }]]
