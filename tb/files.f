// RTL, kit SRAM model, reference model and testbench of the engine
rtl/fpe_bf16_to_fix.sv
rtl/fpe_clock_gate.sv
rtl/fpe_prefix_adder.sv
rtl/fpe_accum.sv
rtl/fpe_bf16_add_align.sv
rtl/fpe_bf16_add_round.sv
rtl/fpe_bf16_mul.sv
rtl/fpe_combine.sv
rtl/fpe_delay_line.sv
rtl/fpe_fix_to_bf16.sv
rtl/fpe_displace.sv
rtl/fpe_quad.sv
rtl/fpe_rsqrt.sv
rtl/fpe_tile.sv
rtl/fpe_ahb_regs.sv
rtl/fpe_broadcast.sv
rtl/fpe_reset_sync.sv
rtl/fpe_sync.sv
rtl/fpe_cdc.sv
rtl/fpe_skid_buffer.sv
rtl/fpe_ingest.sv
rtl/fpe_sram_256x64.sv
rtl/fpe_list_buffer.sv
rtl/fpe_result_unloader.sv
rtl/fpe_sequencer.sv
rtl/fpe_target_loader.sv
rtl/fpe_top.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
model/fpe_model_pkg.sv
tb/fpe_tb_pkg.sv
tb/fpe_tb.sv
