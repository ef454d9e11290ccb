# EXTRACTION
# One rule set covers every ASAP7 corner, so the slow and fast runs read the same file.
read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
