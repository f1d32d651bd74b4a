# Nominal parasitics of a routed database, for the typical-corner views
# The kit's extraction rules are nominal, and the sign-off run's typical SPEF is
# this extraction unscaled; flow/extract.tcl writes the slow and fast corners with
# the capacitance scaled as rc.tcl gives. Like it, this session writes only the
# SPEF and never the database.
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF).tmp
file rename -force $::env(VIEW_SPEF).tmp $::env(VIEW_SPEF)
