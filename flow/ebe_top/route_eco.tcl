# Top hold ECO on the routed database

# The span_ready ports drive the lanes' pins directly. Their window is
# narrow: hold at FF wants some 20 ps of delay behind the port, and setup at
# SS leaves about 26 ps for it. Hold repair before routing works with a
# 10 ps margin, so it gives these few endpoints up, and they end a few ps
# short at FF. Here each endpoint that still misses gets a little more
# delay, judged on the extracted routed layout, and only the nets touched
# are routed again.
# The flow sources this inside a procedure, and the procedures below share
# these settings.
# The targets hold back what sign-off read worse than this extraction on the
# first routed top: 3.7 ps of hold at FF and 4.4 ps of setup at SS.
global eco_hold_target eco_setup_floor eco_buffers eco_hold_cell eco_work
set eco_hold_target 4.0
set eco_setup_floor 5.0
set eco_buffers {BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_work [file join $::env(RESULTS_DIR) eco]
file mkdir $eco_work

# Extract the routed wires and read them for each corner
# One extraction read once serves the first corner only, which left the
# fast corner's hold several ps off.
proc eco_extract {} {
  set spef [file join $::eco_work routed.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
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

set_propagated_clock [all_clocks]
eco_extract
set misses [eco_hold_misses]
puts "route_eco: [expr {[llength $misses] / 2}] endpoints below $eco_hold_target ps of hold at FF"
if {![llength $misses]} {
  return
}

# Take out the fill and open a session of route edits
remove_fillers
global_route -start_incremental

# Report one endpoint's hold slack at the fast corner
proc eco_hold_slack {pin} {
  set path_end [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
  if {![llength $path_end]} {
    return ""
  }
  get_property $path_end slack
}

# Tell whether an endpoint meets both the hold target and the setup floor
proc eco_fits {pin} {
  set hold [eco_hold_slack $pin]
  set setup [eco_setup_slack $pin]
  puts [format "route_eco:   hold %+.1f ps at FF, setup %+.1f ps at SS" $hold $setup]
  expr {$hold >= $::eco_hold_target && $setup >= $::eco_setup_floor}
}

# Mend each missing endpoint with the smallest step that fits
# First the buffer that drives it becomes a hold buffer, which adds about
# 3 ps at FF and 12 at SS. Where that is not enough, a buffer goes in at the
# load pin instead: BUFx4f, about 9 ps at FF and 17 at SS, then BUFx2, 10
# and 21.
set touched {}
set swapped {}
set count 0
foreach {pin slack} $misses {
  set load [get_pins $pin]
  if {[get_property $load direction] ne "input"} {
    puts "route_eco: FAIL, $pin misses hold by [format %.1f $slack] ps and is no input pin"
    exit 1
  }
  set net [get_nets -of_objects $load]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set driver_cell [get_property $driver ref_name]
  puts [format "route_eco: %s at %+.1f ps, setup %+.1f ps at SS, driven by %s" $pin $slack \
    [eco_setup_slack $pin] $driver_cell]
  lappend touched [get_full_name $net]
  set single [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1}]
  if {$single && [string match BUFx* $driver_cell]} {
    replace_cell $driver $eco_hold_cell
    puts "route_eco:   [get_full_name $driver] becomes $eco_hold_cell"
    if {[eco_fits $pin]} {
      lappend swapped $driver
      continue
    }
    replace_cell $driver $driver_cell
  }
  incr count
  set buffer ""
  foreach cell $eco_buffers {
    if {$buffer eq ""} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_$count \
        -net_name eco_hold_$count]
    } else {
      replace_cell $buffer $cell
    }
    puts "route_eco:   $cell at the load pin"
    if {[eco_fits $pin]} {
      break
    }
    if {$cell eq [lindex $eco_buffers end]} {
      puts "route_eco: FAIL, no step fits $pin"
      exit 1
    }
  }
}
detailed_placement
set misses [eco_hold_misses]
if {[llength $misses]} {
  puts "route_eco: FAIL, [expr {[llength $misses] / 2}] endpoints still below $eco_hold_target ps: $misses"
  exit 1
}

# Route the touched nets again
# Every net whose pins changed loses its old wires, so that the router
# draws it afresh from the new guides.
set block [ord::get_db_block]
foreach buffer [concat [get_cells -quiet eco_hold_*] $swapped] {
  foreach pin [get_pins -of_objects $buffer] {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      lappend touched [get_full_name $net]
    }
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $eco_work route_drc.rpt] -verbose 1
global_connect

# Report the result on the new wires
eco_extract
set misses [eco_hold_misses]
puts "route_eco: $count buffers, [expr {[llength $misses] / 2}] endpoints below $eco_hold_target ps of hold at FF after routing"
foreach {pin slack} $misses {
  puts [format "route_eco: still short, %s at %+.1f ps" $pin $slack]
}
