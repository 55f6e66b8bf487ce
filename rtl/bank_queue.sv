// ---------------------------------------------------------------------------
// bank_queue.sv  Write arbitration and read port for one SRAM
// ---------------------------------------------------------------------------

module bank_queue #(
  parameter int WIDTH = 64,
  parameter int PORTS = 4,
  parameter int WAITS = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  // Queue heads of the writers, held until granted
  input  logic [PORTS-1:0]            request_valid,
  input  logic [PORTS-1:0]            request_full,
  input  logic [PORTS-1:0][7:0]       request_address,
  input  logic [PORTS-1:0][WIDTH-1:0] request_data,
  output logic [PORTS-1:0]            request_grant,

  // Writes queued behind the heads
  input  logic [WAITS-1:0]            wait_valid,
  input  logic [WAITS-1:0][7:0]       wait_address,

  // Read, data in the next cycle
  input  logic [7:0]                  read_address,
  output logic                        read_ready,
  input  logic                        read_valid,
  output logic [WIDTH-1:0]            read_data,

  output logic                        empty
);

  localparam int POINTER_BITS = (PORTS > 1) ? $clog2(PORTS) : 1;

  // ===========================================================================
  // Write arbitration, full queues first, then round robin
  // ===========================================================================

  logic [POINTER_BITS-1:0] pointer;
  logic                    chosen_found;
  logic [POINTER_BITS-1:0] chosen;
  logic [PORTS-1:0]        candidates;

  assign candidates = (|(request_valid & request_full)) ? (request_valid & request_full) : request_valid;

  always_comb begin
    chosen_found = 1'b0;
    chosen       = '0;
    for (int step = PORTS - 1; step >= 0; step--) begin
      if (candidates[(int'(pointer) + step) % PORTS]) begin
        chosen_found = 1'b1;
        chosen       = POINTER_BITS'((int'(pointer) + step) % PORTS);
      end
    end
  end

  always_comb begin
    request_grant = '0;
    request_grant[chosen] = chosen_found;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (chosen_found) begin
      pointer <= (int'(chosen) == PORTS - 1) ? '0 : chosen + 1'b1;
    end
  end

  // ===========================================================================
  // Read ordering
  // ===========================================================================

  // Writes take the port first, and a read also waits while a write to its
  // row is queued. A read therefore returns the newest data, and a chain is
  // read out, so all of its writes have landed, before its chunks can be reused.
  logic [WAITS-1:0] wait_match;

  always_comb begin
    for (int index = 0; index < WAITS; index++) begin
      wait_match[index] = wait_valid[index] & (wait_address[index] == read_address);
    end
  end

  assign read_ready = ~chosen_found & ~(|wait_match);
  assign empty      = ~chosen_found & ~(|wait_valid);

  // ===========================================================================
  // SRAM port
  // ===========================================================================

  logic [7:0] memory_address;

  assign memory_address = chosen_found ? request_address[chosen] : read_address;

  if (WIDTH == 64) begin : g_wide
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (chosen_found | read_valid),
      .write      (chosen_found),
      .address    (memory_address),
      .write_data (request_data[chosen]),
      .read_data  (read_data)
    );
  end else begin : g_narrow
    sram_256x32 u_sram (
      .clk        (clk),
      .enable     (chosen_found | read_valid),
      .write      (chosen_found),
      .address    (memory_address),
      .write_data (request_data[chosen]),
      .read_data  (read_data)
    );
  end

endmodule
