# Lane ECO timing of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
puts "eco_timing: $mode at $corner, reading $::env(DEF_IN)"

# Read the layout and this corner's libraries
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_IN)

# Extract the routed wires once for all four runs
# The cut layers get the platform's via resistance first, as the lane's
# routed timing does, so that both layouts are read alike.
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DEF_IN)]} {
  set settings [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach {line cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
  close $settings
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  puts "eco_timing: wrote $spef"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Summary of each side
proc summary {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  return [format "worst %+.1f ps, total %.1f ps, %d endpoints failing" $worst $total $failing]
}
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set failed {}
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "eco_timing: $mode $corner $check [summary $side]"
  if {[sta::worst_slack_cmd $side] < 0} {
    lappend failed $check
  }
}

# Report the tree's latency at the registers, early and late averaged
if {$mode eq "func"} {
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
  }
  puts [format "eco_timing: %s %s clock %d registers from %.1f to %.1f ps, mean %.1f ps" $mode $corner \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
}

# List the worst endpoints of each side
proc worst_endpoints {side count} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                  -sort_by_slack] {
    puts [format "eco_timing: %s %+7.1f ps  %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach side $sides {
  worst_endpoints $side 25
}

# Hold into the new flops and the pins that the patch rewired
set new_ends [get_pins -quiet [list u_merger.solder_limit*/D u_merger.solder_limit*/SI \
  u_config.min_space_solder*/D u_config.min_space_solder*/SI u_config.cfg_rdata*/D]]
if {[llength $new_ends]} {
  set path [lindex [find_timing_paths -path_delay min -to $new_ends -sort_by_slack] 0]
  puts [format "eco_timing: hold into the patch's flops %+.1f ps at %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Count slew and load limits of the libraries
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "eco_timing: $mode $corner slew limit misses $slews, load limit misses $loads"
if {$slews || $loads} {
  lappend failed "slew or load limits"
}

# Stop here but at SS in the functional mode
# The patch's paths are reported in full below before any verdict.
proc verdict {} {
  global mode corner failed
  if {[llength $failed]} {
    puts "eco_timing: FAIL, $mode $corner misses [join $failed {, }]"
    exit 1
  }
  puts "eco_timing: $mode $corner pass"
}
if {$mode ne "func" || $corner ne "SS"} {
  verdict
  exit
}

# Worst path into each group of loop registers
# Launch is every merger register and the re-sort's output register, which
# holds the crossing that the loop takes.
set launch [get_pins -quiet [list u_merger.*/CLK u_resort.out_data*/CLK]]
set groups {
  in_ready u_merger.in_ready*
  reopened u_merger.reopened*
  emit_valid u_merger.emit_valid*
  winding u_merger.winding*
  span_state {u_merger.newest_* u_merger.earlier_* u_merger.held* u_merger.width_ok*}
}
foreach {group patterns} $groups {
  set ends {}
  foreach pattern $patterns {
    lappend ends {*}[get_pins -quiet $pattern/D]
  }
  set paths [find_timing_paths -path_delay max -from $launch -to $ends -sort_by_slack]
  if {![llength $paths]} {
    puts "eco_timing: FAIL, no path into $group"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "eco_timing: loop %-10s %+.1f ps  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set loop [lindex [find_timing_paths -path_delay max -from [get_pins u_merger.*/CLK] \
  -to [get_pins u_merger.*/D] -sort_by_slack] 0]
puts [format "eco_timing: loop merger to merger %+.1f ps  %s -> %s" [get_property $loop slack] \
  [get_full_name [get_property $loop startpoint]] [get_full_name [get_property $loop endpoint]]]

# Show the worst path into each part of the patch
set reports {
  solder_limit {u_merger.solder_limit*/D}
  cfg_rdata {u_config.cfg_rdata*/D}
  loop {u_merger.in_ready*/D u_merger.reopened*/D u_merger.emit_valid*/D u_merger.winding*/D}
}
foreach {name patterns} $reports {
  set ends [get_pins -quiet $patterns]
  if {[llength $ends]} {
    puts "eco_timing: path into $name"
    report_checks -path_delay max -to $ends -fields {fanout cap slew} -digits 1
  }
}

verdict
