# Extraction of a routed database in a session of its own.
# extract_parasitics drops the router's patches from the wires that it reads
# (sign-off's routing documentation says so), so it never runs in a session
# that routes again or writes the database afterwards. With the extraction in
# the repair session, the detailed router stopped with DRT-1010
# (non-orthogonal wire) on 75 nets of run r12's routing, and with those nets
# routed again it reported 480,765 markers on wires that it had left clean;
# run r09 wrote its database after an extraction, and sign-off found 16,989
# Metal2 minimum-area violations in it.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
