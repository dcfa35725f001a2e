`timescale 1ns/1ps

package ramus_model_pkg;

  localparam int WIDTH = 1024;
  localparam int TILES = 64;
  localparam int WORDS = 256;
  localparam int FULL = 0;
  localparam int HALF = 1;
  localparam int QUARTER = 2;
  localparam int EMPTY = 3;
  localparam int FLAT_CLASS = 8;

  // stored word flags
  localparam int WRITTEN_BIT = 31;
  localparam int DROPPED_BIT = 30;

  typedef struct {
    int gaze_x;
    int gaze_y;
    int r_full;
    int r_half;
    int offset;
    int tile_rows_m1;
    int eye;
    int flat;
  } strip_config_t;

  typedef enum int {
    FAULT_LEVEL_CODE,                   // every beat carries level code arg
    FAULT_AS_LEVEL,                     // tile sent as if its level were arg
    FAULT_ROW_FIELD,                    // row field of beat arg is off by one
    FAULT_SHORT,                        // only arg beats are sent
    FAULT_EXTRA,                        // arg beats follow the last one
    FAULT_STRAY,                        // a tile of arg beats follows this one
    FAULT_CUT                           // the pass ends after this tile
  } fault_kind_t;

  typedef struct {
    int          pass;
    int          col;
    fault_kind_t kind;
    int          arg;
  } fault_t;

  // what one tile of one pass should send
  typedef struct {
    int level_code;
    int beats;
    int row_field;
    int target;                         // FULL, HALF, QUARTER or EMPTY
    int target_row;
    int base;                           // first sample index in the target row
  } tile_expect_t;

  typedef struct packed {
    logic       ju;
    logic [4:0] wu0;
    logic [4:0] wu1;
    logic       jd;
    logic [4:0] wd0;
    logic [4:0] wd1;
  } taps_t;

  // RANDOM NUMBERS

  class rng_t;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5DEE_CE66, seed};
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // LEVELS AND WEIGHTS

  function automatic int level_of(strip_config_t cfg, int c, int t);
    int dx, dy, d;
    dx = cfg.offset + c - cfg.gaze_x;
    dy = t - cfg.gaze_y;
    if (dx < 0) dx = -dx;
    if (dy < 0) dy = -dy;
    d = dx > dy ? dx : dy;
    if (d <= cfg.r_full) return FULL;
    if (d <= cfg.r_half) return HALF;
    return QUARTER;
  endfunction

  function automatic int step_of(int level);
    return level == FULL ? 1 : (level == HALF ? 2 : 4);
  endfunction

  function automatic int log_step(int level);
    return level == FULL ? 0 : (level == HALF ? 1 : 2);
  endfunction

  function automatic int floor_div4(int a);
    return (a >= 0) ? a / 4 : -((-a + 3) / 4);
  endfunction

  function automatic int clamp2(int v);
    return v < -2 ? -2 : (v > 2 ? 2 : v);
  endfunction

  function automatic void split_row(int position, int weight, output logic j, output int w0,
                                    output int w1);
    if (position == 2) begin
      j = 1; w0 = 0; w1 = weight;
    end else begin
      j = position < 0 ? 0 : 1;
      if (position % 2 == 0) begin
        w0 = weight; w1 = 0;
      end else begin
        w0 = weight / 2; w1 = weight / 2;
      end
    end
  endfunction

  // Worked out again from the interpolation rules, to check the shared table.
  function automatic taps_t taps_from_rules(int step, int px, int py, int cls);
    int fx, fy, m2, u2, d2, upper, w0, w1, v0, v1;
    logic ju, jd;
    taps_t result;
    fx = 4 * px / step;
    fy = 4 * py / step;
    if (cls == FLAT_CLASS) begin
      result.ju = 1;
      result.jd = 1;
      result.wu0 = 5'((4 - fx) * (4 - fy));
      result.wu1 = 5'(fx * (4 - fy));
      result.wd0 = 5'((4 - fx) * fy);
      result.wd1 = 5'(fx * fy);
      return result;
    end
    if (cls == 4) begin
      upper = fy < 2 ? 16 : (fy == 2 ? 8 : 0);
      u2 = clamp2(floor_div4(2 * fx + 2));
      d2 = u2;
    end else begin
      case (cls)
        0: m2 = 0;
        1: m2 = -1;
        2: m2 = -2;
        3: m2 = -4;
        5: m2 = 4;
        6: m2 = 2;
        default: m2 = 1;
      endcase
      upper = 4 * (4 - fy);
      u2 = clamp2(floor_div4(2 * fx - fy * m2 + 2));
      d2 = clamp2(floor_div4(2 * fx + (4 - fy) * m2 + 2));
    end
    split_row(u2, upper, ju, w0, w1);
    split_row(d2, 16 - upper, jd, v0, v1);
    result.ju = ju;
    result.wu0 = 5'(w0);
    result.wu1 = 5'(w1);
    result.jd = jd;
    result.wd0 = 5'(v0);
    result.wd1 = 5'(v1);
    return result;
  endfunction

  function automatic taps_t taps_from_table(int level, int px, int py, int cls);
    ramus_weights_pkg::weights_t w;
    taps_t result;
    w = ramus_weights_pkg::lookup(level == QUARTER, 2'(px), 2'(py), 4'(cls));
    result.ju = w.ju;
    result.wu0 = w.wu0;
    result.wu1 = w.wu1;
    result.jd = w.jd;
    result.wd0 = w.wd0;
    result.wd1 = w.wd1;
    return result;
  endfunction

  // Returns the number of table entries that differ from the rules.
  function automatic int check_weight_table(output string first);
    int bad;
    taps_t a, b;
    bad = 0;
    first = "";
    for (int level = HALF; level <= QUARTER; level++)
      for (int py = 0; py < step_of(level); py++)
        for (int px = 0; px < step_of(level); px++) begin
          if (px == 0 && py == 0) continue;
          for (int cls = 0; cls <= FLAT_CLASS; cls++) begin
            a = taps_from_rules(step_of(level), px, py, cls);
            b = taps_from_table(level, px, py, cls);
            if (a != b || a.wu0 + a.wu1 + a.wd0 + a.wd1 != 16) begin
              if (bad == 0)
                $sformat(first, "level %0d px %0d py %0d class %0d: rules %h table %h",
                         level, px, py, cls, a, b);
              bad++;
            end
          end
        end
    return bad;
  endfunction

  // PIXEL ARITHMETIC

  function automatic int luma(logic [29:0] p);
    return (int'(p[29:20]) + 2 * int'(p[19:10]) + int'(p[9:0])) >> 2;
  endfunction

  function automatic int classify(logic [29:0] n[3][3], int flat_threshold);
    int y[3][3];
    int gx, gy, ax, ay;
    bit same;
    for (int r = 0; r < 3; r++)
      for (int k = 0; k < 3; k++) y[r][k] = luma(n[r][k]);
    gx = (y[0][2] + 2 * y[1][2] + y[2][2]) - (y[0][0] + 2 * y[1][0] + y[2][0]);
    gy = (y[2][0] + 2 * y[2][1] + y[2][2]) - (y[0][0] + 2 * y[0][1] + y[0][2]);
    ax = gx < 0 ? -gx : gx;
    ay = gy < 0 ? -gy : gy;
    same = (gx < 0) == (gy < 0);
    if (ax + ay < flat_threshold) return FLAT_CLASS;
    if (5 * ay <= ax) return 0;
    if (3 * ay <= 2 * ax) return same ? 1 : 7;
    if (2 * ay <= 3 * ax) return same ? 2 : 6;
    if (ay <= 5 * ax) return same ? 3 : 5;
    return 4;
  endfunction

  function automatic logic [29:0] filter(taps_t w, logic [29:0] n[3][3]);
    logic [29:0] result;
    int u0, u1, d0, d1, sum;
    for (int ch = 0; ch < 3; ch++) begin
      u0 = int'(n[1][w.ju][10*ch +: 10]);
      u1 = int'(n[1][w.ju + 1][10*ch +: 10]);
      d0 = int'(n[2][w.jd][10*ch +: 10]);
      d1 = int'(n[2][w.jd + 1][10*ch +: 10]);
      sum = int'(w.wu0) * u0 + int'(w.wu1) * u1 + int'(w.wd0) * d0 + int'(w.wd1) * d1 + 8;
      result[10*ch +: 10] = 10'(sum >> 4);
    end
    return result;
  endfunction

  function automatic logic [29:0] pack_rgb(int r, int g, int b);
    return {10'(r), 10'(g), 10'(b)};
  endfunction

  // STRIP MODEL

  class strip_model;
    strip_config_t cfg;
    int tiles_rows;
    int height;
    int levels[][];                     // [tile row][tile column]
    rng_t rng;

    logic [29:0] image[];               // source pixels, y * WIDTH + x
    logic [127:0] beats[$];
    int gaps[$];                        // idle cycles before each beat
    fault_t faults[$];
    int first_beat_of[int];             // pass * TILES + column

    // passes: early flag and row (main) or tile row (early)
    bit pass_early[$];
    int pass_row[$];
    int pass_of_row[];                  // last pass index that row r needs, early pass included

    // stored samples: bit 31 written, bit 30 dropped
    logic [31:0] full_store[];
    logic [31:0] half_store[];
    logic [31:0] quarter_store[];

    // ingest state
    int in_pass;
    int in_col;
    int in_beats;
    bit in_bad;
    bit in_ended;
    bit in_counted;
    bit in_started;
    logic [127:0] in_buffer[4];
    int error_count;
    int passes_done;

    logic [127:0] expected[];           // y * WORDS + n
    int model_errors;
    string model_message;

    function new(strip_config_t config_set, int unsigned seed);
      cfg = config_set;
      tiles_rows = cfg.tile_rows_m1 + 1;
      height = 16 * tiles_rows;
      rng = new(seed);
      levels = new[tiles_rows];
      for (int t = 0; t < tiles_rows; t++) begin
        levels[t] = new[TILES];
        for (int c = 0; c < TILES; c++) levels[t][c] = level_of(cfg, c, t);
      end
      build_passes();
      full_store = new[height * WIDTH];
      half_store = new[height * (WIDTH / 2)];
      quarter_store = new[height * (WIDTH / 4)];
      foreach (full_store[i]) full_store[i] = 0;
      foreach (half_store[i]) half_store[i] = 0;
      foreach (quarter_store[i]) quarter_store[i] = 0;
      in_pass = -1;
      in_col = 0;
      in_ended = 1;
      in_started = 0;
      error_count = 0;
      passes_done = 0;
      model_errors = 0;
    endfunction

    function int level(int c, int t);
      return levels[t][c];
    endfunction

    function void build_passes();
      pass_of_row = new[height];
      pass_early.push_back(1);
      pass_row.push_back(0);
      for (int t = 0; t < tiles_rows; t++) begin
        for (int y = 16 * t; y <= 16 * t + 14; y++) begin
          pass_early.push_back(0);
          pass_row.push_back(y);
          pass_of_row[y] = pass_row.size() - 1;
        end
        if (t + 1 < tiles_rows) begin
          pass_early.push_back(1);
          pass_row.push_back(t + 1);
          pass_of_row[16 * t + 14] = pass_row.size() - 1;
        end
        pass_early.push_back(0);
        pass_row.push_back(16 * t + 15);
        pass_of_row[16 * t + 15] = pass_row.size() - 1;
      end
    endfunction

    function int pass_count();
      return pass_row.size();
    endfunction

    function tile_expect_t expect_tile(int pass, int c, int forced_level = -1);
      tile_expect_t e;
      int lv, y, r;
      e.target = EMPTY;
      e.target_row = 0;
      e.base = 0;
      if (pass_early[pass]) begin
        lv = forced_level >= 0 ? forced_level : level(c, pass_row[pass]);
        e.row_field = 0;
        e.beats = 1;
        if (lv == QUARTER) begin
          e.level_code = QUARTER;
          e.target = QUARTER;
          e.target_row = 16 * pass_row[pass];
          e.base = 4 * c;
        end else begin
          e.level_code = EMPTY;
        end
        return e;
      end
      y = pass_row[pass];
      r = y % 16;
      lv = forced_level >= 0 ? forced_level : level(c, y / 16);
      e.row_field = r;
      e.level_code = EMPTY;
      e.beats = 1;
      if (lv == FULL) begin
        e.level_code = FULL;
        e.beats = 4;
        e.target = FULL;
        e.target_row = y;
        e.base = 16 * c;
      end else if (lv == HALF && r % 2 == 0) begin
        e.level_code = HALF;
        e.beats = 2;
        e.target = HALF;
        e.target_row = y;
        e.base = 8 * c;
      end else if (lv == QUARTER && (r == 2 || r == 6 || r == 10)) begin
        e.level_code = QUARTER;
        e.row_field = r + 2;
        e.target = QUARTER;
        e.target_row = y + 2;
        e.base = 4 * c;
      end
      return e;
    endfunction

    // IMAGE

    // Blocks of 32x32 pixels take one of five styles so that every class shows up.
    function void make_image(int style_mask = 5'b11111);
      int block_cols, block_rows, styles[], dx[], dy[], seeds[];
      logic [29:0] colour_a[], colour_b[];
      int ramp[][];
      int b, style, s, noise, ch_value[3];
      block_cols = WIDTH / 32;
      block_rows = (height + 31) / 32;
      image = new[height * WIDTH];
      styles = new[block_cols * block_rows];
      dx = new[block_cols * block_rows];
      dy = new[block_cols * block_rows];
      colour_a = new[block_cols * block_rows];
      colour_b = new[block_cols * block_rows];
      ramp = new[block_cols * block_rows];
      for (int i = 0; i < block_cols * block_rows; i++) begin
        do style = rng.below(5); while (!style_mask[style]);
        styles[i] = style;
        do begin
          dx[i] = rng.range(-8, 8);
          dy[i] = rng.range(-8, 8);
        end while (dx[i] == 0 && dy[i] == 0);
        colour_a[i] = {10'(rng.below(1024)), 10'(rng.below(1024)), 10'(rng.below(1024))};
        colour_b[i] = {10'(rng.below(1024)), 10'(rng.below(1024)), 10'(rng.below(1024))};
        ramp[i] = new[6];
        for (int k = 0; k < 6; k++) ramp[i][k] = rng.range(-12, 12);
      end
      for (int y = 0; y < height; y++)
        for (int x = 0; x < WIDTH; x++) begin
          b = (y / 32) * block_cols + x / 32;
          case (styles[b])
            0: image[y * WIDTH + x] = colour_a[b];
            1: begin
              noise = rng.range(-3, 3);
              for (int ch = 0; ch < 3; ch++) begin
                ch_value[ch] = int'(colour_a[b][10*ch +: 10]) / 2 + 256
                             + ramp[b][2*ch] * (x % 32) + ramp[b][2*ch+1] * (y % 32) + noise;
                if (ch_value[ch] < 0) ch_value[ch] = 0;
                if (ch_value[ch] > 1023) ch_value[ch] = 1023;
              end
              image[y * WIDTH + x] = pack_rgb(ch_value[2], ch_value[1], ch_value[0]);
            end
            2, 3: begin
              s = dx[b] * (2 * (x % 32) - 31) + dy[b] * (2 * (y % 32) - 31);
              image[y * WIDTH + x] = s >= 0 ? colour_a[b] : colour_b[b];
              if (styles[b] == 3) image[y * WIDTH + x][9:0] ^= 10'(rng.below(4));
            end
            default: image[y * WIDTH + x] = {10'(rng.below(1024)), 10'(rng.below(1024)),
                                             10'(rng.below(1024))};
          endcase
        end
    endfunction

    // A grey ramp from column first_x on, four codes a row and one a column, so that the flat
    // test of a row tells the row above from one four rows further up.
    function void ramp_from(int first_x);
      int v;
      for (int y = 0; y < height; y++)
        for (int x = first_x; x < WIDTH; x++) begin
          v = 200 + 4 * y + x - first_x;
          image[y * WIDTH + x] = pack_rgb(v, v, v);
        end
    endfunction

    function logic [29:0] source(int level_code, int index, int y);
      return image[y * WIDTH + index * step_of(level_code)];
    endfunction

    // STREAM

    function void add_fault(int pass, int col, fault_kind_t kind, int arg = 0);
      fault_t f;
      f.pass = pass;
      f.col = col;
      f.kind = kind;
      f.arg = arg;
      faults.push_back(f);
    endfunction

    function bit has_fault(int pass, int col, fault_kind_t kind, output int arg);
      foreach (faults[i])
        if (faults[i].pass == pass && faults[i].col == col && faults[i].kind == kind) begin
          arg = faults[i].arg;
          return 1;
        end
      return 0;
    endfunction

    function logic [127:0] junk_beat();
      logic [127:0] v;
      for (int k = 0; k < 4; k++) v[32*k +: 32] = rng.next();
      return v;
    endfunction

    function void push_beat(logic [127:0] v, int gap);
      beats.push_back(v);
      gaps.push_back(gap);
    endfunction

    // gap_percent: chance of idle cycles before a beat
    function void make_stream(int gap_percent = 0);
      tile_expect_t e;
      logic [127:0] v;
      int arg, sent, gap;
      bit cut;
      beats.delete();
      gaps.delete();
      for (int p = 0; p < pass_count(); p++) begin
        cut = 0;
        for (int c = 0; c < TILES && !cut; c++) begin
          if (has_fault(p, c, FAULT_AS_LEVEL, arg)) e = expect_tile(p, c, arg);
          else e = expect_tile(p, c);
          sent = e.beats;
          first_beat_of[p * TILES + c] = beats.size();
          if (has_fault(p, c, FAULT_SHORT, arg)) sent = arg;
          for (int k = 0; k < sent; k++) begin
            if (e.target == EMPTY) v = junk_beat();
            else begin
              v = '0;
              for (int j = 0; j < 4; j++)
                v[30*j +: 30] = source(e.target, e.base + 4 * k + j, e.target_row);
            end
            v[127:120] = {c == 0 && k == 0, k == 0,
                          4'(e.row_field), 2'(e.level_code)};
            if (has_fault(p, c, FAULT_LEVEL_CODE, arg)) v[121:120] = 2'(arg);
            if (has_fault(p, c, FAULT_ROW_FIELD, arg) && arg == k) v[125:122] += 4'd1;
            gap = (gap_percent > 0 && rng.below(100) < gap_percent) ? rng.range(1, 3) : 0;
            push_beat(v, gap);
          end
          if (has_fault(p, c, FAULT_EXTRA, arg))
            for (int k = 0; k < arg; k++) begin
              v = junk_beat();
              v[127:120] = {2'b00, 4'(e.row_field), 2'(e.level_code)};
              push_beat(v, 0);
            end
          if (has_fault(p, c, FAULT_STRAY, arg))
            for (int k = 0; k < arg; k++) begin
              v = junk_beat();
              v[127:120] = {1'b0, k == 0, 4'(e.row_field), 2'(e.level_code)};
              push_beat(v, 0);
            end
          if (has_fault(p, c, FAULT_CUT, arg)) cut = 1;
        end
      end
    endfunction

    // INGEST, AS THE TILE CHECKS DESCRIBE IT

    function void count_error();
      if (!in_counted) begin
        error_count++;
        in_counted = 1;
      end
    endfunction

    function void store(int target, int row, int index, logic [29:0] value, bit dropped);
      logic [31:0] word;
      word = {1'b1, dropped, value};
      case (target)
        FULL: full_store[row * WIDTH + index] = word;
        HALF: half_store[row * (WIDTH / 2) + index] = word;
        QUARTER: quarter_store[row * (WIDTH / 4) + index] = word;
        default: ;
      endcase
    endfunction

    function void drop_tile(int pass, int c);
      tile_expect_t e;
      e = expect_tile(pass, c);
      for (int k = 0; k < 4 * e.beats; k++)
        store(e.target, e.target_row, e.base + k, '0, 1);
    endfunction

    function void end_tile();
      tile_expect_t e;
      e = expect_tile(in_pass, in_col);
      in_ended = 1;
      if (in_bad) begin
        drop_tile(in_pass, in_col);
        count_error();
      end else begin
        for (int k = 0; k < e.beats; k++)
          for (int j = 0; j < 4; j++)
            store(e.target, e.target_row, e.base + 4 * k + j, in_buffer[k][30*j +: 30], 0);
      end
      if (in_col == TILES - 1) passes_done = in_pass + 1;
    endfunction

    // A tile that has not seen all its beats is dropped.
    function void close_short();
      if (!in_ended && in_col < TILES) begin
        in_ended = 1;
        drop_tile(in_pass, in_col);
        count_error();
      end
    endfunction

    function void start_tile(int c);
      in_col = c;
      in_beats = 0;
      in_bad = 0;
      in_ended = (c >= TILES);
      in_counted = 0;
    endfunction

    function void ingest_beat(logic [127:0] v);
      tile_expect_t e;
      bit sop, sot;
      sop = v[127];
      sot = v[126];
      if (sop) begin
        if (in_started) begin
          close_short();
          for (int c = in_col + 1; c < TILES; c++) begin
            drop_tile(in_pass, c);
            error_count++;
          end
          passes_done = in_pass + 1;
        end
        in_started = 1;
        in_pass++;
        start_tile(0);
        if (in_pass >= pass_count()) begin
          model_errors++;
          model_message = "stream has more passes than the strip";
          in_ended = 1;
          return;
        end
      end else if (sot) begin
        close_short();
        start_tile(in_col + 1);
        if (in_col >= TILES) begin
          in_counted = 0;
          count_error();
          return;
        end
      end else begin
        if (in_ended) begin
          count_error();
          return;
        end
      end
      e = expect_tile(in_pass, in_col);
      if (int'(v[121:120]) != e.level_code || int'(v[125:122]) != e.row_field) in_bad = 1;
      in_buffer[in_beats] = v;
      in_beats++;
      if (in_beats == e.beats) end_tile();
    endfunction

    function bit ingest_done();
      return passes_done == pass_count();
    endfunction

    function void ingest_all();
      foreach (beats[i]) ingest_beat(beats[i]);
      if (!ingest_done()) begin
        model_errors++;
        model_message = "stream leaves the strip's last pass open";
      end
    endfunction

    // Beats up to and including pass p, which is what a row's start waits for.
    function int beats_through_pass(int p);
      int count, seen;
      count = 0;
      seen = -1;
      foreach (beats[i]) begin
        if (beats[i][127]) seen++;
        if (seen > p) break;
        count++;
      end
      return count;
    endfunction

    // RECONSTRUCTION

    function logic [31:0] read_store(int level_code, int index, int y);
      logic [31:0] word;
      case (level_code)
        FULL: word = full_store[y * WIDTH + index];
        HALF: word = half_store[y * (WIDTH / 2) + index];
        default: word = quarter_store[y * (WIDTH / 4) + index];
      endcase
      if (!word[WRITTEN_BIT]) begin
        if (model_errors == 0)
          $sformat(model_message, "model read an unwritten sample: level %0d index %0d row %0d",
                   level_code, index, y);
        model_errors++;
      end
      return word;
    endfunction

    // One output pixel from the stored samples and the row above.
    function logic [29:0] compute_pixel(int x, int y, ref logic [29:0] above[WIDTH],
                                        output bit dropped, output string trace);
      logic [29:0] n[3][3];
      logic [31:0] word;
      int t, lv, s, sh, px, py, y0, y1, i, pos[3], ak, cls;
      taps_t w;
      t = y / 16;
      lv = level(x / 16, t);
      s = step_of(lv);
      sh = log_step(lv);
      px = x % s;
      py = y % s;
      y0 = y - py;
      y1 = y0 + s;
      i = x >> sh;

      // rows 1 and 2
      for (int k = 0; k < 3; k++) begin
        pos[k] = i - 1 + k;
        if (pos[k] < 0 || s * pos[k] > WIDTH - 1 || level((s * pos[k]) / 16, t) != lv)
          pos[k] = i;
        if (lv == FULL) begin
          n[1][k] = read_store(FULL, pos[k], y)[29:0];
          if (y + 1 < height && level(pos[k] / 16, (y + 1) / 16) == FULL)
            n[2][k] = read_store(FULL, pos[k], y + 1)[29:0];
          else
            n[2][k] = n[1][k];
        end else begin
          n[1][k] = read_store(lv, pos[k], y0)[29:0];
          if (py != 0 && y1 < height && level((s * pos[k]) / 16, y1 / 16) == lv)
            n[2][k] = read_store(lv, pos[k], y1)[29:0];
          else
            n[2][k] = n[1][k];
        end
      end

      // row 0
      for (int k = 0; k < 3; k++) begin
        ak = x - 1 + k;
        if (ak < 0 || ak > WIDTH - 1 || level(ak / 16, t) != lv) ak = x;
        n[0][k] = y > 0 ? above[ak] : n[1][k];
      end

      cls = classify(n, cfg.flat);
      word = read_store(lv, i, y0);
      dropped = word[DROPPED_BIT];
      w = taps_from_table(lv, px, py, cls);
      $sformat(trace, "level %0d phase (%0d,%0d) coarse %0d..%0d rows %0d/%0d class %0d taps %h P0 %h %h %h P1 %h %h %h P2 %h %h %h",
               lv, px, py, pos[0], pos[2], y0, y1, cls, w, n[0][0], n[0][1], n[0][2],
               n[1][0], n[1][1], n[1][2], n[2][0], n[2][1], n[2][2]);
      if (lv == FULL || (px == 0 && py == 0)) return word[29:0];
      return filter(w, n);
    endfunction

    function void reconstruct();
      logic [29:0] above[WIDTH];
      logic [29:0] row_out[WIDTH];
      bit dropped[WIDTH];
      string trace;
      expected = new[height * WORDS];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < WIDTH; x++) row_out[x] = compute_pixel(x, y, above, dropped[x], trace);
        for (int word_index = 0; word_index < WORDS; word_index++) begin
          logic [127:0] v;
          v = '0;
          for (int j = 0; j < 4; j++) v[30*j +: 30] = row_out[4 * word_index + j];
          v[120] = word_index == 0;
          v[121] = dropped[4 * word_index];
          v[123:122] = 2'(level(word_index / 4, y / 16));
          v[124] = cfg.eye[0];
          v[125] = y == height - 1;
          v[126] = word_index == WORDS - 1;
          v[127] = 0;
          expected[y * WORDS + word_index] = v;
        end
        above = row_out;
      end
    endfunction

    // How the model arrived at one pixel, for failure reports.
    function string explain(int x, int y);
      logic [29:0] above[WIDTH];
      bit dropped;
      string trace;
      if (y > 0) for (int k = 0; k < WIDTH; k++) above[k] = out_pixel(k, y - 1);
      void'(compute_pixel(x, y, above, dropped, trace));
      return trace;
    endfunction

    function logic [29:0] out_pixel(int x, int y);
      return expected[y * WORDS + x / 4][30*(x % 4) +: 30];
    endfunction

    // Pixels of row y+1 that change when the last `count` words of row y in low-rate tiles are
    // never written back, so that the pair read as ABOVE still holds row y-4 there.
    function int above_reach(int y, int count);
      logic [29:0] above[WIDTH];
      bit dropped;
      string trace;
      int changed;
      for (int x = 0; x < WIDTH; x++) above[x] = out_pixel(x, y);
      for (int x = 4 * (WORDS - count); x < WIDTH; x++)
        if (level(x / 16, y / 16) != FULL) above[x] = y >= 4 ? out_pixel(x, y - 4) : ~above[x];
      changed = 0;
      for (int x = 4 * (WORDS - count) - 1; x < WIDTH; x++)
        if (compute_pixel(x, y + 1, above, dropped, trace) !== out_pixel(x, y + 1)) changed++;
      return changed;
    endfunction

    function bit same_map(int t0, int t1);
      for (int c = 0; c < TILES; c++) if (levels[t0][c] != levels[t1][c]) return 0;
      return 1;
    endfunction

    // whole flow for a clean or faulted stream
    function void prepare(int gap_percent = 0, int style_mask = 5'b11111, int ramp_x = WIDTH);
      make_image(style_mask);
      if (ramp_x < WIDTH) ramp_from(ramp_x);
      make_stream(gap_percent);
      ingest_all();
      reconstruct();
    endfunction

    function int words();
      return height * WORDS;
    endfunction

    function int count_level(int lv);
      int count;
      count = 0;
      foreach (levels[t, c]) if (levels[t][c] == lv) count++;
      return count;
    endfunction
  endclass

endpackage
