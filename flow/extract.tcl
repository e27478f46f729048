# Extraction of a routed database in a session of its own.
# extract_parasitics drops the router's patches from the wires that it reads
# (sign-off's routing documentation says so), so it never runs in a session
# that routes again or writes the database afterwards.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
