// ---------------------------------------------------------------------------
// live_tracker.sv  Live references by epoch and release report
// ---------------------------------------------------------------------------

module live_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [22:0]  release_span,

  // References counted at the coverage output
  input  logic         count_valid,
  input  logic [15:0]  count_epoch,
  input  logic [2:0]   count_add,

  // Window walk front, held back until its epoch fits the ring
  input  logic         front_valid,
  input  logic [15:0]  front_epoch,
  output logic         front_ready,

  // Primitives not yet counted
  input  logic         coverage_pending_valid,
  input  logic [23:0]  coverage_pending_seq,
  input  logic         input_pending_valid,
  input  logic [23:0]  input_pending_seq,
  input  logic         newest_valid,
  input  logic [23:0]  newest_seq,

  // Beats sent and retired
  input  logic         beat_sent,
  input  logic [3:0]   beat_valid,
  input  logic [63:0]  beat_epoch,
  input  logic         retire,

  // Release-span walk
  output logic         walk_request,
  input  logic         walk_accept,

  // Report
  output logic         rel_empty,
  output logic [23:0]  rel_seq
);

  localparam int EPOCHS      = 16;
  localparam int COUNT_BITS  = 13;
  localparam int IN_FLIGHT   = 16;

  // ===========================================================================
  // Epoch ring and fold counter
  // ===========================================================================

  logic [COUNT_BITS-1:0] live [EPOCHS];
  logic [15:0]           base;
  logic [COUNT_BITS-1:0] fold;
  logic [15:0]           floor_epoch;
  logic                  ring_empty;
  logic [EPOCHS-1:0]     occupied;
  logic                  advance;

  assign ring_empty = (fold == '0) & ~(|occupied);

  // ===========================================================================
  // References in sent beats, by ring slot or folded
  // ===========================================================================

  // A reference is filed under its slot when it is sent. When the ring folds
  // that slot, the reference is marked folded, so that its retire goes to the
  // fold counter like the count it was part of.
  logic [IN_FLIGHT-1:0][3:0]      flight_valid;
  logic [IN_FLIGHT-1:0][3:0][3:0] flight_slot;
  logic [IN_FLIGHT-1:0][3:0]      flight_fold_next;
  logic [3:0]                     flight_write;
  logic [3:0]                     flight_read;
  logic [3:0]                     sent_fold;

  always_comb begin
    for (int reference = 0; reference < 4; reference++) begin
      logic [15:0] distance;
      distance             = beat_epoch[16*reference +: 16] - base;
      sent_fold[reference] = (distance >= 16'(EPOCHS)) | (advance & (distance == '0));
    end
  end

  for (genvar entry = 0; entry < IN_FLIGHT; entry++) begin : g_flight
    logic            entry_clk;
    logic [3:0]      stored_valid;
    logic [3:0][3:0] stored_slot;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_sent & (flight_write == 4'(entry))),
      .test_enable (scan_en),
      .clear       (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int reference = 0; reference < 4; reference++) begin
        stored_valid[reference] <= beat_valid[reference];
        stored_slot[reference]  <= beat_epoch[16*reference +: 4];
      end
    end

    assign flight_valid[entry] = stored_valid;
    assign flight_slot[entry]  = stored_slot;

    // Fold flags follow the ring on the ungated clock
    logic [3:0] stored_fold;
    logic [3:0] fold_next;

    always_comb begin
      for (int reference = 0; reference < 4; reference++) begin
        if (beat_sent && flight_write == 4'(entry)) begin
          fold_next[reference] = sent_fold[reference];
        end else if (advance && stored_slot[reference] == base[3:0]) begin
          fold_next[reference] = 1'b1;
        end else begin
          fold_next[reference] = stored_fold[reference];
        end
      end
    end

    always_ff @(posedge clk) begin
      stored_fold <= fold_next;
    end

    assign flight_fold_next[entry] = fold_next;
  end

  logic [3:0] read_next;

  assign read_next = rst ? '0 : flight_read + 4'(retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_write <= '0;
    end else begin
      flight_write <= flight_write + 4'(beat_sent);
    end
    flight_read <= read_next;
  end

  // Entry under the read pointer, registered
  // It is selected a cycle ahead with the next pointer, which keeps the 16-way
  // selection out of the fold and floor logic. The fold flag is copied from the
  // entry's next state, so a fold at that edge reaches the copy too. An entry
  // written at that edge is copied a cycle late, which is safe because its
  // retire comes at least three cycles after beat_sent.
  logic [3:0]      retire_valid;
  logic [3:0]      retire_folded;
  logic [3:0][3:0] retire_slots;

  always_ff @(posedge clk) begin
    retire_valid  <= flight_valid[read_next];
    retire_slots  <= flight_slot[read_next];
    retire_folded <= flight_fold_next[read_next];
  end

  // Retired references, by slot or below the ring's base
  logic [EPOCHS-1:0][2:0] retire_slot;
  logic [2:0]             retire_fold;
  logic [2:0]             retire_base;

  always_comb begin
    retire_slot = '0;
    retire_fold = '0;
    retire_base = '0;
    for (int reference = 0; reference < 4; reference++) begin
      if (retire && retire_valid[reference]) begin
        if (retire_folded[reference]) begin
          retire_fold = retire_fold + 1'b1;
        end else begin
          retire_slot[retire_slots[reference]] = retire_slot[retire_slots[reference]] + 3'd1;
          if (retire_slots[reference] == base[3:0]) begin
            retire_base = retire_base + 3'd1;
          end
        end
      end
    end
  end

  // Counted references, in the ring or below its base
  logic [15:0] count_distance;
  logic        count_below;
  logic        count_any;
  logic [15:0] front_distance;
  logic        front_below;
  logic        rebase;
  logic        count_into_fold;

  assign count_distance = count_epoch - base;
  assign count_below    = count_distance[15];
  assign count_any      = count_valid & (count_add != '0);

  assign front_distance = front_epoch - base;
  assign front_below    = front_distance[15];

  // An empty tracker moves its base to the front at once
  assign rebase      = ring_empty & ~count_any & front_valid;
  assign front_ready = rebase | front_below | (front_distance < 16'(EPOCHS));

  // Keep one epoch of headroom above the front, one slot a cycle
  assign advance = ~rebase & front_valid & ~front_below & (front_distance >= 16'(EPOCHS - 1));

  assign count_into_fold = count_any & (count_below | (advance & count_distance == '0));

  // Oldest folded epoch
  // The floor tests compare counts for equality instead of testing the
  // differences for zero, so that no subtraction lies ahead of them.
  logic [COUNT_BITS-1:0] live_base;
  logic                  fold_emptied;
  logic                  folded_any;
  logic                  count_older;
  logic [COUNT_BITS-1:0] fold_next;
  logic [15:0]           floor_next;

  assign live_base    = live[base[3:0]];
  assign fold_emptied = fold == COUNT_BITS'(retire_fold);
  assign folded_any   = advance & (live_base != COUNT_BITS'(retire_base));
  assign count_older  = (base - count_epoch) > (base - floor_epoch);

  assign fold_next = fold - COUNT_BITS'(retire_fold)
                   + (advance ? live_base - COUNT_BITS'(retire_base) : '0)
                   + (count_into_fold ? COUNT_BITS'(count_add) : '0);

  always_comb begin
    floor_next = floor_epoch;
    if (fold_emptied && folded_any) begin
      floor_next = base;
    end
    if (count_any && count_below && ((fold_emptied && !folded_any) || count_older)) begin
      floor_next = count_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base        <= '0;
      fold        <= '0;
      floor_epoch <= '0;
      for (int slot = 0; slot < EPOCHS; slot++) begin
        live[slot] <= '0;
      end
    end else begin
      fold        <= fold_next;
      floor_epoch <= floor_next;
      if (rebase) begin
        base <= front_epoch;
      end else if (advance) begin
        base <= base + 1'b1;
      end
      // One signed step per slot
      for (int slot = 0; slot < EPOCHS; slot++) begin
        logic [3:0] delta;
        delta = -4'(retire_slot[slot]);
        if (count_any && !count_into_fold && 4'(slot) == count_epoch[3:0]) begin
          delta = 4'(count_add) - 4'(retire_slot[slot]);
        end
        if (advance && 4'(slot) == base[3:0]) begin
          live[slot] <= '0;
        end else begin
          live[slot] <= live[slot] + {{(COUNT_BITS-4){delta[3]}}, delta};
        end
      end
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  // Oldest live epoch in the ring, searched on flags rotated to the base
  logic [EPOCHS-1:0] occupied_from_base;
  logic              ring_found;
  logic [15:0]       ring_oldest;

  always_comb begin
    for (int slot = 0; slot < EPOCHS; slot++) begin
      occupied[slot] = live[slot] != '0;
    end
  end

  assign occupied_from_base = EPOCHS'({occupied, occupied} >> base[3:0]);

  always_comb begin
    ring_found  = 1'b0;
    ring_oldest = base;
    for (int step = EPOCHS - 1; step >= 0; step--) begin
      if (occupied_from_base[step]) begin
        ring_found  = 1'b1;
        ring_oldest = base + 16'(step);
      end
    end
  end

  // Candidates, registered
  logic        fold_present;
  logic [23:0] fold_seq;
  logic        ring_present;
  logic [23:0] ring_seq;
  logic        pending_present;
  logic [23:0] pending_seq;
  logic [23:0] reference_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_present    <= 1'b0;
      ring_present    <= 1'b0;
      pending_present <= 1'b0;
      fold_seq        <= '0;
      ring_seq        <= '0;
      pending_seq     <= '0;
      reference_seq   <= '0;
    end else begin
      fold_present    <= fold != '0;
      fold_seq        <= {floor_epoch, 8'd0};
      ring_present    <= ring_found;
      ring_seq        <= {ring_oldest, 8'd0};
      pending_present <= coverage_pending_valid | input_pending_valid;
      pending_seq     <= coverage_pending_valid ? coverage_pending_seq : input_pending_seq;
      reference_seq   <= {base, 8'd0} - 24'h80_0000;
    end
  end

  // Oldest candidate, measured from half the sequence space below the base
  logic [23:0] fold_age;
  logic [23:0] ring_age;
  logic [23:0] pending_age;
  logic [23:0] best_seq;
  logic [23:0] best_age;
  logic        best_present;

  assign fold_age    = fold_seq - reference_seq;
  assign ring_age    = ring_seq - reference_seq;
  assign pending_age = pending_seq - reference_seq;

  always_comb begin
    best_present = fold_present;
    best_seq     = fold_seq;
    best_age     = fold_age;
    if (ring_present && (!best_present || ring_age < best_age)) begin
      best_present = 1'b1;
      best_seq     = ring_seq;
      best_age     = ring_age;
    end
    if (pending_present && (!best_present || pending_age < best_age)) begin
      best_present = 1'b1;
      best_seq     = pending_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_empty <= 1'b1;
      rel_seq   <= '0;
    end else begin
      rel_empty <= ~best_present;
      if (best_present) begin
        rel_seq <= best_seq;
      end
    end
  end

  // ===========================================================================
  // Release-span walk
  // ===========================================================================

  // A walk starts when the report lags the newest number by more than the
  // span. Another starts once the report has caught up and lags again, or
  // once more cycles than the span (at most 2,047) have passed since the last
  // walk while the report still lags. The second rule catches a reference
  // appended to a bin that the last walk had already passed, which holds the
  // report back on its own. It counts cycles, not words, because a full
  // primitive buffer sends no more words until that reference has left.
  logic [23:0] lag;
  logic [10:0] walk_cycles;
  logic        lagging;
  logic        walk_due;
  logic        armed;

  assign lag = newest_seq - rel_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      lagging  <= 1'b0;
      walk_due <= 1'b0;
    end else begin
      lagging  <= newest_valid & ~rel_empty & (lag > {1'b0, release_span});
      walk_due <= ~walk_accept & ((&walk_cycles) | ({12'd0, walk_cycles} > release_span));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | walk_accept) begin
      walk_cycles <= '0;
    end else if (!(&walk_cycles)) begin
      walk_cycles <= walk_cycles + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed        <= 1'b1;
      walk_request <= 1'b0;
    end else begin
      if (walk_accept) begin
        walk_request <= 1'b0;
      end else if (lagging && armed) begin
        walk_request <= 1'b1;
      end
      if (walk_accept) begin
        armed <= 1'b0;
      end else if ((!lagging || walk_due) && !walk_request) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
