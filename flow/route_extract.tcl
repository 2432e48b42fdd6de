source flow/setup.tcl
load_libraries
read_db $build/detailed_route.odb
load_parasitics

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so this session writes only
# the SPEF, and the repair reads the routed database as it was written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detailed_route.spef
