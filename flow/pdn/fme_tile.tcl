# fme_tile grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs bring their supply on M4 rails across their width, which the
# core's M5 straps cross. The core grid's vias keep 4 um from their pin edge:
# with 2 um, the first M5 strap's stacked vias put an M4 pad on every rail
# just beside the query SRAM's pin edge, and the detailed router found no way
# out for some of its pins (DRT-0255). The other edges have no pins, and
# there the vias come within 1 um: with 4 um all round, the rows along the
# bank row's south edge had no via to a strap and drew their current along
# their rails, which put the tile's worst ground drop (1.2%) there. The halo
# is read in the macro's own frame (left, bottom, right, top), and the kit
# SRAMs have their pins on the left: placed MY, a first value of 4 kept the
# vias off the east (pin) edge, and a third value of 4 did not.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} -halo {4.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
