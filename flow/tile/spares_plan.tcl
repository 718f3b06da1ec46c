# fpe_tile spare cells (doc/plan.rst, Spare cells)

# One cluster: 24 spares, 3 scan flops with reset and 21 gates, and the tie
# cells that their 56 inputs need at 8 loads a tie
set spare_mix {
  sg13g2_sdfrbp_1 3
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_mux2_1 2
  sg13g2_xor2_1 2
  sg13g2_inv_2 4
  sg13g2_buf_8 1
  sg13g2_dlygate4sd3_1 2
}
set spare_tie_fanout 8

# A spare stands at most this far (um, Manhattan) from its cluster's point
set spare_max_um 60

# The cluster's point is the least filled 20 um bin within 100 um of the
# median of the cells that it serves, so that it adds no crowding to a busy
# spot
set spare_bin_um 20
set spare_search_um 100

# Units and their clusters: the pipeline's control flags and stage gates run
# the tile's length, the accumulators' select and overflow and the
# conversions sit in the accumulator.
set spare_clusters {
  {control 6 {valid* first* last* g_stage_gate* u_control_gate*}}
  {accum_select 3 {u_accum.read_index* u_accum.write_index* u_accum.scale_read_index* u_accum.scale_write_index*
                   u_accum.slot_full* u_accum.beat* u_accum.active_loaded* u_accum.shadow_loaded* u_accum.done*
                   u_accum.g_component*negative* u_accum.g_component*overflow* u_accum.g_slot*overflow_held*}}
  {round 4 {u_accum.g_slot*sum_held* u_accum.g_component*term*}}
  {special 3 {u_rsqrt.result_* u_rsqrt.seed_* u_quad.quadrupole_1*}}
}
