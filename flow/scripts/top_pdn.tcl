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
# side by side for 1.8 um, and none may be wider than 2 um. The M8 straps
# carry the current across to the M9 straps under the bumps, so both layers
# have a pair every 10.8 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing above M6 needs wider cut pitches than pdngen's own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over the tiles, add M7 pairs between the core's, so that a pair lands on
# the tiles' M6 pins every 2.7 um and the current leaves M6 within 1.35 um.
# The offsets count from each tile's west edge (1.32 um in the west column,
# MY, and 188.352 um in the east, R0) to the core's pairs at 3.296 + 10.8 k.
foreach {column orient offset} {west MY 7.376 east R0 3.944} {
  define_pdn_grid -name tiles_$column -voltage_domains CORE -macro -cells tf_tile -orient $orient \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid tiles_$column -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset $offset
  add_pdn_stripe -grid tiles_$column -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 \
    -offset [expr {$offset - 2.7}]
  add_pdn_connect -grid tiles_$column -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid tiles_$column -layers {M7 M8}
}
