// Sample position of one frame: offset, clamp and the blocks of the 3x3 footprint.
module sample_position
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_push,
  input  logic [9:0]           in_vx,
  input  logic [9:0]           in_vy,
  input  logic [8:0]           in_phase,  // 0 to 256
  input  logic [11:0]          in_cx,
  input  logic [11:0]          in_cy,
  input  logic [11:0]          in_width,
  input  logic [11:0]          in_height,
  input  logic                 in_sof,
  input  logic                 in_seq,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output lookup_t              out_cell,
  output logic [SIDE_BITS-1:0] out_side,
  output offsets_t             offsets
);

  // STAGE A: INPUT REGISTER
  logic                 a_valid;
  logic [9:0]           a_vx;
  logic [9:0]           a_vy;
  logic [8:0]           a_phase;
  logic [11:0]          a_cx;
  logic [11:0]          a_cy;
  logic [11:0]          a_width;
  logic [11:0]          a_height;
  logic                 a_sof;
  logic                 a_seq;
  logic [SIDE_BITS-1:0] a_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_push;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      a_vx <= in_vx;
      a_vy <= in_vy;
      a_phase <= in_phase;
      a_cx <= in_cx;
      a_cy <= in_cy;
      a_width <= in_width;
      a_height <= in_height;
      a_sof <= in_sof;
      a_seq <= in_seq;
      a_side <= in_side;
    end
  end

  // STAGE B: PHASE TIMES VECTOR
  logic                 b_valid;
  logic signed [18:0]   b_product_x;
  logic signed [18:0]   b_product_y;
  logic [11:0]          b_cx;
  logic [11:0]          b_cy;
  logic [11:0]          b_width;
  logic [11:0]          b_height;
  logic                 b_sof;
  logic                 b_seq;
  logic [SIDE_BITS-1:0] b_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_product_x <= $signed(a_vx) * $signed({1'b0, a_phase});
      b_product_y <= $signed(a_vy) * $signed({1'b0, a_phase});
      b_cx <= a_cx;
      b_cy <= a_cy;
      b_width <= a_width;
      b_height <= a_height;
      b_sof <= a_sof;
      b_seq <= a_seq;
      b_side <= a_side;
    end
  end

  // STAGE C: POSITION IN 1/16 PIXEL AND FRAME LIMITS
  logic signed [18:0] offset_x;
  logic signed [18:0] offset_y;
  logic [11:0]        trigger_column;
  logic [11:0]        early_column;
  logic [12:0]        next_strip_row;

  assign offset_x = (b_product_x + 19'sd32) >>> 6;
  assign offset_y = (b_product_y + 19'sd32) >>> 6;

  function automatic logic signed [6:0] shift_kept(logic signed [14:0] shift);
    return (shift < -15'sd64) ? -7'sd64 : (shift > 15'sd63) ? 7'sd63 : shift[6:0];
  endfunction
  assign trigger_column = (b_width > 12'd9) ? b_width - 12'd8 : 12'd1;
  assign early_column = (b_width > 12'd32) ? b_width - 12'd16 : 12'd1;
  assign next_strip_row = {1'b0, b_cy} + 13'd32;

  logic                 c_valid;
  logic signed [18:0]   c_raw_x;
  logic signed [18:0]   c_raw_y;
  logic [16:0]          c_limit_x;        // 16 (2W - 2)
  logic [16:0]          c_limit_y;
  logic [12:0]          c_last_x;         // 2W - 1
  logic [16:0]          c_near_x;         // 16 (2W - 25), three block columns from the edge
  logic [12:0]          c_last_y;
  logic                 c_first_column;
  logic                 c_strip_top;
  logic                 c_trigger;
  logic                 c_early;
  logic [12:0]          c_own_x;          // 2 cx, the cell's own first pixel column
  logic [12:0]          c_own_y;
  logic                 c_sof;
  logic                 c_seq;
  logic [SIDE_BITS-1:0] c_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_raw_x <= $signed({2'b00, b_cx, 5'd0}) - offset_x;
      c_raw_y <= $signed({2'b00, b_cy, 5'd0}) - offset_y;
      c_limit_x <= {b_width - 12'd1, 5'd0};
      c_limit_y <= {b_height - 12'd1, 5'd0};
      c_last_x <= {b_width, 1'b0} - 13'd1;
      c_near_x <= (b_width > 12'd12) ? {b_width, 5'd0} - 17'd400 : 17'd0;
      c_last_y <= {b_height, 1'b0} - 13'd1;
      c_first_column <= b_cx == 12'd0;
      c_strip_top <= b_cy[4:0] == 5'd0;
      c_trigger <= (b_cx == trigger_column) && (b_cy[4:0] == 5'd0) && (next_strip_row < {1'b0, b_height});
      c_early <= (b_cx == early_column) && (b_cy[4:0] == 5'd0) && (next_strip_row < {1'b0, b_height});
      c_own_x <= {b_cx, 1'b0};
      c_own_y <= {b_cy, 1'b0};
      c_sof <= b_sof;
      c_seq <= b_seq;
      c_side <= b_side;
    end
  end

  // STAGE D: CLAMP
  logic [16:0] clamped_x;
  logic [16:0] clamped_y;

  // Pixels from the cell's own first pixel to its sample, before the clamp
  logic signed [14:0] shift_x;
  logic signed [14:0] shift_y;
  logic signed [6:0]  shift_x_kept;
  logic signed [6:0]  shift_y_kept;

  assign shift_x = 15'(c_raw_x >>> 4) - $signed({2'b00, c_own_x});
  assign shift_y = 15'(c_raw_y >>> 4) - $signed({2'b00, c_own_y});
  assign shift_x_kept = shift_kept(shift_x);
  assign shift_y_kept = shift_kept(shift_y);

  // RIGHT EDGE OF THE PROJECTION
  // A cell that samples a block column or more to its right, within three
  // block columns of the frame's right edge, has its source near that edge.
  // No source lies beyond it, so the cells of this row from the column where
  // the sample would cross the edge on get no candidate and sample their own
  // position. Their first pixel column lies as far left of the edge as the
  // sample lies right of the cell, two pixels on for the hole-filled column
  // between.
  logic        edge_near;
  logic [12:0] zero_x;

  assign edge_near = (shift_x_kept >= 7'sd8) && !c_raw_x[18] && (c_raw_x[17:0] >= {1'b0, c_near_x});
  assign zero_x = c_last_x - 13'(shift_x_kept) + 13'd2;

  assign clamped_x = c_raw_x[18] ? 17'd0 : (c_raw_x[17:0] > {1'b0, c_limit_x}) ? c_limit_x : c_raw_x[16:0];
  assign clamped_y = c_raw_y[18] ? 17'd0 : (c_raw_y[17:0] > {1'b0, c_limit_y}) ? c_limit_y : c_raw_y[16:0];

  logic                 d_valid;
  logic [12:0]          d_xi;
  logic [12:0]          d_yi;
  logic [3:0]           d_fx;
  logic [3:0]           d_fy;
  logic                 d_edge_x;
  logic                 d_edge_y;
  logic [9:0]           d_last_column;
  logic [9:0]           d_last_row;
  logic                 d_first_column;
  logic                 d_strip_top;
  logic                 d_trigger;
  logic                 d_early;
  logic                 d_edge_near;
  logic [9:0]           d_zero_left;
  logic [9:0]           d_own_column;
  logic                 d_sof;
  logic                 d_seq;
  logic [SIDE_BITS-1:0] d_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_xi <= clamped_x[16:4];
      d_yi <= clamped_y[16:4];
      d_fx <= clamped_x[3:0];
      d_fy <= clamped_y[3:0];
      d_edge_x <= clamped_x[16:4] == c_limit_x[16:4];
      d_edge_y <= clamped_y[16:4] == c_limit_y[16:4];
      d_last_column <= c_last_x[12:3];
      d_last_row <= c_last_y[12:3];
      d_first_column <= c_first_column;
      d_strip_top <= c_strip_top;
      d_trigger <= c_trigger;
      d_early <= c_early;
      d_edge_near <= edge_near;
      d_zero_left <= zero_x[12:3];
      d_own_column <= c_own_x[12:3];
      d_sof <= c_sof;
      d_seq <= c_seq;
      d_side <= c_side;
    end
  end

  // OFFSETS OF THE FRAME
  // Zero, the offset of a cell whose field entry stays empty, and those of
  // every cell of the frame so far
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offsets <= '0;
    end else if (c_valid) begin
      offsets.left <= (c_sof || shift_x_kept < offsets.left) ? ((shift_x_kept < 7'sd0) ? shift_x_kept : 7'sd0) : offsets.left;
      offsets.top <= (c_sof || shift_y_kept < offsets.top) ? ((shift_y_kept < 7'sd0) ? shift_y_kept : 7'sd0) : offsets.top;
      offsets.bottom <= (c_sof || shift_y_kept > offsets.bottom) ? ((shift_y_kept > 7'sd0) ? shift_y_kept : 7'sd0) :
                        offsets.bottom;
    end
  end

  // STAGE E: FOOTPRINT BLOCKS
  // The third column or row is clamped to the frame, so the second block
  // column or row exists only when the clamped pixel crosses into it.
  logic [12:0] third_x;
  logic [12:0] third_y;
  logic [9:0]  ahead_column;

  assign third_x = d_edge_x ? d_xi + 13'd1 : d_xi + 13'd2;
  assign third_y = d_edge_y ? d_yi + 13'd1 : d_yi + 13'd2;
  assign ahead_column = third_x[12:3] + 10'd1;

  // The footprint of the next cell column at the same offset, two pixels on,
  // reaches the block column ahead.
  logic [12:0] reach_x;
  assign reach_x = third_x + 13'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      out_cell.sample.x <= d_xi[5:0];
      out_cell.sample.y <= d_yi[6:0];
      out_cell.sample.edge_x <= d_edge_x;
      out_cell.sample.edge_y <= d_edge_y;
      out_cell.sample.fx <= d_fx;
      out_cell.sample.fy <= d_fy;
      out_cell.blocks.left <= d_xi[12:3];
      out_cell.blocks.right <= third_x[12:3];
      out_cell.blocks.ahead <= ahead_column;
      out_cell.blocks.top <= d_yi[12:3];
      out_cell.blocks.bottom <= third_y[12:3];
      out_cell.blocks.two_columns <= third_x[12:3] != d_xi[12:3];
      out_cell.blocks.two_rows <= third_y[12:3] != d_yi[12:3];
      out_cell.blocks.ahead_valid <= ahead_column <= d_last_column;
      out_cell.reach_ahead <= (reach_x[12:3] != third_x[12:3]) && (ahead_column <= d_last_column);
      out_cell.last_column <= d_last_column;
      out_cell.last_row <= d_last_row;
      out_cell.first_column <= d_first_column;
      out_cell.strip_top <= d_strip_top;
      out_cell.trigger <= d_trigger;
      out_cell.early <= d_early;
      out_cell.edge_near <= d_edge_near;
      out_cell.zero_left <= d_zero_left;
      out_cell.own_column <= d_own_column;
      out_cell.sof <= d_sof;
      out_cell.seq <= d_seq;
      out_side <= d_side;
    end
  end

endmodule
