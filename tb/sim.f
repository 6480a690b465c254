// ============================================================================
// sim.f
// Testbench file list for the simulator
// ============================================================================

--timescale 1ns/1ps
+incdir+rtl
rtl/fdg_apb_bridge.v
rtl/fdg_aperture.v
rtl/fdg_bank.v
rtl/fdg_clock_gate.v
rtl/fdg_lane.v
rtl/fdg_line_sequencer.v
rtl/fdg_pipe_stage.v
rtl/fdg_recip.v
rtl/fdg_refill_buffer.v
rtl/fdg_refill_scheduler.v
rtl/fdg_regfile.v
rtl/fdg_reset_sync.v
rtl/fdg_slice.v
rtl/fdg_slice_config.v
rtl/fdg_strip_stage.v
rtl/fdg_sync.v
rtl/fdg_visit_control.v
rtl/fdg_window_table.v
rtl/gifu_fdg.v
tb/models/fakeram_256x64.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/gifu_fdg_tb.sv
