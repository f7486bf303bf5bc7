// Bilinear interpolation of one pixel from its 2x2 taps at 1/16-pixel weights.
module bilinear (
  input  logic        clk,
  input  logic        advance,
  input  logic [29:0] top_left,               // p00
  input  logic [29:0] top_right,              // p10
  input  logic [29:0] bottom_left,            // p01
  input  logic [29:0] bottom_right,           // p11
  input  logic [3:0]  fx,
  input  logic [3:0]  fy,
  output logic [29:0] sample
);

  logic [4:0]  left_weight;
  logic [13:0] top_row [3];                   // 16 times the top row at fx
  logic [13:0] bottom_row [3];
  logic [3:0]  fy_held;
  logic [4:0]  upper_weight;                  // 16 - fy
  logic [17:0] upper_product [3];
  logic [17:0] lower_product [3];
  logic [17:0] vertical_sum [3];

  // HORIZONTAL MULTIPLY
  // The two products of a row share one adder tree, so the row sum is the
  // multiply stage and needs no adder of its own.
  assign left_weight = 5'd16 - {1'b0, fx};

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        top_row[c] <= left_weight * top_left[10*c +: 10] + fx * top_right[10*c +: 10];
        bottom_row[c] <= left_weight * bottom_left[10*c +: 10] + fx * bottom_right[10*c +: 10];
      end
      fy_held <= fy;
      upper_weight <= 5'd16 - {1'b0, fy};
    end
  end

  // VERTICAL MULTIPLY
  // The two products are registered apart and summed in the next stage. One
  // multiply-add of the 14-bit rows was the slowest stage at the slow corner.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        upper_product[c] <= upper_weight * top_row[c];
        lower_product[c] <= fy_held * bottom_row[c];
      end
    end
  end

  // SUM AND ROUNDING
  // The weights add up to 16, so the sum stays below 2^18.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      vertical_sum[c] = upper_product[c] + lower_product[c] + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        sample[10*c +: 10] <= vertical_sum[c][17:8];
      end
    end
  end

endmodule
