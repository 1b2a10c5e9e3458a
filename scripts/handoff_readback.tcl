# Hand-off constraints read as an integrator reads them

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
puts "readback: $design $mode at $corner, $sdc"

proc fail {message} {
  puts "readback: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {SDC NETLIST SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is missing: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
  }
}
if {![llength $::env(LIBS)]} {
  fail "no library is given"
}

# Read the libraries, the netlist and the parasitics
foreach lib $::env(LIBS) {
  if {![file isfile $lib]} {
    fail "library $lib is missing"
  }
  read_liberty $lib
}
puts "readback: libraries read"
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
puts "readback: netlist and parasitics read"

# Look for the sign-off helper in the text
# The session below cannot reach it either, but a line that names it is
# reported here even where it would fail later for another reason.
set stream [open $sdc]
set text [read $stream]
close $stream
set named {}
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    lappend named $word
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  lappend named source
}
if {[llength $named]} {
  puts "readback: FAIL, $sdc names [join $named {, }]"
}

# Refuse every file that the constraints source
# The sign-off command's own files are on this machine, and an integrator
# has none of them.
rename source {}
proc source {args} {
  error "source [lindex $args end] refused: the hand-off constraints must stand alone"
}

# Read the constraints
puts "readback: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc]: $message"
}
puts "readback: constraints read"
if {[llength $named]} {
  exit 1
}

# Check that every endpoint is constrained
# check_setup counts only clocked checks. An asynchronous input bound by
# set_max_delay alone (rst_n at the top) is timed all the same, so its port
# and endpoints pass where set_max_delay bounds every path from or to them.
with_output_to_variable setup_report {check_setup -verbose}
set kind ""
set refused {}
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    set kind [expr {[string match "input port* missing set_input_delay" $what] ? "port" :
                    [string match "unconstrained endpoint*" $what] ? "endpoint" : "other"}]
    if {$kind eq "other"} {
      lappend refused $line
    }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  switch $kind {
    port {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    }
    endpoint {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports $name]
      }
      set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    }
    default {
      lappend refused $line
      continue
    }
  }
  set bound [llength $ends]
  foreach end $ends {
    if {![$end is_path_delay] || abs([$end slack]) > 1e6} {
      set bound 0
    }
  }
  if {$bound} {
    puts "readback: $name has no clocked check, and set_max_delay bounds its [llength $ends] paths"
  } else {
    lappend refused "$kind $name"
  }
}
if {[llength $refused]} {
  puts [join [lrange [split $setup_report \n] 0 40] \n]
  fail "check_setup: [llength $refused] findings, first [join [lrange $refused 0 4] {; }]"
}
puts "readback: every endpoint constrained"

# Report the worst slacks
set endpoints [sta::endpoint_count]
foreach side {max min} check {setup hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $check path is timed"
  }
  set worst($check) $slack
}
puts [format "readback: result %s %s %s setup %.2f ps hold %.2f ps, %d endpoints" \
  $design $mode $corner $worst(setup) $worst(hold) $endpoints]
