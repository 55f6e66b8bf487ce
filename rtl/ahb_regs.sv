// ---------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite registers and core-domain handshakes
// ---------------------------------------------------------------------------

module ahb_regs (
  // Fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [22:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        init_done,
  input  logic        seq_error,
  input  logic [23:0] seq_expected,
  input  logic        idle,
  input  logic        word_pulse,
  input  logic        beat_pulse,
  input  logic        frame_pulse,
  output logic [9:0]  cfg_cap,
  output logic [8:0]  cfg_watermark,
  output logic [22:0] cfg_release_span,
  output logic        cfg_loaded,
  output logic        error_clear,
  output logic        core_fabric_rst
);

  localparam logic [31:0] BLOCK_ID        = 32'h4249_4E01;
  localparam logic [9:0]  CAP_RESET       = 10'd256;
  localparam logic [8:0]  WATERMARK_RESET = 9'd16;
  localparam logic [22:0] SPAN_RESET      = 23'h10_0000;

  localparam logic [9:0]  INDEX_ID        = 10'd0;
  localparam logic [9:0]  INDEX_INIT      = 10'd1;
  localparam logic [9:0]  INDEX_CAP       = 10'd2;
  localparam logic [9:0]  INDEX_WATERMARK = 10'd3;
  localparam logic [9:0]  INDEX_SPAN      = 10'd4;
  localparam logic [9:0]  INDEX_STATUS    = 10'd5;
  localparam logic [9:0]  INDEX_EXPECTED  = 10'd6;
  localparam logic [9:0]  INDEX_WORDS     = 10'd7;
  localparam logic [9:0]  INDEX_BEATS     = 10'd8;
  localparam logic [9:0]  INDEX_FRAMES    = 10'd9;
  localparam logic [9:0]  INDEX_LIMIT     = 10'd10;

  typedef enum logic [2:0] {
    RESPONSE_READY,
    RESPONSE_HOLD,
    RESPONSE_SNAPSHOT,
    RESPONSE_ERROR_FIRST,
    RESPONSE_ERROR_SECOND
  } response_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REQUEST,
    SEND_RETURN
  } send_t;

  // Crossings
  logic        config_request;
  logic        config_ack;
  logic        snap_request;
  logic        snap_ack;
  logic        fabric_config_ack;
  logic        fabric_snap_ack;
  logic        fabric_core_rst;
  logic        fabric_loaded;
  logic        fabric_init;
  logic        core_config_request;
  logic        core_snap_request;

  // Fabric copies and payload
  logic [9:0]  cap_copy;
  logic [8:0]  watermark_copy;
  logic [22:0] span_copy;
  logic [9:0]  payload_cap;
  logic [8:0]  payload_mark;
  logic [22:0] payload_span;
  logic        payload_clear;
  logic        send_pending;
  logic        clear_pending;
  logic        send_user;
  send_t       send_state;
  logic        send_start;
  logic        busy;

  // Access state
  response_t   response;
  logic        held_access;
  logic [1:0]  held_age;
  logic [9:0]  access_index;
  logic        access_write;
  logic        write_phase;
  logic        address_phase;
  logic        write_starts;
  logic        core_ready;
  logic [9:0]  decode_index;
  logic        decode_write;
  logic        decode_busy;
  response_t   decode_response;
  logic [31:0] fabric_value;
  logic [31:0] snapshot_value;

  // Core snapshot and counters
  logic [1:0]  snap_status;
  logic [23:0] snap_expected;
  logic [31:0] snap_words;
  logic [31:0] snap_beats;
  logic [31:0] snap_frames;
  logic [31:0] word_count;
  logic [31:0] beat_count;
  logic [31:0] frame_count;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  synchronizer #(
    .WIDTH (5)
  ) u_core_to_fabric (
    .clk (fabric_clk),
    .d   ({config_ack, snap_ack, core_rst, cfg_loaded, init_done}),
    .q   ({fabric_config_ack, fabric_snap_ack, fabric_core_rst, fabric_loaded, fabric_init})
  );

  synchronizer #(
    .WIDTH (3)
  ) u_fabric_to_core (
    .clk (core_clk),
    .d   ({config_request, snap_request, fabric_rst}),
    .q   ({core_config_request, core_snap_request, core_fabric_rst})
  );

  // ===========================================================================
  // Fabric side, access decode
  // ===========================================================================

  assign address_phase = ahb_hsel & ahb_transfer & ahb_hready & ahb_hreadyout;
  assign core_ready    = fabric_init & ~fabric_core_rst;
  assign write_starts  = write_phase & (((access_index >= INDEX_CAP) & (access_index <= INDEX_SPAN))
                                        | ((access_index == INDEX_STATUS) & ahb_hwdata[0]));

  // A new access in the address phase, or the one held in wait states
  always_comb begin
    if (address_phase) begin
      decode_index = ahb_haddr;
      decode_write = ahb_hwrite;
      decode_busy  = busy | write_starts;
    end else begin
      decode_index = access_index;
      decode_write = access_write;
      decode_busy  = busy;
    end

    if (decode_busy) begin
      decode_response = RESPONSE_HOLD;
    end else if (decode_index >= INDEX_LIMIT) begin
      decode_response = RESPONSE_ERROR_FIRST;
    end else if ((decode_index >= INDEX_CAP) & ~core_ready) begin
      decode_response = RESPONSE_ERROR_FIRST;
    end else if ((decode_index >= INDEX_STATUS) & ~decode_write) begin
      decode_response = RESPONSE_SNAPSHOT;
    end else begin
      decode_response = RESPONSE_READY;
    end
  end

  // Fabric-side read values
  always_comb begin
    case (decode_index)
      INDEX_ID:        fabric_value = BLOCK_ID;
      INDEX_INIT:      fabric_value = {31'd0, fabric_init};
      INDEX_CAP:       fabric_value = {22'd0, cap_copy};
      INDEX_WATERMARK: fabric_value = {23'd0, watermark_copy};
      INDEX_SPAN:      fabric_value = {9'd0, span_copy};
      default:         fabric_value = 32'd0;
    endcase
  end

  // Snapshot values, stable while the snapshot acknowledge is high
  always_comb begin
    case (access_index)
      INDEX_STATUS:   snapshot_value = {30'd0, snap_status};
      INDEX_EXPECTED: snapshot_value = {8'd0, snap_expected};
      INDEX_WORDS:    snapshot_value = snap_words;
      INDEX_BEATS:    snapshot_value = snap_beats;
      INDEX_FRAMES:   snapshot_value = snap_frames;
      default:        snapshot_value = 32'd0;
    endcase
  end

  // ===========================================================================
  // Fabric side, response
  // ===========================================================================

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      response         <= RESPONSE_READY;
      ahb_hresp        <= 1'b0;
      write_phase      <= 1'b0;
      snap_request     <= 1'b0;

      // An address phase taken while the synchronized reset is still asserted after fabric_rst_n
      // rises is held, and its data phase waits in wait states until the logic leaves reset and
      // decodes it.
      ahb_hreadyout    <= ~address_phase & ~(held_access & (held_age != 2'd3));

      // The synchronized reset ends at most three cycles after an access is held, so an older
      // held access belongs to a reset that was asserted again and is dropped.
      if (address_phase) begin
        held_access  <= 1'b1;
        held_age     <= 2'd0;
        access_index <= ahb_haddr;
        access_write <= ahb_hwrite;
      end else begin
        held_age <= {|held_age, 1'b1};
        if (held_age == 2'd3) begin
          held_access  <= 1'b0;
          access_index <= '0;
          access_write <= 1'b0;
        end
      end
    end else begin
      write_phase <= 1'b0;
      held_access <= 1'b0;
      held_age    <= 2'd3;

      if (address_phase) begin
        access_index <= ahb_haddr;
        access_write <= ahb_hwrite;
      end

      case (response)
        RESPONSE_READY, RESPONSE_ERROR_SECOND, RESPONSE_HOLD: begin
          if (address_phase | held_access | (response == RESPONSE_HOLD)) begin
            response      <= decode_response;
            ahb_hreadyout <= (decode_response == RESPONSE_READY);
            ahb_hresp     <= (decode_response == RESPONSE_ERROR_FIRST);
            write_phase   <= (decode_response == RESPONSE_READY) & decode_write;
            ahb_hrdata    <= fabric_value;
          end else begin
            response      <= RESPONSE_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        RESPONSE_SNAPSHOT: begin
          if (~core_ready) begin
            snap_request     <= 1'b0;
            response         <= RESPONSE_ERROR_FIRST;
            ahb_hresp        <= 1'b1;
          end else if (snap_request & fabric_snap_ack) begin
            snap_request     <= 1'b0;
            ahb_hrdata       <= snapshot_value;
            response         <= RESPONSE_READY;
            ahb_hreadyout    <= 1'b1;
          end else if (~snap_request & ~fabric_snap_ack) begin
            snap_request     <= 1'b1;
          end
        end

        RESPONSE_ERROR_FIRST: begin
          response      <= RESPONSE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          response      <= RESPONSE_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Fabric side, configuration copies and handshake
  // ===========================================================================

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      cap_copy       <= CAP_RESET;
      watermark_copy <= WATERMARK_RESET;
      span_copy      <= SPAN_RESET;
      send_pending   <= 1'b0;
      clear_pending  <= 1'b0;
    end else begin
      // Write data phase
      if (write_phase) begin
        case (access_index)
          INDEX_CAP:       cap_copy       <= (ahb_hwdata[9:0] == '0)  ? 10'd1 : ahb_hwdata[9:0];
          INDEX_WATERMARK: watermark_copy <= (ahb_hwdata[8:0] == '0)  ? 9'd1  : ahb_hwdata[8:0];
          INDEX_SPAN:      span_copy      <= (ahb_hwdata[22:0] == '0) ? 23'd1 : ahb_hwdata[22:0];
          default:         ;
        endcase
      end

      // A core reset makes a pending write moot, the whole copy goes again afterwards
      if (write_starts) begin
        send_pending  <= 1'b1;
        clear_pending <= clear_pending | (access_index == INDEX_STATUS);
      end else if (send_start | fabric_core_rst) begin
        send_pending  <= 1'b0;
        clear_pending <= 1'b0;
      end
    end
  end

  // Payload holds from request to acknowledge, so it has no reset
  always_ff @(posedge fabric_clk) begin
    if (send_start) begin
      payload_cap       <= cap_copy;
      payload_mark <= watermark_copy;
      payload_span      <= span_copy;
      payload_clear     <= clear_pending;
    end
  end

  // Four-phase request, started by a write or by a core that has lost its copy
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      send_state     <= SEND_IDLE;
      config_request <= 1'b0;
      send_user      <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (send_start) begin
            config_request <= 1'b1;
            send_user      <= send_pending;
            send_state     <= SEND_REQUEST;
          end
        end

        SEND_REQUEST: begin
          if (fabric_config_ack | fabric_core_rst) begin
            config_request <= 1'b0;
            send_state     <= SEND_RETURN;
          end
        end

        default: begin
          if (~fabric_config_ack) begin
            send_user  <= 1'b0;
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  assign send_start = ~fabric_rst & (send_state == SEND_IDLE) & ~fabric_config_ack & ~fabric_core_rst
                      & ~write_starts & (send_pending | ~fabric_loaded);
  assign busy       = send_pending | ((send_state != SEND_IDLE) & send_user);

  // ===========================================================================
  // Core side
  // ===========================================================================

  // Configuration capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_ack       <= 1'b0;
      cfg_loaded       <= 1'b0;
      error_clear      <= 1'b0;
      cfg_cap          <= CAP_RESET;
      cfg_watermark    <= WATERMARK_RESET;
      cfg_release_span <= SPAN_RESET;
    end else begin
      error_clear <= 1'b0;
      if (core_config_request & ~config_ack & ~core_fabric_rst) begin
        config_ack       <= 1'b1;
        cfg_loaded       <= 1'b1;
        error_clear      <= payload_clear;
        cfg_cap          <= payload_cap;
        cfg_watermark    <= payload_mark;
        cfg_release_span <= payload_span;
      end else if (~core_config_request & config_ack) begin
        config_ack <= 1'b0;
      end
    end
  end

  // Counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_count  <= '0;
      beat_count  <= '0;
      frame_count <= '0;
    end else begin
      word_count  <= word_count + 32'(word_pulse);
      beat_count  <= beat_count + 32'(beat_pulse);
      frame_count <= frame_count + 32'(frame_pulse);
    end
  end

  // Status snapshot
  // The snapshot and its acknowledge follow the request alone, so a core reset
  // never reloads a snapshot that the fabric may be sampling. A request that
  // meets a core reset before the snapshot is taken waits until the reset ends.
  always_ff @(posedge core_clk) begin
    if (core_snap_request & ~snap_ack & ~core_rst) begin
      snap_status   <= {idle, seq_error};
      snap_expected <= seq_expected;
      snap_words    <= word_count;
      snap_beats    <= beat_count;
      snap_frames   <= frame_count;
    end
    if (~core_snap_request) begin
      snap_ack <= 1'b0;
    end else if (~core_rst) begin
      snap_ack <= 1'b1;
    end
  end

endmodule
