# Top hold ECO on the routed database

# Hold repair before routing works on estimated wires. Here each endpoint
# that still misses the hold target on the extracted routed layout gets a
# little more delay, and only the nets touched are routed again. It was
# written for the span_ready pins, whose window was a few ps wide before
# the lane's span_ready budget took the top's clock derates. With that
# budget no endpoint misses, and the stage changes nothing.

# The flow sources this inside a procedure, and the procedures below share
# these settings.
# The targets hold back a few ps for the difference between this
# extraction and sign-off's.
global eco_hold_target eco_setup_floor eco_hold_cell eco_work eco_count eco_touched eco_changed eco_endpoints
set eco_hold_target 1.5
set eco_setup_floor 1.5
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_work [file join $::env(RESULTS_DIR) eco]
file mkdir $eco_work

# Extract the routed wires and read them for each corner
# The router's own extraction read up to 7 ps more hold on the span_ready
# nets than OpenROAD's, which sign-off and the routed timing check use, so
# the layout goes out as DEF and OpenROAD extracts it. One extraction read
# once serves the first corner only, which left the fast corner's hold
# several ps off.
proc eco_extract {} {
  set ::env(ECO_DEF) [file join $::eco_work eco.def]
  set ::env(ECO_SPEF) [file join $::eco_work eco.spef]
  set ::env(ECO_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  write_def $::env(ECO_DEF)
  exec $::env(ECO_EXTRACT_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ECO_EXTRACT_SCRIPT) > [file join $::eco_work extract.log] 2>@1
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ECO_SPEF)
  }
}

# List the endpoints that miss the hold target at the fast corner
proc eco_hold_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $::eco_hold_target \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $misses
}

# Report one endpoint's setup slack at the slow corner
proc eco_setup_slack {pin} {
  set path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
  if {![llength $path_end]} {
    return ""
  }
  get_property $path_end slack
}

# Read the constraints again on the extracted layout
# The stage's constraints were written at global routing, with the port
# delays counted from a register chosen then. Read afresh, they count from
# the registers' mean arrival on the routed wires, as sign-off does.
eco_extract
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Report one endpoint's hold slack at the fast corner
proc eco_hold_slack {pin} {
  set path_end [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
  if {![llength $path_end]} {
    return ""
  }
  get_property $path_end slack
}

# Take out one buffer that a step put in
# remove_buffers with no instance would strip every buffer in the design.
proc eco_remove {buffer} {
  if {[llength $buffer] != 1 || ![string match eco_hold_* [get_full_name $buffer]]} {
    puts "route_eco: FAIL, cannot take out '$buffer'"
    exit 1
  }
  remove_buffers $buffer
  incr ::eco_count -1
}

# Try each way of adding delay at one endpoint, and keep the best
# The ways: the buffer that drives the pin becomes a hold buffer (about 3 ps
# at FF and 8 to 12 at SS), or a BUFx4f goes in at the pin (9 and 17), or a
# BUFx2 (10 and 21). Each is tried and taken back, and the one that leaves
# the larger of the two smaller margins, hold over its target and setup
# over its floor, is made. None is made if setup would fall below its floor.
proc eco_try {pin way} {
  set load [get_pins $pin]
  set net [get_nets -of_objects $load]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set driver_cell [get_property $driver ref_name]
  if {$way eq "swap"} {
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads != 1 || ![string match BUFx* $driver_cell]} {
      return ""
    }
    replace_cell $driver $::eco_hold_cell
    set undo [list replace_cell $driver $driver_cell]
    set done "[get_full_name $driver] becomes $::eco_hold_cell"
  } else {
    incr ::eco_count
    set buffer [insert_buffer -buffer_cell $way -load_pins $load -buffer_name eco_hold_$::eco_count \
      -net_name eco_hold_$::eco_count]
    set undo [list eco_remove $buffer]
    set done "$way [get_full_name $buffer] at the pin"
  }
  set hold [eco_hold_slack $pin]
  set setup [eco_setup_slack $pin]
  list [expr {min($hold - $::eco_hold_target, $setup - $::eco_setup_floor)}] $hold $setup $undo $done \
    [get_full_name $net] $driver
}

proc eco_step {pin} {
  set best ""
  foreach way [list swap BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L] {
    set trial [eco_try $pin $way]
    if {$trial eq ""} {
      continue
    }
    lassign $trial margin hold setup undo done
    eval $undo
    if {$setup >= $::eco_setup_floor && ($best eq "" || $margin > [lindex $best 1])} {
      set best [list $way $margin]
    }
  }
  if {$best eq ""} {
    return "no step left"
  }
  lassign [eco_try $pin [lindex $best 0]] margin hold setup undo done net driver
  lappend ::eco_touched $net
  lappend ::eco_changed $driver
  lappend ::eco_endpoints $pin
  format "%s, hold %+.1f ps, setup %+.1f ps" $done $hold $setup
}

# Route the nets that changed again, and extract
# Every net whose pins changed loses its old wires, so that the router
# draws it afresh from the new guides.
proc eco_route {} {
  set block [ord::get_db_block]
  set nets $::eco_touched
  foreach cell [concat [get_cells -quiet eco_hold_*] $::eco_changed] {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file join $::eco_work route_drc.rpt] -verbose 1
  global_connect
  eco_extract
}

# Step each endpoint that misses, route, and look again
# An endpoint left short here is left to the routed timing checks.
set eco_count 0
set eco_touched {}
set eco_changed {}
set eco_endpoints {}
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [eco_hold_misses]
  puts "route_eco: round $round, [expr {[llength $misses] / 2}] endpoints below $eco_hold_target ps of hold at FF"
  if {![llength $misses]} {
    break
  }
  if {$round == $rounds} {
    puts "route_eco: still short after [expr {$rounds - 1}] rounds: $misses"
    break
  }
  if {$round == 1} {
    remove_fillers
  }
  global_route -start_incremental
  set stepped 0
  foreach {pin slack} $misses {
    if {[get_property [get_pins $pin] direction] ne "input"} {
      puts "route_eco: FAIL, $pin misses hold by [format %.1f $slack] ps and is no input pin"
      exit 1
    }
    set result [eco_step $pin]
    puts [format "route_eco:   %s at %+.1f ps: %s" $pin $slack $result]
    if {![string match "no step left*" $result]} {
      incr stepped
    }
  }
  # A step taken back still leaves its nets to be routed again.
  eco_route
  if {!$stepped} {
    puts "route_eco: no endpoint could take another step, left short: $misses"
    break
  }
}

# Report every endpoint that was stepped
foreach pin [lsort -unique $eco_endpoints] {
  puts [format "route_eco: %s hold %+.1f ps at FF, setup %+.1f ps at SS after routing" $pin \
    [eco_hold_slack $pin] [eco_setup_slack $pin]]
}
puts "route_eco: $eco_count buffers added, [llength [lsort -unique $eco_changed]] cells changed"
