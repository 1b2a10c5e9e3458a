# Delivered netlist of a hardened level, written from its database
#
# The netlist leaves out the cells that have no signal pin (fill, decap
# and tap cells), which have no timing view: a timer that reads the
# netlist with the Liberty alone would take each of them for a black box.
# The flow's own netlist of the base revision is written the same way;
# the ECO stage's netlist of the changed lane keeps them, for the
# project's scan and equivalence steps.

set design $::env(DESIGN)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "handoff_netlist: $::env(DATABASE) holds [$block getName], not $design"
}

# Masters with no signal or clock pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Count what is left out, by master
set left 0
set kept 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} {
    incr left
  } else {
    incr kept
  }
}
if {$kept == 0} {
  error "handoff_netlist: no cell with a signal pin in $design"
}
write_verilog -remove_cells $physical $::env(OUT)
puts "handoff_netlist: $design: $kept instances written, $left without a signal pin left out, to $::env(OUT)"
