# Failing setup paths of a routed layout, by class
# Times a routed layout in the functional mode at SS against the constraints
# of the grade that GRADE_SETTINGS names, and writes each class of paths
# that miss (slack under LIMIT ps) with its count, its worst slack and its
# worst path. A class is the pair of units where a path starts and ends: a
# port (by its name without the bit), an SRAM, a hardened lane, or the first
# level of the register's instance name.

foreach name {LEFS LIBS DEF_IN SPEF SDC LIMIT REPORT} {
  if {![info exists ::env($name)]} {
    error "grade_paths: $name is not set"
  }
}
puts "grade_paths: reading $::env(DEF_IN) against $::env(SDC) with $::env(GRADE_SETTINGS)"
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

# Unit of a path's start or end
proc unit {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return "sram"
  }
  set pin_name [lindex [split $name /] end]
  if {$master eq "ebe_lane"} {
    regsub {\[[0-9]+\]$} $pin_name {} pin_name
    return "lane $pin_name"
  }
  return [lindex [split [get_full_name $cell] .] 0]
}

set limit $::env(LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$limit}] -sort_by_slack]
set classes [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set key "[unit $start] -> [unit $end]"
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack "[get_full_name $start] -> [get_full_name $end]"]
  }
  lassign [dict get $classes $key] count worst example
  dict set classes $key [list [expr {$count + 1}] $worst $example]
}

set report [open $::env(REPORT) w]
set line [format "grade_paths: %d endpoints under %+.1f ps in %d classes" [llength $paths] $limit [dict size $classes]]
puts $line
puts $report $line
foreach key [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::classes $a] 1] < [lindex [dict get $::classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
  lassign [dict get $classes $key] count worst example
  set line [format "grade_paths: %-48s %6d endpoints, worst %+7.1f ps: %s" $key $count $worst $example]
  puts $line
  puts $report $line
}
close $report
