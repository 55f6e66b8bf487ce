// ---------------------------------------------------------------------------
// reset_sync.sv  Port reset synchronizer and distribution register
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // Synchronize release
  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // Distribution register
  always_ff @(posedge clk) begin
    rst <= ~released;
  end

endmodule
