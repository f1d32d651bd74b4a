# Floorplan plan of tyne_mpa, shared by the flow stages and scripts/check_floorplan.tcl

# Core utilization, standard cells after scan and repair plus the SRAMs
set plan(utilization) 0.52
set plan(utilization_tolerance) 0.03
set plan(repair_growth) 0.20
set plan(aspect) 1.5
set plan(margin_x) 20.16
set plan(margin_y) 18.90

# Outline frozen at the RTL freeze (doc/plan.rst, RTL freeze): a core of 312
# rows of 3.78 um and 3720 sites of 0.48 um. flow/size.tcl keeps it while the
# placed cells with the repair allowance fill it to at most the utilization
# plus its tolerance, and prints the outline that it would derive.
set plan(frozen_rows) 312
set plan(frozen_sites) 3720

# Keep-outs around the SRAMs
# Signals cross an SRAM only on Metal5, so every edge without pins that faces the
# core keeps a 40 um channel free of cells for the vertical layers.
set plan(halo) 40.0
set plan(pin_keepout) 3.78
set plan(rail_gap) 2.40

# Columns and units
# Each column is, from the top: SRAM facing down, its band, the next band, SRAM
# facing up, SRAM facing down (back to back with the one above), its band.
set plan(columns) {
  west {RM_IHPSG13_1P_256x16_c2_bm_bist {station1 station2 station3}}
  east {RM_IHPSG13_1P_256x64_c2_bm_bist {lane0 lane1 lane2}}
}
set plan(orientation) {
  station1 R0 station2 MX station3 R0
  lane0 R0 lane1 MX lane2 R0
}

# Pins by side
# West pins of each station lie along that station's band, east pins of each lane
# along its band. Overlap pins sit on the north edge of the centre column, the
# register port, clocks, resets and test ports on the south edge.
set plan(pins) {
  west  {st1_* st2_* st3_*}
  east  {cand_*}
  north {ovl_*}
  south {cfg_* clk rst_n scan_en test_mode scan_in* scan_out*}
}

# Shared tie cells (flow/tie_share.tcl)
# A tie cell serves at most Liberty's default_max_fanout of pins, each within
# the distance (x plus y, um) of the cell at the group's centre.
set plan(tie_share_pins) 8
set plan(tie_share_distance) 30.0

# Spare cells (flow/spare_insert.tcl, doc/plan.rst, Spare cells)
# Every spare instance's name starts with the prefix. One group holds the cells
# below, by count; its first row holds the sequential cells, its second the
# gates. Every input is tied low: flops held in reset with their clock low,
# outputs open.
set plan(spare_prefix) spare_
set plan(spare_group) {
  row0 {sg13g2_sdfrbpq_1 1 sg13g2_dfrbpq_1 1 sg13g2_slgcp_1 1}
  row1 {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1
        sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1
        sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 2}
}
# Sequential spares keep no dont_touch: the tree builder refuses a dont_touch
# register (ODB-0370), even unclocked.
set plan(spare_sequential) {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_slgcp_1}
# Sites (scripts/spare_sites.tcl): one group for each bin of these sizes whose
# standard-cell density at global placement reaches the threshold, and one more
# for each unit listed.
set plan(spare_bin_x) 225.0
set plan(spare_bin_y) 190.0
set plan(spare_bin_density) 0.15
set plan(spare_units) {u_regs u_cfg_port u_overlap u_former u_lane0 u_lane1 u_lane2}
# Sites kept free between two groups
set plan(spare_gap_sites) 4

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on cfg_clk.
set plan(chains) {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 cfg_clk}

# Layers
set plan(max_routing_layer) Metal5
set plan(supply_pin_layer) TopMetal1

# Column geometry in um from the core's bottom and top edges
# Returns the lower edge of each SRAM, on the row grid, and the span of each band.
proc column_layout {core_lly core_ury macro_height} {
  set row 3.78
  set band [expr {($core_ury - $core_lly - 3.0 * $macro_height) / 3.0}]
  set y_top [expr {$core_lly + floor(($core_ury - $macro_height - $core_lly) / $row + 1e-6) * $row}]
  set y_low [expr {$core_lly + floor($band / $row + 1e-6) * $row}]
  # The flipped SRAM's pin edge lies on a row boundary, as the upright SRAMs' do.
  # Back to back with the SRAM below, it ended 0.58 um short of one, and the
  # rail's via stacks to the TopMetal1 straps there blocked the Metal2 pins
  # beneath them. The two SRAMs' wells also need 1.8 um between them (NW.b1),
  # so at least 2 um separate their back edges.
  set back_gap 2.0
  set y_mid [expr {$core_lly + ceil(($y_low + 2.0 * $macro_height + $back_gap - $core_lly) / $row - 1e-6) * $row - $macro_height}]
  set split [expr {($y_top + $y_mid + $macro_height) / 2.0}]
  return [dict create \
    sram_top $y_top sram_middle $y_mid sram_bottom $y_low \
    band_top [list $split $y_top] \
    band_middle [list [expr {$y_mid + $macro_height}] $split] \
    band_bottom [list $core_lly $y_low]]
}
