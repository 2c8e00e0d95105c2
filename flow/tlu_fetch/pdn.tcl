# Fetch power grid: the partitions' grid, with M5 straps twice as dense and a grid of its own
# over each register file
source $::env(COMMON_DIR)/pdn.tcl

# M5 straps between the common ones
# At the common 5.4 um pitch the rows beside the register files lost the strap that the
# register-file grid replaces, and their M1 and M2 rails dropped 7 mV.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

# Register files
# A 64x64 file draws about 11 mA at the typical corner through eighteen M4 rails. With one
# strap of each supply across its 8.36 um, each rail fed through two V4 cuts and up to 2.7 um
# of M4, and the header buffer dropped 8.6 mV. Wider straps at 2.16 um feed each rail through
# eight cuts at most 1.1 um away.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
