// ---------------------------------------------------------------------------
// clock_gate.sv  Integrated clock gate wrapper
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic clear,
  output logic gated_clk
);

  // Keep the clock running during reset so synchronous clears reach the flops
  logic cell_enable;

  assign cell_enable = enable | clear;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
