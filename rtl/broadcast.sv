// ---------------------------------------------------------------------------
// broadcast.sv  Spine broadcast, slice credits and status gathering
// ---------------------------------------------------------------------------

module broadcast #(
  parameter int FIFO_DEPTH = 12
) (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                scan_en,

  // Source word
  input  logic                src_valid,
  input  logic [255:0]        src_data,
  output logic                src_take,

  // Column stages, column k feeds slices k and k+4
  output logic [3:0]          column_valid,
  output logic [3:0][255:0]   column_data,

  // Slice returns
  input  logic [7:0]          bc_credit,
  input  logic [7:0]          slice_init_done,
  input  logic [7:0]          slice_idle,

  // Gathered status
  output logic                init_done,
  output logic                slices_idle,
  output logic                idle
);

  localparam int COLUMNS     = 4;
  localparam int SLICES      = 8;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [COLUMNS-1:0][SLICES-1:0]     credit_spine;
  logic [COLUMNS-1:0]                 init_spine;
  logic [COLUMNS-1:0]                 idle_spine;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [SLICES-1:0]                  credit_available;
  logic [SLICES-1:0]                  credit_full;

  // ===========================================================================
  // Eastward word stages
  // ===========================================================================

  assign src_take = src_valid & (&credit_available);

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic         load;
    logic [255:0] next_data;
    logic [255:0] stage_data;
    logic         stage_valid;
    logic         gated_clk;

    if (column == 0) begin : g_first
      assign load      = src_take;
      assign next_data = src_data;
    end else begin : g_next
      assign load      = column_valid[column-1];
      assign next_data = column_data[column-1];
    end

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .clear       (core_rst),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stage_data <= next_data;
    end

    // Kept apart from the release minimum's equal hold stages, which sit elsewhere in the spine
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= load;
      end
    end

    assign column_valid[column] = stage_valid;
    assign column_data[column]  = stage_data;
  end

  // ===========================================================================
  // Westward credit and status spine
  // ===========================================================================

  // Column k registers the returns of its own slices and of every column east of it
  always_ff @(posedge core_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (core_rst) begin
        credit_spine[column] <= '0;
        init_spine[column]   <= 1'b0;
        idle_spine[column]   <= 1'b0;
      end else if (column == COLUMNS - 1) begin
        credit_spine[column] <= bc_credit & ((SLICES'(1) << column) | (SLICES'(1) << (column + COLUMNS)));
        init_spine[column]   <= slice_init_done[column] & slice_init_done[column+COLUMNS];
        idle_spine[column]   <= slice_idle[column] & slice_idle[column+COLUMNS];
      end else begin
        credit_spine[column] <= credit_spine[column+1]
                              | (bc_credit & ((SLICES'(1) << column) | (SLICES'(1) << (column + COLUMNS))));
        init_spine[column]   <= init_spine[column+1] & slice_init_done[column] & slice_init_done[column+COLUMNS];
        idle_spine[column]   <= idle_spine[column+1] & slice_idle[column] & slice_idle[column+COLUMNS];
      end
    end
  end

  // Credit counters
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_next[slice] = credit[slice] - CREDIT_BITS'(src_take) + CREDIT_BITS'(credit_spine[0][slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (core_rst) begin
        credit[slice]           <= CREDIT_BITS'(FIFO_DEPTH);
        credit_available[slice] <= 1'b1;
        credit_full[slice]      <= 1'b1;
      end else begin
        credit[slice]           <= credit_next[slice];
        credit_available[slice] <= credit_next[slice] != '0;
        credit_full[slice]      <= credit_next[slice] == CREDIT_BITS'(FIFO_DEPTH);
      end
    end
  end

  // Status
  assign init_done   = init_spine[0];
  assign slices_idle = idle_spine[0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= (column_valid == '0) & (&credit_full) & ~src_take;
    end
  end

endmodule
