# fpe_top spare cells (doc/plan.rst, Spare cells)

# One cluster: 16 spares, 3 scan flops with reset and 13 gates, among them
# an x16 buffer for a wire along the corridor, and the tie cells that their
# 39 inputs need at 8 loads a tie. The corridor's fences are full at 73%,
# so the top's clusters are smaller than the tile's.
set spare_mix {
  sg13g2_sdfrbp_1 3
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_inv_2 2
  sg13g2_buf_8 1
  sg13g2_buf_16 1
  sg13g2_dlygate4sd3_1 1
}
set spare_tie_fanout 8

# A spare stands at most this far (um, Manhattan) from its cluster's point
set spare_max_um 80

# The cluster's point is the least filled 20 um bin within 100 um of the
# median of the cells that it serves, so that it adds no crowding to a busy
# spot
set spare_bin_um 20
set spare_search_um 100

# No cluster stands in the SRAM column's channels or in the lane beside
# the column, where the read data rises to B1
set spare_keepouts [list \
  [list "SRAM column" $notch_width 0 [expr {$column_x + $sram_width}] [expr {$column_top + $sram_halo}]] \
  [list "rise lane" [expr {$column_x + $sram_width}] 0 \
    [expr {$notch_width + 2 * $sram_halo + $sram_width + $rise_lane}] $corner_height]]

# Units and their clusters. A cluster whose cells stand mostly in one fence
# joins it.
set spare_clusters {
  {regs 1 {u_ahb_regs/*}}
  {cdc 2 {u_cdc/*}}
  {loader 2 {u_target_loader/*}}
  {unloader 2 {u_result_unloader/*}}
  {list 1 {u_list_buffer/*_q* u_sequencer/*}}
  {broadcast 2 {u_broadcast/output_*_q* u_broadcast/capture_valid_q* u_broadcast/capture_first_q* u_broadcast/capture_last_q*
                u_broadcast/select_valid_q* u_broadcast/select_first_q* u_broadcast/select_last_q* u_broadcast/arm_valid_q* u_broadcast/arm_first_q* u_broadcast/arm_last_q*
                u_broadcast/interactions_q* u_broadcast/shadow_release_q*}}
}
