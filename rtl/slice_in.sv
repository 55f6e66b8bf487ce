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

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= bc_data;
  end

  // ===========================================================================
  // FIFO
  // ===========================================================================

  logic [FIFO_DEPTH-1:0][255:0] entry;
  logic [3:0]                    write_pointer;
  logic [3:0]                    read_pointer;
  logic [3:0]                    count;

  // One clock gate for each entry, so an entry loads without a hold path
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (word_valid & (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .clear       (rst),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= word;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      bc_credit     <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= (write_pointer == 4'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count     <= count + 4'(word_valid) - 4'(pop);
      bc_credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_pointer];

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
