# Rows around the SRAMs
# IHP has no tap or end cap cells. Rows are cut at the SRAM outlines only; the
# keep-outs are placement blockages from macros.tcl.
cut_rows -halo_width_x 0 -halo_width_y 0
