// ---------------------------------------------------------------------------
// binner_tb.sv  Self-checking binner testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module binner_tb;

  import binner_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  core_period   = 1.25;
  real  fabric_period = 2.5;
  logic core_clk      = 1'b0;
  logic fabric_clk    = 1'b0;

  // Fabric runs 0.3% slow so that its phase walks across the core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    fabric_period = 2.0 * core_period * 1.003;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic         prim_valid    = 1'b0;
  logic         prim_ready;
  logic [255:0] prim_data     = '0;
  logic         flush_valid;
  logic         flush_ready   = 1'b0;
  logic [143:0] flush_data;
  logic [23:0]  release_seq;
  logic         ahb_hsel      = 1'b0;
  logic [31:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en       = 1'b0;
  logic [16:0]  scan_in       = '0;
  logic [16:0]  scan_out;

  // Single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  binner dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_data    (flush_data),
    .release_seq   (release_seq),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  string       test_name;
  int unsigned cycle          = 0;
  int unsigned max_cycles     = 60000;
  int unsigned progress_cycle = 0;

  bit          failed         = 1'b0;

  // Only the first failure is reported, since $finish ends the run after the time step
  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ===========================================================================
  // Stimulus queue
  // ===========================================================================

  localparam real HOLD_NS = 0.1;

  logic         drive_valid = 1'b0;
  logic [255:0] drive_data  = '0;
  logic         drive_ready = 1'b0;

  logic [255:0] send_queue [$];
  int           gap_queue  [$];
  logic [23:0]  next_seq      = '0;
  int           gap_percent   = 0;
  int           gap_count     = 0;
  int           ready_percent = 100;

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  // Sized to the whole tile space because Verilator drops a push onto a queue
  // whose index it must range-check
  expected_t    tile_queue [TILE_SPACE][$];
  logic [3:0]   tile_gen   [TILE_COUNT];
  int           tile_pos   [TILE_COUNT];
  int unsigned  gen_start_cycle [TILE_COUNT];
  bit           touched    [TILE_COUNT];
  int           touched_list [$];

  int           frames_in;
  int           frames_out;
  int           frame_refs [int];
  int           open_tile;
  logic [3:0]   open_gen;

  logic [23:0]  order_queue [$];
  int           needed      [logic [23:0]];
  int           outstanding;

  // Merge shares during a frame-end drain
  localparam int SHARE_LIMIT = 64;

  int           drain_refs  [int];
  int           turn_gap    [SLICES];
  int           worst_gap   = 0;

  // Configuration as the core holds it
  int           cap_low       = 256;
  int           cap_high      = 256;
  int           watermark_now = 16;
  int           span_now      = 24'h100000;

  // Early generation ends are legal only for watermark and release-span causes
  bit           early_ok      = 1'b0;
  bit           storage_high  = 1'b0;
  bit           span_high     = 1'b0;
  int           early_gens    = 0;
  int           early_refs    = 0;
  int           early_smallest = 0;

  // Counters as the registers should show them
  int unsigned  words_in      = 0;
  int unsigned  beats_out     = 0;
  int unsigned  frames_done   = 0;
  int unsigned  refs_out      = 0;
  int unsigned  words_total   = 0;
  logic [23:0]  seq_expected  = '0;
  bit           seq_error     = 1'b0;
  logic [23:0]  seq_at_error  = '0;

  // Release tracking
  logic [23:0]  newest        = 24'hFFFFFF;
  bit           release_armed = 1'b0;
  int unsigned  settle_cycle  = 0;
  bit           reload_check  = 1'b0;
  logic [23:0]  release_last  = '0;
  int           release_worst_age = 0;
  bit           span_check    = 1'b0;

  // Words past RELEASE_SPAN by which every reference has left
  localparam int SPAN_MARGIN = 2048;

  // Walk spacing behind a late reference, cycles 0 until seen
  bit           spacing_check       = 1'b0;
  logic [23:0]  spacing_first_seq   = '0;
  logic [23:0]  spacing_late_seq    = '0;
  logic [23:0]  spacing_lag_seq     = '0;
  logic [23:0]  spacing_epoch_seq   = '0;
  int unsigned  spacing_lag_cycle   = 0;
  int unsigned  spacing_epoch_cycle = 0;
  int unsigned  spacing_first_left  = 0;
  int unsigned  spacing_late_left   = 0;

  // Primitive buffer of the setup unit, off while 0
  int           buffer_entries = 0;
  int unsigned  buffer_full_cycles = 0;

  // Core reset tracking
  bit           core_in_reset   = 1'b1;
  int unsigned  core_fall_cycle = 1;
  int unsigned  core_rise_cycle = 0;
  bit           ready_pending   = 1'b1;
  int unsigned  last_core_reset_end = 0;
  bit           reset_applied   = 1'b0;

  // Port history
  bit           last_flush_valid = 1'b0;
  bit           last_flush_ready = 1'b0;
  logic [143:0] last_flush_data  = '0;

  // ===========================================================================
  // Scoreboard functions
  // ===========================================================================

  function automatic int age(logic [23:0] value);
    logic [23:0] difference;

    difference = newest + 24'd1 - value;
    return int'(difference);
  endfunction

  // The setup unit can send a number only while its buffer entry is free
  function automatic bit buffer_holds(logic [23:0] seq);
    logic [23:0] distance;

    distance = seq - release_seq;
    return buffer_entries == 0 || int'(distance) < buffer_entries;
  endfunction

  function automatic bit early_allowed();
    return early_ok || storage_high || span_high;
  endfunction

  function automatic void model_clear();
    for (int t = 0; t < TILE_COUNT; t++) begin
      tile_queue[t].delete();
      tile_gen[t] = 4'd0;
      tile_pos[t] = 0;
      touched[t]  = 1'b0;
    end
    touched_list.delete();
    frame_refs.delete();
    order_queue.delete();
    needed.delete();
    drain_refs.delete();
    foreach (turn_gap[s]) turn_gap[s] = 0;
    frames_in    = 0;
    frames_out   = 0;
    open_tile    = -1;
    outstanding  = 0;
    words_in     = 0;
    beats_out    = 0;
    frames_done  = 0;
    seq_error    = 1'b0;
    seq_at_error = '0;
    storage_high = 1'b0;
    span_high    = 1'b0;
  endfunction

  // Chunks a slice may hold, counted high on purpose
  function automatic void estimate_storage();
    int chunks [SLICES];
    int divisor;

    divisor = cap_low < 1 ? 1 : cap_low;
    for (int s = 0; s < SLICES; s++) chunks[s] = 0;
    for (int t = 0; t < TILE_COUNT; t++) begin
      int length;

      length = tile_queue[t].size();
      if (length > 0) chunks[tile_slice(t)] += (length + 7) / 8 + length / divisor + 1;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (chunks[s] > CHUNKS - watermark_now - LANES - 24) storage_high = 1'b1;
    end
  endfunction

  function automatic void model_accept(logic [255:0] word);
    logic [23:0] seq;
    int          tiles [$];

    seq = word[23:0];
    words_in++;
    words_total++;
    progress_cycle = cycle;
    settle_cycle   = cycle;
    newest         = seq;
    reload_check   = 1'b0;

    // Sequence check, carried across a core reset
    if (seq != seq_expected) begin
      seq_error    = 1'b1;
      seq_at_error = seq_expected;
    end
    seq_expected = seq + 24'd1;

    if (spacing_check && seq == spacing_lag_seq) spacing_lag_cycle = cycle;
    if (spacing_check && seq == spacing_epoch_seq) spacing_epoch_cycle = cycle;

    // Frame end closes every open bin of the frame
    if (word[24]) begin
      foreach (touched_list[i]) begin
        int t;
        int last;

        t = touched_list[i];
        touched[t] = 1'b0;
        last = tile_queue[t].size() - 1;
        if (last >= 0) tile_queue[t][last].closes = 1'b1;
      end
      touched_list.delete();
      foreach (turn_gap[s]) turn_gap[s] = 0;
      frames_in++;
      return;
    end

    // One reference per covered tile
    covered_tiles(word, tiles);
    foreach (tiles[i]) begin
      expected_t entry;
      int        t;

      t = tiles[i];
      entry.seq      = seq;
      entry.attr     = word[30:25];
      entry.frame    = frames_in[15:0];
      entry.cap_low  = cap_low[10:0];
      entry.cap_high = cap_high[10:0];
      entry.closes   = 1'b0;
      tile_queue[t].push_back(entry);
      drain_refs[frames_in * SLICES + tile_slice(t)]++;
      if (!touched[t]) begin
        touched[t] = 1'b1;
        touched_list.push_back(t);
      end
    end
    if (tiles.size() > 0) begin
      needed[seq] = tiles.size();
      order_queue.push_back(seq);
      outstanding += tiles.size();
      if (frame_refs.exists(frames_in)) frame_refs[frames_in] += tiles.size();
      else frame_refs[frames_in] = tiles.size();
    end
  endfunction

  function automatic void check_reference(int tile, logic [31:0] reference);
    expected_t entry;
    int        position;
    bit        last;
    bit        must_close;
    bit        may_close;

    if (tile_queue[tile].size() == 0)
      fail($sformatf("tile %0d sent seq %06h but holds no reference", tile, reference[23:0]));
    entry = tile_queue[tile].pop_front();
    if (reference[23:0] != entry.seq || reference[29:24] != entry.attr)
      fail($sformatf("tile %0d sent seq %06h attr %02h, expected seq %06h attr %02h",
                     tile, reference[23:0], reference[29:24], entry.seq, entry.attr));
    if (int'(entry.frame) != frames_out)
      fail($sformatf("tile %0d seq %06h of frame %0d left before end-of-frame beat %0d",
                     tile, entry.seq, entry.frame, frames_out));

    // Generation boundary
    position   = tile_pos[tile] + 1;
    last       = reference[30];
    must_close = position >= int'(entry.cap_high) || entry.closes;
    may_close  = must_close || position >= int'(entry.cap_low) || early_allowed();
    if (must_close && !last)
      fail($sformatf("tile %0d seq %06h is reference %0d of its generation (CAP %0d%s) without last",
                     tile, entry.seq, position, entry.cap_high, entry.closes ? ", frame end" : ""));
    if (last && !may_close)
      fail($sformatf("tile %0d generation closed after %0d references with CAP %0d and no cause",
                     tile, position, entry.cap_low));
    if (last && !must_close && position < int'(entry.cap_low)) begin
      early_gens++;
      early_refs += position;
      if (early_smallest == 0 || position < early_smallest) early_smallest = position;
    end
    tile_pos[tile] = last ? 0 : position;

    if (spacing_check && entry.seq == spacing_first_seq) spacing_first_left = cycle;
    if (spacing_check && entry.seq == spacing_late_seq) spacing_late_left = cycle;

    // Needed set and frame
    needed[entry.seq]--;
    frame_refs[int'(entry.frame)]--;
    outstanding--;
    drain_refs[int'(entry.frame) * SLICES + tile_slice(tile)]--;
    refs_out++;
  endfunction

  // A draining slice must get a generation in every round of the merge
  function automatic void check_share(int slice);
    turn_gap[slice] = 0;
    if (frames_out >= frames_in) return;
    for (int s = 0; s < SLICES; s++) begin
      int key;

      key = frames_out * SLICES + s;
      if (s == slice || !drain_refs.exists(key) || drain_refs[key] == 0) continue;
      turn_gap[s]++;
      if (turn_gap[s] > worst_gap) worst_gap = turn_gap[s];
      if (turn_gap[s] > SHARE_LIMIT)
        fail($sformatf("slice %0d waited %0d generations with its frame-end drain pending", s, turn_gap[s]));
    end
  endfunction

  function automatic void model_beat(logic [143:0] beat);
    int  tile;
    int  count;
    bit  unused_seen;
    bit  final_last;

    beats_out++;
    progress_cycle = cycle;

    // End of frame
    if (beat == EOF_BEAT) begin
      if (open_tile >= 0)
        fail($sformatf("end-of-frame beat inside a generation of tile %0d", open_tile));
      if (frames_out >= frames_in) fail("end-of-frame beat without a frame-end command");
      if (frame_refs.exists(frames_out) && frame_refs[frames_out] != 0)
        fail($sformatf("end-of-frame beat %0d with %0d references of its frame still inside",
                       frames_out, frame_refs[frames_out]));
      frames_out++;
      frames_done++;
      return;
    end

    // Beat format
    tile = int'(beat[143:132]);
    if (tile >= TILE_COUNT) fail($sformatf("beat for tile %0d: %036h", tile, beat));
    count       = 0;
    unused_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] reference;

      reference = beat[32*i +: 32];
      if (!reference[31]) begin
        if (reference != 32'h0) fail($sformatf("unused slot %0d not zero: %036h", i, beat));
        unused_seen = 1'b1;
      end else begin
        if (unused_seen) fail($sformatf("valid reference after an unused slot: %036h", beat));
        count++;
      end
    end
    if (count == 0) fail($sformatf("beat without a reference: %036h", beat));
    for (int i = 0; i < count - 1; i++) begin
      if (beat[32*i + 30]) fail($sformatf("last flag before the final reference: %036h", beat));
    end
    final_last = beat[32*(count - 1) + 30];
    if (count < 4 && !final_last) fail($sformatf("short beat without last flag: %036h", beat));

    // Generation order and contiguity
    if (open_tile >= 0 && (tile != open_tile || beat[131:128] != open_gen))
      fail($sformatf("tile %0d gen %0d interrupted by tile %0d gen %0d",
                     open_tile, open_gen, tile, beat[131:128]));
    if (beat[131:128] != tile_gen[tile])
      fail($sformatf("tile %0d sent generation %0d, expected %0d", tile, beat[131:128], tile_gen[tile]));
    if (open_tile < 0) gen_start_cycle[tile] = cycle;

    for (int i = 0; i < count; i++) check_reference(tile, beat[32*i +: 32]);

    if (final_last) begin
      open_tile = -1;
      tile_gen[tile] = tile_gen[tile] + 4'd1;
      check_share(tile_slice(tile));
    end else begin
      open_tile = tile;
      open_gen  = beat[131:128];
    end
  endfunction

  // ===========================================================================
  // Core-side driver and monitor
  // ===========================================================================

  always @(posedge core_clk) begin
    bit accept;
    bit transfer;

    cycle++;
    accept   = prim_valid && prim_ready;
    transfer = flush_valid && flush_ready;

    if (cycle > max_cycles) fail("watchdog: run too long");
    if (cycle - progress_cycle > 20000 && (outstanding > 0 || send_queue.size() > 0 || prim_valid))
      fail("no transfer for 20000 cycles");

    // Core reset edges
    if (!core_rst_n && !core_in_reset) begin
      core_in_reset   = 1'b1;
      core_fall_cycle = cycle;
    end
    if (core_rst_n && core_in_reset) begin
      core_in_reset   = 1'b0;
      core_rise_cycle = cycle;
      ready_pending   = 1'b1;
      last_core_reset_end = cycle;
      if (prim_ready) fail("prim_ready high in the first cycle after core reset");
      if (flush_valid) fail("flush_valid high in the first cycle after core reset");
    end

    // Reset in effect from the fifth edge
    if (core_in_reset && cycle == core_fall_cycle + 4) begin
      model_clear();
      settle_cycle  = cycle;
      reset_applied = 1'b1;
    end
    if (core_in_reset && cycle >= core_fall_cycle + 4) begin
      if (prim_ready) fail("prim_ready high during core reset");
      if (flush_valid) fail("flush_valid high during core reset");
    end

    // Release reloads from the expected number while the reset is in effect
    if (core_in_reset && cycle == core_fall_cycle + 5 && release_armed) reload_check = 1'b1;

    // Ready must rise after initialization
    if (!core_in_reset && ready_pending) begin
      if (prim_ready) ready_pending = 1'b0;
      else if (cycle > core_rise_cycle + 416 && fabric_rst_n)
        fail("prim_ready still low 400 cycles after core reset");
    end

    // Release rules
    while (order_queue.size() > 0 && needed[order_queue[0]] == 0) begin
      needed.delete(order_queue[0]);
      void'(order_queue.pop_front());
      if (order_queue.size() == 0) settle_cycle = cycle;
    end
    if (reload_check && release_seq != seq_expected)
      fail($sformatf("release_seq %06h after reset, expected the next sequence number %06h", release_seq,
                     seq_expected));
    if (release_armed) begin
      int release_age;

      // Never backwards, also across a core reset alone
      if (24'(release_seq - release_last) >= HALF_RANGE)
        fail($sformatf("release_seq moved backwards from %06h to %06h (newest %06h)", release_last,
                       release_seq, newest));

      release_age = age(release_seq);
      if (release_age >= HALF_RANGE)
        fail($sformatf("release_seq %06h reads newer than newest %06h", release_seq, newest));
      if (order_queue.size() > 0) begin
        int bound_age;

        bound_age = age(order_queue[0]);
        if (release_age < bound_age)
          fail($sformatf("release_seq %06h above needed seq %06h (newest %06h)",
                         release_seq, order_queue[0], newest));
        if (bound_age > release_worst_age) release_worst_age = bound_age;
        if (bound_age + 512 > span_now) span_high = 1'b1;
        if (span_check && outstanding < 1024 && bound_age >= span_now + 1024)
          fail($sformatf("seq %06h still inside %0d words later, RELEASE_SPAN %0d",
                         order_queue[0], bound_age, span_now));
      end else if (!core_in_reset && cycle > settle_cycle + 33) begin
        if (release_seq != newest + 24'd1)
          fail($sformatf("release_seq %06h, expected %06h with nothing needed", release_seq, newest + 24'd1));
      end
    end
    release_last = release_seq;
    if (outstanding == 0) begin
      storage_high = 1'b0;
      span_high    = 1'b0;
    end
    if (cycle % 32 == 0 && outstanding > 0) estimate_storage();

    // Held beat keeps its data
    if (last_flush_valid && !last_flush_ready && core_rst_n && !core_in_reset) begin
      if (!flush_valid) fail("flush_valid dropped before its transfer");
      if (flush_data != last_flush_data) fail("flush_data changed before its transfer");
    end
    last_flush_valid = flush_valid;
    last_flush_ready = flush_ready;
    last_flush_data  = flush_data;

    // Transfers
    if (transfer) model_beat(flush_data);
    if (accept) model_accept(prim_data);

    // Next word
    if (prim_valid && !accept) begin
      drive_valid = 1'b1;
    end else if (send_queue.size() > 0 && (gap_count < gap_queue[0] || $urandom_range(99) < gap_percent)) begin
      drive_valid = 1'b0;
      gap_count++;
    end else if (send_queue.size() > 0 && !buffer_holds(send_queue[0][23:0])) begin
      drive_valid = 1'b0;
      buffer_full_cycles++;
    end else if (send_queue.size() > 0) begin
      drive_valid = 1'b1;
      drive_data  = send_queue.pop_front();
      void'(gap_queue.pop_front());
      gap_count = 0;
    end else begin
      drive_valid = 1'b0;
    end

    // Hold ready low at power-up until the first core reset takes effect,
    // because the east port is undefined before then.
    drive_ready = $urandom_range(99) < ready_percent && reset_applied;
  end

  // Inputs change a little after the edge, so the design samples the old values
  always @(posedge core_clk) begin
    #(HOLD_NS);
    prim_valid  = drive_valid;
    prim_data   = drive_data;
    flush_ready = drive_ready;
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  bit           handshake_open = 1'b0;
  bit           fabric_in_reset = 1'b1;
  int unsigned  fabric_cycle = 0;
  int unsigned  fabric_fall_cycle = 1;
  bit           data_phase = 1'b0;

  // Requests are served by one process, so the bus sequence is built once
  ahb_request_t ahb_requests [$];
  int unsigned  ahb_issued    = 0;
  int unsigned  ahb_served    = 0;
  logic [31:0]  ahb_read_data = '0;
  bit           ahb_read_error = 1'b0;
  event         ahb_address_phase;

  logic [31:0]  ahb_result_data;
  bit           ahb_result_error;
  int           ahb_result_waits;

  function automatic bit is_core_register(logic [31:0] address);
    return address[11:2] >= 10'h2 && address[11:2] <= 10'h9;
  endfunction

  function automatic bit starts_handshake(logic [31:0] address, logic [31:0] data);
    return address[11:2] inside {10'h2, 10'h3, 10'h4} || (address[11:2] == 10'h5 && data[0]);
  endfunction

  task automatic ahb_bus(input bit write, input logic [31:0] address, input logic [31:0] wdata);

    // Address phase
    #(HOLD_NS);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    @(posedge fabric_clk);
    while (!ahb_hreadyout) @(posedge fabric_clk);
    -> ahb_address_phase;

    // Data phase
    #(HOLD_NS);
    ahb_hsel   = 1'b0;
    ahb_haddr  = $urandom;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : $urandom;
    ahb_result_waits = 0;
    ahb_result_error = 1'b0;
    ahb_result_data  = '0;
    @(posedge fabric_clk);
    while (!ahb_hreadyout && !ahb_result_error) begin
      if (ahb_hresp) begin
        @(posedge fabric_clk);
        if (!ahb_hreadyout || !ahb_hresp)
          fail($sformatf("ERROR response to %08h is not two cycles", address));
        ahb_result_error = 1'b1;
      end else begin
        ahb_result_waits++;
        if (ahb_result_waits > 2000) fail($sformatf("AHB access to %08h never completes", address));
        @(posedge fabric_clk);
      end
    end
    if (!ahb_result_error && ahb_hresp) fail($sformatf("one-cycle ERROR response to %08h", address));
    if (!ahb_result_error) ahb_result_data = ahb_hrdata;
  endtask

  // A transfer type or select that must have no effect
  task automatic ahb_idle_cycle(input ahb_request_t request);
    #(HOLD_NS);
    ahb_hsel   = request.select;
    ahb_haddr  = request.address;
    ahb_htrans = request.trans;
    ahb_hwrite = 1'b1;
    @(posedge fabric_clk);
    #(HOLD_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = request.data;
    @(posedge fabric_clk);
  endtask

  initial forever begin
    ahb_request_t request;
    bit           quiet_bus;

    wait (ahb_requests.size() != 0);
    request   = ahb_requests.pop_front();
    quiet_bus = !handshake_open && cycle > last_core_reset_end + 1000;

    if (request.kind == AHB_IGNORED) begin
      ahb_idle_cycle(request);
    end else begin
      ahb_bus(request.kind == AHB_WRITE || (request.kind == AHB_ERROR && request.write),
              request.address, request.data);
      ahb_read_data  = ahb_result_data;
      ahb_read_error = ahb_result_error;

      case (request.kind)
        AHB_READ: begin
          handshake_open = 1'b0;
          if (ahb_result_error) fail($sformatf("read of %08h answered ERROR", request.address));
          if (!is_core_register(request.address) && quiet_bus && ahb_result_waits != 0)
            fail($sformatf("read of fabric register %08h took %0d wait states", request.address,
                           ahb_result_waits));
          if (request.check && ahb_result_data !== request.expected)
            fail($sformatf("register %08h read %08h, expected %08h", request.address, ahb_result_data,
                           request.expected));
        end
        AHB_WRITE: begin
          if (ahb_result_error)
            fail($sformatf("write of %08h to %08h answered ERROR", request.data, request.address));
          if (quiet_bus && ahb_result_waits != 0)
            fail($sformatf("write to %08h took %0d wait states", request.address, ahb_result_waits));
          handshake_open = starts_handshake(request.address, request.data);
        end
        AHB_PROBE: begin
          handshake_open = 1'b0;
        end
        default: begin
          handshake_open = 1'b0;
          if (!ahb_result_error)
            fail($sformatf("%s of %08h answered OKAY, expected ERROR", request.write ? "write" : "read",
                           request.address));
        end
      endcase
    end

    ahb_served++;
  end

  task automatic ahb_issue(input ahb_request_t request);
    ahb_requests.push_back(request);
    ahb_issued++;
    wait (ahb_served == ahb_issued);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    ahb_issue(ahb_request(AHB_READ, 1'b0, address, '0, '0, 1'b0));
    data = ahb_read_data;
  endtask

  task automatic ahb_probe(input logic [31:0] address, output logic [31:0] data, output bit error);
    ahb_issue(ahb_request(AHB_PROBE, 1'b0, address, '0, '0, 1'b0));
    data  = ahb_read_data;
    error = ahb_read_error;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    ahb_issue(ahb_request(AHB_WRITE, 1'b1, address, data, '0, 1'b0));
  endtask

  task automatic ahb_expect(input logic [31:0] address, input logic [31:0] expected);
    ahb_issue(ahb_request(AHB_READ, 1'b0, address, '0, expected, 1'b1));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [31:0] address);
    ahb_issue(ahb_request(AHB_ERROR, write, address, $urandom, '0, 1'b0));
  endtask

  task automatic ahb_ignored_write(input logic [31:0] address, input logic [31:0] data,
                                   input logic select, input logic [1:0] trans);
    ahb_request_t request;

    request        = ahb_request(AHB_IGNORED, 1'b1, address, data, '0, 1'b0);
    request.select = select;
    request.trans  = trans;
    ahb_issue(request);
  endtask

  // Data phases that are not transfers answer OKAY at once
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n && !fabric_in_reset) begin
      fabric_in_reset   = 1'b1;
      fabric_fall_cycle = fabric_cycle;
    end
    if (fabric_rst_n && fabric_in_reset) fabric_in_reset = 1'b0;

    if (fabric_in_reset) begin
      data_phase = 1'b0;
      if (fabric_cycle >= fabric_fall_cycle + 4 && (!ahb_hreadyout || ahb_hresp))
        fail("AHB not OKAY and ready during fabric reset");
    end else begin
      if (!data_phase && (!ahb_hreadyout || ahb_hresp))
        fail("AHB wait or ERROR in an idle data phase");
      if (ahb_hreadyout) data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic send_word(logic [255:0] word, int gap = 0);
    send_queue.push_back(word);
    gap_queue.push_back(gap);
    next_seq = word[23:0] + 24'd1;
  endtask

  task automatic send_shape(shape_t shape, int gap = 0);
    send_word(encode(next_seq, shape), gap);
  endtask

  task automatic send_tile(int tile, int gap = 0);
    send_shape(tile_shape(tile, random_attr()), gap);
  endtask

  task automatic send_rect(int x0, int y0, int x1, int y1, int gap = 0);
    send_shape(rect_shape(x0, y0, x1, y1, random_attr()), gap);
  endtask

  task automatic send_frame_end(int gap = 0);
    send_word(frame_end_word(next_seq), gap);
  endtask

  // Covers a 2x2 window of local tiles in every slice
  task automatic send_window(int window_x, int window_y, int gap = 0);
    send_rect(8 * window_x, 4 * window_y, 8 * window_x + 7, 4 * window_y + 3, gap);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || prim_valid) @(posedge core_clk);
  endtask

  task automatic wait_sent_or(int limit);
    for (int i = 0; i < limit && (send_queue.size() > 0 || prim_valid); i++) @(posedge core_clk);
  endtask

  task automatic wait_drained(int quiet = 64);
    wait_sent();
    while (outstanding > 0 || frames_out < frames_in || open_tile >= 0) @(posedge core_clk);
    core_cycles(quiet);
  endtask

  // Bounded waits, for runs that look for a hang
  task automatic wait_binned_within(int limit, string what);
    logic [31:0] status;
    int unsigned start;

    start = cycle;
    do begin
      if (send_queue.size() > 0 || prim_valid) begin
        @(posedge core_clk);
        status = '0;
      end else begin
        core_cycles(20);
        ahb_read(REG_STATUS, status);
      end
      if (cycle - start > limit)
        fail($sformatf("%s: not idle after %0d cycles, %0d words queued, prim_ready %0d", what, limit,
                       send_queue.size(), prim_ready));
    end while (!status[1]);
  endtask

  task automatic wait_drained_within(int limit, string what);
    int unsigned start;

    start = cycle;
    while (send_queue.size() > 0 || prim_valid || outstanding > 0 || frames_out < frames_in || open_tile >= 0) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d references still inside after %0d cycles, %0d words queued, prim_ready %0d",
                       what, outstanding, limit, send_queue.size(), prim_ready));
    end
    core_cycles(40);
  endtask

  // Covers no tile, so it is finished when accepted
  function automatic shape_t empty_shape();
    shape_t shape;

    shape = rect_shape(0, 0, 0, 0, random_attr());
    shape.xmin = 2600 + $urandom_range(100, 0);
    shape.xmax = shape.xmin + $urandom_range(300, 0);
    return shape;
  endfunction

  // Forward jumps of at most 2^22 through empty words, then the sticky error is cleared
  task automatic skip_to(logic [23:0] target);
    wait_drained(20);
    while (24'(target - next_seq) > 24'h400000) begin
      next_seq = next_seq + 24'h400000;
      send_shape(empty_shape());
      wait_sent();
      core_cycles(40);
    end
    next_seq = target - 24'd1;
    send_shape(empty_shape());
    wait_binned();
    ahb_write(REG_STATUS, 32'h1);
    seq_error = 1'b0;
    ahb_expect(REG_STATUS, 32'h2);
  endtask

  // A status snapshot may be 16 cycles old, so polling starts 20 cycles after the last word
  task automatic wait_binned();
    logic [31:0] status;
    int          polls;

    wait_sent();
    core_cycles(20);
    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (polls > 4000) fail("STATUS never shows idle");
    end while (!status[1]);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(int length);
    #(core_period * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b0;
    core_cycles(length);
    #(core_period * $urandom_range(90, 10) / 100.0);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!prim_ready) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  // The read waits for the handshake, after which every slice holds the value
  task automatic set_cap(int value);
    ahb_write(REG_CAP, value);
    ahb_expect(REG_CAP, value == 0 ? 1 : value);
    cap_low  = value == 0 ? 1 : value;
    cap_high = cap_low;
  endtask

  task automatic set_watermark(int value);
    ahb_write(REG_WATERMARK, value);
    ahb_expect(REG_WATERMARK, value == 0 ? 1 : value);
    watermark_now = value == 0 ? 1 : value;
  endtask

  task automatic set_span(int value);
    ahb_write(REG_RELEASE_SPAN, value);
    ahb_expect(REG_RELEASE_SPAN, value == 0 ? 1 : value);
    span_now = value == 0 ? 1 : value;
  endtask

  task automatic check_status();
    logic [31:0] expected;

    expected = {30'd0, outstanding == 0 && frames_out == frames_in, seq_error};
    ahb_expect(REG_STATUS, expected);
    ahb_expect(REG_SEQ_EXPECTED, {8'd0, seq_at_error});
    ahb_expect(REG_PRIM_COUNT, words_in);
    ahb_expect(REG_BEAT_COUNT, beats_out);
    ahb_expect(REG_FRAME_COUNT, frames_done);
  endtask

  // ===========================================================================
  // Power-up
  // ===========================================================================

  // Both resets overlap by fabric_length fabric cycles inside a core reset of core_length cycles
  task automatic power_up(int core_length = 24, int fabric_length = 0);
    release_armed = 1'b0;
    reload_check  = 1'b0;
    if (send_queue.size() > 0 || prim_valid) fail("power-up with words still queued");
    if (fabric_length == 0) begin
      core_rst_n   = 1'b0;
      fabric_rst_n = 1'b0;
      core_cycles(core_length);
      @(posedge fabric_clk);
      #(HOLD_NS);
      fabric_rst_n = 1'b1;
      core_rst_n   = 1'b1;
    end else begin
      #(core_period * $urandom_range(90, 10) / 100.0);
      core_rst_n = 1'b0;
      core_cycles((core_length - 2 * fabric_length) / 2);
      @(posedge fabric_clk);
      #(HOLD_NS);
      fabric_rst_n = 1'b0;
      fabric_cycles(fabric_length);
      #(HOLD_NS);
      fabric_rst_n = 1'b1;
      core_cycles((core_length - 2 * fabric_length) / 2);
      #(core_period * $urandom_range(90, 10) / 100.0);
      core_rst_n = 1'b1;
    end

    // Sequence numbers start at 0, and nothing is referenced
    model_clear();
    newest        = 24'hFFFFFF;
    seq_expected  = '0;
    next_seq      = '0;
    cap_low       = 256;
    cap_high      = 256;
    watermark_now = 16;
    span_now      = 24'h100000;
    handshake_open = 1'b0;
    release_last  = '0;
    release_armed = 1'b1;
    reload_check  = 1'b1;

    // The first cycle after each reset alone is tested by the reset runs
    fabric_cycles(8);

    // Before initialization
    ahb_expect_error(1'b0, REG_CAP);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_INIT, 32'h0);
    ahb_expect_error(1'b1, REG_CAP);
    ahb_expect_error(1'b0, REG_PRIM_COUNT);

    wait_init();
    if (prim_ready === 1'b0) begin
      core_cycles(40);
      if (!prim_ready) fail("prim_ready low after INIT reads 1");
    end

    // Reset values
    ahb_expect(REG_CAP, 32'h100);
    ahb_expect(REG_WATERMARK, 32'h10);
    ahb_expect(REG_RELEASE_SPAN, 32'h100000);
    ahb_expect(REG_STATUS, 32'h2);
    ahb_expect(REG_SEQ_EXPECTED, 32'h0);
    ahb_expect(REG_PRIM_COUNT, 32'h0);
    ahb_expect(REG_BEAT_COUNT, 32'h0);
    ahb_expect(REG_FRAME_COUNT, 32'h0);

    // Decode
    ahb_expect(32'hABCD_E000, ID_VALUE);
    ahb_expect_error(1'b0, 32'h28);
    ahb_expect_error(1'b1, 32'h2C);
    ahb_expect_error(1'b0, 32'hFFC);
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic run_workload();
    int          count;
    int          cursor_x;
    int          cursor_y;
    int          references;
    int unsigned window_start;
    int unsigned window_words;
    int          window;

    set_cap(8);
    ready_percent = 100;
    gap_percent   = 0;
    count         = 4600;
    window        = 4000;

    // Small triangles along a sweeping cursor
    cursor_x   = 0;
    cursor_y   = 16;
    references = 0;
    for (int i = 0; i < count; i++) begin
      shape_t shape;
      int     tiles;

      do begin
        shape = small_triangle(cursor_x + $urandom_range(40, 0) - 20, cursor_y + $urandom_range(40, 0) - 20,
                               $urandom_range(12, 4));
        tiles = reference_count(shape);
      end while (tiles > 3 || (tiles == 3 && references > 2 * i));
      references += tiles;
      send_shape(shape);
      cursor_x += 3;
      if (cursor_x >= 2560) begin
        cursor_x = 0;
        cursor_y = (cursor_y + 72) % 1600;
      end
    end
    note($sformatf("workload: %0d words, %0d references", count, references));

    // Sustained window after the pipeline fills
    wait (words_total > 300);
    window_start = cycle;
    window_words = words_total;
    core_cycles(window);
    window_words = words_total - window_words;
    $display("FIGURE prim_rate_pct %0.1f", 100.0 * window_words / window);

    send_frame_end();
    wait_drained();
  endtask

  // ===========================================================================
  // Run: append_burst
  // ===========================================================================

  task automatic run_append_burst();
    int unsigned first;
    int unsigned counted;

    set_cap(1023);
    ready_percent = 100;
    for (int i = 0; i < 600; i++) send_window(i % 4, (i / 4) % 4);

    // Window starts 64 cycles after the first word
    wait (words_total > 0);
    core_cycles(64);
    counted = words_total;
    core_cycles(512);
    counted = words_total - counted;
    $display("FIGURE append_rate_pct %0.1f", 100.0 * counted * 4 / (512 * LANES));

    send_frame_end();
    wait_drained();
  endtask

  // ===========================================================================
  // Run: frame_drain
  // ===========================================================================

  // Beats per 100 cycles from the first beat of a frame-end drain to its end-of-frame beat
  task automatic drain_rate(output real rate);
    int unsigned first_beat;
    int unsigned start;
    int unsigned frames_before;

    gap_percent   = 0;
    start         = beats_out;
    frames_before = frames_done;
    send_frame_end();
    wait (beats_out > start);
    first_beat = cycle;
    wait (frames_done > frames_before);
    rate = 100.0 * (beats_out - start) / (cycle - first_beat + 1);
  endtask

  task automatic run_frame_drain();
    real short_rate;
    real chain_rate;

    set_cap(1023);
    ready_percent = 100;
    gap_percent   = 10;

    // Bins of 4 and 8 references in every slice
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int w = 0; w < 40; w++) send_window(w % 10, w / 10);
    end
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int w = 0; w < 8; w++) send_window(w % 10, w / 10);
    end
    wait_binned();
    if (beats_out != 0) fail("beats before the frame end with CAP 1023");
    drain_rate(short_rate);
    wait_drained();

    // Chains of two chunks, all in lane 0 of slice 0, so that the slice alone sets the pace. An
    // odd count of bins puts each chain's tail and the next chain's head in the same link SRAM,
    // where the splice of one chain meets the walk of the next.
    gap_percent = 10;
    for (int repeat_index = 0; repeat_index < 16; repeat_index++) begin
      for (int b = 0; b < 95; b++) send_tile(lane_tile(0, 0, b));
    end
    wait_binned();
    drain_rate(chain_rate);
    wait_drained();

    note($sformatf("frame_drain: %0.1f beats per 100 cycles with one-chunk bins, %0.1f with two-chunk chains",
                   short_rate, chain_rate));
    $display("FIGURE flush_rate_pct %0.1f", short_rate < chain_rate ? short_rate : chain_rate);
    if (short_rate < 95.0 || chain_rate < 95.0) fail("frame-end drain below 95 beats per 100 cycles");
  endtask

  // ===========================================================================
  // Run: cap_latency
  // ===========================================================================

  task automatic run_cap_latency();
    int worst;
    int worst_raw;
    int column_low  [4];
    int column_high [4];

    set_cap(4);
    ready_percent = 100;
    worst     = -1000;
    worst_raw = 0;
    for (int column = 0; column < 4; column++) begin
      column_low[column]  = 1000;
      column_high[column] = 0;
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        int          tile;
        int          column;
        int unsigned accepted;
        int unsigned words_before;
        logic [3:0]  generation;
        int          raw;

        tile   = slice_tile(slice);
        column = tile_x(tile) % 4;
        for (int i = 0; i < 3; i++) send_tile(tile, 2);
        wait_sent();
        core_cycles(60);

        // Word that brings the bin to CAP
        generation = tile_gen[tile];
        words_before = words_total;
        send_tile(tile);
        wait (words_total != words_before);
        accepted = cycle;
        while (tile_gen[tile] == generation) begin
          @(posedge core_clk);
          if (cycle - accepted > 300) fail($sformatf("tile %0d did not flush at its cap", tile));
        end

        raw = int'(gen_start_cycle[tile] - accepted);
        if (raw < column_low[column]) column_low[column] = raw;
        if (raw > column_high[column]) column_high[column] = raw;
        if (raw > worst_raw) worst_raw = raw;
        if (raw - FRONT_DEPTH[column] > worst) worst = raw - FRONT_DEPTH[column];
        wait_drained(40);
      end
    end

    // Accept to first beat by column
    for (int column = 0; column < 4; column++) begin
      note($sformatf("cap_latency: column %0d accept to first beat %0d to %0d cycles, FRONT_DEPTH %0d",
                     column, column_low[column], column_high[column], FRONT_DEPTH[column]));
    end
    $display("FIGURE flush_accept_to_beat_cycles %0d", worst_raw);
    $display("FIGURE flush_latency_cycles %0d", worst);
    send_frame_end();
    wait_drained();
  endtask

  // ===========================================================================
  // Run: bypass_distance
  // ===========================================================================

  task automatic bypass_patterns(int tile);
    int second;
    int third;

    second = lane_partner(tile, 1);
    third  = lane_partner(tile, 2);

    // Distance 1, 2 and 3
    repeat (14) send_tile(tile);
    repeat (10) begin
      send_tile(tile);
      send_tile(second);
    end
    repeat (10) begin
      send_tile(tile);
      send_tile(second);
      send_tile(third);
    end

    // Same distances with bubbles
    for (int gap = 0; gap < 5; gap++) begin
      repeat (4) send_tile(tile, gap);
      repeat (3) begin
        send_tile(tile, gap);
        send_tile(second, gap);
      end
    end

    // Random mix over the three rows and a window
    repeat (60) begin
      case ($urandom_range(4, 0))
        0, 1: send_tile(tile);
        2: send_tile(second);
        3: send_tile(third);
        default: send_window(tile_x(tile) / 8, tile_y(tile) / 4);
      endcase
    end
  endtask

  task automatic run_bypass_distance();
    int tile;

    ready_percent = 100;
    for (int pass = 0; pass < 2; pass++) begin
      set_cap(pass == 0 ? 5 : 12);

      for (int slice = 0; slice < SLICES; slice += 3) begin
        bypass_patterns(slice_tile(slice));
      end
      send_frame_end();
      wait_drained(20);

      // Stalls from a blocked east port and fresh chunks
      ready_percent = 0;
      tile = slice_tile(6);
      for (int i = 0; i < 120; i++) begin
        if (i % 3 == 0) send_window($urandom_range(9, 0), $urandom_range(11, 0));
        else send_tile(i % 2 ? tile : lane_partner(tile, 1));
      end
      core_cycles(300);
      ready_percent = 30;
      core_cycles(200);
      ready_percent = 100;
      send_frame_end();
      wait_drained(20);
    end
  endtask

  // ===========================================================================
  // Run: watermark
  // ===========================================================================

  task automatic run_watermark();
    max_cycles = 100000;
    victim_rule();
    set_cap(1023);
    ready_percent = 100;

    // 24 bins a slice at 8 references, then allocations below the watermark
    set_watermark(480);
    early_ok       = 1'b1;
    early_smallest = 0;
    early_gens     = 0;
    for (int i = 0; i < 12; i++) send_rect(0, 0, 15, 11);
    wait_binned();
    if (early_gens == 0) fail("no watermark flush with storage at the watermark");
    if (early_smallest < 8)
      fail($sformatf("watermark emitted a generation of %0d references", early_smallest));
    note($sformatf("watermark: %0d early generations, %0d references", early_gens, early_refs));
    send_frame_end();
    wait_drained();

    // Recovery with the normal watermark
    early_ok = 1'b0;
    set_watermark(16);
    for (int i = 0; i < 300; i++) send_tile(slice_tile(i % 8));
    for (int i = 0; i < 40; i++) send_window(i % 10, (i / 10) % 12);
    send_frame_end();
    wait_drained();

    // Every lane allocating near an empty free list
    set_watermark(1);
    early_ok = 1'b1;
    send_rect(0, 0, 79, 49);
    for (int i = 0; i < 8; i++) send_rect(8, 8, 23, 15);
    for (int i = 0; i < 8; i++) send_rect(40, 24, 55, 31);
    wait_binned();
    send_frame_end();
    wait_drained();

    // Free list exhausted behind a blocked east port
    ready_percent = 0;
    send_rect(0, 0, 79, 49);
    for (int i = 0; i < 16; i++) send_rect(0, 0, 79, 15);
    wait_sent_or(3000);
    core_cycles(1500);
    note($sformatf("watermark: prim_ready %0d with the free list exhausted", prim_ready));
    ready_percent = 100;
    wait_binned();
    send_frame_end();
    wait_drained();

    early_ok = 1'b0;
    set_watermark(16);
    for (int i = 0; i < 64; i++) send_window(i % 10, (i / 10) % 12);
    send_frame_end();
    wait_drained();

    low_watermark_cases();
  endtask

  // ===========================================================================
  // Run: frame_order
  // ===========================================================================

  task automatic run_frame_order();
    set_cap(1);
    gap_percent = 10;

    for (int frame = 0; frame < 6; frame++) begin
      int heavy;
      int light;

      heavy = frame % 2 ? 0 : 7;
      light = frame % 2 ? 7 : 0;
      ready_percent = 40;
      for (int i = 0; i < 160; i++) begin
        if (i % 40 == 0) send_tile(slice_tile(light));
        else if (i % 9 == 0) send_shape(small_triangle($urandom_range(2559, 0), $urandom_range(1599, 0), 30));
        else send_tile(slice_tile(heavy));
      end
      send_frame_end();
      if (frame == 3) send_frame_end();
    end
    core_cycles(400);
    ready_percent = 100;
    send_frame_end();
    wait_drained();
  endtask

  // ===========================================================================
  // Run: release_fold
  // ===========================================================================

  task automatic run_release_fold();
    int held;
    int held_late;

    release_order_cases();
    release_flight_fold();
    release_flight_sweep();

    set_cap(2);
    ready_percent = 100;
    skip_to(24'hFFEC00);

    held      = tile_id(4 * $urandom_range(19, 0) + 3, 48);
    held_late = tile_id(4 * $urandom_range(19, 0) + 1, 49);
    send_tile(held);
    for (int i = 0; i < 5000; i++) begin
      int tile;

      if (i == 2000) send_tile(held_late);
      do tile = $urandom_range(TILE_COUNT - 1, 0);
      while (tile == held || tile == held_late);
      send_tile(tile);
      send_tile(tile, i % 7 == 0 ? 3 : 0);
      if (i % 500 == 0) send_window($urandom_range(9, 0), $urandom_range(11, 0));
      i++;
    end
    wait_binned();
    note($sformatf("release_fold: oldest needed age %0d", release_worst_age));
    if (release_worst_age < 4096) fail("held reference did not stay for 4096 words");

    send_frame_end();
    wait_drained(80);

    // Slice 1 reaches a long walk after the other slices
    set_cap(1);
    ready_percent = 0;
    for (int i = 0; i < 48; i++) send_tile(slice_tile(1));
    send_shape(corner_shape());
    for (int i = 0; i < 200; i++) begin
      int tile;

      do tile = $urandom_range(TILE_COUNT - 1, 0);
      while (tile_slice(tile) == 1);
      send_tile(tile);
    end
    core_cycles(400);
    ready_percent = 100;
    send_frame_end();
    wait_drained(80);
  endtask

  // Full-screen box whose edges leave only tile (77, 48) covered
  function automatic shape_t corner_shape();
    shape_t shape;

    shape.attr = random_attr();
    shape.xmin = 0;
    shape.xmax = 2559;
    shape.ymin = 0;
    shape.ymax = 1567;
    shape.a    = '{1, -1, 0};
    shape.b    = '{0, 0, 1};
    shape.c    = '{-2464, 2495, -1536};
    return shape;
  endfunction

  // ===========================================================================
  // Run: release_span
  // ===========================================================================

  task automatic run_release_span();
    set_cap(1023);
    set_span(600);
    ready_percent = 100;
    early_ok      = 1'b1;
    span_check    = 1'b1;

    for (int i = 0; i < 5000; i++) begin
      send_tile($urandom_range(TILE_COUNT - 1, 0), i % 11 == 0 ? 1 : 0);
      if (i % 250 == 0) send_shape(small_triangle($urandom_range(2559, 0), $urandom_range(1599, 0), 40));
    end
    wait_binned();
    if (release_worst_age >= span_now + 1024)
      fail($sformatf("a reference stayed %0d words with RELEASE_SPAN %0d", release_worst_age, span_now));
    note($sformatf("release_span: oldest needed age %0d", release_worst_age));

    send_frame_end();
    wait_drained();

    span_sweep();
  endtask

  // A reference in the last bin of lane 0 of slice 1 holds the report back and starts the
  // walk. A second one, by default to the first bin of lane 1, arrives after the walk has passed
  // that bin.
  task automatic late_reference(int span, int offset, int late_tile = tile_id(5, 0), int first_tile = tile_id(73, 48));
    logic [23:0] first;
    logic [23:0] late;

    set_span(span);
    release_worst_age = 0;

    // Words whose acceptance allows the next walk
    // The first walk needs word 0 and a word more than RELEASE_SPAN past the first number of its
    // epoch. A walk after the report has caught up needs one past the late reference's epoch.
    first = next_seq;
    late  = first + 24'(offset);
    spacing_check       = tile_slice(late_tile) == tile_slice(first_tile) && tile_lane(late_tile) == tile_lane(first_tile);
    spacing_first_seq   = first;
    spacing_late_seq    = late;
    spacing_lag_seq     = {first[23:8], 8'h00} + 24'(span) + 24'd1;
    spacing_epoch_seq   = {late[23:8], 8'h00} + 24'(span) + 24'd1;
    spacing_lag_cycle   = 0;
    spacing_epoch_cycle = 0;
    spacing_first_left  = 0;
    spacing_late_left   = 0;
    if (24'(spacing_lag_seq - first) >= HALF_RANGE) spacing_lag_seq = first;

    send_tile(first_tile);
    repeat (offset - 1) send_shape(empty_shape());
    send_tile(late_tile);
    repeat (span + SPAN_MARGIN + 64) send_shape(empty_shape());

    // Bounded wait, because a full primitive buffer sends no word until the late reference has left
    while (send_queue.size() > 0 || prim_valid) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > span + SPAN_MARGIN)
        fail($sformatf("hang: no transfer for %0d cycles, seq %06h inside, release_seq %06h, newest %06h, %s",
                       cycle - progress_cycle, late, release_seq, newest,
                       $sformatf("RELEASE_SPAN %0d, primitive buffer %0d entries", span, buffer_entries)));
    end
    core_cycles(40);

    if (outstanding != 0)
      fail($sformatf("seq %06h still inside at newest %06h, RELEASE_SPAN %0d, release_seq %06h", late, newest,
                     span, release_seq));
    if (release_worst_age > span + SPAN_MARGIN)
      fail($sformatf("a reference stayed %0d words with RELEASE_SPAN %0d", release_worst_age, span));
    if (release_seq != newest + 24'd1)
      fail($sformatf("release_seq %06h after seq %06h left, expected %06h", release_seq, late, newest + 24'd1));
    note($sformatf("release_span: RELEASE_SPAN %0d, late reference %0d words on, oldest needed age %0d",
                   span, offset, release_worst_age));

    // Walk spacing
    // A walk emits its lane's bins in ascending order, so a late reference below word 0's bin that
    // leaves after word 0 was emitted by a later walk. That walk starts either min(RELEASE_SPAN + 1,
    // 2,047) cycles after the first one, while the report lags throughout, or, once the report has
    // caught up, when a word passes the late reference's epoch by more than RELEASE_SPAN.
    if (spacing_check) begin
      int unsigned walk_gap;
      int unsigned earliest;

      spacing_check = 1'b0;
      walk_gap = span < 2047 ? span + 1 : 2047;
      if (spacing_late_left < spacing_first_left)
        fail($sformatf("seq %06h left before seq %06h, so the first walk took it and the spacing went unchecked",
                       late, first));

      earliest = spacing_lag_cycle + walk_gap;
      if (spacing_epoch_cycle < earliest) earliest = spacing_epoch_cycle;
      if (spacing_late_left <= earliest)
        fail($sformatf("seq %06h left %0d cycles after seq %06h, before a second walk may start %s", late,
                       int'(spacing_late_left - spacing_lag_cycle), spacing_lag_seq,
                       $sformatf("with RELEASE_SPAN %0d (after %0d cycles, or after seq %06h at %0d cycles)", span,
                                 walk_gap, spacing_epoch_seq, int'(spacing_epoch_cycle - spacing_lag_cycle))));
      else
        note($sformatf("release_span: seq %06h left %0d cycles after seq %06h, %0d after the earliest allowed",
                       late, int'(spacing_late_left - spacing_lag_cycle), spacing_lag_seq,
                       int'(spacing_late_left - earliest)));
    end
  endtask

  task automatic align_epoch();
    while (next_seq[7:0] != 8'h00) send_shape(empty_shape());
    wait_sent();
    core_cycles(40);
  endtask

  // The first reference opens an epoch, and the late one in the same epoch is reported by that
  // epoch's first number, which holds release_seq there. The bench then stops at the end of the
  // primitive buffer, so only a walk that re-arms without new words lets it go on.
  task automatic late_reference_buffer(int span, int entries);
    int unsigned full_before;

    align_epoch();
    buffer_entries = entries;
    full_before    = buffer_full_cycles;
    late_reference(span, span + 10);
    buffer_entries = 0;

    if (buffer_full_cycles == full_before)
      fail($sformatf("primitive buffer of %0d entries never filled, RELEASE_SPAN %0d", entries, span));
    note($sformatf("release_span: primitive buffer of %0d entries held the bench for %0d cycles", entries,
                   buffer_full_cycles - full_before));
  endtask

  task automatic span_sweep();
    int spans [7] = '{1, 2, 40, 200, 255, 256, 600};
    int spacing_spans [2] = '{300, 400};

    max_cycles = 200000;
    set_watermark(1);
    late_reference(40, 61);
    late_reference(200, 221);
    foreach (spans[i]) begin
      late_reference(spans[i], spans[i] + 3);
      late_reference(spans[i], spans[i] + 90);
      late_reference(spans[i], spans[i] + 400);
    end

    // Late reference in the walking lane, appended just behind the first walk
    // RELEASE_SPAN lies above the 250 bins that the first walk takes in that lane, so a second
    // walk that follows it too closely sends the late reference before the spacing allows.
    foreach (spacing_spans[i]) begin
      align_epoch();
      late_reference(spacing_spans[i], spacing_spans[i] + 10, lane_tile(1, 0, 0));
    end

    // The same at RELEASE_SPAN 300 in every slice, from the tile at slice 1's (73, 48)
    for (int slice = 0; slice < 8; slice++) begin
      int first_tile;

      if (slice == 1) continue;
      first_tile = tile_id(72 + slice % 4, 48 + slice / 4);
      align_epoch();
      late_reference(300, 310, lane_tile(slice, tile_lane(first_tile), 0), first_tile);
    end

    // Primitive buffer full behind the walk
    late_reference_buffer(100, 200);
    late_reference_buffer(200, 300);
    late_reference_buffer(200, 400);
    set_watermark(16);
  endtask

  // ===========================================================================
  // Release order, part of release_fold
  // ===========================================================================

  task automatic release_order_cases();
    int          tile;
    logic [23:0] held;

    ready_percent = 100;

    // Everything up to 299 retires, then 300 stays in its bin
    set_cap(1);
    for (int i = 0; i < 300; i++) send_tile(slice_tile(i % 8));
    wait_drained(40);
    if (release_seq != 24'd300) fail($sformatf("release_seq %06h with nothing needed after 299", release_seq));
    set_cap(8);
    tile = slice_tile(5);
    held = next_seq;
    send_tile(tile);
    wait_binned();
    core_cycles(40);
    if (release_seq != held)
      fail($sformatf("release_seq %06h with %06h the only live reference", release_seq, held));

    send_frame_end();
    wait_drained(40);

    // One live word at a random place in its epoch, after everything older retired
    for (int round = 0; round < 12; round++) begin
      set_cap(1);
      repeat ($urandom_range(700, 20)) begin
        if ($urandom_range(3, 0) == 0) send_shape(empty_shape());
        else send_tile($urandom_range(TILE_COUNT - 1, 0));
      end
      wait_drained(40);
      set_cap(8);
      held = next_seq;
      send_tile(slice_tile(round % 8));
      repeat ($urandom_range(30, 0)) send_shape(empty_shape());
      wait_binned();
      core_cycles(40);
      if (release_seq != held)
        fail($sformatf("release_seq %06h with %06h the oldest live reference", release_seq, held));
      send_frame_end();
      wait_drained(40);
    end
  endtask

  // ===========================================================================
  // Beat held across a fold, part of release_fold
  // ===========================================================================

  // The beat leaves its slice but not the east port while 17 epochs of empty words pass,
  // so the ring folds the epoch of a reference that is still in flight
  task automatic release_flight_fold();
    logic [23:0] held;

    wait_drained(40);
    set_cap(1);
    ready_percent = 0;
    held = next_seq;
    send_tile(slice_tile($urandom_range(7, 0)));
    repeat (17 * 256) send_shape(empty_shape());
    wait_sent();
    core_cycles(40);
    if (outstanding != 1) fail($sformatf("%0d references held instead of 1", outstanding));
    if (release_seq != held)
      fail($sformatf("release_seq %06h with %06h held across a fold", release_seq, held));

    ready_percent = 100;
    wait_drained(40);
    if (release_seq != next_seq)
      fail($sformatf("release_seq %06h after the folded reference retired, expected %06h", release_seq,
                     next_seq));
  endtask

  // ===========================================================================
  // Flight entries across a fold, part of release_fold
  // ===========================================================================

  // Each round holds five four-reference beats a slice at the east port in one epoch, then
  // jumps the sequence 15 to 18 epochs so that the ring folds that epoch and one to three
  // more. The beats retire right after, so the flight entries and reference positions meet
  // folds of every ring slot, and a retire filed under the wrong side leaves the report stuck.
  task automatic release_flight_sweep();
    logic [15:0] epoch;

    wait_drained(40);
    set_cap(4);
    epoch = next_seq[23:8] + 16'd1;
    for (int round = 0; round < 16; round++) begin
      int tiles [SLICES][5];

      // Empty ring, based on the epoch of the first word
      while (epoch[3:0] != 4'(7 * round)) epoch++;
      ready_percent = 0;
      next_seq = {epoch, 8'd0};
      send_shape(empty_shape());

      for (int slice = 0; slice < SLICES; slice++) begin
        for (int beat = 0; beat < 5; beat++) tiles[slice][beat] = lane_tile(slice, beat % 2, 8 * round + beat);
      end
      for (int beat = 0; beat < 5; beat++) begin
        repeat (4) begin
          for (int slice = 0; slice < SLICES; slice++) send_tile(tiles[slice][beat]);
        end
      end
      wait_sent();
      core_cycles(40);

      // Fold
      epoch    = epoch + 16'd15 + 16'(round % 4);
      next_seq = {epoch, 8'd0};
      send_shape(empty_shape());
      wait_sent();
      core_cycles(20);
      if (outstanding != 4 * 5 * SLICES)
        fail($sformatf("%0d references held before the fold, expected %0d", outstanding, 4 * 5 * SLICES));

      ready_percent = 100;
      wait_drained(40);
      if (release_seq != next_seq)
        fail($sformatf("release_seq %06h after beats retired across a fold of epoch %04h, expected %06h",
                       release_seq, epoch - 16'd15 - 16'(round % 4), next_seq));
      epoch++;
    end

    // Jumps leave the sticky sequence error set
    ahb_write(REG_STATUS, 32'h1);
    seq_error = 1'b0;
    ahb_expect(REG_STATUS, 32'h2);
  endtask

  // ===========================================================================
  // Full primitive buffer and power-up, part of core_reset
  // ===========================================================================

  task automatic release_reset_cases();
    int          tiles [64];
    int unsigned words_before;
    int unsigned start;

    ready_percent = 100;
    for (int i = 0; i < 64; i++) tiles[i] = slice_tile(i % 8);

    // Numbers below 1000 retire, then 1000 to 5095 fill the primitive buffer
    buffer_entries = 4096;
    repeat (1000) send_shape(empty_shape());
    wait_binned();
    set_cap(1023);
    for (int i = 0; i < 4200; i++) send_tile(tiles[i % 64]);
    start = cycle;
    do begin
      words_before = words_total;
      core_cycles(300);
      if (cycle - start > 20000) fail("primitive buffer never filled");
    end while (words_total != words_before || buffer_full_cycles == 0);
    if (release_seq != 24'd1000) fail($sformatf("release_seq %06h with seq 1000 live", release_seq));
    if (words_total != 5096) fail($sformatf("primitive buffer full after %0d words", words_total));
    note($sformatf("core_reset: buffer full at seq %06h, release_seq %06h", newest, release_seq));

    // Core reset alone frees the whole buffer
    core_reset(20);
    start = cycle;
    while (words_total == words_before) begin
      @(posedge core_clk);
      if (cycle - start > 1000)
        fail($sformatf("no word accepted %0d cycles after core reset, release_seq %06h, next seq %06h",
                       cycle - start, release_seq, seq_expected));
    end
    note($sformatf("core_reset: first word %0d cycles after core reset", cycle - start));
    send_frame_end();
    wait_drained();
    check_status();

    // Traffic held to the buffer with the east port throttled
    set_cap(4);
    ready_percent = 30;
    for (int i = 0; i < 5000; i++) send_tile(tiles[i % 64]);
    wait_sent();
    ready_percent = 100;
    send_frame_end();
    wait_drained();
    check_status();

    // Both resets with the shortest overlap, the sequence starts again at 0
    buffer_entries = 0;
    power_up(40, 8);
    for (int i = 0; i < 200; i++) send_tile(tiles[i % 64]);
    send_frame_end();
    wait_drained();
    ahb_expect(REG_SEQ_EXPECTED, 32'h0);
    check_status();
  endtask

  // ===========================================================================
  // Low watermark, part of watermark
  // ===========================================================================

  // Bins of 9 references hold two chunks each, so a full-screen sweep of fresh bins meets the
  // watermark with both lanes allocating in every cycle
  task automatic low_storage_sweep(int watermark, int hold_x, int stall);
    set_cap(1023);
    set_watermark(watermark);
    early_ok = 1'b1;

    ready_percent = stall ? 0 : 100;
    repeat (9) send_rect(0, 0, hold_x, 23);
    for (int pass = 0; pass < 3; pass++) send_rect(0, 0, 79, 49);
    if (stall) begin
      wait_sent_or(4000);
      core_cycles(stall);
      note($sformatf("watermark: WATERMARK %0d, prim_ready %0d after %0d stalled cycles", watermark,
                     prim_ready, stall));
      ready_percent = 100;
    end
    wait_binned_within(6000, $sformatf("WATERMARK %0d, storage exhausted", watermark));
    send_frame_end();
    wait_drained_within(12000, $sformatf("WATERMARK %0d, frame-end drain", watermark));
  endtask

  // Every slice is left with spare free chunks at rest and WATERMARK 1. One word then allocates
  // in both lanes, the allocator refills lane 0 first, and lane 1 allocates on its own.
  task automatic low_storage_corner(int spare);
    int pairs;
    int singles;

    set_cap(1023);
    set_watermark(1);
    early_ok      = 1'b1;
    ready_percent = 100;

    // 480 bins of one chunk, then bins of nine references take a second chunk
    pairs   = spare > 5 ? 32 - spare : 27;
    singles = spare < 5 ? 5 - spare : 0;
    send_rect(0, 0, 79, 47);
    repeat (8) begin
      send_rect(0, 0, 35, 3);
      send_rect(0, 4, 4 * (pairs - 18) - 1, 5);
    end
    for (int i = 0; i < singles; i++) send_rect(8 + 8 * i, 48, 11 + 8 * i, 49);
    wait_binned();
    core_cycles(40);

    // Fresh bins of row 24, a pair and then lane 1 alone
    send_rect(0, 48, 7, 49);
    for (int x = 3; x < 20; x += 2) send_rect(4 * x, 48, 4 * x + 3, 49);
    wait_binned_within(3000, $sformatf("%0d spare chunks, WATERMARK 1", spare));
    send_frame_end();
    wait_drained_within(8000, $sformatf("%0d spare chunks, frame-end drain", spare));
  endtask

  // Every lane of every slice appends to the bins named by index
  task automatic send_lane_bins(int index);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) send_tile(lane_tile(slice, lane, index));
    end
  endtask

  task automatic expect_held(int index, int references, string when);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int tile;

        tile = lane_tile(slice, lane, index);
        if (tile_queue[tile].size() != references)
          fail($sformatf("WATERMARK 511, %s: bin %0d of slice %0d lane %0d holds %0d references, expected %0d",
                         when, index, slice, lane, tile_queue[tile].size(), references));
      end
    end
  endtask

  // WATERMARK 511 puts every allocation under the watermark, so the victim of each one is known
  task automatic victim_rule();
    set_cap(1023);
    set_watermark(511);
    early_ok      = 1'b1;
    ready_percent = 100;

    // The ninth append emits the first eight and clears the largest-bin register
    repeat (9) send_lane_bins(0);
    wait_binned();
    expect_held(0, 1, "nine appends");

    // An empty register inserts no victim slot
    send_lane_bins(1);
    wait_binned();
    expect_held(0, 1, "fresh bin after a whole-chunk emit");
    expect_held(1, 1, "fresh bin after a whole-chunk emit");

    // The register now names bin 1, which is the victim of the next fresh bin
    send_lane_bins(2);
    wait_binned();
    expect_held(0, 1, "second fresh bin");
    expect_held(1, 0, "second fresh bin");
    expect_held(2, 1, "second fresh bin");

    send_frame_end();
    wait_drained();
  endtask

  task automatic low_watermark_cases();
    for (int spare = 4; spare <= 8; spare++) low_storage_corner(spare);
    low_storage_sweep(1, 31, 0);
    low_storage_sweep(2, 47, 2000);
    note($sformatf("watermark: %0d early generations", early_gens));
    early_ok = 1'b0;
    set_watermark(16);
    for (int i = 0; i < 64; i++) send_window(i % 10, (i / 10) % 12);
    send_frame_end();
    wait_drained();
  endtask

  // ===========================================================================
  // Run: core_reset
  // ===========================================================================

  task automatic core_reset_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if (i % 50 == 49) send_rect(0, 0, 79, 49);
      else if (i % 4 == 0) send_window($urandom_range(9, 0), $urandom_range(11, 0));
      else send_tile($urandom_range(TILE_COUNT - 1, 0));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;

    release_reset_cases();

    set_cap(4);
    set_watermark(32);
    set_span(24'h4000);
    skip_to(24'h800100);

    // Full FIFOs and queues behind a blocked east port
    ready_percent = 0;
    for (int i = 0; i < 6; i++) send_rect(0, 0, 79, 49);
    core_reset_traffic(400);
    core_cycles(300);
    note($sformatf("core_reset: prim_ready %0d with the east port blocked", prim_ready));

    fork
      core_reset(40);
      begin
        core_cycles(18);
        ahb_expect_error(1'b0, REG_CAP);
        ahb_expect(REG_ID, ID_VALUE);
      end
    join

    // First cycle after the reset
    ahb_expect_error(1'b0, REG_CAP);
    ahb_expect(REG_ID, ID_VALUE);
    ready_percent = 100;
    wait_ready();
    repeat (9) send_tile(tile_id(37, 12));
    core_reset_traffic(200);
    send_frame_end();
    wait_drained();
    ahb_expect(REG_CAP, 4);
    check_status();

    // Reset in mid-traffic during a configuration write
    ready_percent = 60;
    gap_percent   = 20;
    core_reset_traffic(600);
    core_cycles(250);
    ahb_write(REG_CAP, 8);
    core_reset(30);
    cap_low  = 8;
    cap_high = 8;
    ahb_expect_error(1'b1, REG_CAP);
    wait_ready();
    wait_init();
    ahb_expect(REG_CAP, 8);
    repeat (17) send_tile(tile_id(37, 12));
    core_cycles(200);
    ready_percent = 100;
    send_frame_end();
    wait_drained();
    check_status();

    snapshot_reset_sweep();
  endtask

  // A count read whose snapshot meets a core reset. The reset falls at a swept time after the
  // read's address phase, and each reset leaves a fresh count of 100 words for the next read.
  // The reset is held for 16 cycles, so that the fabric side sees it before it ends.
  task automatic snapshot_reset_sweep();
    localparam real STEP_NS = 0.2;
    localparam int  STEPS   = 126;

    int    errors;
    int    counts;
    real   first_count;
    real   last_error;
    string outcomes;

    max_cycles    = 200000;
    errors        = 0;
    counts        = 0;
    first_count   = -1.0;
    last_error    = -1.0;
    outcomes      = "";
    ready_percent = 100;
    // Fresh count
    wait_drained(20);
    core_reset(12);
    wait_ready();

    for (int step = 0; step < STEPS; step++) begin
      logic [31:0] data;
      bit          error;
      real         offset;

      offset = STEP_NS * step;
      repeat (100) send_shape(empty_shape());
      wait_sent();
      core_cycles(8);

      // Read, and the reset at the swept offset
      fork
        ahb_probe(REG_PRIM_COUNT, data, error);
        begin
          @(ahb_address_phase);
          #(offset);
          core_rst_n = 1'b0;
          core_cycles(16);
          #(core_period * 0.3);
          core_rst_n = 1'b1;
        end
      join

      if (!error && data != 32'd100)
        fail($sformatf("PRIM_COUNT read OKAY %0d with a core reset %0.1f ns after its address phase, %s",
                       data, offset, "expected 100 or ERROR"));
      if (error) begin
        errors++;
        last_error = offset;
        outcomes   = {outcomes, "E"};
      end else begin
        counts++;
        if (first_count < 0.0) first_count = offset;
        outcomes = {outcomes, "C"};
      end
      wait_ready();
    end

    note($sformatf("core_reset: PRIM_COUNT with a core reset from 0 ns in %0.1f ns steps: %s", STEP_NS, outcomes));
    note($sformatf("core_reset: %0d ERROR (last at %0.1f ns), %0d OKAY with 100 (first at %0.1f ns)", errors,
                   last_error, counts, first_count));
    repeat (100) send_shape(empty_shape());
    wait_drained();
  endtask

  // ===========================================================================
  // Run: fabric_reset
  // ===========================================================================

  task automatic fabric_reset(int length);
    @(posedge fabric_clk);
    #(HOLD_NS);
    fabric_rst_n = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    fabric_cycles(length);
    #(HOLD_NS);
    fabric_rst_n = 1'b1;
    handshake_open = 1'b0;
  endtask

  task automatic wait_init();
    logic [31:0] data;
    int          polls;

    polls = 0;
    do begin
      ahb_read(REG_INIT, data);
      polls++;
      if (polls > 400) fail("INIT never reads 1");
    end while (data != 32'h1);
  endtask

  task automatic fabric_traffic(int count);
    for (int i = 0; i < count; i++) begin
      send_shape(small_triangle($urandom_range(2559, 0), $urandom_range(1599, 0), $urandom_range(24, 4)));
    end
  endtask

  task automatic run_fabric_reset();
    logic [23:0] held;

    // Idle, neither release_seq nor the expected number moves
    ready_percent = 100;
    for (int i = 0; i < 50; i++) send_tile(slice_tile(i % 8));
    send_frame_end();
    wait_drained(40);
    held = release_seq;
    fabric_reset(12);
    wait_init();
    if (release_seq != held)
      fail($sformatf("release_seq moved from %06h to %06h across a fabric reset alone", held, release_seq));
    ahb_expect(REG_STATUS, 32'h2);

    set_cap(8);
    ready_percent = 70;
    gap_percent   = 10;

    // Mid-traffic; the core keeps CAP 8
    fabric_traffic(1500);
    core_cycles(400);
    fabric_reset(12);
    ahb_expect(REG_CAP, 32'h100);
    ahb_expect(REG_ID, ID_VALUE);
    wait_init();
    ahb_expect(REG_WATERMARK, 32'h10);
    ahb_expect(REG_RELEASE_SPAN, 32'h100000);
    send_frame_end();
    wait_drained();
    ahb_expect(REG_STATUS, 32'h2);
    ahb_expect(REG_PRIM_COUNT, words_in);

    // New write after the reset reaches the core
    set_cap(12);
    fabric_traffic(300);
    send_frame_end();
    wait_drained();

    // Reset with a handshake in flight
    ahb_write(REG_CAP, 4);
    fabric_reset(10);
    cap_low  = 4;
    cap_high = 12;
    ahb_expect(REG_CAP, 32'h100);
    wait_init();
    fabric_traffic(100);
    wait_binned();
    ahb_write(REG_CAP, 6);
    ahb_expect(REG_CAP, 6);
    cap_low  = 6;
    cap_high = 6;
    fabric_traffic(400);
    send_frame_end();
    wait_drained();
    check_status();
  endtask

  // ===========================================================================
  // Run: cap_limits
  // ===========================================================================

  // Behind a blocked east port a long chain walk fills the flush output, and the next cap's
  // descriptor waits for it. A bin one short of CAP must not hold its lane, so appends to other
  // bins of the lane are still binned and the west port keeps taking words.
  task automatic cap_one_short();
    int unsigned words_before;
    int unsigned start;

    set_cap(128);
    ready_percent = 0;

    // Walk stalled, descriptor waiting, bin one short
    repeat (128) send_tile(lane_tile(0, 0, 20));
    repeat (128) send_tile(lane_tile(0, 0, 21));
    repeat (127) send_tile(lane_tile(0, 0, 22));
    wait_sent();
    core_cycles(100);

    // Six references in each of eight fresh bins
    words_before = words_total;
    for (int i = 0; i < 48; i++) send_tile(lane_tile(0, 0, 23 + i % 8));
    start = cycle;
    while (words_total - words_before < 48) begin
      @(posedge core_clk);
      if (cycle - start > 1000)
        fail($sformatf("%0d of 48 words taken with a bin one short of CAP and the east port blocked",
                       words_total - words_before));
    end

    ready_percent = 100;
    send_frame_end();
    wait_drained();
  endtask

  // Box given in pixels, with edges that pass everywhere
  function automatic shape_t pixel_box(int xmin, int xmax, int ymin, int ymax);
    shape_t shape;

    shape.attr = random_attr();
    shape.xmin = xmin;
    shape.xmax = xmax;
    shape.ymin = ymin;
    shape.ymax = ymax;
    for (int k = 0; k < 3; k++) begin
      shape.a[k] = 0;
      shape.b[k] = 0;
      shape.c[k] = 0;
    end
    return shape;
  endfunction

  // A box whose first column or row lies past the screen covers nothing. The boxes start just
  // past the screen and in the last columns and rows that the 12-bit pixel fields can name.
  // CAP 1 sends any stray reference to the east port at once, where the scoreboard names it.
  task automatic offscreen_boxes();
    int unsigned beats_before;
    int unsigned refs_before;

    set_cap(1);
    ready_percent = 100;

    // Off the screen alone, so the frame end sends only its own beat
    beats_before = beats_out;
    refs_before  = refs_out;
    for (int column = 125; column < 128; column++) begin
      send_shape(pixel_box(32 * column, 32 * column + 31, 64, 95));
      send_shape(pixel_box(32 * column, 4095, 0, 1599));
      send_shape(pixel_box(32 * column, 32 * column + 31, 32 * column, 32 * column + 31));
    end
    for (int row = 125; row < 128; row++) begin
      send_shape(pixel_box(256, 511, 32 * row, 32 * row + 31));
      send_shape(pixel_box(0, 4095, 32 * row, 4095));
    end
    send_shape(pixel_box(2560, 2591, 0, 31));
    send_shape(pixel_box(0, 31, 1600, 1631));
    send_frame_end();
    wait_drained(20);
    if (beats_out - beats_before != 1 || refs_out != refs_before)
      fail($sformatf("boxes past the screen gave %0d beats and %0d references, %s", beats_out - beats_before,
                     refs_out - refs_before, "expected the end-of-frame beat alone"));

    // Boxes from the last column and row out to the field limits, among boxes past the screen
    send_shape(pixel_box(2528, 4095, 64, 95));
    send_shape(pixel_box(4000, 4031, 64, 95));
    send_shape(pixel_box(0, 4095, 1568, 4095));
    send_shape(pixel_box(288, 415, 4064, 4095));
    send_shape(pixel_box(2500, 4095, 1500, 4095));
    send_shape(pixel_box(4064, 4095, 0, 4095));

    // Boxes whose last row is 64 to 111: the row field's top bit is set and its low six bits are
    // at most 49, so the top bit alone shows that the box passes the screen's last row (rows 112
    // and 113 give the same last local row in both slice rows as row 49 does)
    send_shape(pixel_box(256, 511, 0, 2048));
    send_shape(pixel_box(2400, 2559, 1400, 2600));
    send_shape(pixel_box(640, 767, 1280, 3583));
    send_rect(0, 0, 3, 1);
    send_frame_end();
    wait_drained(20);
  endtask

  task automatic run_cap_limits();
    int          tile;
    logic [23:0] gap_seq;

    ready_percent = 100;
    cap_one_short();
    offscreen_boxes();

    // Written 0 stores 1
    set_cap(0);
    for (int i = 0; i < 200; i++) send_tile(i % 3 ? slice_tile(i % 8) : 17);
    send_window(2, 2);
    wait_drained(20);

    // Largest cap
    set_cap(1023);
    tile = slice_tile(2);
    for (int i = 0; i < 1030; i++) begin
      send_tile(tile, i % 97 == 0 ? 2 : 0);
      if (i % 64 == 0) send_tile(slice_tile(5));
    end
    wait_binned();

    // Bins above a lowered cap leave at their next append
    for (int i = 0; i < 10; i++) send_rect(24, 20, 31, 23);
    wait_binned();
    ahb_expect(REG_STATUS, 32'h2);
    set_cap(4);
    for (int i = 0; i < 9; i++) send_rect(24, 20, 31, 23);
    send_frame_end();
    wait_drained();

    // Field limits and read-only registers
    ahb_write(REG_CAP, 32'hFFFF_FC05);
    ahb_expect(REG_CAP, 5);
    cap_low  = 5;
    cap_high = 5;
    ahb_write(REG_WATERMARK, 0);
    ahb_expect(REG_WATERMARK, 1);
    ahb_write(REG_WATERMARK, 32'hFFFF_FFFF);
    ahb_expect(REG_WATERMARK, 32'h1FF);
    ahb_write(REG_RELEASE_SPAN, 0);
    ahb_expect(REG_RELEASE_SPAN, 1);
    ahb_write(REG_RELEASE_SPAN, 32'hFFFF_FFFF);
    ahb_expect(REG_RELEASE_SPAN, 32'h7FFFFF);
    set_watermark(16);
    set_span(24'h100000);
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_write(REG_PRIM_COUNT, 32'h0);
    ahb_expect(REG_PRIM_COUNT, words_in);
    ahb_ignored_write(REG_CAP, 32'h3, 1'b1, 2'b00);
    ahb_ignored_write(REG_CAP, 32'h3, 1'b1, 2'b01);
    ahb_ignored_write(REG_CAP, 32'h3, 1'b0, 2'b10);
    ahb_expect(REG_CAP, 5);
    ahb_expect_error(1'b0, 32'h400);
    ahb_expect_error(1'b1, 32'h7FC);

    // Sequence gap
    for (int i = 0; i < 20; i++) send_tile(slice_tile(i % 8));
    gap_seq = next_seq;
    next_seq = next_seq + 24'd7;
    for (int i = 0; i < 20; i++) send_tile(slice_tile(i % 8));
    send_frame_end();
    wait_drained();
    ahb_expect(REG_STATUS, 32'h3);
    ahb_expect(REG_SEQ_EXPECTED, {8'd0, gap_seq});
    ahb_write(REG_STATUS, 32'h1);
    seq_error = 1'b0;
    ahb_expect(REG_STATUS, 32'h2);
    for (int i = 0; i < 50; i++) send_tile(slice_tile(i % 8));
    send_frame_end();
    wait_drained();
    check_status();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int t = 0; t < TILE_COUNT; t++) gen_start_cycle[t] = 0;
    model_clear();

    power_up();

    case (test_name)
      "workload":        run_workload();
      "append_burst":    run_append_burst();
      "frame_drain":     run_frame_drain();
      "cap_latency":     run_cap_latency();
      "bypass_distance": run_bypass_distance();
      "watermark":       run_watermark();
      "frame_order":     run_frame_order();
      "release_fold":    run_release_fold();
      "release_span":    run_release_span();
      "core_reset":      run_core_reset();
      "fabric_reset":    run_fabric_reset();
      "cap_limits":      run_cap_limits();
      default:           fail("unknown test");
    endcase

    check_status();
    note($sformatf("longest wait of a draining slice %0d generations", worst_gap));
    note($sformatf("%0d words, %0d beats, %0d references, %0d frames", words_total, beats_out, refs_out,
                   frames_done));
    $display("BENCH PASS");
    $finish;
  end

endmodule
