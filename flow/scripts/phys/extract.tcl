# Parasitics of a routed stage's database, for a later stage to read
#
# Extraction runs in a session of its own: after extract_parasitics in the same session, the detailed router took
# the routed slice's wires for about 440,000 violations in its first pass, against about 1,000 when the parasitics
# came from a file.
source [file dirname [info script]]/load.tcl
set stage $::env(PHYS_EXTRACT_STAGE)
read_libraries ss
read_db $results/$stage.odb

# The kit has one set of extraction rules, which serve every corner
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.spef
