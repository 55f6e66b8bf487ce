// ---------------------------------------------------------------------------
// coverage.sv  Tile coverage test and window walk
// ---------------------------------------------------------------------------

module coverage #(
  parameter int LANES    = 4,
  parameter int BIN_BITS = 7
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [2:0]                    slice_id,

  // Input FIFO head
  input  logic                          word_valid,
  input  logic [255:0]                  word,
  output logic                          word_pop,

  // Operations to the lanes
  output logic [LANES-1:0]              op_valid,
  output logic                          op_walk,
  output logic                          op_marker,
  output logic [LANES-1:0][BIN_BITS-1:0] op_bin,
  output logic [LANES-1:0][11:0]        op_tile,
  output logic [29:0]                   op_ref,
  input  logic [LANES-1:0]              op_space,

  // Live tracker
  output logic                          count_valid,
  output logic [15:0]                   count_epoch,
  output logic [2:0]                    count_add,
  output logic                          pending_valid,
  output logic [23:0]                   pending_seq,
  output logic                          front_valid,
  output logic [15:0]                   front_epoch,
  input  logic                          front_ready,
  input  logic                          walk_request,
  output logic                          walk_accept,

  output logic                          idle
);

  localparam int WINDOW_HEIGHT = LANES / 2;

  // Edge values of on-screen tiles stay below 2^28 in magnitude
  localparam int VALUE_BITS = 30;

  logic [1:0] slice_x;
  logic       slice_y;
  logic       s2_clk;
  logic       s3_clk;
  logic       s4_clk;
  logic       w_clk;
  logic       t_clk;

  assign slice_x = slice_id[1:0];
  assign slice_y = slice_id[2];

  // ===========================================================================
  // Stage S1, local tile range
  // ===========================================================================

  logic                   s1_valid;
  logic [23:0]            s1_seq;
  logic                   s1_frame_end;
  logic [5:0]             s1_attr;
  logic [2:0][13:0]       s1_a;
  logic [2:0][13:0]       s1_b;
  logic [2:0][27:0]       s1_c;
  logic                   s1_free;

  // The FIFO head is the first stage
  assign s1_valid = word_valid;
  assign word_pop = word_valid & s1_free;

  assign s1_seq       = word[23:0];
  assign s1_frame_end = word[24];
  assign s1_attr      = word[30:25];

  // An edge is tested at pixel 32x+31 of a tile when A > 0, else at 32x
  logic [2:0] corner_x;
  logic [2:0] corner_y;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_edge_fields
    assign s1_a[edge_index]     = word[80 + 56*edge_index +: 14];
    assign s1_b[edge_index]     = word[94 + 56*edge_index +: 14];
    assign s1_c[edge_index]     = word[108 + 56*edge_index +: 28];
    assign corner_x[edge_index] = ~word[80 + 56*edge_index + 13] & (word[80 + 56*edge_index +: 14] != '0);
    assign corner_y[edge_index] = ~word[94 + 56*edge_index + 13] & (word[94 + 56*edge_index +: 14] != '0);
  end

  // Reserved fields and pixel bits below the tile size
  logic unused_word_bits;

  assign unused_word_bits = ^{word[255:248], word[31], word[36:32], word[48:44], word[60:56], word[72:68]};

  // Global tile columns and rows inside the box and the screen
  logic [6:0] column_first;
  logic [6:0] column_last;
  logic [6:0] row_first;
  logic [6:0] row_last;
  logic [6:0] column_offset;
  logic [6:0] row_offset;
  logic [5:0] local_x_first;
  logic [4:0] local_x_last;
  logic [5:0] local_y_first;
  logic [4:0] local_y_last;
  logic       range_empty;

  assign column_first = word[43:37];
  assign column_last  = (word[55:49] > 7'd79) ? 7'd79 : word[55:49];
  assign row_first    = word[67:61];
  assign row_last     = (word[79:73] > 7'd49) ? 7'd49 : word[79:73];

  assign column_offset = column_first - 7'(slice_x);
  assign row_offset    = row_first - 7'(slice_y);

  assign local_x_first = (column_first <= 7'(slice_x)) ? 6'd0 : 6'((column_offset + 7'd3) >> 2);
  assign local_x_last  = 5'((column_last - 7'(slice_x)) >> 2);
  assign local_y_first = (row_first <= 7'(slice_y)) ? 6'd0 : 6'((row_offset + 7'd1) >> 1);
  assign local_y_last  = 5'((row_last - 7'(slice_y)) >> 1);

  // A box that starts beyond the screen's last tile covers nothing, and its
  // first local tile would otherwise wrap past the 7-bit offsets to tile 0.
  assign range_empty = (column_first > 7'd79) | (row_first > 7'd49)
                     | (column_last < 7'(slice_x)) | (row_last < 7'(slice_y))
                     | (local_x_first > 6'(local_x_last)) | (local_y_first > 6'(local_y_last));

  // ===========================================================================
  // Stage S2, partial products
  // ===========================================================================

  logic                   s2_valid;
  logic [23:0]            s2_seq;
  logic                   s2_frame_end;
  logic [5:0]             s2_attr;
  logic                   s2_empty;
  logic [4:0]             s2_x_first;
  logic [4:0]             s2_x_last;
  logic [4:0]             s2_y_first;
  logic [4:0]             s2_y_last;
  logic [2:0][13:0]       s2_a;
  logic [2:0][13:0]       s2_b;
  logic [2:0][27:0]       s2_c;
  logic [2:0]             s2_corner_x;
  logic [2:0]             s2_corner_y;
  logic                   s2_free;

  assign s1_free = ~s1_valid | s2_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s2_free & s1_valid),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_seq       <= s1_seq;
    s2_frame_end <= s1_frame_end;
    s2_attr      <= s1_attr;
    s2_empty     <= range_empty | s1_frame_end;
    s2_x_first   <= local_x_first[4:0];
    s2_x_last    <= local_x_last;
    s2_y_first   <= local_y_first[4:0];
    s2_y_last    <= local_y_last;
    s2_a         <= s1_a;
    s2_b         <= s1_b;
    s2_c         <= s1_c;
    s2_corner_x  <= corner_x;
    s2_corner_y  <= corner_y;
  end

  // The first tile's corner pixel is 128*lx + 32*sx + 31 in x when A > 0, and
  // 64*ly + 32*sy + 31 in y when B > 0, so only A*lx and B*ly need a multiplier.
  // Products are taken modulo their width, which keeps their two's complement value.
  logic [2:0][18:0] product_x;
  logic [2:0][18:0] product_y;
  logic [2:0][21:0] offset_x;
  logic [2:0][21:0] offset_y;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_product
    logic [13:0] a;
    logic [13:0] b;
    logic [21:0] a_wide;
    logic [21:0] b_wide;

    assign a      = s2_a[edge_index];
    assign b      = s2_b[edge_index];
    assign a_wide = {{8{a[13]}}, a};
    assign b_wide = {{8{b[13]}}, b};

    assign product_x[edge_index] = a_wide[18:0] * {14'd0, s2_x_first};
    assign product_y[edge_index] = b_wide[18:0] * {14'd0, s2_y_first};
    assign offset_x[edge_index]  = (((slice_x[0] ? a_wide : 22'd0) + (slice_x[1] ? (a_wide << 1) : 22'd0)) << 5)
                                 + (s2_corner_x[edge_index] ? (a_wide << 5) - a_wide : 22'd0);
    assign offset_y[edge_index]  = (slice_y ? (b_wide << 5) : 22'd0)
                                 + (s2_corner_y[edge_index] ? (b_wide << 5) - b_wide : 22'd0);
  end

  // ===========================================================================
  // Stage S3, product sums
  // ===========================================================================

  logic                    s3_valid;
  logic [23:0]             s3_seq;
  logic                    s3_frame_end;
  logic [5:0]              s3_attr;
  logic                    s3_empty;
  logic [4:0]              s3_x_first;
  logic [4:0]              s3_x_last;
  logic [4:0]              s3_y_first;
  logic [4:0]              s3_y_last;
  logic [2:0][13:0]        s3_a;
  logic [2:0][13:0]        s3_b;
  logic [2:0][27:0]        s3_c;
  logic [2:0][18:0] s3_product_x;
  logic [2:0][18:0] s3_product_y;
  logic [2:0][21:0] s3_offset_x;
  logic [2:0][21:0] s3_offset_y;
  logic                    s3_free;

  assign s2_free = ~s2_valid | s3_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (s3_free) begin
      s3_valid <= s2_valid;
    end
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s3_free & s2_valid),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_seq       <= s2_seq;
    s3_frame_end <= s2_frame_end;
    s3_attr      <= s2_attr;
    s3_empty     <= s2_empty;
    s3_x_first   <= s2_x_first;
    s3_x_last    <= s2_x_last;
    s3_y_first   <= s2_y_first;
    s3_y_last    <= s2_y_last;
    s3_a         <= s2_a;
    s3_b         <= s2_b;
    s3_c         <= s2_c;
    s3_product_x <= product_x;
    s3_product_y <= product_y;
    s3_offset_x  <= offset_x;
    s3_offset_y  <= offset_y;
  end

  logic [2:0][VALUE_BITS-1:0] sum_x;
  logic [2:0][VALUE_BITS-1:0] sum_y;

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_sum
    logic [18:0] product_x_part;
    logic [18:0] product_y_part;
    logic [21:0] offset_x_part;
    logic [21:0] offset_y_part;
    logic [27:0] c;

    assign product_x_part = s3_product_x[edge_index];
    assign product_y_part = s3_product_y[edge_index];
    assign offset_x_part  = s3_offset_x[edge_index];
    assign offset_y_part  = s3_offset_y[edge_index];
    assign c              = s3_c[edge_index];

    assign sum_x[edge_index] = {{(VALUE_BITS-26){product_x_part[18]}}, product_x_part, 7'd0}
                             + {{(VALUE_BITS-22){offset_x_part[21]}}, offset_x_part};
    assign sum_y[edge_index] = {{(VALUE_BITS-25){product_y_part[18]}}, product_y_part, 6'd0}
                             + {{(VALUE_BITS-22){offset_y_part[21]}}, offset_y_part}
                             + {{(VALUE_BITS-28){c[27]}}, c};
  end

  // Window origin tile number
  logic [11:0] origin_tile;

  assign origin_tile = 12'd160 * 12'(s3_y_first) + 12'd80 * 12'(slice_y)
                     + {5'd0, s3_x_first, 2'b00} + 12'(slice_x);

  // ===========================================================================
  // Stage S4, edge value at the first window
  // ===========================================================================

  logic                    s4_valid;
  logic [23:0]             s4_seq;
  logic                    s4_frame_end;
  logic [5:0]              s4_attr;
  logic                    s4_empty;
  logic [4:0]              s4_x_first;
  logic [4:0]              s4_x_last;
  logic [4:0]              s4_y_first;
  logic [4:0]              s4_y_last;
  logic [2:0][13:0]        s4_a;
  logic [2:0][13:0]        s4_b;
  logic [2:0][VALUE_BITS-1:0] s4_sum_x;
  logic [2:0][VALUE_BITS-1:0] s4_sum_y;
  logic [11:0]             s4_tile;
  logic                    s4_free;

  assign s3_free = ~s3_valid | s4_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (s4_free) begin
      s4_valid <= s3_valid;
    end
  end

  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s4_free & s3_valid),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_seq       <= s3_seq;
    s4_frame_end <= s3_frame_end;
    s4_attr      <= s3_attr;
    s4_empty     <= s3_empty;
    s4_x_first   <= s3_x_first;
    s4_x_last    <= s3_x_last;
    s4_y_first   <= s3_y_first;
    s4_y_last    <= s3_y_last;
    s4_a         <= s3_a;
    s4_b         <= s3_b;
    s4_sum_x     <= sum_x;
    s4_sum_y     <= sum_y;
    s4_tile      <= origin_tile;
  end

  logic [2:0][VALUE_BITS-1:0] first_value;

  always_comb begin
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      first_value[edge_index] = s4_sum_x[edge_index] + s4_sum_y[edge_index];
    end
  end

  // ===========================================================================
  // Stage W, window walk
  // ===========================================================================

  logic                    w_valid;
  logic                    w_release;
  logic [23:0]             w_seq;
  logic                    w_frame_end;
  logic [5:0]              w_attr;
  logic                    w_empty;
  logic [4:0]              w_x;
  logic [4:0]              w_y;
  logic [4:0]              w_x_first;
  logic [4:0]              w_x_last;
  logic [4:0]              w_y_last;
  logic [2:0][VALUE_BITS-1:0] w_value;
  logic [2:0][VALUE_BITS-1:0] w_row_value;
  logic [2:0][13:0]        w_a;
  logic [2:0][13:0]        w_b;
  logic [2:0][VALUE_BITS-1:0] w_step_x;
  logic [2:0][VALUE_BITS-1:0] w_step_y;
  logic [11:0]             w_tile;
  logic [11:0]             w_row_tile;

  logic                    w_send;
  logic                    w_load;
  logic                    w_last;
  logic                    w_more_x;
  logic                    w_more_y;
  logic                    insert_walk;

  assign w_more_x    = 6'(w_x) + 6'd2 <= 6'(w_x_last);
  assign w_more_y    = 6'(w_y) + 6'(WINDOW_HEIGHT) <= 6'(w_y_last);
  assign w_last      = w_release | w_frame_end | w_empty | (~w_more_x & ~w_more_y);
  assign w_send      = w_valid & (&op_space) & (front_ready | w_release);
  assign w_load      = ~w_valid | (w_send & w_last);
  assign insert_walk = w_load & walk_request;
  assign walk_accept = insert_walk;
  assign s4_free     = ~s4_valid | (w_load & ~walk_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid   <= 1'b0;
      w_release <= 1'b0;
    end else if (w_load) begin
      w_valid   <= insert_walk | s4_valid;
      w_release <= insert_walk;
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      ((w_load & (s4_valid | walk_request)) | w_send),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_load) begin
      w_seq       <= s4_seq;
      w_frame_end <= s4_frame_end;
      w_attr      <= s4_attr;
      w_empty     <= s4_empty;
      w_x         <= s4_x_first;
      w_y         <= s4_y_first;
      w_x_first   <= s4_x_first;
      w_x_last    <= s4_x_last;
      w_y_last    <= s4_y_last;
      w_value     <= first_value;
      w_row_value <= first_value;
      w_a         <= s4_a;
      w_b         <= s4_b;
      w_tile      <= s4_tile;
      w_row_tile  <= s4_tile;
    end else begin
      if (w_more_x) begin
        w_x <= w_x + 5'd2;
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
          w_value[edge_index] <= w_value[edge_index] + (w_step_x[edge_index] <<< 1);
        end
        w_tile <= w_tile + 12'd8;
      end else begin
        w_x <= w_x_first;
        w_y <= w_y + 5'(WINDOW_HEIGHT);
        for (int edge_index = 0; edge_index < 3; edge_index++) begin
          w_value[edge_index]     <= w_row_value[edge_index] + (w_step_y[edge_index] <<< (WINDOW_HEIGHT - 1));
          w_row_value[edge_index] <= w_row_value[edge_index] + (w_step_y[edge_index] <<< (WINDOW_HEIGHT - 1));
        end
        w_tile     <= w_row_tile + 12'(160 * WINDOW_HEIGHT);
        w_row_tile <= w_row_tile + 12'(160 * WINDOW_HEIGHT);
      end
    end
  end

  // Steps of 128 pixels to the next local column and 64 to the next row
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_step
    logic [13:0] a;
    logic [13:0] b;

    assign a                    = w_a[edge_index];
    assign b                    = w_b[edge_index];
    assign w_step_x[edge_index] = {{(VALUE_BITS-21){a[13]}}, a, 7'd0};
    assign w_step_y[edge_index] = {{(VALUE_BITS-20){b[13]}}, b, 6'd0};
  end

  // The live tracker must hold the walk's epoch before its references are counted
  assign front_valid = w_valid & ~w_release;
  assign front_epoch = w_seq[23:8];

  // Box and edge tests of the window's tiles
  logic [LANES-1:0] box_mask;
  logic [LANES-1:0] edge_mask;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic step_right;
      logic step_down;
      step_right = slot[0];
      step_down  = (LANES == 4) && slot[1];
      box_mask[slot] = ~w_empty & ~w_release & ~w_frame_end
                     & (~step_right | (6'(w_x) + 6'd1 <= 6'(w_x_last)))
                     & (~step_down | (6'(w_y) + 6'd1 <= 6'(w_y_last)));
      edge_mask[slot] = 1'b1;
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        logic [VALUE_BITS-1:0] value;
        if (step_right && step_down) begin
          value = w_value[edge_index] + w_step_x[edge_index] + w_step_y[edge_index];
        end else if (step_right) begin
          value = w_value[edge_index] + w_step_x[edge_index];
        end else if (step_down) begin
          value = w_value[edge_index] + w_step_y[edge_index];
        end else begin
          value = w_value[edge_index];
        end
        if (value >= {1'b1, {(VALUE_BITS-1){1'b0}}}) begin
          edge_mask[slot] = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Stage T, distribution to the lanes
  // ===========================================================================

  logic                t_valid;
  logic                t_walk;
  logic                t_marker;
  logic                t_release;
  logic [23:0]         t_seq;
  logic [5:0]          t_attr;
  logic [LANES-1:0]    t_mask;
  logic [4:0]          t_x;
  logic [4:0]          t_y;
  logic [11:0]         t_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= w_send;
    end
  end

  clock_gate u_t_gate (
    .clk         (clk),
    .enable      (w_send),
    .test_enable (scan_en),
    .clear       (rst),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_walk    <= w_release | w_frame_end;
    t_marker  <= w_frame_end & ~w_release;
    t_release <= w_release;
    t_seq     <= w_seq;
    t_attr    <= w_attr;
    t_mask    <= box_mask & edge_mask;
    t_x       <= w_x;
    t_y       <= w_y;
    t_tile    <= w_tile;
  end

  // Slot j of the window goes to the origin's lane plus j
  logic [1:0] origin_lane;

  if (LANES == 4) begin : g_origin_four
    assign origin_lane = t_x[1:0] + {t_y[0], 1'b0};
  end else begin : g_origin_two
    assign origin_lane = {1'b0, t_x[0] ^ t_y[0]};
  end

  logic [3:0] slot_mask;

  assign slot_mask = 4'(t_mask);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] slot;
      logic       step_right;
      logic       step_down;
      logic [4:0] column;
      logic [4:0] row;
      slot       = 2'(lane - int'(origin_lane)) & 2'(LANES - 1);
      step_right = slot[0];
      step_down  = (LANES == 4) && slot[1];
      column     = t_x + 5'(step_right);
      row        = t_y + 5'(step_down);
      op_valid[lane] = t_valid & (t_walk | slot_mask[slot]);
      if (LANES == 4) begin
        op_bin[lane] = BIN_BITS'(7'd5 * 7'(row) + 7'(column >> 2));
      end else begin
        op_bin[lane] = BIN_BITS'(8'd10 * 8'(row) + 8'(column >> 1));
      end
      op_tile[lane] = t_tile + (step_right ? 12'd4 : 12'd0) + (step_down ? 12'd160 : 12'd0);
    end
  end

  assign op_walk   = t_walk;
  assign op_marker = t_marker;
  assign op_ref    = {t_attr, t_seq};

  // References counted by the live tracker
  always_comb begin
    count_add = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      count_add = count_add + {2'd0, t_mask[slot] & ~t_walk};
    end
  end

  assign count_valid = t_valid & ~t_release;
  assign count_epoch = t_seq[23:8];

  // Oldest primitive not yet counted
  always_comb begin
    pending_valid = 1'b1;
    if (t_valid && !t_release) begin
      pending_seq = t_seq;
    end else if (w_valid && !w_release) begin
      pending_seq = w_seq;
    end else if (s4_valid) begin
      pending_seq = s4_seq;
    end else if (s3_valid) begin
      pending_seq = s3_seq;
    end else if (s2_valid) begin
      pending_seq = s2_seq;
    end else if (s1_valid) begin
      pending_seq = s1_seq;
    end else begin
      pending_valid = 1'b0;
      pending_seq   = s1_seq;
    end
  end

  assign idle = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~w_valid & ~t_valid;

endmodule
