# Parasitics of the routed database, for the ECO stage. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own that writes only the SPEF: with both in one session, the ECO's
# database lost its patches, and sign-off's router check then found about
# 8,000 minimum-area misses on M2 of the tile.
source flow/load.tcl
read_db $build/8_route.odb
design_settings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
