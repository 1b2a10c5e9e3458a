# Timing view and abstract of a hardened level

set corner $::env(CORNER)
set design $::env(DESIGN)
puts "write_views: $design at $corner"

# Read one corner's libraries and the final layout with its parasitics
# Every view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the functional constraints without the port drivers
# write_timing_model would count the driver's delay into every arc, and the
# top drives the pins with cells of its own. scan_en is left free with the
# lane's spine input budget, so that the view carries its checks and the
# top's shift mode can time the enable into the lane.
set source [open $::env(SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set kept [lsearch -all -inline -not -regexp $kept {^\s*set_case_analysis\s.*scan_en}]
lappend kept {set_input_delay {*}$core -max [grade SPINE_BUDGET_PS] [get_ports scan_en]}
lappend kept {set_input_delay {*}$core -min 17 [get_ports scan_en]}
set views_sdc [file join $::env(WORK) [file rootname [file tail $::env(SDC)]]_views.sdc]
set copy [open $views_sdc w]
puts $copy [join $kept \n]
close $copy
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Report the registers' clock insertion behind the clk pin
# The top matches its own registers to this figure. It is the mean over
# every register on clk of the rising arrival, midway between early and late.
set total 0.0
set count 0
foreach cell [all_registers -cells] {
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_pins [get_full_name $cell]/CLK]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    if {[regexp {\((\S+) \^\) r [-0-9.]+:} $text -> other]} {
      continue
    }
    error "write_views: no rising clock arrival at [get_full_name $cell]/CLK"
  }
  set total [expr {$total + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "write_views: no registers found"
}
set insertion [open [file join $::env(VIEWS) ${design}_${corner}_insertion.txt] w]
puts $insertion "# Mean clk insertion of $count registers behind the clk pin at $corner (ps)"
puts $insertion [format "%.2f" [expr {$total / $count}]]
close $insertion
puts [format "write_views: %d registers, mean insertion %.2f ps" $count [expr {$total / $count}]]

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $::env(VIEWS) ${design}_$corner.lib]
if {$corner eq "ss"} {
  # The abstract is the views' make target: it is written under another
  # name and takes its own only when complete, in the last session.
  set lef [file join $::env(VIEWS) $design.lef]
  set partial $lef.partial
  write_abstract_lef -bloat_occupied_layers $partial

  # Cut each supply pin strap into pieces of about one top strap pitch
  # The drop analysis above feeds a block's current in at the centre of
  # each pin shape. With whole straps all of the lane's current entered at
  # its middle column, and the top read 6% of drop there. The pieces
  # together cover the same metal.
  set pieces [expr {[info exists ::env(SUPPLY_PIECES)] ? $::env(SUPPLY_PIECES) : 16}]
  set source [open $partial]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS|END\s+\S)} $line]} {
      set supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x2 - $x1 > 10 * ($y2 - $y1)} {
      set step [expr {($x2 - $x1) / $pieces}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set left [expr {$piece == 0 ? $x1 : $x1 + $piece * $step}]
        set right [expr {$piece == $pieces - 1 ? $x2 : $x1 + ($piece + 1) * $step}]
        lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
      }
    } else {
      lappend kept $line
    }
  }
  set target [open $partial w]
  puts -nonewline $target [join $kept \n]
  close $target
  file rename -force $partial $lef
}
puts "write_views: wrote ${design}_$corner.lib"
