# Merger loop timing of a routed lane

puts "eco_loop_timing: reading $::env(DEF_IN)"
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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
    puts "eco_loop_timing: FAIL, no path into $group"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "eco_loop_timing: %-10s %+.1f ps  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Show the worst loop path in full
set ends [get_pins -quiet [list u_merger.in_ready*/D u_merger.reopened*/D u_merger.emit_valid*/D u_merger.winding*/D]]
report_checks -path_delay max -from $launch -to $ends -fields {fanout cap slew} -digits 1
