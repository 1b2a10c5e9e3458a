# Base lane for the late change

# Read the copy of the routed base
read_db $::env(BASE_DB)
puts "eco_base: read $::env(BASE_DB)"

# Write its netlist and DEF
write_verilog $::env(BASE_NETLIST)
write_def $::env(BASE_DEF)
puts "eco_base: wrote $::env(BASE_NETLIST) and $::env(BASE_DEF)"
