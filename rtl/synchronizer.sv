// ---------------------------------------------------------------------------
// synchronizer.sv  Two-flop level synchronizer
// ---------------------------------------------------------------------------

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Both stages are plain flops without reset, kept out of the scan chains
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
