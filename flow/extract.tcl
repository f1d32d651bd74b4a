# Parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so
# this session writes only the SPEF and never the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
