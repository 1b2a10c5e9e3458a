# Lane power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: M1 and M2 rails, M5 and M6 straps. The M6 straps are
# the lane's supply pins, which the top joins from M7.
# The drop peaks where a large clock buffer stands at a row's end beside an
# SRAM, fed along thin rails to the nearest M5 via stack. At a 2.7 um M5
# pitch one such buffer read 0.54% against 0.5%, so the pitch is 1.35 um.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM grid: the M5 straps run on over each SRAM and drop onto its M4
# supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}
