source flow/common.tcl

# Extraction runs in a session of its own, because extract_parasitics drops the router's patches from the database
# that it reads, and the eco stage goes on routing that database.
read_design_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
