// Phase blend of the previous- and next-frame samples of one pixel.
module blend (
  input  logic        clk,
  input  logic        advance,
  input  logic [29:0] prev_sample,
  input  logic [29:0] next_sample,
  input  logic [8:0]  prev_weight,            // 256 - next_weight
  input  logic [8:0]  next_weight,            // 0 to 256
  output logic [29:0] pixel
);

  logic [17:0] weighted_sum [3];

  // A covered cell comes with a next weight of 0 and an uncovered one with
  // 256, which returns the one sample exactly.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      weighted_sum[c] = prev_weight * prev_sample[10*c +: 10] + next_weight * next_sample[10*c +: 10]
                        + 18'd128;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        pixel[10*c +: 10] <= weighted_sum[c][17:8];
      end
    end
  end

endmodule
