# Parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so
# this session writes only the SPEF files and never the database. One file is
# written for each corner, with the capacitance scaled as rc.tcl gives.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
source [file join [file dirname [info script]] rc.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# adjust_rc scales the values as extracted, not as last adjusted.
foreach {corner factor} $::rc_factors {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
