source [file join [file dirname [file dirname [file normalize [info script]]]] common openroad.tcl]

# EXTRACTION IN A SESSION OF ITS OWN
# The extractor rewrites the routed wires that it reads, and a detailed route in the same
# session then reads them as broken, over a million violations in its first pass. The ECO stage
# therefore reads its parasitics from this session's SPEF and keeps its own database as routed.
read_libraries ss
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
