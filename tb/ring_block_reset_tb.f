rtl/det_pkg.sv
rtl/det_bcast.sv
rtl/det_clock_gate.sv
rtl/det_cmac.sv
rtl/det_gram_store.sv
rtl/det_iter_store.sv
rtl/det_loop_check.sv
rtl/det_mf_in.sv
rtl/det_recur.sv
rtl/det_rf_128x64.sv
rtl/det_ring_node.sv
rtl/det_seq.sv
rtl/det_skid_buffer.sv
rtl/det_sram_64x256.sv
rtl/det_sym_out.sv
rtl/det_sync.sv
rtl/det_tile.sv
rtl/farsund_det.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_64x256.sv
tb/macros/fakeregfile_128x64.sv
tb/det_ring_master.sv
tb/ring_block_reset_tb.sv
