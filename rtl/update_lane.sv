// ---------------------------------------------------------------------------
// update_lane.sv  Bin-state read-modify-write lane
// ---------------------------------------------------------------------------

module update_lane #(
  parameter int LANES    = 4,
  parameter int LANE     = 0,
  parameter int BIN_BITS = 7
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [2:0]          slice_id,
  input  logic [9:0]          cap_limit,

  // Operations from the coverage test
  input  logic                op_valid,
  input  logic                op_walk,
  input  logic                op_marker,
  input  logic [BIN_BITS-1:0] op_bin,
  input  logic [11:0]         op_tile,
  input  logic [29:0]         op_ref,
  output logic                op_space,

  // Chunk allocator
  input  logic                chunk_ready,
  input  logic [8:0]          chunk_next,
  input  logic                spare_ready,
  input  logic [8:0]          spare_next,
  input  logic                storage_low,
  output logic                chunk_take,
  output logic                link_valid,
  output logic [8:0]          link_chunk,
  output logic [8:0]          link_next,
  input  logic                link_grant,

  // Bin-store writes, a three-entry queue whose head requests its bank
  output logic                write_valid,
  output logic [2:0]          write_bank,
  output logic [7:0]          write_address,
  output logic [63:0]         write_data,
  input  logic                write_grant,
  output logic [1:0]          write_wait_valid,
  output logic [1:0][2:0]     write_wait_bank,
  output logic [1:0][7:0]     write_wait_address,

  // Flush descriptor, pushed by U1 itself
  output logic                desc_valid,
  output logic                desc_marker,
  output logic [11:0]         desc_tile,
  output logic [3:0]          desc_gen,
  output logic [8:0]          desc_head,
  output logic [8:0]          desc_tail,
  output logic [9:0]          desc_count,
  output logic [7:0]          desc_chunks,
  output logic [31:0]         desc_staged,
  input  logic                desc_space,

  // Status
  output logic                init_done,
  output logic                idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BIN_COUNT   = 1 << BIN_BITS;
  localparam int ROW_TILES   = 20 / LANES;
  localparam int RF_COUNT    = 4 / LANES;

  typedef enum logic [1:0] {
    KIND_APPEND = 2'd0,
    KIND_WALK   = 2'd1,
    KIND_SLOT   = 2'd2,
    KIND_INIT   = 2'd3
  } kind_t;

  // ===========================================================================
  // Operation queue
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0]                queue_walk;
  logic [QUEUE_DEPTH-1:0]                queue_marker;
  logic [QUEUE_DEPTH-1:0][BIN_BITS-1:0]  queue_bin;
  logic [QUEUE_DEPTH-1:0][11:0]          queue_tile;
  logic [QUEUE_DEPTH-1:0][29:0]          queue_ref;
  logic [1:0]                            queue_read;
  logic [1:0]                            queue_write;
  logic [2:0]                            queue_count;
  logic                                  queue_pop;

  assign op_space = (queue_count + 3'(op_valid)) < 3'(QUEUE_DEPTH);

  // One clock gate for each entry, so an entry loads without a hold path
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                entry_clk;
    logic                stored_walk;
    logic                stored_marker;
    logic [BIN_BITS-1:0] stored_bin;
    logic [11:0]         stored_tile;
    logic [29:0]         stored_ref;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (op_valid & (queue_write == 2'(index))),
      .test_enable (scan_en),
      .clear       (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_walk   <= op_walk;
      stored_marker <= op_marker;
      stored_bin    <= op_bin;
      stored_tile   <= op_tile;
      stored_ref    <= op_ref;
    end

    assign queue_walk[index]   = stored_walk;
    assign queue_marker[index] = stored_marker;
    assign queue_bin[index]    = stored_bin;
    assign queue_tile[index]   = stored_tile;
    assign queue_ref[index]    = stored_ref;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(op_valid);
      queue_read  <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(op_valid) - 3'(queue_pop);
    end
  end

  // ===========================================================================
  // Stage U0, operation select and state read
  // ===========================================================================

  logic                init_active;
  logic [BIN_BITS-1:0] init_bin;
  logic                slot_pending;
  logic [BIN_BITS-1:0] slot_bin;
  logic [11:0]         slot_tile;
  logic [BIN_BITS-1:0] walk_bin;
  logic [4:0]          walk_row;
  logic [3:0]          walk_column;
  logic [11:0]         walk_base;
  logic [11:0]         walk_tile;
  logic [1:0]          walk_offset;
  logic                walk_last;
  logic [BIN_BITS-1:0] walk_limit;

  logic                u0_valid;
  kind_t               u0_kind;
  logic [BIN_BITS-1:0] u0_bin;
  logic [11:0]         u0_tile;
  logic                u0_marker;
  logic                u0_go;
  logic                u1_hold;

  // Tile of a walk step
  if (LANES == 4) begin : g_offset_four
    assign walk_offset = 2'(LANE) ^ {walk_row[0], 1'b0};
  end else begin : g_offset_two
    assign walk_offset = {1'b0, 1'(LANE) ^ walk_row[0]};
  end

  assign walk_tile = walk_base + 12'({5'(walk_column) * 5'(LANES) + 5'(walk_offset), 2'b00});
  assign walk_last = walk_bin == walk_limit;

  always_comb begin
    u0_valid  = 1'b0;
    u0_kind   = KIND_APPEND;
    u0_bin    = queue_bin[queue_read];
    u0_tile   = queue_tile[queue_read];
    u0_marker = 1'b0;

    if (init_active) begin
      u0_valid = 1'b1;
      u0_kind  = KIND_INIT;
      u0_bin   = init_bin;
    end else if (slot_pending) begin
      u0_valid = 1'b1;
      u0_kind  = KIND_SLOT;
      u0_bin   = slot_bin;
      u0_tile  = slot_tile;
    end else if (queue_count != '0) begin
      u0_valid = 1'b1;
      if (queue_walk[queue_read]) begin
        u0_kind   = KIND_WALK;
        u0_bin    = walk_bin;
        u0_tile   = walk_tile;
        u0_marker = queue_marker[queue_read] & walk_last;
      end
    end
  end

  assign u0_go     = u0_valid & ~u1_hold;
  assign queue_pop = u0_go & ~init_active & ~slot_pending & (queue_count != '0)
                   & (~queue_walk[queue_read] | walk_last);

  // Walk and initialization counters
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_bin    <= '0;
      walk_bin    <= '0;
      walk_row    <= '0;
      walk_column <= '0;
      walk_base   <= 12'd80 * 12'(slice_id[2]) + 12'(slice_id[1:0]);
    end else if (u0_go && u0_kind == KIND_INIT) begin
      init_bin <= init_bin + 1'b1;
      if (init_bin == BIN_BITS'(BIN_COUNT - 1)) begin
        init_active <= 1'b0;
      end
    end else if (u0_go && u0_kind == KIND_WALK) begin
      walk_bin <= walk_bin + 1'b1;
      if (walk_last) begin
        walk_bin    <= '0;
        walk_row    <= '0;
        walk_column <= '0;
        walk_base   <= 12'd80 * 12'(slice_id[2]) + 12'(slice_id[1:0]);
      end else if (walk_column == 4'(ROW_TILES - 1)) begin
        walk_row    <= walk_row + 1'b1;
        walk_column <= '0;
        walk_base   <= walk_base + 12'd160;
      end else begin
        walk_column <= walk_column + 1'b1;
      end
    end
  end

  // Walk end
  // The walk stops at the highest bin appended since the previous walk, because every bin above it
  // is empty. A full walk would hold the marker about 170 cycles behind the last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_limit <= '0;
    end else if (u0_go && u0_kind == KIND_WALK && walk_last) begin
      walk_limit <= '0;
    end else if (u0_go && u0_kind == KIND_APPEND && u0_bin > walk_limit) begin
      walk_limit <= u0_bin;
    end
  end

  // State read
  logic [RF_COUNT-1:0][63:0] rf_read_data;
  logic [RF_COUNT-1:0]       rf_write_enable;
  logic [6:0]                rf_read_address;
  logic [6:0]                rf_write_address;
  logic                      u2_valid;
  logic [BIN_BITS-1:0]       u2_bin;
  logic [63:0]               u2_state;

  assign rf_read_address  = u0_bin[BIN_BITS-1 -: 7];
  assign rf_write_address = u2_bin[BIN_BITS-1 -: 7];

  for (genvar rf = 0; rf < RF_COUNT; rf++) begin : g_rf
    if (RF_COUNT == 1) begin : g_single
      assign rf_write_enable[rf] = u2_valid;
    end else begin : g_pair
      assign rf_write_enable[rf] = u2_valid & (u2_bin[0] == 1'(rf));
    end

    rf_128x64 u_rf (
      .clk           (clk),
      .read_enable   (u0_valid),
      .read_address  (rf_read_address),
      .read_data     (rf_read_data[rf]),
      .write_enable  (rf_write_enable[rf]),
      .write_address (rf_write_address),
      .write_data    (u2_state)
    );
  end

  // ===========================================================================
  // Stage U1, bypass and next state
  // ===========================================================================

  logic                u1_valid;
  kind_t               u1_kind;
  logic [BIN_BITS-1:0] u1_bin;
  logic [11:0]         u1_tile;
  logic [29:0]         u1_ref;
  logic                u1_marker;
  logic                u1_first;
  logic [63:0]         u1_held;
  logic                u1_stall;
  logic                u1_advance;
  logic                lane_clk;
  logic                lane_active;

  logic                u3_valid;
  logic [BIN_BITS-1:0] u3_bin;
  logic [63:0]         u3_state;

  assign lane_active = u0_valid | u1_valid | u2_valid | write_valid;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_active),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
    end else if (!u1_hold) begin
      u1_valid <= u0_valid;
    end
  end

  // Operation fields, kept while the stage holds
  always_ff @(posedge lane_clk) begin
    if (!u1_hold) begin
      u1_kind   <= u0_kind;
      u1_bin    <= u0_bin;
      u1_tile   <= u0_tile;
      u1_ref    <= queue_ref[queue_read];
      u1_marker <= u0_marker;
    end
  end

  // Read data or the state captured while held
  logic [63:0] read_state;
  logic [63:0] base_state;
  logic [63:0] state;

  if (RF_COUNT == 1) begin : g_read_single
    assign read_state = rf_read_data[0];
  end else begin : g_read_pair
    assign read_state = rf_read_data[u1_bin[0]];
  end

  assign base_state = u1_first ? read_state : u1_held;

  // Bypass matches, compared in U0 against what U2 and U3 will hold next, so
  // that no comparator sits in the U1 loop
  logic match_u2;
  logic match_u3;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_u2 <= 1'b0;
      match_u3 <= 1'b0;
    end else if (!u1_hold) begin
      match_u2 <= u1_valid & (u0_bin == u1_bin);
      match_u3 <= u2_valid ? (u0_bin == u2_bin) : (u3_valid & (u0_bin == u3_bin));
    end else begin
      match_u2 <= 1'b0;
      match_u3 <= u2_valid ? match_u2 : match_u3;
    end
  end

  // Newest in-flight state of the same bin
  always_comb begin
    if (match_u2) begin
      state = u2_state;
    end else if (match_u3) begin
      state = u3_state;
    end else begin
      state = base_state;
    end
  end

  // Hold the resolved state across a stall, because U3 moves on meanwhile
  always_ff @(posedge lane_clk) begin
    if (u1_hold) begin
      u1_first <= 1'b0;
      u1_held  <= state;
    end else begin
      u1_first <= 1'b1;
    end
  end

  // State fields
  logic [31:0] staged;
  logic [8:0]  head;
  logic [8:0]  tail;
  logic [3:0]  gen;
  logic [9:0]  count;
  logic [9:0]  count_next;
  logic [3:0]  gen_next;
  logic [31:0] reference;

  assign staged     = state[63:32];
  assign head       = state[31:23];
  assign tail       = state[22:14];
  assign gen        = state[13:10];
  assign count      = state[9:0];
  assign count_next = count + 1'b1;
  assign gen_next   = gen + 1'b1;
  assign reference  = {1'b1, 1'b0, u1_ref};

  // Chunk offered to this lane
  logic       chunk_available;
  logic [8:0] chunk;

  assign chunk_available = chunk_take ? spare_ready : chunk_ready;
  assign chunk           = chunk_take ? spare_next : chunk_next;

  // Largest bin seen by this lane
  logic                largest_valid;
  logic [BIN_BITS-1:0] largest_bin;
  logic [11:0]         largest_tile;
  logic [9:0]          largest_count;

  // Decisions
  logic        cap_hit;
  logic        odd;
  logic        chunk_boundary;
  logic        need_write;
  logic        need_link;
  logic        need_desc;
  logic        need_chunk;
  logic        emit;
  logic        slot_request;
  logic [63:0] state_next;
  logic [9:0]  emit_count;
  logic [31:0] emit_staged;

  assign cap_hit        = count >= cap_limit;
  assign odd            = count[0];
  assign chunk_boundary = count[2:0] == 3'd0;

  always_comb begin
    need_write   = 1'b0;
    need_link    = 1'b0;
    need_desc    = 1'b0;
    need_chunk   = 1'b0;
    emit         = 1'b0;
    slot_request = 1'b0;
    emit_count   = count;
    emit_staged  = odd ? staged : 32'd0;
    state_next   = state;

    case (u1_kind)
      KIND_APPEND: begin
        if (cap_hit) begin
          need_write  = odd;
          need_desc   = 1'b1;
          emit        = 1'b1;
          emit_count  = count_next;
          emit_staged = odd ? 32'd0 : reference;
          state_next  = {50'd0, gen_next, 10'd0};
        end else if (chunk_boundary) begin
          need_chunk = 1'b1;
          if (storage_low && count != '0) begin
            // Whole chunks leave and the new reference starts the next generation
            need_desc   = 1'b1;
            emit        = 1'b1;
            emit_staged = 32'd0;
            state_next  = {reference, chunk, chunk, gen_next, 10'd1};
          end else begin
            need_link    = count != '0;
            slot_request = storage_low && largest_valid && largest_bin != u1_bin;
            state_next   = {reference, (count == '0) ? chunk : head, chunk, gen, count_next};
          end
        end else if (!odd) begin
          state_next = {reference, head, tail, gen, count_next};
        end else begin
          need_write = 1'b1;
          state_next = {32'd0, head, tail, gen, count_next};
        end
      end
      KIND_WALK, KIND_SLOT: begin
        emit      = count != '0;
        need_desc = emit | u1_marker;
        if (emit) begin
          state_next = {50'd0, gen_next, 10'd0};
        end
      end
      default: begin
        state_next = '0;
      end
    endcase
  end

  // Stall on any resource the operation needs
  logic write_busy;
  logic link_busy;

  // A full write queue stalls even when its head is granted, which keeps the
  // bank arbiters out of the U1 loop
  assign write_busy = write_wait_valid[1];
  assign link_busy  = link_valid & ~link_grant;

  assign u1_stall   = (need_write & write_busy)
                    | (need_link & link_busy)
                    | (need_desc & ~desc_space)
                    | (need_chunk & ~chunk_available);
  assign u1_hold    = u1_valid & u1_stall;
  assign u1_advance = u1_valid & ~u1_stall;

  // A victim slot hands the largest-bin register to the allocating bin, so
  // that the next allocation under the watermark has a victim again
  logic largest_load;

  assign largest_load = u1_advance & (u1_kind == KIND_APPEND) & ~emit
                      & (slot_request | ~largest_valid | (count >= largest_count));

  always_ff @(posedge clk) begin
    if (rst) begin
      largest_valid <= 1'b0;
    end else if (largest_load) begin
      largest_valid <= 1'b1;
    end else if (u1_advance && emit && largest_bin == u1_bin) begin
      largest_valid <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (largest_load) begin
      largest_bin   <= u1_bin;
      largest_tile  <= u1_tile;
      largest_count <= count_next;
    end
  end

  // Inserted slot for a watermark victim
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= 1'b0;
    end else if (u1_advance && slot_request) begin
      slot_pending <= 1'b1;
    end else if (u0_go && u0_kind == KIND_SLOT) begin
      slot_pending <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (u1_advance && slot_request) begin
      slot_bin  <= largest_bin;
      slot_tile <= largest_tile;
    end
  end

  // ===========================================================================
  // Stage U2, state write and side requests
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      u2_valid    <= 1'b0;
      chunk_take  <= 1'b0;
      link_valid  <= 1'b0;
    end else begin
      u2_valid   <= u1_advance;
      chunk_take <= u1_advance & need_chunk;
      if (u1_advance && need_link) begin
        link_valid <= 1'b1;
      end else if (link_grant) begin
        link_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (u1_advance) begin
      u2_bin   <= u1_bin;
      u2_state <= state_next;
    end
    if (u1_advance && need_link) begin
      link_chunk <= tail;
      link_next  <= chunk;
    end
  end

  // Write queue of three entries, shifted toward the head as it is granted
  logic            write_push;
  logic [2:0]      push_bank;
  logic [7:0]      push_address;
  logic [63:0]     push_data;
  logic [1:0]      write_count;
  logic [1:0]      write_left;
  logic [1:0][63:0] wait_data;

  assign write_push   = u1_advance & need_write;
  assign push_bank    = {tail[0], count[2:1]};
  assign push_address = tail[8:1];
  assign push_data    = {reference, staged};
  assign write_count  = 2'(write_valid) + 2'(write_wait_valid[0]) + 2'(write_wait_valid[1]);
  assign write_left   = write_count - 2'(write_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid      <= 1'b0;
      write_wait_valid <= '0;
    end else begin
      write_valid         <= (write_left != 2'd0) | write_push;
      write_wait_valid[0] <= (write_left >= 2'd2) | ((write_left == 2'd1) & write_push);
      write_wait_valid[1] <= (write_left == 2'd3) | ((write_left == 2'd2) & write_push);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (write_push && write_left == 2'd0) begin
      write_bank    <= push_bank;
      write_address <= push_address;
      write_data    <= push_data;
    end else if (write_grant) begin
      write_bank    <= write_wait_bank[0];
      write_address <= write_wait_address[0];
      write_data    <= wait_data[0];
    end
    if (write_push && write_left == 2'd1) begin
      write_wait_bank[0]    <= push_bank;
      write_wait_address[0] <= push_address;
      wait_data[0]          <= push_data;
    end else if (write_grant) begin
      write_wait_bank[0]    <= write_wait_bank[1];
      write_wait_address[0] <= write_wait_address[1];
      wait_data[0]          <= wait_data[1];
    end
    if (write_push && write_left == 2'd2) begin
      write_wait_bank[1]    <= push_bank;
      write_wait_address[1] <= push_address;
      wait_data[1]          <= push_data;
    end
  end

  // Descriptor, with the chunks held before this operation because a cap hit
  // at a chunk boundary takes none
  assign desc_valid  = u1_advance & need_desc;
  assign desc_marker = u1_marker;
  assign desc_tile   = u1_tile;
  assign desc_gen    = gen;
  assign desc_head   = head;
  assign desc_tail   = tail;
  assign desc_count  = emit ? emit_count : 10'd0;
  assign desc_chunks = emit ? 8'((11'(count) + 11'd7) >> 3) : 8'd0;
  assign desc_staged = emit_staged;

  // Last written state, kept across stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      u3_valid <= 1'b0;
    end else if (u2_valid) begin
      u3_valid <= 1'b1;
    end
  end

  logic u3_clk;

  clock_gate u_u3_gate (
    .clk         (clk),
    .enable      (u2_valid),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_bin   <= u2_bin;
    u3_state <= u2_state;
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      idle      <= 1'b0;
    end else begin
      init_done <= init_done | (~init_active & ~u1_valid & ~u2_valid);
      idle      <= ~init_active & ~slot_pending & (queue_count == '0) & ~op_valid
                 & ~u1_valid & ~u2_valid & ~write_valid & ~link_valid;
    end
  end

endmodule
