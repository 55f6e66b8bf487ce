// ---------------------------------------------------------------------------
// bad_cells.v  Netlist with one fractional-drive cell
// ---------------------------------------------------------------------------
// Deliberate bad input: NAND2xp5 is not on the approved list, so the cell
// check must fail on this file.
module bad_cells (
  input  wire a,
  input  wire b,
  input  wire c,
  output wire y
);

  wire partial;

  AND2x2_ASAP7_75t_R  u_and  (.A(a), .B(b), .Y(partial));
  NAND2xp5_ASAP7_75t_R u_nand (.A(partial), .B(c), .Y(y));

endmodule
