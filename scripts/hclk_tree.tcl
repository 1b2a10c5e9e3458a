# hclk tree by branch

puts "hclk_tree: reading $::env(DEF_IN)"
foreach name {LEFS LIBS_SS LIBS_FF DEF_IN SPEF SDC} {
  if {![info exists ::env($name)]} {
    puts "hclk_tree: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS_SS) $::env(LIBS_FF) $::env(DEF_IN) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "hclk_tree: FAIL, no file $file"
    exit 1
  }
}

# Read the routed top at both corners
suppress_msg 1212 1140
define_corners ss ff
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner ff $lib
}
read_def $::env(DEF_IN)

# Read the parasitics once for each corner
# Read once, they serve the first corner only.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet hclk]]} {
  puts "hclk_tree: FAIL, $::env(SDC) creates no clock hclk"
  exit 1
}

# Clock cells from the hclk port to a register, port first
proc clock_path {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list {} open]
    }
    if {[llength [$net getBTerms]]} {
      return [list [lreverse $cells] [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list [lreverse $cells] undriven]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend cells "[$cell getName]:[regsub {_ASAP7_75t_[A-Z]+$} $master {}]"
    set iterm [$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return [list [lreverse $cells] "no input on $master"]
    }
  }
}

# List every register of hclk, with its arrival at both corners (ps)
# The arrivals are those that the constraints' reference pin is picked by.
lassign [::clock_arrival::measure hclk] clock pins means
if {![dict size $pins]} {
  puts "hclk_tree: FAIL, hclk clocks no register"
  exit 1
}
set registers {}
dict for {pin corners} $pins {
  set name [get_full_name [$pin instance]]
  lassign [clock_path [sta::sta_to_db_inst [$pin instance]]] cells root
  lappend registers [list $name [expr {[dict get $corners ss] * 1e12}] [expr {[dict get $corners ff] * 1e12}] $cells $root]
}

# Group the registers by the clock gates and buffer levels on their path
set groups [dict create]
foreach register $registers {
  lassign $register name slow fast cells root
  set gates [lmap cell $cells { expr {[string match *:ICG* $cell] ? [lindex [split $cell :] 0] : [continue]} }]
  set key [format "%s, %d clock cells" [expr {[llength $gates] ? "gated by [join $gates { }]" : "ungated"}] [llength $cells]]
  dict lappend groups $key $register
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set means [dict map {corner time} $means { expr {$time * 1e12} }]
puts [format "hclk_tree: %d registers, mean %.1f ps at SS and %.1f ps at FF" [llength $registers] \
  [dict get $means ss] [dict get $means ff]]

# Report each group, then each register in it
dict for {key members} $groups {
  set slow [lmap register $members { lindex $register 1 }]
  set fast [lmap register $members { lindex $register 2 }]
  puts [format "hclk_tree: group %s: %d registers, SS %.1f to %.1f ps (mean %.1f), FF %.1f to %.1f ps (mean %.1f)" \
    $key [llength $members] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [mean $slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [mean $fast]]
  foreach register [lsort -real -index 1 $members] {
    lassign $register name slow fast cells root
    puts [format "hclk_tree:   %-44s SS %6.1f  FF %6.1f  %s > %s" $name $slow $fast $root [join $cells " > "]]
  }
}

# Report the spread and the reference pin's offset from the mean
foreach corner {ss ff} index {1 2} {
  set times [lmap register $registers { lindex $register $index }]
  puts [format "hclk_tree: %s spread %.1f ps (%.1f to %.1f)" [string toupper $corner] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set reference [lindex [array names ::clock_arrival::chosen hclk,*] 0]
if {$reference eq ""} {
  puts "hclk_tree: FAIL, the constraints name no reference pin for hclk"
  exit 1
}
set reference [lindex [split [string range $reference 5 end] /] 0]
set found [lsearch -exact -inline -index 0 $registers $reference]
foreach corner {ss ff} index {1 2} {
  puts [format "hclk_tree: %s reference %s at %.1f ps, %+.1f ps from the mean" [string toupper $corner] $reference \
    [lindex $found $index] [expr {[lindex $found $index] - [dict get $means $corner]}]]
}
