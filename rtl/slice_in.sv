// ---------------------------------------------------------------------------
// slice_in.sv  Broadcast input register, FIFO and credit return
// ---------------------------------------------------------------------------

module slice_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Broadcast port
  input  logic         bc_valid,
  input  logic [255:0] bc_data,
  output logic         bc_credit,

  // FIFO head
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         pop,

  // Sequence numbers for the release report
  output logic         newest_valid,
  output logic [23:0]  newest_seq,
  output logic         pending_valid,
  output logic [23:0]  pending_seq,

  output logic         idle
);

  // The top's credit loop to the farthest column is 12 cycles, so 12 words keep
  // one word a cycle flowing. The top's credit counters reset to this value.
  localparam int FIFO_DEPTH = 12;

  // ===========================================================================
  // Port register
  // ===========================================================================

  logic         word_valid;
  logic [255:0] word;

  // No reset, so that bc_valid reaches the flop without a gate. The top's
  // column register is cleared a cycle ahead of rst, which keeps word_valid low
  // in the cycle after rst falls.
  always_ff @(posedge clk) begin
    word_valid <= bc_valid;
    word       <= bc_data;
  end

  // ===========================================================================
  // FIFO
  // ===========================================================================

  // Reserved bits and pixel bits below the tile size are not stored
  localparam int KEPT_BITS = 227;

  logic [KEPT_BITS-1:0] kept;
  logic [KEPT_BITS-1:0] head_kept;
  logic                 unused_word_bits;

  assign kept = {word[247:80], word[79:73], word[67:61], word[55:49], word[43:37], word[30:0]};

  assign unused_word_bits = ^{word[255:248], word[72:68], word[60:56], word[48:44], word[36:31]};

  // Pointers are one-hot, so that the head is read through an AND-OR tree
  logic [FIFO_DEPTH-1:0]                write_select;
  logic [FIFO_DEPTH-1:0]                read_select;
  logic [FIFO_DEPTH-1:0][KEPT_BITS-1:0] entry;
  logic [3:0]                           count;

  // One clock gate for each entry, so an entry loads without a hold path
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [KEPT_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid & write_select[index]),
      .test_enable (scan_en),
      .clear       (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= kept;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= FIFO_DEPTH'(1);
      read_select  <= FIFO_DEPTH'(1);
      count        <= '0;
      bc_credit    <= 1'b0;
    end else begin
      if (word_valid) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      count     <= count + 4'(word_valid) - 4'(pop);
      bc_credit <= pop;
    end
  end

  always_comb begin
    head_kept = '0;
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      head_kept = head_kept | (entry[index] & {KEPT_BITS{read_select[index]}});
    end
  end

  assign head_valid = count != '0;
  assign head_data  = {8'd0, head_kept[226:59], head_kept[58:52], 5'd0, head_kept[51:45], 5'd0,
                       head_kept[44:38], 5'd0, head_kept[37:31], 6'd0, head_kept[30:0]};

  // ===========================================================================
  // Sequence numbers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
      newest_seq   <= '0;
    end else if (word_valid) begin
      newest_valid <= 1'b1;
      newest_seq   <= word[23:0];
    end
  end

  assign pending_valid = head_valid | word_valid;
  assign pending_seq   = head_valid ? head_data[23:0] : word[23:0];

  assign idle = ~head_valid & ~word_valid;

endmodule
