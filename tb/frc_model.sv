package frc_model_pkg;

  localparam int STRIP_ROWS = 32;
  localparam int PROJ_LIMIT = 24;

  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_COVERED = 1;
  localparam int CLASS_UNCOVERED = 2;

  typedef struct packed {
    bit valid;
    bit signed [9:0] vx;
    bit signed [9:0] vy;
    bit [7:0] cost;
  } entry_t;

  // PROCEDURAL IMAGES
  // Every pixel is an independent hash of its position, so a sample taken from
  // the wrong place, frame or image differs from the expected one.
  function automatic bit [29:0] image_pixel(int key, int which, int x, int y);
    bit [31:0] h;
    h = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (((key << 1) | which) * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h[29:0];
  endfunction

  // One image row of a fill block, as the fill port carries it.
  function automatic bit [255:0] fill_beat(int key, int which, int bx, int by, int k);
    bit [255:0] data;
    data = '0;
    for (int w = 0; w < 4; w++) begin
      data[64*w +: 30] = image_pixel(key, which, 8 * bx + 2 * w, 8 * by + k);
      data[64*w + 30 +: 30] = image_pixel(key, which, 8 * bx + 2 * w + 1, 8 * by + k);
    end
    return data;
  endfunction

  // VECTOR BEAT FIELDS
  function automatic bit [63:0] pack_beat(int fx, int fy, int fcost, int bx, int by, int bcost,
                                          bit sof);
    bit [63:0] beat;
    beat = '0;
    beat[9:0] = fx[9:0];
    beat[19:10] = fy[9:0];
    beat[27:20] = fcost[7:0];
    beat[37:28] = bx[9:0];
    beat[47:38] = by[9:0];
    beat[55:48] = bcost[7:0];
    beat[56] = sof;
    return beat;
  endfunction

  function automatic int field_signed(bit [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // FRAME MODEL
  // Expected pixel beats of one frame from its vector beats, configuration and
  // image keys. Cell i of the beat order gives pixel word i as
  // {p(1,1), p(0,1), p(1,0), p(0,0)}, lane 0 in the low bits.
  class frc_frame;
    int width;
    int height;
    int phase;
    int occ_thresh;
    int image_key;
    bit [63:0] beat[];
    bit [119:0] cell_pixels[];
    int cell_class[];
    bit cell_occ[];
    int drops;
    int strip_drops[];

    entry_t fwd[];
    entry_t bwd[];
    bit occ_map[];

    function new(int width, int height, int phase, int occ_thresh, int image_key);
      this.width = width;
      this.height = height;
      this.phase = phase;
      this.occ_thresh = occ_thresh;
      this.image_key = image_key;
      beat = new[width * height];
      foreach (beat[i]) beat[i] = '0;
    endfunction

    function int strip_count();
      return (height + STRIP_ROWS - 1) / STRIP_ROWS;
    endfunction

    function int strip_rows(int strip);
      int rows;
      rows = height - strip * STRIP_ROWS;
      return (rows > STRIP_ROWS) ? STRIP_ROWS : rows;
    endfunction

    // Beat index of cell (cx, cy) in the frame's beat order.
    function int beat_index(int cx, int cy);
      int strip;
      strip = cy / STRIP_ROWS;
      return strip * STRIP_ROWS * width + cx * strip_rows(strip) + (cy % STRIP_ROWS);
    endfunction

    function void set_cell(int cx, int cy, int fx, int fy, int fcost, int bx, int by, int bcost);
      int index;
      index = beat_index(cx, cy);
      beat[index] = pack_beat(fx, fy, fcost, bx, by, bcost, index == 0);
    endfunction

    // PROJECTION
    function void project(bit backward, int cx, int r, int rows, bit [9:0] vx, bit [9:0] vy,
                          bit [7:0] cost, int strip);
      int p;
      int dx;
      int dy;
      int tx;
      int ty;
      int slot;
      entry_t current;
      p = backward ? 256 - phase : phase;
      dx = (p * field_signed(vx) + 1024) >>> 11;
      dy = (p * field_signed(vy) + 1024) >>> 11;
      tx = cx + dx;
      ty = r + dy;
      if (abs_int(dx) > PROJ_LIMIT || tx < 0 || tx >= width || ty < 0 || ty >= rows) begin
        drops++;
        strip_drops[strip]++;
        return;
      end
      slot = tx * rows + ty;
      current = backward ? bwd[slot] : fwd[slot];
      if (!current.valid || cost < current.cost) begin
        current.valid = 1'b1;
        current.vx = vx;
        current.vy = vy;
        current.cost = cost;
        if (backward) bwd[slot] = current;
        else fwd[slot] = current;
      end
    endfunction

    // HOLE FILL
    function void fill_vector(bit backward, int cx, int r, int rows, output int vx, output int vy);
      entry_t own;
      entry_t best;
      entry_t candidate;
      int order_dc[8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
      int order_dr[8] = '{-1, -1, -1, 0, 0, 1, 1, 1};
      int nc;
      int nr;
      own = backward ? bwd[cx * rows + r] : fwd[cx * rows + r];
      if (own.valid) begin
        vx = field_signed(own.vx);
        vy = field_signed(own.vy);
        return;
      end
      best = '0;
      for (int n = 0; n < 8; n++) begin
        nc = cx + order_dc[n];
        nr = r + order_dr[n];
        if (nc >= 0 && nc < width && nr >= 0 && nr < rows) begin
          candidate = backward ? bwd[nc * rows + nr] : fwd[nc * rows + nr];
          if (candidate.valid && (!best.valid || candidate.cost < best.cost)) best = candidate;
        end
      end
      vx = best.valid ? field_signed(best.vx) : 0;
      vy = best.valid ? field_signed(best.vy) : 0;
    endfunction

    function int classify(int cx, int r, int rows);
      int count_fwd;
      int count_bwd;
      bit any_occ;
      int slot;
      count_fwd = 0;
      count_bwd = 0;
      any_occ = 0;
      for (int dc = -1; dc <= 1; dc++) begin
        for (int dr = -1; dr <= 1; dr++) begin
          if (cx + dc >= 0 && cx + dc < width && r + dr >= 0 && r + dr < rows) begin
            slot = (cx + dc) * rows + r + dr;
            count_fwd += fwd[slot].valid;
            count_bwd += bwd[slot].valid;
            any_occ |= occ_map[slot];
          end
        end
      end
      slot = cx * rows + r;
      if (!any_occ && fwd[slot].valid && bwd[slot].valid) return CLASS_NORMAL;
      if (count_fwd > count_bwd) return CLASS_COVERED;
      if (count_bwd > count_fwd) return CLASS_UNCOVERED;
      return CLASS_NORMAL;
    endfunction

    // SAMPLING
    virtual function bit [29:0] image_at(int which, int x, int y);
      return image_pixel(image_key, which, clamp(x, 0, 2 * width - 1), clamp(y, 0, 2 * height - 1));
    endfunction

    function bit [29:0] sample(int which, int x0, int y0, int vx, int vy, int p, int a, int b);
      int ox;
      int oy;
      int bx;
      int by;
      int xi;
      int yi;
      int fx;
      int fy;
      bit [29:0] p00;
      bit [29:0] p10;
      bit [29:0] p01;
      bit [29:0] p11;
      bit [29:0] result;
      int sum;
      ox = -((p * vx + 32) >>> 6);
      oy = -((p * vy + 32) >>> 6);
      bx = clamp(16 * x0 + ox, 0, 16 * (2 * width - 2));
      by = clamp(16 * y0 + oy, 0, 16 * (2 * height - 2));
      xi = bx >> 4;
      fx = bx % 16;
      yi = by >> 4;
      fy = by % 16;
      p00 = image_at(which, xi + a, yi + b);
      p10 = image_at(which, xi + a + 1, yi + b);
      p01 = image_at(which, xi + a, yi + b + 1);
      p11 = image_at(which, xi + a + 1, yi + b + 1);
      for (int c = 0; c < 3; c++) begin
        sum = (16 - fx) * (16 - fy) * int'(p00[10*c +: 10]) + fx * (16 - fy) * int'(p10[10*c +: 10])
            + (16 - fx) * fy * int'(p01[10*c +: 10]) + fx * fy * int'(p11[10*c +: 10]) + 128;
        result[10*c +: 10] = sum >> 8;
      end
      return result;
    endfunction

    function bit [29:0] blend(int cls, bit [29:0] prev_sample, bit [29:0] next_sample);
      bit [29:0] result;
      int sum;
      if (cls == CLASS_COVERED) return prev_sample;
      if (cls == CLASS_UNCOVERED) return next_sample;
      for (int c = 0; c < 3; c++) begin
        sum = (256 - phase) * int'(prev_sample[10*c +: 10]) + phase * int'(next_sample[10*c +: 10]) + 128;
        result[10*c +: 10] = sum >> 8;
      end
      return result;
    endfunction

    // WHOLE FRAME
    function void compute();
      int rows;
      int base;
      int index;
      int slot;
      int fvx;
      int fvy;
      int bvx;
      int bvy;
      int cls;
      int x0;
      int y0;
      bit [29:0] prev_sample;
      bit [29:0] next_sample;
      bit [119:0] word;
      bit [63:0] b;
      entry_t f;
      entry_t k;

      cell_pixels = new[width * height];
      cell_class = new[width * height];
      cell_occ = new[width * height];
      strip_drops = new[strip_count()];
      foreach (strip_drops[i]) strip_drops[i] = 0;
      drops = 0;

      for (int strip = 0; strip < strip_count(); strip++) begin
        rows = strip_rows(strip);
        base = strip * STRIP_ROWS * width;
        fwd = new[width * rows];
        bwd = new[width * rows];
        occ_map = new[width * rows];
        foreach (fwd[i]) begin
          fwd[i] = '0;
          bwd[i] = '0;
          occ_map[i] = 1'b0;
        end

        // projection in beat order
        for (int cx = 0; cx < width; cx++) begin
          for (int r = 0; r < rows; r++) begin
            b = beat[base + cx * rows + r];
            project(1'b0, cx, r, rows, b[9:0], b[19:10], b[27:20], strip);
            project(1'b1, cx, r, rows, b[37:28], b[47:38], b[55:48], strip);
          end
        end

        // readout and occlusion
        foreach (occ_map[i]) begin
          f = fwd[i];
          k = bwd[i];
          occ_map[i] = f.valid && k.valid
                       && (abs_int(field_signed(f.vx) + field_signed(k.vx)) > occ_thresh
                           || abs_int(field_signed(f.vy) + field_signed(k.vy)) > occ_thresh);
        end

        // fill, class, sample and blend
        for (int cx = 0; cx < width; cx++) begin
          for (int r = 0; r < rows; r++) begin
            index = base + cx * rows + r;
            slot = cx * rows + r;
            fill_vector(1'b0, cx, r, rows, fvx, fvy);
            fill_vector(1'b1, cx, r, rows, bvx, bvy);
            cls = classify(cx, r, rows);
            cell_class[index] = cls;
            cell_occ[index] = occ_map[slot];
            x0 = 2 * cx;
            y0 = 2 * (strip * STRIP_ROWS + r);
            for (int pix = 0; pix < 4; pix++) begin
              prev_sample = sample(0, x0, y0, fvx, fvy, phase, pix % 2, pix / 2);
              next_sample = sample(1, x0, y0, bvx, bvy, 256 - phase, pix % 2, pix / 2);
              word[30*pix +: 30] = blend(cls, prev_sample, next_sample);
            end
            cell_pixels[index] = word;
          end
        end
      end
    endfunction

  endclass

  // BEAT COUNTING
  // What the block does with each vector beat that it takes: start a frame,
  // continue one, or drop the beat while it realigns after a core reset.
  typedef enum {BEAT_START, BEAT_NEXT, BEAT_DROP} beat_action_t;

  class frc_ingest;
    int beats_left;                      // of the frame in progress
    bit realign;                         // from a core reset to the next beat with sof
    bit sof_error;
    int dropped;

    function new();
      core_reset();
      sof_error = 1'b0;
      dropped = 0;
    endfunction

    function void core_reset();
      beats_left = 0;
      realign = 1'b1;
    endfunction

    // frame_beats is W x H of the snapshot that a starting frame takes.
    function beat_action_t take(bit sof, int frame_beats);
      if (realign) begin
        if (!sof) begin
          dropped++;
          return BEAT_DROP;
        end
        realign = 1'b0;
      end
      if (beats_left == 0) begin
        if (!sof) sof_error = 1'b1;
        beats_left = frame_beats - 1;
        return BEAT_START;
      end
      if (sof) sof_error = 1'b1;
      beats_left--;
      return BEAT_NEXT;
    endfunction
  endclass

endpackage
