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

  logic               take_next;
  logic               occluded;
  logic [9:0]         base [3];
  logic signed [10:0] difference [3];
  logic [7:0]         phase_held;             // this lane's copy of PHASE
  logic signed [19:0] weighted_sum [3];

  // DIFFERENCE
  // (256 - PHASE) Sp + PHASE Sn is taken as 256 Sp + PHASE (Sn - Sp), which
  // halves the partial products of the multiply. An occluded pixel keeps its
  // one frame as the base with a zero difference, so the multiply stage has
  // no select behind it.
  assign take_next = uncovered & ~covered;
  assign occluded = covered | uncovered;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        base[c] <= take_next ? next_sample[10*c +: 10] : prev_sample[10*c +: 10];
        difference[c] <= occluded ? 11'sd0 : signed'({1'b0, next_sample[10*c +: 10]}) - signed'({1'b0, prev_sample[10*c +: 10]});
      end
      phase_held <= phase;
    end
  end

  // MULTIPLY AND ROUNDING
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      weighted_sum[c] = signed'({2'b0, base[c], 8'd128}) + signed'({1'b0, phase_held}) * difference[c];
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
