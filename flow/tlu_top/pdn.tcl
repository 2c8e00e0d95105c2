# Top power grid: rails and M5/M6 straps in the strips, M7 over the whole die joined to the
# partitions' M6 pins, and M8/M9 straps over the whole die carrying the supply

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Strips and east column
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Whole die
# M7 in narrow straps, one every 2.16 um, VDD and VSS in turn: each routing cell of the global
# router (0.57 um) keeps at least four of its nine M7 tracks for the signals that cross the
# partitions. The 0.544 um pairs every 8.64 um of runs 107 to 110 left whole columns without an
# M7 track, and 189 of the 409 nets that the router took round the slices had their pins under
# one; this carries 7.4% of M7 against 12.6%, with four times the joints to the partitions' M6.
add_pdn_stripe -grid top -layer M7 -width 0.16 -spacing 2.0 -pitch 4.32 -offset 2.0

# M8 every 5.4 um and M9 every 10.8 um. The partitions draw 335 mW through their M6 pins, and the
# narrow M7 straps (2.5 ohm/um) can only carry it a short way up to M8: with M8 every 21.6 um the
# fetch partition's pins sat 2.8% below the supply and the north strip's 2.9%. Neither layer
# carries signals at the top.
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Vias
# M6 to M7 and M8 to M9 need cut pitches wider than pdngen's default arrays, or the deck's
# via spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, through their M6 supply pins
define_pdn_grid -macro -cells {tlu_fetch tlu_slice} -voltage_domains CORE -name partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
