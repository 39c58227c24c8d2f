# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps that feed the rails and cross
# the supply pins of the SRAMs, and the main mesh on M8 and M9. M7 is left to
# signals, so the M5 straps reach M8 through stacked vias. The M6-M7 cuts are
# spread to 0.078 um and the M8-M9 cuts to 0.114 um, because pdngen's default
# arrays break the cut spacing of the kit's rule deck there.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4 bars across the whole macro.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# LANES
# The lane brings its supply pins up to its own top layer. The top crosses them
# with the first mesh layer above that runs the other way.
define_pdn_grid -name lane -macro -cells fold_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M9} -cut_pitch 0.114

pdngen
