// Reset synchronizer: asserts at once, releases on the STAGES-th clock edge.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage2_next;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage2_next;
    end
  end

  // stages between the first and the last
  if (STAGES > 2) begin : g_hold
    logic [STAGES-3:0] hold;

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        hold <= '0;
      end else begin
        hold[0] <= stage1;
        for (int i = 1; i < STAGES - 2; i++) hold[i] <= hold[i-1];
      end
    end

    assign stage2_next = hold[STAGES-3];
  end else begin : g_direct
    assign stage2_next = stage1;
  end

  // scan drives the reset straight from its pin
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
