# Power grid of dpd

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 and M6 straps run over the macros as well, where M5 crosses their M4
# supply pins. The block's supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches for the upper vias
# The default via arrays put the V6, V7 and V8 cuts closer than the spacing
# rules allow, so each connection gets a pitch that meets them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Only orientations that keep the M4 supply pins horizontal are allowed, so the
# M5 straps always cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
