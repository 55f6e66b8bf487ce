// ---------------------------------------------------------------------------
// binner.sv  Eight-slice primitive binner top level
// ---------------------------------------------------------------------------

module binner (
  // West
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,

  // East
  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [143:0] flush_data,

  // South
  output logic [23:0]  release_seq,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Input FIFO depth of every slice, the credit count after a core reset
  localparam int FIFO_DEPTH = 12;

  // Cycles from a word taken on bc to its inclusion in the slice report
  localparam int REL_LAG    = 6;

  logic                core_rst;
  logic                fabric_rst;
  logic                core_fabric_rst;
  logic                seq_restart;

  logic                source_valid;
  logic [255:0]        source_data;
  logic                source_take;
  logic [23:0]         newest_seq;
  logic                pending_valid;
  logic [23:0]         pending_seq;
  logic                seq_error;
  logic [23:0]         seq_expected;
  logic                error_clear;
  logic                word_pulse;
  logic                prim_empty;

  logic [3:0]          column_valid;
  logic [3:0][255:0]   column_data;
  logic                init_done;
  logic                slices_idle;
  logic                broadcast_idle;

  logic                beat_pulse;
  logic                frame_pulse;
  logic                merge_empty;

  logic [9:0]          cfg_cap;
  logic [8:0]          cfg_watermark;
  logic [22:0]         cfg_release_span;
  logic                cfg_loaded;
  logic                idle;

  logic [7:0]          bc_credit;
  logic [7:0]          fl_valid;
  logic [7:0]          fl_ready;
  logic [7:0][143:0]   fl_data;
  logic [7:0]          fl_retire;
  logic [7:0]          rel_empty;
  logic [7:0][23:0]    rel_seq;
  logic [7:0]          st_init_done;
  logic [7:0]          st_idle;
  logic [7:0][3:0]     slice_scan_in;
  logic [7:0][3:0]     slice_scan_out;

  // ===========================================================================
  // Resets
  // ===========================================================================

  reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_fabric_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  // Both resets seen together in the core domain, as at power-up
  assign seq_restart = core_rst & core_fabric_rst;

  // ===========================================================================
  // Spine
  // ===========================================================================

  prim_in u_prim_in (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .seq_restart   (seq_restart),
    .scan_en       (scan_en),
    .enable        (init_done & cfg_loaded),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .out_valid     (source_valid),
    .out_data      (source_data),
    .out_take      (source_take),
    .newest_seq    (newest_seq),
    .pending_valid (pending_valid),
    .pending_seq   (pending_seq),
    .error_clear   (error_clear),
    .seq_error     (seq_error),
    .seq_expected  (seq_expected),
    .word_pulse    (word_pulse),
    .empty         (prim_empty)
  );

  broadcast #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_broadcast (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .src_valid       (source_valid),
    .src_data        (source_data),
    .src_take        (source_take),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .bc_credit       (bc_credit),
    .slice_init_done (st_init_done),
    .slice_idle      (st_idle),
    .init_done       (init_done),
    .slices_idle     (slices_idle),
    .idle            (broadcast_idle)
  );

  flush_merge u_flush_merge (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .fl_valid    (fl_valid),
    .fl_ready    (fl_ready),
    .fl_data     (fl_data),
    .fl_retire   (fl_retire),
    .flush_valid (flush_valid),
    .flush_ready (flush_ready),
    .flush_data  (flush_data),
    .beat_pulse  (beat_pulse),
    .frame_pulse (frame_pulse),
    .empty       (merge_empty)
  );

  release_min #(
    .REL_LAG (REL_LAG)
  ) u_release_min (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .seq_restart   (seq_restart),
    .newest_seq    (newest_seq),
    .pending_valid (pending_valid),
    .pending_seq   (pending_seq),
    .issue         (source_take),
    .issue_seq     (source_data[23:0]),
    .rel_empty     (rel_empty),
    .rel_seq       (rel_seq),
    .release_seq   (release_seq)
  );

  assign idle = prim_empty & broadcast_idle & merge_empty & slices_idle;

  // ===========================================================================
  // Registers
  // ===========================================================================

  ahb_regs u_ahb_regs (
    .fabric_clk       (fabric_clk),
    .fabric_rst       (fabric_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr[11:2]),
    .ahb_transfer     (ahb_htrans[1]),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata[22:0]),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .init_done        (init_done),
    .seq_error        (seq_error),
    .seq_expected     (seq_expected),
    .idle             (idle),
    .word_pulse       (word_pulse),
    .beat_pulse       (beat_pulse),
    .frame_pulse      (frame_pulse),
    .cfg_cap          (cfg_cap),
    .cfg_watermark    (cfg_watermark),
    .cfg_release_span (cfg_release_span),
    .cfg_loaded       (cfg_loaded),
    .error_clear      (error_clear),
    .core_fabric_rst  (core_fabric_rst)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  // Chain 4k+j enters chain j of the lower slice k, then chain j of the upper slice k+4. The
  // scan flow appends the top's own flops of that chain between the upper slice and scan_out.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int COLUMN = slice % 4;

    binner_slice u_slice (
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .slice_id         (3'(slice)),
      .bc_valid         (column_valid[COLUMN]),
      .bc_data          (column_data[COLUMN]),
      .bc_credit        (bc_credit[slice]),
      .fl_valid         (fl_valid[slice]),
      .fl_ready         (fl_ready[slice]),
      .fl_data          (fl_data[slice]),
      .fl_retire        (fl_retire[slice]),
      .rel_empty        (rel_empty[slice]),
      .rel_seq          (rel_seq[slice]),
      .cfg_cap          (cfg_cap),
      .cfg_watermark    (cfg_watermark),
      .cfg_release_span (cfg_release_span),
      .st_init_done     (st_init_done[slice]),
      .st_idle          (st_idle[slice]),
      .scan_en          (scan_en),
      .scan_in          (slice_scan_in[slice]),
      .scan_out         (slice_scan_out[slice])
    );
  end

  // Scan chains through the slices
  for (genvar column = 0; column < 4; column++) begin : g_chain
    assign slice_scan_in[column]   = scan_in[4*column +: 4];
    assign slice_scan_in[column+4] = slice_scan_out[column];
    assign scan_out[4*column +: 4] = slice_scan_out[column+4];
  end

  // Chain 16 holds only fabric flops, which the scan flow stitches
  assign scan_out[16] = 1'b0;

  // Inputs outside the decoded register map and the fabric chain
  logic unused_inputs;

  assign unused_inputs = ^{ahb_haddr[31:12], ahb_haddr[1:0], ahb_htrans[0], ahb_hsize, ahb_hwdata[31:23],
                           scan_in[16]};

endmodule
