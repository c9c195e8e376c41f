# Parasitics of the routed database, for the ECO stage. Extraction drops the
# router's patches from the database in memory, so it runs in a session of
# its own that writes only the SPEF: with both in one session, the ECO's
# database lost its patches, and sign-off's router check then found about
# 8,000 minimum-area misses on M2 of the tile.
source flow/load.tcl
# EXTRACT_INPUT names the database: 8_route, or 8_fix1 of the cell ECO
read_db $build/$::env(EXTRACT_INPUT).odb
design_settings
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_INPUT).spef
