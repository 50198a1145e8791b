rtl/macros/fakeram7_256x32.v
rtl/macros/fakeram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_128x64.v
rtl/macros/fakeregfile_64x64.v
rtl/cre_pkg.sv
rtl/cre_sync.sv
rtl/cre_reset_sync.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/cre_clock_gate.sv
rtl/cre_round_robin.sv
rtl/cre_flop_fifo.sv
rtl/cre_sram_256x128.sv
rtl/cre_sram_256x64.sv
rtl/cre_sram_256x32.sv
rtl/cre_rf_64x64.sv
rtl/cre_slice_ingress.sv
rtl/cre_slice_first_set.sv
rtl/cre_slice_issue.sv
rtl/cre_slice_flow.sv
rtl/cre_slice_popcount.sv
rtl/cre_slice_find.sv
rtl/cre_slice_bitmap.sv
rtl/cre_slice_counters.sv
rtl/cre_slice_output.sv
rtl/cre_slice.sv
rtl/cre_rf_128x64.sv
rtl/cre_time_base.sv
rtl/cre_input_stage.sv
rtl/cre_classifier.sv
rtl/cre_dispatch.sv
rtl/cre_config.sv
rtl/cre_strip.sv
rtl/cre_merge.sv
rtl/cre_spill_queue.sv
rtl/cre_credit_port.sv
rtl/cre_top.sv
tb/cre_receiver.sv
tb/cre_scoreboard.sv
tb/cre_tb.sv
