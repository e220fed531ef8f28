# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 feed the spine's own cells, since
# the tiles block these layers. M7 straps cross the tiles and land on their M6
# pins. M8 and M9 carry the supply, and the M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Straps 1 um wide or more need 1 um between them on M8 and M9 once they run
# side by side for 1.8 um, and none may be wider than 2 um. With 1.6 um
# straps every 21.6 um the top dropped 3.8% (VDD) and 3.5% (VSS) against its
# 2.0%, most of it along the M9 straps between the feed points, so the M9
# straps are as wide as the rules allow and twice as many.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing above M6 needs wider cut pitches than pdngen's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: M7 straps onto their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells tf_tile -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
