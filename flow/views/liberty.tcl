# Liberty of tyne_mpa at one corner, in a session of its own
# With several corners loaded, write_timing_model gives every view the delays
# of the first corner, so that the fast view would hide hold misses. This
# session reads the Liberty of VIEW_CORNER alone and the SPEF of that corner.
# The SDC is the functional mode without port drivers or loads
# (flow/sdc/views.sdc); write_timing_model leaves port delays and derates out
# of the arcs.
set corner $::env(VIEW_CORNER)
set libs_var "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libs_var)]} {
  error "no $libs_var for corner $corner"
}
foreach lib $::env($libs_var) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set lib_file $::env(VIEW_LIB)
set name [file rootname [file tail $lib_file]]
write_timing_model -library_name $name -cell_name tyne_mpa $lib_file.model

# One header line names the generator, so that the committed copy says where it
# comes from; nothing in it depends on the run, so a rebuild compares equal.
set in [open $lib_file.model]
set model [read $in]
close $in
set out [open $lib_file.tmp w]
puts $out "/* $name: timing model of tyne_mpa at the $corner corner, written by flow/views/liberty.tcl (make views) from the final database and its $corner SPEF; do not edit */"
puts -nonewline $out $model
close $out
file delete $lib_file.model
file rename -force $lib_file.tmp $lib_file
