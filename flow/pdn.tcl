# Power grid of tyne_mpa
# Metal1 rails, horizontal Metal5 straps, and vertical TopMetal1 straps as the
# block's supply pins. TopMetal2 stays free for the chip, whose straps feed the
# block where they cross the TopMetal1 straps.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails connect straight up to TopMetal1, past the Metal5 straps. A strap
# lying on a rail, of either net, blocks every via stack of that rail, and
# pdngen then loops or stops on channel repair (PDN-0178, PDN-0179). Each strap
# is therefore centred between two rails: the offset is 5.5 rows of 3.78 um, and
# the pitch and the VDD to VSS distance are whole rows. At 2.0 um a strap keeps
# 0.58 um from the TopVia1 pads of the rails beside it. The straps stop at the
# core's edge, so that the block's supply pins stay on TopMetal1 alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 151.20 -spacing 73.60 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 25.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins are upright Metal4 stripes, and VDD! covers only the lower
# third of the macro, so Metal5 straps cross every SRAM at a 20 um pitch.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
