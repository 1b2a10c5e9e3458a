# Top clock trees, after the build

# The flow sources this hook inside a procedure, and the procedures below
# share these variables.
global block row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]

# Arrival of a pin's rising clk or hclk edge, midway between early and late (ps)
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(h?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 7140 "No rising clock arrival at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2}]
}

# Time the tree as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Lane registers' insertion behind the lane's clk pin, at each corner
# The lane's views come with the mean arrival of its registers behind its
# clk pin, from the routed lane with its own parasitics.
set ::lane_insertion {}
foreach corner {slow fast} {
  set source [open $::env(TOP_LANE_[string toupper $corner]_INSERTION)]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(#|$)}]
  close $source
  if {[llength $lines] != 1 || ![string is double -strict [lindex $lines 0]]} {
    utl::error FLW 7141 "No insertion figure in $::env(TOP_LANE_[string toupper $corner]_INSERTION)."
  }
  dict set ::lane_insertion $corner [lindex $lines 0]
  utl::info FLW 7142 [format "Lane registers clock %.1f ps after the lane's clk pin at %s." [lindex $lines 0] $corner]
}

# Registers under a clock net, through buffers, inverters and clock gates
proc tree_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

# Mean arrival of a sample of registers (ps)
proc sample_mean {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [rise_arrival [get_pins $name/CLK] $corner]}]
  }
  return [expr {$total / [llength $names]}]
}

# Every n-th name, for at most 200
proc sample {names} {
  set step [expr {max(1, [llength $names] / 200)}]
  set found {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend found [lindex $names $index]
  }
  return $found
}

# Put a buffer in front of an instance's input A, beside it
proc insert_before {name buffer_name} {
  upvar #0 block block row_height row_height
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $buffer_name]
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  set input [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  [$inst findITerm A] connect $net
  return $buffer
}

# Take out a buffer that insert_before put in
proc remove_before {name buffer_name} {
  upvar #0 block block
  set inst [$block findInst $name]
  set buffer [$block findInst $buffer_name]
  set input [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  [$inst findITerm A] connect $input
}

# Largest gap at either corner (ps)
proc worst_gap {gap_script} {
  tcl::mathfunc::max {*}[lmap gap [uplevel #0 $gap_script] { expr {abs($gap)} }]
}

# Give an instance the size that leaves the smallest gap
proc best_size {gap_script name sizes} {
  upvar #0 block block
  set inst [$block findInst $name]
  set best {}
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    estimate_parasitics -placement
    set miss [worst_gap $gap_script]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $size]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]_ASAP7_75t_L]
  estimate_parasitics -placement
  return [lindex $best 0]
}

# Add buffers in front of an instance while its gap stays over 5 ps at both
# corners, then keep or drop the last one and size it and the instance to
# leave the smallest gap at either
# The script gives the gap at the slow and the fast corner. A buffer's
# delay is 10 to 20 ps, so the instance's own size makes the fine step.
proc close_gap {gap_script name prefix} {
  upvar #0 block block
  set first $name
  set count 0
  set gaps [uplevel #0 $gap_script]
  while {[tcl::mathfunc::min {*}$gaps] > 5.0 && $count < 40} {
    set before [worst_gap $gap_script]
    incr count
    insert_before $name ${prefix}_$count
    set name ${prefix}_$count
    estimate_parasitics -placement
    set gaps [uplevel #0 $gap_script]
  }
  if {$count} {
    set miss [best_size $gap_script $name {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}]
    if {$miss > $before} {
      set name [expr {$count > 1 ? "${prefix}_[expr {$count - 1}]" : $first}]
      remove_before $name ${prefix}_$count
      incr count -1
      estimate_parasitics -placement
    }
  }
  set driver [[$block findInst $first] getMaster]
  if {[regexp {^BUFx(12f|16f|24)_} [$driver getName]]} {
    best_size $gap_script $first {BUFx12f BUFx16f BUFx24}
  }
  return [list $count [uplevel #0 $gap_script]]
}

# Arrival of the lanes' clk pins of a column (ps)
proc lane_pin_arrival {column corner} {
  set lane_pin [lindex $::column_lane_pins $column 0]
  return [rise_arrival [get_pins [[$lane_pin getInst] getName]/clk] $corner]
}

# Sample each column's gated and ungated registers
set columns [llength $::column_lane_pins]
set ::gated {}
set ::ungated {}
set ::all {}
for {set column 0} {$column < $columns} {incr column} {
  set flops [tree_registers [$block findNet clk_flops_${column}_net]]
  set every [tree_registers [$block findNet clk_column_${column}_net]]
  set gated [lmap name $every { expr {$name in $flops ? [continue] : $name} }]
  lappend ::gated [sample $gated]
  lappend ::ungated [sample $flops]
  lappend ::all [sample $every]
  utl::info FLW 7143 "Column $column has [llength $gated] gated and [llength $flops] ungated registers."
}

# Gap at both corners between two groups of registers (ps)
proc gated_gap {column} {
  lmap corner {slow fast} {
    expr {[sample_mean [lindex $::gated $column] $corner] - [sample_mean [lindex $::ungated $column] $corner]}
  }
}

# Gap at both corners from a column's registers to its lanes' registers (ps)
# The gap counts the drift that routing adds. In flat timing of the routed
# top, every column's registers clocked 7 to 10 ps earlier at SS, and 3 to
# 4 ps earlier at FF, against their lanes than the placement estimate here
# gave, so each column is built that much late.
set ::column_drift [dict create slow $::env(TOP_COLUMN_DRIFT_SLOW) fast $::env(TOP_COLUMN_DRIFT_FAST)]
proc lane_gap {column} {
  lmap corner {slow fast} {
    expr {[lane_pin_arrival $column $corner] + [dict get $::lane_insertion $corner]
          - [sample_mean [lindex $::all $column] $corner] + [dict get $::column_drift $corner]}
  }
}

# Delay each column's ungated registers to clock with its gated ones
for {set column 0} {$column < $columns} {incr column} {
  lassign [close_gap [list gated_gap $column] clk_flops_driver_$column clk_flops_delay_$column] count gaps
  utl::info FLW 7144 [format "Column %d: %d buffers delay the ungated registers, %.1f ps (slow) and %.1f ps (fast) behind the gated ones." \
    $column $count {*}$gaps]
}

# Match each column's registers to the lanes' registers across from them
# The column's registers should clock with the lanes' registers, so that
# each path across a lane's pins runs between registers clocked together.
# A column that is early gets buffers in front of its driver, and one that
# is late gets them in front of its lanes' clk pins.
for {set column 0} {$column < $columns} {incr column} {
  lassign [close_gap [list lane_gap $column] clk_column_driver_$column clk_column_delay_$column] count gaps
  if {!$count && [tcl::mathfunc::max {*}$gaps] < -5.0} {
    set tap_net [$block findNet clk_tap_${column}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clk_lane_delay_$column]
    lassign [[$block findInst clk_tap_$column] getLocation] x y
    $buffer setLocation $x [expr {$y - $row_height}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_lane_delay_${column}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm Y] connect $net
    foreach pin [lindex $::column_lane_pins $column] {
      $pin disconnect
      $pin connect $net
    }
    estimate_parasitics -placement
    lassign [close_gap [list apply {{column} { lmap gap [lane_gap $column] { expr {-$gap} } }} $column] \
      clk_lane_delay_$column clk_lane_delay_${column}] count gaps
    incr count
    set gaps [lmap gap $gaps { expr {-$gap} }]
  }
  utl::info FLW 7145 [format "Column %d: %d delay buffers, registers %.1f ps (slow) and %.1f ps (fast) before the lanes' registers and the drift." \
    $column $count {*}$gaps]
}

# Delay hclk's ungated registers to clock with its gated ones
set flops [tree_registers [$block findNet hclk_flops_net]]
set gated [lmap name [tree_registers [[$block findBTerm hclk] getNet]] { expr {$name in $flops ? [continue] : $name} }]
set ::hclk_gated [sample $gated]
set ::hclk_ungated [sample $flops]
utl::info FLW 7147 "hclk has [llength $gated] gated and [llength $flops] ungated registers."
proc hclk_gap {} {
  lmap corner {slow fast} {
    expr {[sample_mean $::hclk_gated $corner] - [sample_mean $::hclk_ungated $corner]}
  }
}
lassign [close_gap hclk_gap hclk_flops_driver hclk_flops_delay] count gaps
utl::info FLW 7148 [format "hclk: %d buffers delay the ungated registers, %.1f ps (slow) and %.1f ps (fast) behind the gated ones." \
  $count {*}$gaps]
set_dont_touch [get_cells {clk_column_driver_* clk_flops_driver_* clk_*_delay_* hclk_flops_*}]

# Report each column's tap, registers and lanes at both corners
foreach corner {slow fast} {
  for {set column 0} {$column < $columns} {incr column} {
    set pin [lane_pin_arrival $column $corner]
    utl::info FLW 7146 [format "%s column %d: lane clk pins %.1f ps, column registers %.1f ps, lanes' registers %.1f ps." \
      $corner $column $pin [sample_mean [lindex $::all $column] $corner] [expr {$pin + [dict get $::lane_insertion $corner]}]]
  }
}

# Read the constraints again, now against the built trees
# Port delays then count from the registers' mean arrival.
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the slack after repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -format end -group_path_count 1
  report_checks -path_delay max -scene $corner -group_path_count 1
}
