# PARASITICS OF ONE CORNER
# The kit's rules from the Calibre-derived tables: max for the slow corner, nom for typical, min for fast.
read_db $::env(STAGE_DB)
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
