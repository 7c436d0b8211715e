# Extraction of a routed database into a SPEF, in a session of its own
#
# The post-route ECO extracts here and not in its own session, because after extract_parasitics the
# detailed router there read the untouched routing as 225,680 violations at 30% of its first pass (a
# routed tile, against 39 without the extraction).

source flow/open.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
