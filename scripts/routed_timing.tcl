# Routed timing of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
puts "routed_timing: $mode at $corner, reading $::env(DEF_IN)"

# Read the routed layout and this corner's libraries
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_IN)

# Extract the routed wires, once for every mode and corner of this layout
set spef [file join [file dirname $::env(REPORT)] routed.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DEF_IN)]
    || [file mtime $spef] < [file mtime [info script]]} {
  # Give the cut layers their resistance
  # The technology LEF has none, so without it every via is ideal; the
  # platform's RC settings give each cut's resistance in kohm.
  set settings [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  foreach {line cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
  close $settings
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack, total negative slack and failing endpoints of one side
proc summary {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  return [format "worst %+.1f ps, total %.1f ps, %d endpoints failing" $worst $total $failing]
}
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "routed_timing: $mode $corner $check [summary $side]"
}

# Report the scan enable's own paths in the shift mode
# The enable is live there, so its paths to the scan flops, the clock gates
# and the lanes' pins must all be timed.
if {$mode eq "shift"} {
  foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -through [get_ports scan_en] \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set groups [dict create]
    foreach path $paths {
      set pin [get_property $path endpoint]
      set cell [get_property [$pin instance] ref_name]
      set kind [expr {[string match ICG* $cell] ? "clock gate" : [string match ebe_lane $cell] ? "lane" : "flop"}]
      dict lappend groups "$kind [get_property $pin lib_pin_name]" [list [get_property $path slack] [get_full_name $pin]]
    }
    if {![dict size $groups]} {
      puts "routed_timing: FAIL, no $check path from scan_en is timed in the shift mode"
      exit 1
    }
    dict for {group found} $groups {
      lassign [lindex [lsort -real -index 0 $found] 0] slack pin
      puts [format "routed_timing: %s %s scan_en %s to %d %s pins, worst %+.1f ps at %s" $mode $corner \
        $check [llength $found] $group $slack $pin]
    }
  }
}

# Report the tree: register latency and the SRAM clock pins' lead, each
# midway between early and late
if {$mode eq "func"} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set mid [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend srams $mid
    } else {
      lappend registers $mid
    }
  }
  if {![llength $registers]} {
    puts "routed_timing: FAIL, no register clock pin is timed"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "routed_timing: %s %s clock %d registers from %.1f to %.1f ps, mean %.1f ps" $mode $corner \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
  if {[llength $srams]} {
    puts [format "routed_timing: %s %s clock %d SRAMs %.1f to %.1f ps ahead of the mean" $mode $corner [llength $srams] \
      [expr {$mean - [tcl::mathfunc::max {*}$srams]}] [expr {$mean - [tcl::mathfunc::min {*}$srams]}]]
  }
}

# Check the span merger's loop, register to register, against its reserve
# A top has none of its own: its lanes' loops are timed in the lanes.
set reserve 60.0
if {[llength [get_lib_cells -quiet */ebe_lane]]} {
  puts "routed_timing: merger loop, none in the top"
} elseif {$mode eq "func" && $corner eq "SS"} {
  set loop [find_timing_paths -path_delay max -from [get_pins u_merger.*/CLK] \
    -to [get_pins u_merger.*/D] -sort_by_slack]
  if {![llength $loop]} {
    puts "routed_timing: FAIL, no path from u_merger to u_merger is timed"
    exit 1
  }
  set loop [lindex $loop 0]
  set slack [get_property $loop slack]
  puts [format "routed_timing: %s %s merger loop %s -> %s %+.1f ps" $mode $corner \
    [get_full_name [get_property $loop startpoint]] [get_full_name [get_property $loop endpoint]] $slack]
  if {$slack < $reserve} {
    puts "routed_timing: FAIL, the merger loop keeps less than $reserve ps"
    exit 1
  }
  puts "routed_timing: merger loop pass, at least $reserve ps"
}
