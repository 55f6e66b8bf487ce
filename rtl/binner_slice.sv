// ---------------------------------------------------------------------------
// binner_slice.sv  Binner slice partition
// ---------------------------------------------------------------------------

module binner_slice #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [2:0]   slice_id,

  // Broadcast in
  input  logic         bc_valid,
  input  logic [255:0] bc_data,
  output logic         bc_credit,

  // Flush out
  output logic         fl_valid,
  output logic [143:0] fl_data,
  input  logic         fl_ready,
  input  logic         fl_retire,

  // Release report
  output logic         rel_empty,
  output logic [23:0]  rel_seq,

  // Configuration and status
  input  logic [9:0]   cfg_cap,
  input  logic [8:0]   cfg_watermark,
  input  logic [22:0]  cfg_release_span,
  output logic         st_init_done,
  output logic         st_idle,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BIN_BITS = (LANES == 4) ? 7 : 8;

  // ===========================================================================
  // Edge registers
  // ===========================================================================

  logic         rst;
  logic [2:0]   slice_index;
  logic         retire;
  logic [9:0]   cap_setting;
  logic [8:0]   watermark_setting;
  logic [9:0]   cap_limit;
  logic [8:0]   watermark;
  logic [22:0]  release_span;

  // The port registers have no reset, so that every input pin drives a flop D
  // pin. The top drives these ports from registers that the same core reset
  // clears a cycle earlier, so in the cycle after rst falls they still hold
  // reset values.
  always_ff @(posedge core_clk) begin
    rst               <= core_rst;
    slice_index       <= slice_id;
    retire            <= fl_retire;
    cap_setting       <= cfg_cap;
    watermark_setting <= cfg_watermark;
    release_span      <= cfg_release_span;
  end

  // A cap hit is count + 1 >= CAP, compared as count >= CAP - 1, and CAP 0 acts as 1
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cap_limit <= 10'd255;
      watermark <= 9'd16;
    end else begin
      cap_limit <= (cap_setting == '0) ? '0 : cap_setting - 1'b1;
      watermark <= (watermark_setting == '0) ? 9'd1 : watermark_setting;
    end
  end

  // Chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // ===========================================================================
  // Input and coverage
  // ===========================================================================

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_pop;
  logic         newest_valid;
  logic [23:0]  newest_seq;
  logic         input_pending_valid;
  logic [23:0]  input_pending_seq;
  logic         input_idle;

  slice_in u_slice_in (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bc_valid      (bc_valid),
    .bc_data       (bc_data),
    .bc_credit     (bc_credit),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (head_pop),
    .newest_valid  (newest_valid),
    .newest_seq    (newest_seq),
    .pending_valid (input_pending_valid),
    .pending_seq   (input_pending_seq),
    .idle          (input_idle)
  );

  logic [LANES-1:0]               op_valid;
  logic                           op_walk;
  logic                           op_marker;
  logic [LANES-1:0][BIN_BITS-1:0] op_bin;
  logic [LANES-1:0][11:0]         op_tile;
  logic [29:0]                    op_ref;
  logic [LANES-1:0]               op_space;
  logic                           count_valid;
  logic [15:0]                    count_epoch;
  logic [2:0]                     count_add;
  logic                           coverage_pending_valid;
  logic [23:0]                    coverage_pending_seq;
  logic                           front_valid;
  logic [15:0]                    front_epoch;
  logic                           front_ready;
  logic                           walk_request;
  logic                           walk_accept;
  logic                           coverage_idle;

  coverage #(
    .LANES    (LANES),
    .BIN_BITS (BIN_BITS)
  ) u_coverage (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slice_id      (slice_index),
    .word_valid    (head_valid),
    .word          (head_data),
    .word_pop      (head_pop),
    .op_valid      (op_valid),
    .op_walk       (op_walk),
    .op_marker     (op_marker),
    .op_bin        (op_bin),
    .op_tile       (op_tile),
    .op_ref        (op_ref),
    .op_space      (op_space),
    .count_valid   (count_valid),
    .count_epoch   (count_epoch),
    .count_add     (count_add),
    .pending_valid (coverage_pending_valid),
    .pending_seq   (coverage_pending_seq),
    .front_valid   (front_valid),
    .front_epoch   (front_epoch),
    .front_ready   (front_ready),
    .walk_request  (walk_request),
    .walk_accept   (walk_accept),
    .idle          (coverage_idle)
  );

  // ===========================================================================
  // Update lanes
  // ===========================================================================

  logic [LANES-1:0]        chunk_ready;
  logic [LANES-1:0][8:0]   chunk_next;
  logic [LANES-1:0]        spare_ready;
  logic [LANES-1:0][8:0]   spare_next;
  logic                    storage_low;
  logic [LANES-1:0]        chunk_take;
  logic [LANES-1:0]        link_valid;
  logic [LANES-1:0][8:0]   link_chunk;
  logic [LANES-1:0][8:0]   link_next;
  logic [LANES-1:0]        link_grant;
  logic [LANES-1:0]        write_valid;
  logic [LANES-1:0][2:0]   write_bank;
  logic [LANES-1:0][7:0]   write_address;
  logic [LANES-1:0][63:0]  write_data;
  logic [LANES-1:0]        write_grant;
  logic [LANES-1:0][1:0]       write_wait_valid;
  logic [LANES-1:0][1:0][2:0]  write_wait_bank;
  logic [LANES-1:0][1:0][7:0]  write_wait_address;
  logic [LANES-1:0]            write_urgent;
  logic [LANES-1:0]        desc_valid;
  logic [LANES-1:0]        desc_marker;
  logic [LANES-1:0][11:0]  desc_tile;
  logic [LANES-1:0][3:0]   desc_gen;
  logic [LANES-1:0][8:0]   desc_head;
  logic [LANES-1:0][8:0]   desc_tail;
  logic [LANES-1:0][9:0]   desc_count;
  logic [LANES-1:0][7:0]   desc_chunks;
  logic [LANES-1:0][31:0]  desc_staged;
  logic [LANES-1:0]        desc_space;
  logic [LANES-1:0]        lane_init_done;
  logic [LANES-1:0]        lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_lane #(
      .LANES    (LANES),
      .LANE     (lane),
      .BIN_BITS (BIN_BITS)
    ) u_lane (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .slice_id      (slice_index),
      .cap_limit     (cap_limit),
      .op_valid      (op_valid[lane]),
      .op_walk       (op_walk),
      .op_marker     (op_marker),
      .op_bin        (op_bin[lane]),
      .op_tile       (op_tile[lane]),
      .op_ref        (op_ref),
      .op_space      (op_space[lane]),
      .chunk_ready   (chunk_ready[lane]),
      .chunk_next    (chunk_next[lane]),
      .spare_ready   (spare_ready[lane]),
      .spare_next    (spare_next[lane]),
      .storage_low   (storage_low),
      .chunk_take    (chunk_take[lane]),
      .link_valid    (link_valid[lane]),
      .link_chunk    (link_chunk[lane]),
      .link_next     (link_next[lane]),
      .link_grant    (link_grant[lane]),
      .write_valid   (write_valid[lane]),
      .write_bank    (write_bank[lane]),
      .write_address (write_address[lane]),
      .write_data    (write_data[lane]),
      .write_grant   (write_grant[lane]),
      .write_wait_valid   (write_wait_valid[lane]),
      .write_wait_bank    (write_wait_bank[lane]),
      .write_wait_address (write_wait_address[lane]),
      .desc_valid    (desc_valid[lane]),
      .desc_marker   (desc_marker[lane]),
      .desc_tile     (desc_tile[lane]),
      .desc_gen      (desc_gen[lane]),
      .desc_head     (desc_head[lane]),
      .desc_tail     (desc_tail[lane]),
      .desc_count    (desc_count[lane]),
      .desc_chunks   (desc_chunks[lane]),
      .desc_staged   (desc_staged[lane]),
      .desc_space    (desc_space[lane]),
      .init_done     (lane_init_done[lane]),
      .idle          (lane_idle[lane])
    );
  end

  // ===========================================================================
  // Bin store, lane crossbar and bank queues
  // ===========================================================================

  logic [7:0][LANES-1:0]   bank_request;
  logic [7:0][2*LANES-1:0] bank_wait;
  logic [7:0][LANES-1:0]   bank_grant;
  logic [7:0]              bank_read;
  logic [7:0]              bank_read_ready;
  logic [7:0]              bank_read_address;
  logic [7:0][63:0]        bank_read_data;
  logic [7:0]              bank_empty;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign bank_request[bank][lane]    = write_valid[lane] & (write_bank[lane] == 3'(bank));
      assign bank_wait[bank][2*lane]     = write_wait_valid[lane][0] & (write_wait_bank[lane][0] == 3'(bank));
      assign bank_wait[bank][2*lane + 1] = write_wait_valid[lane][1] & (write_wait_bank[lane][1] == 3'(bank));
    end

    bank_queue #(
      .WIDTH (64),
      .PORTS (LANES),
      .WAITS (2 * LANES)
    ) u_bank_queue (
      .clk             (core_clk),
      .rst             (rst),
      .request_valid   (bank_request[bank]),
      .request_full    (write_urgent),
      .request_address (write_address),
      .request_data    (write_data),
      .request_grant   (bank_grant[bank]),
      .wait_valid      (bank_wait[bank]),
      .wait_address    (write_wait_address),
      .read_address    (bank_read_address),
      .read_ready      (bank_read_ready[bank]),
      .read_valid      (bank_read[bank]),
      .read_data       (bank_read_data[bank]),
      .empty           (bank_empty[bank])
    );
  end

  // A lane holding two or more writes goes first at its bank
  for (genvar lane = 0; lane < LANES; lane++) begin : g_urgent
    assign write_urgent[lane] = write_wait_valid[lane][0];
  end

  // Only the bank that a lane's head names can grant it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_grant
    logic [7:0] grants;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank_grant
      assign grants[bank] = bank_grant[bank][lane];
    end

    assign write_grant[lane] = |grants;
  end

  // ===========================================================================
  // Chunk allocator
  // ===========================================================================

  logic       chain_request;
  logic       chain_ready;
  logic       chain_read;
  logic [8:0] chain_chunk;
  logic [8:0] chain_next;
  logic       splice_valid;
  logic [8:0] splice_head;
  logic [8:0] splice_tail;
  logic [9:0] splice_chunks;
  logic       splice_accept;
  logic       alloc_idle;

  chunk_alloc #(
    .LANES (LANES)
  ) u_chunk_alloc (
    .clk           (core_clk),
    .rst           (rst),
    .watermark     (watermark),
    .chunk_ready   (chunk_ready),
    .chunk_next    (chunk_next),
    .spare_ready   (spare_ready),
    .spare_next    (spare_next),
    .chunk_take    (chunk_take),
    .storage_low   (storage_low),
    .link_valid    (link_valid),
    .link_chunk    (link_chunk),
    .link_next     (link_next),
    .link_grant    (link_grant),
    .chain_request (chain_request),
    .chain_chunk   (chain_chunk),
    .chain_ready   (chain_ready),
    .chain_read    (chain_read),
    .chain_next    (chain_next),
    .splice_valid  (splice_valid),
    .splice_head   (splice_head),
    .splice_tail   (splice_tail),
    .splice_chunks (splice_chunks),
    .splice_accept (splice_accept),
    .idle          (alloc_idle)
  );

  // ===========================================================================
  // Flush engine
  // ===========================================================================

  logic flush_idle;
  logic beat_sent;

  flush_engine #(
    .LANES (LANES)
  ) u_flush_engine (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_marker       (desc_marker),
    .desc_tile         (desc_tile),
    .desc_gen          (desc_gen),
    .desc_head         (desc_head),
    .desc_tail         (desc_tail),
    .desc_count        (desc_count),
    .desc_chunks       (desc_chunks),
    .desc_staged       (desc_staged),
    .desc_space        (desc_space),
    .bank_read_address (bank_read_address),
    .bank_read_ready   (bank_read_ready),
    .bank_read         (bank_read),
    .bank_read_data    (bank_read_data),
    .chain_request     (chain_request),
    .chain_chunk       (chain_chunk),
    .chain_ready       (chain_ready),
    .chain_read        (chain_read),
    .chain_next        (chain_next),
    .splice_valid      (splice_valid),
    .splice_head       (splice_head),
    .splice_tail       (splice_tail),
    .splice_chunks     (splice_chunks),
    .splice_accept     (splice_accept),
    .fl_valid          (fl_valid),
    .fl_data           (fl_data),
    .fl_ready          (fl_ready),
    .retire            (retire),
    .beat_sent         (beat_sent),
    .idle              (flush_idle)
  );

  // ===========================================================================
  // Live tracker
  // ===========================================================================

  // The flush engine registers the transfer, so that fl_ready reaches only the
  // output stage. Its references are taken from the output register a cycle
  // late, which is safe because a retire never comes within two cycles of a send.
  // Only the valid flag and the epoch (seq[23:8]) of each reference are kept,
  // because the tracker reads nothing else.
  logic [3:0]  beat_valid;
  logic [63:0] beat_epoch;

  always_ff @(posedge core_clk) begin
    for (int reference = 0; reference < 4; reference++) begin
      beat_valid[reference]          <= fl_data[32*reference + 31];
      beat_epoch[16*reference +: 16] <= fl_data[32*reference + 8 +: 16];
    end
  end

  live_tracker u_live_tracker (
    .clk                    (core_clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .release_span           (release_span),
    .count_valid            (count_valid),
    .count_epoch            (count_epoch),
    .count_add              (count_add),
    .front_valid            (front_valid),
    .front_epoch            (front_epoch),
    .front_ready            (front_ready),
    .coverage_pending_valid (coverage_pending_valid),
    .coverage_pending_seq   (coverage_pending_seq),
    .input_pending_valid    (input_pending_valid),
    .input_pending_seq      (input_pending_seq),
    .newest_valid           (newest_valid),
    .newest_seq             (newest_seq),
    .beat_sent              (beat_sent),
    .beat_valid             (beat_valid),
    .beat_epoch             (beat_epoch),
    .retire                 (retire),
    .walk_request           (walk_request),
    .walk_accept            (walk_accept),
    .rel_empty              (rel_empty),
    .rel_seq                (rel_seq)
  );

  // ===========================================================================
  // Status
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    if (rst) begin
      st_init_done <= 1'b0;
      st_idle      <= 1'b0;
    end else begin
      st_init_done <= &lane_init_done;
      st_idle      <= input_idle & coverage_idle & (&lane_idle) & (&bank_empty) & alloc_idle & flush_idle;
    end
  end

endmodule
