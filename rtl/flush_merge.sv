// ---------------------------------------------------------------------------
// flush_merge.sv  Column merge chain and end-of-frame barrier
// ---------------------------------------------------------------------------

module flush_merge (
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,

  // Slice outputs
  input  logic [7:0]        fl_valid,
  output logic [7:0]        fl_ready,
  input  logic [7:0][143:0] fl_data,
  output logic [7:0]        fl_retire,

  // East port
  output logic              flush_valid,
  input  logic              flush_ready,
  output logic [143:0]      flush_data,

  // Status
  output logic              beat_pulse,
  output logic              frame_pulse,
  output logic              empty
);

  localparam int           COLUMNS    = 4;
  localparam int           SLICES     = 8;
  localparam logic [143:0] FRAME_BEAT = {12'hFFF, 4'h0, 128'h0};

  localparam logic [1:0]   SOURCE_WEST  = 2'd0;
  localparam logic [1:0]   SOURCE_LOWER = 2'd1;
  localparam logic [1:0]   SOURCE_UPPER = 2'd2;

  typedef struct packed {
    logic [2:0]   slice;
    logic         marker;
    logic         closing;
    logic [143:0] beat;
  } chain_word_t;

  function automatic logic is_marker(input logic [11:0] tile);
    return tile == 12'hFFF;
  endfunction

  function automatic logic closes_group(input logic [143:0] beat);
    logic result;
    result = is_marker(beat[143:132]);
    for (int slot = 0; slot < 4; slot++) begin
      result = result | (beat[32*slot+31] & beat[32*slot+30]);
    end
    return result;
  endfunction

  // Slice input buffers
  logic [SLICES-1:0][143:0]     local_head;
  logic [SLICES-1:0][1:0]       local_count;
  logic [SLICES-1:0][1:0]       local_count_next;
  logic [SLICES-1:0]            local_push;
  logic [SLICES-1:0]            local_pop;

  // Links between nodes, link c feeds node c from node c-1
  chain_word_t [COLUMNS-1:1]    link_head;
  logic [COLUMNS-1:1][1:0]      link_count;
  logic [COLUMNS-1:1][1:0]      link_count_next;
  logic [COLUMNS-1:1]           link_ready;
  logic [COLUMNS-1:1]           link_pop;

  // Node outputs
  chain_word_t [COLUMNS-1:0]    out_word;
  logic [COLUMNS-1:0]           out_push;
  logic [COLUMNS-1:0]           out_ready;

  // East buffer and barrier
  logic [2:0]                   east_slice;
  logic                         east_marker;
  logic [2:0]                   spare_slice;
  logic                         spare_marker;
  logic [143:0]                 spare_beat;
  logic [2:0]                   load_slice;
  logic                         load_marker;
  logic [143:0]                 load_beat;
  logic [1:0]                   east_count;
  logic [1:0]                   east_count_next;
  logic                         east_ready;
  logic                         east_pop;
  logic                         take;
  logic                         absorb;
  logic [SLICES-1:0]            marked;
  logic [SLICES-1:0]            marked_next;
  logic                         frame_complete;

  // Westward returns
  logic [COLUMNS-1:0][SLICES-1:0] retire_spine;
  logic [COLUMNS-1:0]             release_spine;

  // ===========================================================================
  // Slice input buffers
  // ===========================================================================

  // Two entries each, so fl_ready can come from a register at full rate
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_local
    logic         head_load;
    logic         spare_load;
    logic         head_clk;
    logic         spare_clk;
    logic [143:0] head;
    logic [143:0] spare;

    assign local_push[slice]       = fl_valid[slice] & fl_ready[slice];
    assign local_count_next[slice] = local_count[slice] + 2'(local_push[slice]) - 2'(local_pop[slice]);
    assign head_load               = ((local_count[slice] == 2'd2) & local_pop[slice])
                                   | (local_push[slice] & ((local_count[slice] == 2'd0)
                                                           | ((local_count[slice] == 2'd1) & local_pop[slice])));
    assign spare_load              = local_push[slice]
                                   & ((local_count[slice] - 2'(local_pop[slice])) == 2'd1);

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .clear       (core_rst),
      .gated_clk   (head_clk)
    );

    clock_gate u_spare_gate (
      .clk         (core_clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .clear       (core_rst),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= (local_count[slice] == 2'd2) ? spare : fl_data[slice];
    end

    always_ff @(posedge spare_clk) begin
      spare <= fl_data[slice];
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        local_count[slice] <= 2'd0;
        fl_ready[slice]    <= 1'b0;
      end else begin
        local_count[slice] <= local_count_next[slice];
        fl_ready[slice]    <= local_count_next[slice] < 2'd2;
      end
    end

    assign local_head[slice] = head;
  end

  // ===========================================================================
  // Links between nodes
  // ===========================================================================

  for (genvar link = 1; link < COLUMNS; link++) begin : g_link
    logic        head_load;
    logic        spare_load;
    logic        head_clk;
    logic        spare_clk;
    chain_word_t head;
    chain_word_t spare;

    assign link_count_next[link] = link_count[link] + 2'(out_push[link-1]) - 2'(link_pop[link]);
    assign head_load             = ((link_count[link] == 2'd2) & link_pop[link])
                                 | (out_push[link-1] & ((link_count[link] == 2'd0)
                                                        | ((link_count[link] == 2'd1) & link_pop[link])));
    assign spare_load            = out_push[link-1] & ((link_count[link] - 2'(link_pop[link])) == 2'd1);

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .clear       (core_rst),
      .gated_clk   (head_clk)
    );

    clock_gate u_spare_gate (
      .clk         (core_clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .clear       (core_rst),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= (link_count[link] == 2'd2) ? spare : out_word[link-1];
    end

    always_ff @(posedge spare_clk) begin
      spare <= out_word[link-1];
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        link_count[link] <= 2'd0;
        link_ready[link] <= 1'b0;
      end else begin
        link_count[link] <= link_count_next[link];
        link_ready[link] <= link_count_next[link] < 2'd2;
      end
    end

    assign link_head[link] = head;
  end

  assign out_ready = {east_ready, link_ready};

  // ===========================================================================
  // Merge nodes
  // ===========================================================================

  // Node k serves up to 2k generations from the west link, then one from slice k and one from
  // slice k+4, skipping sources with nothing to send. Every slice then gets an equal share of
  // the east port under full load.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_node
    localparam int         LOWER      = column;
    localparam int         UPPER      = column + COLUMNS;
    localparam int         WEST_TURNS = 2 * column;
    localparam logic [2:0] LOWER_TURN = 3'(WEST_TURNS);
    localparam logic [2:0] UPPER_TURN = 3'(WEST_TURNS + 1);

    chain_word_t west_word;
    chain_word_t lower_word;
    chain_word_t upper_word;
    chain_word_t choice_word;
    logic        west_valid;
    logic        lower_request;
    logic        upper_request;
    logic        west_turn;
    logic [1:0]  choice;
    logic        choice_valid;
    logic        grant;
    logic        locked;
    logic [1:0]  lock_source;
    logic [2:0]  turn;
    logic        held_lower;
    logic        held_upper;

    // Candidate words
    if (column == 0) begin : g_edge
      assign west_valid = 1'b0;
      assign west_word  = '0;
    end else begin : g_west
      assign west_valid       = link_count[column] != 2'd0;
      assign west_word        = link_head[column];
      assign link_pop[column] = grant & (choice == SOURCE_WEST);
    end

    assign lower_word    = {3'(LOWER), is_marker(local_head[LOWER][143:132]), closes_group(local_head[LOWER]),
                            local_head[LOWER]};
    assign upper_word    = {3'(UPPER), is_marker(local_head[UPPER][143:132]), closes_group(local_head[UPPER]),
                            local_head[UPPER]};
    assign lower_request = (local_count[LOWER] != 2'd0) & ~held_lower;
    assign upper_request = (local_count[UPPER] != 2'd0) & ~held_upper;
    assign west_turn     = int'(turn) < WEST_TURNS;

    // Source choice
    always_comb begin
      choice       = SOURCE_WEST;
      choice_valid = 1'b0;
      if (locked) begin
        choice       = lock_source;
        choice_valid = (lock_source == SOURCE_WEST)  ? west_valid :
                       (lock_source == SOURCE_LOWER) ? (local_count[LOWER] != 2'd0) :
                                                       (local_count[UPPER] != 2'd0);
      end else if (west_turn) begin
        choice_valid = west_valid | lower_request | upper_request;
        choice       = west_valid    ? SOURCE_WEST  :
                       lower_request ? SOURCE_LOWER : SOURCE_UPPER;
      end else if (turn == LOWER_TURN) begin
        choice_valid = west_valid | lower_request | upper_request;
        choice       = lower_request ? SOURCE_LOWER :
                       upper_request ? SOURCE_UPPER : SOURCE_WEST;
      end else begin
        choice_valid = west_valid | lower_request | upper_request;
        choice       = upper_request ? SOURCE_UPPER :
                       west_valid    ? SOURCE_WEST  : SOURCE_LOWER;
      end
    end

    assign choice_word = (choice == SOURCE_WEST)  ? west_word  :
                         (choice == SOURCE_LOWER) ? lower_word : upper_word;
    assign grant       = choice_valid & out_ready[column];

    // Outputs
    assign out_push[column] = grant;
    assign out_word[column] = choice_word;
    assign local_pop[LOWER] = grant & (choice == SOURCE_LOWER);
    assign local_pop[UPPER] = grant & (choice == SOURCE_UPPER);

    // Generation lock, turn and barrier hold
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        locked      <= 1'b0;
        lock_source <= SOURCE_WEST;
        turn        <= 3'd0;
        held_lower  <= 1'b0;
        held_upper  <= 1'b0;
      end else begin
        if (grant) begin
          locked      <= ~choice_word.closing;
          lock_source <= choice;
        end

        if (grant & ~locked) begin
          case (choice)
            SOURCE_LOWER: turn <= UPPER_TURN;
            SOURCE_UPPER: turn <= 3'd0;
            default:      turn <= west_turn ? turn + 3'd1 : 3'd1;
          endcase
        end

        if (release_spine[column]) begin
          held_lower <= 1'b0;
          held_upper <= 1'b0;
        end else begin
          if (local_pop[LOWER] & lower_word.marker) begin
            held_lower <= 1'b1;
          end
          if (local_pop[UPPER] & upper_word.marker) begin
            held_upper <= 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // East buffer and end-of-frame barrier
  // ===========================================================================

  // A marker at the head is absorbed at once unless it is the eighth of its frame. The eighth
  // is shown as the end-of-frame beat, and its slice is retired when that beat is taken.
  assign take   = flush_valid & flush_ready;
  assign absorb = (east_count != 2'd0) & east_marker & ~flush_valid;

  always_comb begin
    east_pop        = take | absorb;
    east_count_next = east_count + 2'(out_push[COLUMNS-1]) - 2'(east_pop);
    load_slice      = (east_count == 2'd2) ? spare_slice  : out_word[COLUMNS-1].slice;
    load_marker     = (east_count == 2'd2) ? spare_marker : out_word[COLUMNS-1].marker;
    load_beat       = (east_count == 2'd2) ? spare_beat   : out_word[COLUMNS-1].beat;

    marked_next = marked;
    if (take & east_marker) begin
      marked_next = '0;
    end else if (absorb) begin
      marked_next[east_slice] = 1'b1;
    end

    frame_complete = &(marked_next | (SLICES'(1) << load_slice));
  end

  always_ff @(posedge core_clk) begin
    if ((east_count == 2'd0) | east_pop) begin
      east_slice  <= load_slice;
      east_marker <= load_marker;
      flush_data  <= load_marker ? FRAME_BEAT : load_beat;
    end
    if (out_push[COLUMNS-1] & ((east_count - 2'(east_pop)) == 2'd1)) begin
      spare_slice  <= out_word[COLUMNS-1].slice;
      spare_marker <= out_word[COLUMNS-1].marker;
      spare_beat   <= out_word[COLUMNS-1].beat;
    end
    if (core_rst) begin
      east_count  <= 2'd0;
      east_ready  <= 1'b0;
      flush_valid <= 1'b0;
      marked      <= '0;
    end else begin
      east_count <= east_count_next;
      east_ready <= east_count_next < 2'd2;
      marked     <= marked_next;
      if ((east_count == 2'd0) | east_pop) begin
        flush_valid <= (east_count_next != 2'd0) & (~load_marker | frame_complete);
      end
    end
  end

  // ===========================================================================
  // Retire and release returns
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (core_rst) begin
        retire_spine[column]  <= '0;
        release_spine[column] <= 1'b0;
      end else if (column == COLUMNS - 1) begin
        retire_spine[column]  <= east_pop ? (SLICES'(1) << east_slice) : '0;
        release_spine[column] <= take & east_marker;
      end else begin
        retire_spine[column]  <= retire_spine[column+1];
        release_spine[column] <= release_spine[column+1];
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_retire
    assign fl_retire[slice] = retire_spine[slice % COLUMNS][slice];
  end

  // Status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_pulse <= 1'b0;
      empty      <= 1'b1;
    end else begin
      beat_pulse <= take;
      empty      <= (local_count == '0) & (link_count == '0) & (east_count == 2'd0);
    end
  end

  assign frame_pulse = release_spine[COLUMNS-1];

endmodule
