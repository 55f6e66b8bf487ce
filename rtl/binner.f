# ---------------------------------------------------------------------------
# binner.f  Whole binner source list in compile order
# ---------------------------------------------------------------------------
rtl/clock_gate.sv
rtl/synchronizer.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/rf_128x64.sv
rtl/bank_queue.sv
rtl/slice_in.sv
rtl/coverage.sv
rtl/update_lane.sv
rtl/chunk_alloc.sv
rtl/flush_engine.sv
rtl/live_tracker.sv
rtl/binner_slice.sv
rtl/prim_in.sv
rtl/broadcast.sv
rtl/flush_merge.sv
rtl/release_min.sv
rtl/ahb_regs.sv
rtl/binner.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeram7_256x32.sv
