// ---------------------------------------------------------------------------
// binner_tb_pkg.sv  Testbench types, word encoders and tile coverage
// ---------------------------------------------------------------------------

package binner_tb_pkg;

  // ===========================================================================
  // Screen and formats
  // ===========================================================================

  localparam int TILES_X      = 80;
  localparam int TILES_Y      = 50;
  localparam int TILE_COUNT   = 4000;
  localparam int TILE_SPACE   = 4096;
  localparam int EOF_TILE     = 4095;
  localparam int SLICES       = 8;
  localparam int LANES        = 2;
  localparam int CHUNKS       = 512;
  localparam int SEQ_MASK     = 24'hFFFFFF;
  localparam int HALF_RANGE   = 24'h800000;

  localparam logic [143:0] EOF_BEAT = {12'hFFF, 4'h0, 128'h0};

  // Cycles from west transfer to the cap decision, by tile column
  localparam int FRONT_DEPTH [4] = '{12, 13, 14, 15};

  // Register offsets
  localparam logic [31:0] REG_ID           = 32'h00;
  localparam logic [31:0] REG_INIT         = 32'h04;
  localparam logic [31:0] REG_CAP          = 32'h08;
  localparam logic [31:0] REG_WATERMARK    = 32'h0C;
  localparam logic [31:0] REG_RELEASE_SPAN = 32'h10;
  localparam logic [31:0] REG_STATUS       = 32'h14;
  localparam logic [31:0] REG_SEQ_EXPECTED = 32'h18;
  localparam logic [31:0] REG_PRIM_COUNT   = 32'h1C;
  localparam logic [31:0] REG_BEAT_COUNT   = 32'h20;
  localparam logic [31:0] REG_FRAME_COUNT  = 32'h24;

  localparam logic [31:0] ID_VALUE         = 32'h42494E01;

  // ===========================================================================
  // Types
  // ===========================================================================

  // Primitive before encoding
  typedef struct {
    logic [5:0] attr;
    int         xmin;
    int         xmax;
    int         ymin;
    int         ymax;
    int         a [3];
    int         b [3];
    int         c [3];
  } shape_t;

  // Bus request for the AHB-Lite master, AHB_PROBE left for the caller to judge
  typedef enum int {AHB_READ, AHB_WRITE, AHB_ERROR, AHB_IGNORED, AHB_PROBE} ahb_kind_t;

  typedef struct {
    ahb_kind_t   kind;
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit          check;
    logic        select;
    logic [1:0]  trans;
  } ahb_request_t;

  function automatic ahb_request_t ahb_request(ahb_kind_t kind, bit write, logic [31:0] address,
                                               logic [31:0] data, logic [31:0] expected, bit check);
    ahb_request_t request;

    request.kind     = kind;
    request.write    = write;
    request.address  = address;
    request.data     = data;
    request.expected = expected;
    request.check    = check;
    request.select   = 1'b1;
    request.trans    = 2'b10;
    return request;
  endfunction

  // Expected reference of one tile
  typedef struct packed {
    logic [23:0] seq;
    logic [5:0]  attr;
    logic [15:0] frame;
    logic [10:0] cap_low;
    logic [10:0] cap_high;
    logic        closes;
  } expected_t;

  // ===========================================================================
  // Tile geometry
  // ===========================================================================

  function automatic int tile_id(int x, int y);
    return y * TILES_X + x;
  endfunction

  function automatic int tile_x(int tile);
    return tile % TILES_X;
  endfunction

  function automatic int tile_y(int tile);
    return tile / TILES_X;
  endfunction

  function automatic int tile_slice(int tile);
    return (tile_x(tile) % 4) + 4 * (tile_y(tile) % 2);
  endfunction

  function automatic int tile_lane(int tile);
    if (LANES == 2) return (tile_x(tile) / 4 + tile_y(tile) / 2) % 2;
    return (tile_x(tile) / 4 + 2 * (tile_y(tile) / 2)) % 4;
  endfunction

  // Random tile of one slice
  function automatic int slice_tile(int slice);
    return tile_id(4 * $urandom_range(19, 0) + slice % 4, 2 * $urandom_range(24, 0) + slice / 4);
  endfunction

  // Tile of one bin of a slice and lane, counted in bin order
  function automatic int lane_tile(int slice, int lane, int index);
    int local_x;
    int local_y;

    local_y = index / 10;
    local_x = 2 * (index % 10) + ((local_y + lane) % 2);
    return tile_id(4 * local_x + slice % 4, 2 * local_y + slice / 4);
  endfunction

  // Tile of the same slice and lane, another bin-state row
  function automatic int lane_partner(int tile, int step);
    return tile_id((tile_x(tile) + 16 * step) % TILES_X, tile_y(tile));
  endfunction

  // ===========================================================================
  // Word encoders
  // ===========================================================================

  function automatic logic [255:0] encode(logic [23:0] seq, shape_t shape);
    /*verilator no_inline_task*/
    logic [255:0] word;

    word = '0;
    word[23:0]  = seq;
    word[30:25] = shape.attr;
    word[43:32] = shape.xmin[11:0];
    word[55:44] = shape.xmax[11:0];
    word[67:56] = shape.ymin[11:0];
    word[79:68] = shape.ymax[11:0];
    for (int k = 0; k < 3; k++) begin
      word[80 + 56*k +: 14]  = shape.a[k][13:0];
      word[94 + 56*k +: 14]  = shape.b[k][13:0];
      word[108 + 56*k +: 28] = shape.c[k][27:0];
    end
    return word;
  endfunction

  // Only seq is read, so the other fields carry noise
  function automatic logic [255:0] frame_end_word(logic [23:0] seq);
    /*verilator no_inline_task*/
    logic [255:0] word;

    word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[255:248] = '0;
    word[31]      = 1'b0;
    word[24]      = 1'b1;
    word[23:0]    = seq;
    return word;
  endfunction

  // Rectangle of whole tiles with pass-through edges
  function automatic shape_t rect_shape(int x0, int y0, int x1, int y1, logic [5:0] attr);
    /*verilator no_inline_task*/
    shape_t shape;

    shape.attr = attr;
    shape.xmin = 32 * x0 + $urandom_range(31, 0);
    shape.xmax = 32 * x1 + $urandom_range(31, 0);
    shape.ymin = 32 * y0 + $urandom_range(31, 0);
    shape.ymax = 32 * y1 + $urandom_range(31, 0);
    for (int k = 0; k < 3; k++) begin
      shape.a[k] = 0;
      shape.b[k] = 0;
      shape.c[k] = $urandom_range(4000, 0);
    end
    return shape;
  endfunction

  // Triangle from three pixel vertices, interior where every edge is >= 0
  function automatic shape_t triangle_shape(int x0, int y0, int x1, int y1, int x2, int y2,
                                            logic [5:0] attr);
    /*verilator no_inline_task*/
    shape_t shape;
    int     vx [3];
    int     vy [3];
    int     area;

    area = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0);
    vx[0] = x0;
    vy[0] = y0;
    if (area >= 0) begin
      vx[1] = x1;
      vy[1] = y1;
      vx[2] = x2;
      vy[2] = y2;
    end else begin
      vx[1] = x2;
      vy[1] = y2;
      vx[2] = x1;
      vy[2] = y1;
    end

    shape.attr = attr;
    shape.xmin = vx[0];
    shape.xmax = vx[0];
    shape.ymin = vy[0];
    shape.ymax = vy[0];
    for (int k = 1; k < 3; k++) begin
      if (vx[k] < shape.xmin) shape.xmin = vx[k];
      if (vx[k] > shape.xmax) shape.xmax = vx[k];
      if (vy[k] < shape.ymin) shape.ymin = vy[k];
      if (vy[k] > shape.ymax) shape.ymax = vy[k];
    end

    for (int k = 0; k < 3; k++) begin
      int next;

      next = (k + 1) % 3;
      shape.a[k] = vy[k] - vy[next];
      shape.b[k] = vx[next] - vx[k];
      shape.c[k] = vx[k] * vy[next] - vx[next] * vy[k];
    end
    return shape;
  endfunction

  function automatic logic [5:0] random_attr();
    return 6'($urandom);
  endfunction

  function automatic shape_t tile_shape(int tile, logic [5:0] attr);
    /*verilator no_inline_task*/
    return rect_shape(tile_x(tile), tile_y(tile), tile_x(tile), tile_y(tile), attr);
  endfunction

  // Small triangle around a pixel, kept to the screen
  function automatic shape_t small_triangle(int center_x, int center_y, int size);
    /*verilator no_inline_task*/
    int px [3];
    int py [3];

    for (int k = 0; k < 3; k++) begin
      px[k] = center_x + $urandom_range(2 * size, 0) - size;
      py[k] = center_y + $urandom_range(2 * size, 0) - size;
      if (px[k] < 0) px[k] = 0;
      if (px[k] > 2559) px[k] = 2559;
      if (py[k] < 0) py[k] = 0;
      if (py[k] > 1599) py[k] = 1599;
    end
    return triangle_shape(px[0], py[0], px[1], py[1], px[2], py[2], random_attr());
  endfunction

  // ===========================================================================
  // Tile coverage
  // ===========================================================================

  function automatic void covered_tiles(input logic [255:0] word, ref int tiles [$]);
    /*verilator no_inline_task*/
    int     xmin;
    int     xmax;
    int     ymin;
    int     ymax;
    int     x_first;
    int     x_last;
    int     y_first;
    int     y_last;
    longint a [3];
    longint b [3];
    longint c [3];

    tiles.delete();
    if (word[24]) return;

    xmin = int'(word[43:32]);
    xmax = int'(word[55:44]);
    ymin = int'(word[67:56]);
    ymax = int'(word[79:68]);
    for (int k = 0; k < 3; k++) begin
      a[k] = longint'($signed(word[80 + 56*k +: 14]));
      b[k] = longint'($signed(word[94 + 56*k +: 14]));
      c[k] = longint'($signed(word[108 + 56*k +: 28]));
    end

    // Bounding box
    x_first = xmin / 32;
    x_last  = xmax / 32;
    y_first = ymin / 32;
    y_last  = ymax / 32;
    if (x_last > TILES_X - 1) x_last = TILES_X - 1;
    if (y_last > TILES_Y - 1) y_last = TILES_Y - 1;

    // Edges at the corner that maximizes each
    for (int y = y_first; y <= y_last; y++) begin
      for (int x = x_first; x <= x_last; x++) begin
        bit covered;

        covered = 1'b1;
        for (int k = 0; k < 3; k++) begin
          longint px;
          longint py;
          longint value;

          px = 32 * x + (a[k] > 0 ? 31 : 0);
          py = 32 * y + (b[k] > 0 ? 31 : 0);
          value = a[k] * px + b[k] * py + c[k];
          if (value < 0) covered = 1'b0;
        end
        if (covered) tiles.push_back(tile_id(x, y));
      end
    end
  endfunction

  function automatic int reference_count(shape_t shape);
    /*verilator no_inline_task*/
    int tiles [$];

    covered_tiles(encode(24'd0, shape), tiles);
    return tiles.size();
  endfunction

endpackage
