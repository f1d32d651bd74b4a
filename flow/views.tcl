# Hand-off views of one corner: Liberty, and with the slow corner also LEF, netlist, SPEF and GDS
# Each corner runs in a session of its own, since with several corners loaded
# the fast view would get the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc flow/sdc/views.sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
read_spef $::env(STAGE_DIR)/final_$corner.spef
set views $::env(VIEWS_DIR)
file mkdir $views

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tyne_mpa.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/tyne_mpa.v
  foreach spef_corner {slow fast} {
    file copy -force $::env(STAGE_DIR)/final_$spef_corner.spef $views/tyne_mpa_$spef_corner.spef
  }
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/tyne_mpa.gds
  file delete -force $views/sdc
  file copy -force flow/sdc $views/sdc
}

write_timing_model -library_name tyne_mpa_$corner $views/tyne_mpa_$corner.lib
