# hclk ports against the registers' mean

proc fail {message} {
  puts "hclk_ports: FAIL, $message"
  exit 1
}
if {![info exists ::env(MODE)] || ![info exists ::env(DEF_IN)]} {
  fail "MODE and DEF_IN must be set"
}
set mode $::env(MODE)
puts "hclk_ports: $mode mode, reading $::env(DEF_IN)"

# Check the inputs
foreach name {LEFS LIBS_SS LIBS_FF DEF_IN SPEF SDC REPORT} {
  if {![info exists ::env($name)] || ![llength $::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS_SS) $::env(LIBS_FF) $::env(DEF_IN) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# Read the routed top at both corners
suppress_msg 1212 1140
define_corners ss ff
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach corner {ss ff} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF_IN)

# Read the parasitics once for each corner
# Read once, they serve the first corner only.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

# Read the constraints as written before the tree
# The helper then gives every budget against the clock edge alone, so that
# the budgets can be moved onto the mean below. Budgets with a reference pin
# can't be replaced in the timer.
read_sdc $::env(SDC)
if {![llength [get_clocks -quiet hclk]]} {
  fail "$::env(SDC) creates no clock hclk"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Measure the registers' mean and the reference pin at both corners
lassign [::clock_arrival::measure hclk] clock pins means
if {![dict size $pins]} {
  fail "hclk reaches no register"
}
set words [at_mean_arrival hclk]
if {[lindex $words 2] ne "-reference_pin"} {
  fail "the helper names no reference pin for hclk: $words"
}
set reference [lindex $words 3]
set offsets [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
foreach corner {ss ff} {
  if {![dict exists $means $corner]} {
    fail "no hclk arrival at [string toupper $corner]"
  }
  set mean($corner) [sta::time_sta_ui [dict get $means $corner]]
  set times [lmap {pin corners} $pins { sta::time_sta_ui [dict get $corners $corner] }]
  set at [sta::time_sta_ui [dict get $offsets hclk $corner]]
  puts [format "hclk_ports: %s %s %d registers, mean %.1f ps, from %.1f to %.1f ps, reference %s %+.1f ps from the mean" \
    $mode [string toupper $corner] [dict size $pins] $mean($corner) [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [get_full_name $reference] [expr {$at - $mean($corner)}]]
}

# Collect the ports' budgets on hclk, as the timer holds them
set written [file join [file dirname $::env(REPORT)] hclk_ports_${mode}.sdc]
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set budgets {}
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{hclk\}\] (.*)\[get_ports \{(.+)\}\]$} $line \
      -> direction delay options port]} {
    if {[string match *-reference_pin* $options] || [string match *-clock_fall* $options]} {
      fail "the budget of $port on hclk is not counted from the clock edge: $line"
    }
    if {![regexp -- {-(max|min)} $options side]} {
      fail "the budget of $port on hclk is neither -max nor -min: $line"
    }
    lappend budgets [list $direction $port $delay $side]
  }
}
close $stream
set inputs [get_ports [lsort -unique [lmap budget $budgets { expr {[lindex $budget 0] eq "input" ? [lindex $budget 1] : [continue]} }]]]
set outputs [get_ports [lsort -unique [lmap budget $budgets { expr {[lindex $budget 0] eq "output" ? [lindex $budget 1] : [continue]} }]]]
if {![llength $inputs] || ![llength $outputs]} {
  fail "$::env(SDC) gives no hclk budget to [expr {[llength $inputs] ? "an output" : "an input"}]"
}
puts "hclk_ports: $mode [llength $inputs] inputs and [llength $outputs] outputs on hclk"

# Worst path of one check between the ports and hclk's registers
proc worst {side direction corner} {
  upvar #0 inputs inputs outputs outputs
  if {$direction eq "input"} {
    set ends [list -from [get_clocks hclk] -through $inputs -to [get_clocks hclk]]
  } else {
    set ends [list -from [get_clocks hclk] -to $outputs]
  }
  set path [lindex [find_timing_paths -path_delay $side -corner $corner {*}$ends -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no $direction path of hclk is timed at [string toupper $corner]"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Count each budget from the mean at each corner, then time the ports
# An input's launch moves later by the mean, and an output's required time
# moves later by the mean, so its budget shrinks by as much. Each old budget
# is unset first, since a second one on the same clock edge is kept beside
# it with -add_delay, and without -add_delay the other clock's budgets on
# scan_en would go.
foreach corner {ss ff} {
  foreach budget $budgets {
    lassign $budget direction port delay side
    set shift [expr {$direction eq "input" ? $mean($corner) : -$mean($corner)}]
    unset_${direction}_delay -clock hclk $side [get_ports $port]
    set_${direction}_delay -clock hclk $side -add_delay [expr {$delay + $shift}] [get_ports $port]
  }
  foreach direction {input output} {
    foreach side {max min} {
      lassign [worst $side $direction $corner] slack from to
      puts [format "hclk_ports: %s %s %s %s worst %+.1f ps, %s to %s" $mode [string toupper $corner] $direction \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $from $to]
    }
  }
}
