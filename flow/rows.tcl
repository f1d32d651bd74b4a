# Rows around the SRAMs
# IHP has no tap or end cap cells. The rows are cut one row short of each SRAM's
# edges and a little short of its sides, so that no cell, fill or rail of the
# grid touches the SRAM's own Metal1 at its outline. The channels beside the
# SRAMs are placement blockages from macros.tcl.
source [file join [file dirname [info script]] plan.tcl]
cut_rows -halo_width_x $plan(rail_gap) -halo_width_y $plan(pin_keepout)
