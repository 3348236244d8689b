# Top level power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid with the M7 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4 -offset 2.0

# Meshes under the bumps
# M8 and M9 carry power alone, so each is filled with strap pairs at the
# widest strap (2 um) and the spacing that wide metal needs (1 um). The pair
# pitch of 6.25 um divides the 50 um bump pitch, and the M9 straps stand
# 1.5625 um off the bump centres, so that every bump of either net covers
# three straps of its own net.
add_pdn_stripe -grid top -layer M8 -width 1.984 -spacing 1.141 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.984 -spacing 1.141 -pitch 6.25 -offset 0.5905

# Vias between the layers
# The deck wants the M6 to M7 and M8 to M9 cuts further apart than the
# default arrays put them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The lane's supply pins are its M6 straps, which the M7 straps reach from
# above.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells cpr_lane \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# Deskew register files
# Their supply pins are M4 rails, which the M5 straps reach.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid regfiles -layers {M4 M5}
