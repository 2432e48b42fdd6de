source flow/setup.tcl
load_libraries
read_db $::env(ECO_DATABASE)
load_parasitics

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so this session writes only
# the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
