// Phase blend of the previous- and next-frame samples of one pixel.
module blend (
  input  logic        clk,
  input  logic        advance,
  input  logic [29:0] prev_sample,
  input  logic [29:0] next_sample,
  input  logic [7:0]  phase,
  input  logic        covered,
  input  logic        uncovered,
  output logic [29:0] pixel
);

  logic signed [10:0] difference [3];
  logic signed [19:0] weighted_sum [3];
  logic [29:0]        mixed;

  // (256 - PHASE) Sp + PHASE Sn is taken as 256 Sp + PHASE (Sn - Sp), which
  // halves the partial products of the multiply.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      difference[c] = signed'({1'b0, next_sample[10*c +: 10]}) - signed'({1'b0, prev_sample[10*c +: 10]});
      weighted_sum[c] = signed'({2'b0, prev_sample[10*c +: 10], 8'd128}) + signed'({1'b0, phase}) * difference[c];
      mixed[10*c +: 10] = weighted_sum[c][17:8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pixel <= covered ? prev_sample : (uncovered ? next_sample : mixed);
    end
  end

endmodule
