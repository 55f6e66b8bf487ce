// ---------------------------------------------------------------------------
// flush_engine.sv  Chain walk, beat assembly and flush output
// ---------------------------------------------------------------------------

module flush_engine #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Descriptors from the lanes
  input  logic [LANES-1:0]       desc_valid,
  input  logic [LANES-1:0]       desc_marker,
  input  logic [LANES-1:0][11:0] desc_tile,
  input  logic [LANES-1:0][3:0]  desc_gen,
  input  logic [LANES-1:0][8:0]  desc_head,
  input  logic [LANES-1:0][8:0]  desc_tail,
  input  logic [LANES-1:0][9:0]  desc_count,
  input  logic [LANES-1:0][7:0]  desc_chunks,
  input  logic [LANES-1:0][31:0] desc_staged,
  output logic [LANES-1:0]       desc_space,

  // Bin-store reads, data in the next cycle
  output logic [7:0]             bank_read_address,
  input  logic [7:0]             bank_read_ready,
  output logic [7:0]             bank_read,
  input  logic [7:0][63:0]       bank_read_data,

  // Chain links
  output logic                   chain_request,
  output logic [8:0]             chain_chunk,
  input  logic                   chain_ready,
  output logic                   chain_read,
  input  logic [8:0]             chain_next,

  // Free-list splice
  output logic                   splice_valid,
  output logic [8:0]             splice_head,
  output logic [8:0]             splice_tail,
  output logic [9:0]             splice_chunks,
  input  logic                   splice_accept,

  // Flush port
  output logic                   fl_valid,
  output logic [143:0]           fl_data,
  input  logic                   fl_ready,
  input  logic                   retire,

  output logic                   idle
);

  localparam int DESC_BITS     = 1 + 12 + 4 + 9 + 9 + 10 + 8 + 32;
  localparam int LANE_BITS     = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int OUT_DEPTH     = 3;
  localparam int BEATS_ALLOWED = 16;

  // ===========================================================================
  // Descriptor registers, one for each lane
  // ===========================================================================

  logic [LANES-1:0]                fifo_valid;
  logic [LANES-1:0]                fifo_pop;
  logic [LANES-1:0][DESC_BITS-1:0] fifo_head;

  assign desc_space = ~fifo_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic [DESC_BITS-1:0] entry;

    assign fifo_head[lane] = entry;

    always_ff @(posedge clk) begin
      if (desc_valid[lane]) begin
        entry <= {desc_marker[lane], desc_tile[lane], desc_gen[lane], desc_head[lane],
                  desc_tail[lane], desc_count[lane], desc_chunks[lane], desc_staged[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
    end else begin
      fifo_valid <= (fifo_valid & ~fifo_pop) | desc_valid;
    end
  end

  // ===========================================================================
  // Arbitration, lanes that delivered their frame-end token wait for the marker
  // ===========================================================================

  logic [LANES-1:0]     held;
  logic [LANES-1:0]     offer;
  logic [LANE_BITS-1:0] pointer;
  logic                 chosen_found;
  logic [LANE_BITS-1:0] chosen;
  logic                 take;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offer
    assign offer[lane] = fifo_valid[lane] & ~held[lane];
  end

  always_comb begin
    chosen_found = 1'b0;
    chosen       = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (offer[(int'(pointer) + step) % LANES]) begin
        chosen_found = 1'b1;
        chosen       = LANE_BITS'((int'(pointer) + step) % LANES);
      end
    end
  end

  // Chosen descriptor
  logic        chosen_marker;
  logic [11:0] chosen_tile;
  logic [3:0]  chosen_gen;
  logic [8:0]  chosen_head;
  logic [8:0]  chosen_tail;
  logic [9:0]  chosen_count;
  logic [7:0]  chosen_chunks;
  logic [31:0] chosen_staged;

  assign {chosen_marker, chosen_tile, chosen_gen, chosen_head, chosen_tail, chosen_count,
          chosen_chunks, chosen_staged} = fifo_head[chosen];

  // ===========================================================================
  // Chain walk, one beat of four references a cycle
  // ===========================================================================

  logic        walk_active;
  logic [11:0] walk_tile;
  logic [3:0]  walk_gen;
  logic [8:0]  walk_head;
  logic [8:0]  walk_tail;
  logic [9:0]  walk_count;
  logic [7:0]  walk_chunks;
  logic [31:0] walk_staged;
  logic [7:0]  walk_beat;
  logic [7:0]  walk_last_beat;
  logic [8:0]  walk_chunk;
  logic [8:0]  saved_next;
  logic        chain_read_q;

  logic        output_space;
  logic        rows_ready;
  logic        beat_start;
  logic        beat_final;
  logic        marker_start;
  logic        splice_free;
  logic [9:0]  walk_rows;
  logic [9:0]  row_even;

  logic        f2_valid;
  logic [4:0]  beats_out;
  logic [1:0]  out_count;

  assign walk_rows = {1'b0, walk_count[9:1]};
  assign row_even  = 10'({walk_beat, 1'b0});

  // Room for the beat in the output buffer
  assign output_space = 3'(out_count) + 3'(f2_valid) < 3'(OUT_DEPTH);
  assign splice_free  = ~splice_valid | splice_accept;
  assign beat_final   = walk_beat == walk_last_beat;
  assign beat_start   = walk_active & output_space & (~beat_final | splice_free) & rows_ready
                      & (~chain_request | chain_ready);

  // Marker once every lane has delivered its token and the walk is done
  assign marker_start = ~walk_active & (&held) & output_space;

  // Load a descriptor when the walk is idle or ends this cycle
  assign take = chosen_found & ~marker_start & (~walk_active | (beat_start & beat_final));

  always_comb begin
    fifo_pop = '0;
    fifo_pop[chosen] = take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
      held    <= '0;
    end else begin
      if (take) begin
        pointer <= (int'(chosen) == LANES - 1) ? '0 : chosen + 1'b1;
      end
      if (marker_start) begin
        held <= '0;
      end else if (take && chosen_marker) begin
        held[chosen] <= 1'b1;
      end
    end
  end

  // A token without references loads no walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
    end else if (take) begin
      walk_active <= chosen_count != '0;
    end else if (beat_start && beat_final) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_tile      <= chosen_tile;
      walk_gen       <= chosen_gen;
      walk_head      <= chosen_head;
      walk_tail      <= chosen_tail;
      walk_count     <= chosen_count;
      walk_chunks    <= chosen_chunks;
      walk_staged    <= chosen_staged;
      walk_beat      <= '0;
      walk_last_beat <= 8'((chosen_count - 10'd1) >> 2);
      walk_chunk     <= chosen_head;
    end else if (beat_start) begin
      walk_beat <= walk_beat + 1'b1;
      if (walk_beat[0]) begin
        walk_chunk <= chain_read_q ? chain_next : saved_next;
      end
    end
  end

  // Next chunk, read at the first beat of a chunk that has a successor
  assign chain_request = walk_active & ~walk_beat[0] & (row_even + 10'd4 < walk_rows);
  assign chain_chunk   = walk_chunk;
  assign chain_read    = beat_start & chain_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_read_q <= 1'b0;
    end else begin
      chain_read_q <= chain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_read_q) begin
      saved_next <= chain_next;
    end
  end

  // Row reads, two banks in parallel
  logic [2:0] bank_low;
  logic [2:0] bank_high;
  logic       row_low_valid;
  logic       row_high_valid;

  assign bank_low          = {walk_chunk[0], walk_beat[0], 1'b0};
  assign bank_high         = {walk_chunk[0], walk_beat[0], 1'b1};
  assign row_low_valid     = row_even < walk_rows;
  assign row_high_valid    = row_even + 10'd1 < walk_rows;
  assign bank_read_address = walk_chunk[8:1];
  assign rows_ready        = (~row_low_valid | bank_read_ready[bank_low])
                           & (~row_high_valid | bank_read_ready[bank_high]);

  always_comb begin
    bank_read = '0;
    bank_read[bank_low]  = beat_start & row_low_valid;
    bank_read[bank_high] = beat_start & row_high_valid;
  end

  // Splice after the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      splice_valid <= 1'b0;
    end else if (beat_start && beat_final && walk_chunks != '0) begin
      splice_valid <= 1'b1;
    end else if (splice_accept) begin
      splice_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start && beat_final) begin
      splice_head   <= walk_head;
      splice_tail   <= walk_tail;
      splice_chunks <= 10'(walk_chunks);
    end
  end

  // ===========================================================================
  // Stage F2, beat assembly
  // ===========================================================================

  // Slot sources: 0 zero, 1 row data, 2 staged reference
  logic [3:0][1:0] slot_source;
  logic [3:0]      slot_last;
  logic [3:0][1:0] f2_source;
  logic [3:0]      f2_last;
  logic [11:0]     f2_tile;
  logic [3:0]      f2_gen;
  logic [31:0]     f2_staged;
  logic [2:0]      f2_bank;
  logic [9:0]      stored;

  assign stored = {walk_count[9:1], 1'b0};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [9:0] index;
      index = {walk_beat, 2'(slot)};
      if (index < stored) begin
        slot_source[slot] = 2'd1;
      end else if (index == walk_count - 10'd1) begin
        slot_source[slot] = 2'd2;
      end else begin
        slot_source[slot] = 2'd0;
      end
      slot_last[slot] = index == walk_count - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= beat_start | marker_start;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_start) begin
      f2_tile   <= 12'hFFF;
      f2_gen    <= 4'd0;
      f2_source <= '0;
      f2_last   <= '0;
    end else if (beat_start) begin
      f2_tile   <= walk_tile;
      f2_gen    <= walk_gen;
      f2_source <= slot_source;
      f2_last   <= slot_last;
      f2_staged <= walk_staged;
      f2_bank   <= bank_low;
    end
  end

  logic [63:0]       row_low;
  logic [63:0]       row_high;
  logic [3:0][31:0]  row_refs;
  logic [3:0][31:0]  beat_refs;
  logic [143:0]      beat;

  assign row_low  = bank_read_data[f2_bank];
  assign row_high = bank_read_data[f2_bank | 3'd1];
  assign row_refs = {row_high, row_low};

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [31:0] source;

    assign source = (f2_source[slot] == 2'd1) ? row_refs[slot]
                  : (f2_source[slot] == 2'd2) ? f2_staged : 32'd0;

    assign beat_refs[slot] = {source[31], source[30] | f2_last[slot], source[29:0]};
  end

  assign beat = {f2_tile, f2_gen, beat_refs};

  // ===========================================================================
  // Output register and two-entry side buffer
  // ===========================================================================

  logic              head_valid;
  logic              out_pop;
  logic              head_free;
  logic              side_read;
  logic              side_write;
  logic [1:0]        side_count;
  logic [1:0][143:0] side_entry;
  logic              head_from_side;
  logic              head_from_beat;
  logic              head_valid_next;
  logic              side_push;
  logic [4:0]        beats_out_next;

  assign out_count       = 2'(head_valid) + side_count;
  assign out_pop         = fl_valid & fl_ready;
  assign head_free       = ~head_valid | out_pop;
  assign head_from_side  = head_free & (side_count != '0);
  assign head_from_beat  = head_free & (side_count == '0) & f2_valid;
  assign head_valid_next = ~head_free | (side_count != '0) | f2_valid;
  assign side_push       = f2_valid & ~head_from_beat;
  assign beats_out_next  = beats_out + 5'(out_pop) - 5'(retire);

  // A beat is copied into the free side entry even when it goes straight to the port
  for (genvar index = 0; index < 2; index++) begin : g_side
    logic         entry_clk;
    logic [143:0] stored_beat;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (f2_valid & (side_write == 1'(index))),
      .test_enable (scan_en),
      .clear       (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_beat <= beat;
    end

    assign side_entry[index] = stored_beat;
  end

  // A beat is offered only inside the retire window, and stays offered until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      fl_valid   <= 1'b0;
      beats_out  <= '0;
      side_read  <= 1'b0;
      side_write <= 1'b0;
      side_count <= '0;
      fl_data    <= '0;
    end else begin
      head_valid <= head_valid_next;
      fl_valid   <= head_valid_next & (beats_out_next < 5'(BEATS_ALLOWED));
      beats_out  <= beats_out_next;
      side_read  <= side_read ^ head_from_side;
      side_write <= side_write ^ side_push;
      side_count <= side_count + 2'(side_push) - 2'(head_from_side);
      if (head_from_side) begin
        fl_data <= side_entry[side_read];
      end else if (head_from_beat) begin
        fl_data <= beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(|fifo_valid) & ~walk_active & ~f2_valid & ~head_valid & (side_count == '0) & ~splice_valid;
    end
  end

endmodule
