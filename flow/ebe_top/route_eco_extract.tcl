# Extraction of the top for the hold ECO

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Give the cut layers their resistance
# The technology LEF has none, so without it every via is ideal; the
# platform's RC settings give each cut's resistance in kohm.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line cut kohm} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
}
close $settings

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
