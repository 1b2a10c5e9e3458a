# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set lane_cell [expr {[info exists ::env(LANE_CELL)] ? $::env(LANE_CELL) : "ebe_lane"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set started [clock seconds]
file mkdir $work
puts "flat_timing: $mode at $corner, work folder $work"

proc say {text} {
  puts "flat_timing: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}
proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {TOP_NETLIST LANE_NETLIST LANE_SPEF SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
  }
}
if {$top_spef ne "" && ![file isfile $top_spef]} {
  fail "TOP_SPEF is missing: $top_spef"
}
if {![llength $::env(LIBS)]} {
  fail "no library is given"
}

# Read the libraries
# Each ICG's clock arc carries a when condition, and OpenSTA passes no edge
# through a gate whose SE or ENA is held at 1, as scan_en is in shift. The
# sign-off reads copies of the libraries without that condition, so that
# those registers are timed, and this run does the same.
suppress_msg 1212
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $::env(LIBS) {
  if {![file isfile $lib]} {
    fail "library $lib is missing"
  }
  set stream [open $lib]
  if {[string match *.gz $lib]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  if {[string first $gate_condition $text] >= 0} {
    set lib [file join $work [file tail [regsub {\.gz$} $lib ""]]]
    set text [string map [list $gate_condition ""] $text]
    set stream [open $lib w]
    puts -nonewline $stream $text
    close $stream
    say "clock gate conditions taken out of [file tail $lib]"
  }
  read_liberty $lib
}
unset text
if {[llength [get_lib_cells -quiet */$lane_cell]]} {
  fail "a Liberty view of $lane_cell is loaded, which would stand in for the lanes' netlist"
}

# Read both netlists and link the top
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design ebe_top
set lanes [get_cells -quiet -filter "ref_name == $lane_cell" *]
if {![llength $lanes]} {
  fail "the top holds no instance of $lane_cell"
}
set lane_names [lmap lane $lanes {get_full_name $lane}]
if {[info exists ::env(LANES)] && [llength $lanes] != $::env(LANES)} {
  fail "the top holds [llength $lanes] instances of $lane_cell, not $::env(LANES): [join $lane_names {, }]"
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    fail "[get_full_name $lane] is not linked to the lane's netlist"
  }
}
say "[llength $lanes] lanes: [join $lane_names {, }]"

# Read the top's parasitics and each lane's below its instance
if {$top_spef eq ""} {
  say "no parasitics for the top's own nets"
} else {
  read_spef $top_spef
  say "read $top_spef"
}
foreach name $lane_names {
  read_spef -path $name $::env(LANE_SPEF)
}
say "read $::env(LANE_SPEF) for each lane"
sta::redirect_file_begin [file join $work unannotated.txt]
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set stream [open [file join $work unannotated.txt]]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report in [file join $work unannotated.txt]"
}
say "$unannotated drivers unannotated, $partial partially, listed in [file join $work unannotated.txt]"

# Allow no unannotated driver that drives a load
# Unused outputs, such as a full adder's carry, have no wire to annotate.
set loaded {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $name]
  if {[string match "Found *" $name] || $name eq ""} {
    break
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [set pin [get_ports -quiet $name]]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is not found"
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded [get_full_name $pin]
  }
}
if {[llength $loaded] || $partial} {
  fail "[llength $loaded] unannotated and $partial partially annotated drivers have loads: [join [lrange $loaded 0 4] {, }]"
}

# Set the analysis and the SRAM derates before the constraints
# The constraints measure the clock arrival as they are read, which times the
# design; a later change of analysis would time it all again.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Derate the SRAMs by 10% each way
# Their views are typical only. The lane's constraints derate them so, and
# the top's constraints do not name them, as the top has none of its own.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
}

# Read the top's constraints against the built tree
# The lanes' own constraints are not read: their clock, derates and port
# budgets are the top's here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
say "read $::env(SDC)"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    say "$clock port budgets count from $pin"
  }
}

# Stop here when another script only needs the design read
if {[info exists ::flat_read_only]} {
  return
}

# Name the level of a pin or instance: a lane instance or the top
set lane_set {}
foreach name $lane_names {
  dict set lane_set $name 1
}
proc owner {name} {
  set head [lindex [split $name /] 0]
  expr {[dict exists $::lane_set $head] ? $head : "top"}
}

# List where a path enters or leaves a lane
proc crossings {path_end} {
  set passed {}
  set last ""
  foreach point [get_property $path_end points] {
    set level [owner [get_full_name [get_property $point pin]]]
    if {$last ne "" && $level ne $last} {
      lappend passed "$last>$level"
    }
    set last $level
  }
  return $passed
}

# Sum up slacks: worst, total negative, failing, count
proc tally {slacks} {
  set worst ""
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing [llength $slacks]
}

# Report one path in full
proc path_report {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  sta::redirect_string_end
}

set results [open [file join $work results.tsv] w]
proc record {args} {
  puts $::results [join $args \t]
}
proc show {check class figures} {
  lassign $figures worst total failing count
  if {$worst eq ""} {
    set worst none
  } else {
    set worst [format %+.1f $worst]
  }
  puts [format "flat_timing: %s %s %s %-9s worst %s ps, total %.1f ps, %d of %d endpoints failing" \
    $::mode $::corner $check $class $worst $total $failing $count]
  record figure $::mode $::corner $check $class $worst [format %.1f $total] $failing $count
}
record inputs $::env(TOP_NETLIST) $::env(LANE_NETLIST) [expr {$top_spef eq "" ? "none" : $top_spef}] $::env(LANE_SPEF) $::env(SDC)

# Find the column tap above a clock net, through buffers, inverters and
# clock gates; none when the net hangs on no tap
set taps {}
proc tap_of_net {net} {
  set name [get_full_name $net]
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  set tap none
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {^clk_tap_(\d+)$} [get_full_name $cell] -> column]} {
      set tap $column
    } elseif {[regexp {^(BUF|INV|ICG)} $ref]} {
      set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == [expr {[string match ICG* $ref] ? "CLK" : "A"}]"]
      set above [get_nets -quiet -of_objects $input]
      if {[llength $above]} {
        set tap [tap_of_net $above]
      }
    }
  }
  dict set ::taps $name $tap
  return $tap
}

# Record the clock arrival at every register and SRAM clock pin
# Only the functional mode is measured. Each pin gets its level, its kind,
# the column tap it hangs on (the top's clk registers) and its early and late
# rising arrival; the driver groups them.
if {$mode eq "func"} {
  set stream [open [file join $work clock_pins.tsv] w]
  foreach name $lane_names {
    set tap [tap_of_net [get_nets -of_objects [get_pins $name/clk]]]
    puts $stream [join [list lane $name $tap] \t]
  }
  set counted 0
  foreach clock {clk hclk} {
    if {![llength [get_clocks -quiet $clock]]} {
      fail "no clock $clock in $::env(SDC)"
    }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set level [owner $name]
      set cell [get_cells -of_objects $pin]
      set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "register"}]
      set tap -
      if {$level eq "top" && $clock eq "clk"} {
        set tap [tap_of_net [get_nets -of_objects $pin]]
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        fail "no $clock arrival at $name"
      }
      puts $stream [join [list pin $clock $level $kind $tap [format %.3f $early] [format %.3f $late] $name] \t]
      incr counted
    }
  }
  close $stream
  say "clock arrival at $counted register and SRAM clock pins in [file join $work clock_pins.tsv]"
}

# Group the sequential cells of each lane: registers and SRAMs
set sequential {}
set seen {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]] {
  set name [get_full_name $cell]
  set level [owner $name]
  if {$level ne "top" && ![dict exists $seen $name]} {
    dict set seen $name 1
    dict lappend sequential $level $cell
  }
}
unset seen
set lane_pins [get_pins -of_objects $lanes]
say "design read in [expr {[clock seconds] - $started}] s, [llength $lane_pins] lane pins"

set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]

  # Report every path
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  show $check all [list $worst $total [sta::endpoint_violation_count $side] [sta::endpoint_count]]
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    fail "$mode $corner $check: no path is timed"
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set passed [crossings $path_end]
  puts [format "flat_timing: %s %s %s worst path %+.1f ps %s -> %s (%s)" $mode $corner $check \
    [get_property $path_end slack] $start $end [expr {[llength $passed] ? [join $passed {, }] : "stays in [owner $end]"}]]
  record worst $mode $corner $check [format %.1f [get_property $path_end slack]] $start $end [join $passed " "]
  set stream [open [file join $work worst_$check.rpt] w]
  puts $stream [path_report $path_end]
  close $stream

  # Report the paths through a lane pin
  set crossing [find_timing_paths -path_delay $side -through $lane_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  show $check crossing [tally [lmap path_end $crossing {get_property $path_end slack}]]
  set rank 0
  foreach path_end [lrange $crossing 0 [expr {$path_count - 1}]] {
    incr rank
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set passed [crossings $path_end]
    puts [format "flat_timing: %s %s %s crossing %2d %+.1f ps %s -> %s (%s)" $mode $corner $check $rank \
      [get_property $path_end slack] $start $end [join $passed {, }]]
    record path $mode $corner $check $rank [format %.1f [get_property $path_end slack]] $start $end [join $passed " "]
  }
  sta::redirect_file_begin [file join $work crossing_$check.rpt]
  foreach path_end [lrange $crossing 0 [expr {$path_count - 1}]] {
    sta::report_path_end $path_end
  }
  sta::redirect_file_end

  # Report the paths inside each lane
  # A path from a lane's own cells to its own cells that leaves the lane on
  # the way is a crossing path, and is kept out of the lane's figures. An
  # endpoint whose worst such path leaves the lane is searched again for its
  # worst path that stays inside. Each search frees the path ends of the one
  # before, so only numbers, pins and the worst path's report are kept.
  set inside {}
  set left 0
  set rescued 0
  set worst_inside {}
  foreach name $lane_names {
    set cells [dict get $sequential $name]
    set own {}
    set skipped {}
    foreach path_end [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path_end slack]
      if {($slack < 0 || ![llength $own]) && [llength [crossings $path_end]]} {
        lappend skipped [get_property $path_end endpoint]
        continue
      }
      if {![llength $own] && ($worst_inside eq "" || $slack < [lindex $worst_inside 0])} {
        set worst_inside [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]] [path_report $path_end]]
      }
      lappend own $slack
    }
    foreach endpoint $skipped {
      set found 0
      foreach path_end [find_timing_paths -path_delay $side -from $cells -to $endpoint -group_path_count 20 \
          -endpoint_path_count 20 -unique_paths_to_endpoint -sort_by_slack] {
        if {[llength [crossings $path_end]]} {
          continue
        }
        set slack [get_property $path_end slack]
        if {$worst_inside eq "" || $slack < [lindex $worst_inside 0]} {
          set worst_inside [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [path_report $path_end]]
        }
        lappend own $slack
        set found 1
        break
      }
      incr [expr {$found ? "rescued" : "left"}]
    }
    lassign [tally $own] lane_worst lane_total lane_failing lane_count
    if {$lane_worst eq ""} {
      fail "$mode $corner $check: no path inside $name is timed"
    }
    record lane $mode $corner $check $name [format %.1f $lane_worst] [format %.1f $lane_total] $lane_failing $lane_count
    puts [format "flat_timing: %s %s %s inside %s worst %+.1f ps, %d of %d endpoints failing" $mode $corner $check \
      $name $lane_worst $lane_failing $lane_count]
    lappend inside {*}$own
  }
  show $check inside [tally $inside]
  if {$left || $rescued} {
    say "$mode $corner $check: [expr {$left + $rescued}] endpoints' worst path from their own lane leaves it; $rescued of them have a path inside too"
  }
  lassign $worst_inside slack start end text
  puts [format "flat_timing: %s %s %s inside worst %+.1f ps %s -> %s" $mode $corner $check $slack $start $end]
  set stream [open [file join $work inside_$check.rpt] w]
  puts $stream $text
  close $stream
}
close $results
say "$mode $corner done in [expr {[clock seconds] - $started}] s"
