// ---------------------------------------------------------------------------
// release_min.sv  Wrap-aware oldest needed sequence number
// ---------------------------------------------------------------------------

module release_min #(
  parameter int REL_LAG = 6
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             seq_restart,

  // West port and broadcast
  input  logic [23:0]      newest_seq,
  input  logic             pending_valid,
  input  logic [23:0]      pending_seq,
  input  logic             issue,
  input  logic [23:0]      issue_seq,

  // Slice reports
  input  logic [7:0]       rel_empty,
  input  logic [7:0][23:0] rel_seq,

  // South port
  output logic [23:0]      release_seq
);

  localparam int COLUMNS = 4;
  localparam int SLICES  = 8;
  localparam int SOURCES = SLICES + 1;

  // An issued word reaches column k's slices k+1 cycles after issue, enters their report
  // REL_LAG cycles later, and the report takes two more registers to the compare. The
  // held copy covers that path for the farthest column plus one cycle of margin.
  localparam int HOLD = REL_LAG + COLUMNS + 1;

  logic [SLICES-1:0]        column_empty;
  logic [SLICES-1:0][23:0]  column_seq;
  logic [SLICES-1:0]        report_empty;
  logic [SLICES-1:0][23:0]  report_seq;

  logic [HOLD-1:0]          hold_valid;
  logic [HOLD-1:0][23:0]    hold_seq;
  logic                     oldest_valid;
  logic [23:0]              oldest_seq;

  logic                     held_valid;
  logic [23:0]              held_seq;
  logic [23:0]              held_newest;

  logic [23:0]              age_newest;
  logic [SOURCES-1:0][24:0] age;

  logic [SOURCES-1:0][24:0] level_one;
  logic [4:0][24:0]         level_two;
  logic [2:0][24:0]         level_three;
  logic [23:0]              pair_newest;
  logic [2:0][24:0]         pair;

  logic [24:0]              level_four;
  logic [24:0]              level_five;
  logic [23:0]              oldest_newest;
  logic [24:0]              oldest_age;

  logic [23:0]              candidate;
  logic [23:0]              advance;

  // Larger key wins, and an empty source never wins
  function automatic logic [24:0] older(input logic [24:0] first, input logic [24:0] second);
    return (first >= second) ? first : second;
  endfunction

  // ===========================================================================
  // Slice reports, a register at the column and one at the compare
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    column_seq <= rel_seq;
    report_seq <= column_seq;
    if (core_rst) begin
      column_empty <= '1;
      report_empty <= '1;
    end else begin
      column_empty <= rel_empty;
      report_empty <= column_empty;
    end
  end

  // ===========================================================================
  // Words that the reports may not include yet
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    hold_seq <= {hold_seq[HOLD-2:0], issue_seq};
  end

  // Kept apart from the broadcast's equal column stages, which sit elsewhere in the spine
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= {hold_valid[HOLD-2:0], issue};
    end
  end

  // Oldest held word, in acceptance order
  always_comb begin
    oldest_valid = pending_valid;
    oldest_seq   = pending_seq;
    for (int stage = 0; stage < HOLD; stage++) begin
      if (hold_valid[stage]) begin
        oldest_valid = 1'b1;
        oldest_seq   = hold_seq[stage];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    held_seq    <= oldest_seq;
    held_newest <= newest_seq;
    if (core_rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= oldest_valid;
    end
  end

  // ===========================================================================
  // Ages relative to the newest word
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    age_newest <= held_newest;
    for (int slice = 0; slice < SLICES; slice++) begin
      age[slice] <= {~report_empty[slice], held_newest - report_seq[slice]};
    end
    age[SLICES] <= {held_valid, held_newest - held_seq};
  end

  // ===========================================================================
  // Oldest of nine, two compare levels a stage
  // ===========================================================================

  always_comb begin
    level_one = age;
    for (int index = 0; index < 4; index++) begin
      level_two[index] = older(level_one[2*index], level_one[2*index+1]);
    end
    level_two[4] = level_one[8];
    level_three[0] = older(level_two[0], level_two[1]);
    level_three[1] = older(level_two[2], level_two[3]);
    level_three[2] = level_two[4];
  end

  always_ff @(posedge core_clk) begin
    pair        <= level_three;
    pair_newest <= age_newest;
  end

  always_comb begin
    level_four = older(pair[0], pair[1]);
    level_five = older(level_four, pair[2]);
  end

  always_ff @(posedge core_clk) begin
    oldest_age    <= level_five;
    oldest_newest <= pair_newest;
  end

  // ===========================================================================
  // Release register
  // ===========================================================================

  always_ff @(posedge core_clk) begin
    candidate <= oldest_age[24] ? oldest_newest - oldest_age[23:0] : oldest_newest + 24'd1;
  end

  // The slices report whole epochs, so the minimum can fall below a number already released
  // once that number becomes a live reference. Only a candidate ahead of the register is taken.
  assign advance = candidate - release_seq;

  // A core reset alone reloads the next expected number, because nothing is referenced after it.
  // Both resets together, as at power-up, restart the sequence at 0. No ready flag gates the
  // compare, because a core reset lasts at least 8 cycles and a restart comes at least 9 cycles
  // before its end, so the five registers from newest_seq to the candidate hold post-reset
  // values by then.
  always_ff @(posedge core_clk) begin
    if (seq_restart) begin
      release_seq <= '0;
    end else if (core_rst) begin
      release_seq <= newest_seq + 24'd1;
    end else if (~advance[23]) begin
      release_seq <= candidate;
    end
  end

endmodule
