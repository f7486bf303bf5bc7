// Core half of the configuration snapshot handshake.
module cfg_snapshot_core
  import frc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_ready,  // no core reset still unseen by the fabric
  input  logic        cfg_req,
  output logic        cfg_done,
  output frame_cfg_t  cfg_out,
  output logic        request,
  input  logic        ack,         // fabric domain
  input  logic [39:0] hold         // fabric domain, stable while ack is 1
);

  logic ack_sync;
  logic start;
  logic capture;
  logic seq;

  sync_2ff u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // HANDSHAKE
  assign start = cfg_req & ~request & ~ack_sync & link_ready;
  assign capture = request & ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      cfg_done <= 1'b0;
      seq <= 1'b0;
    end else begin
      cfg_done <= capture;
      if (capture) begin
        request <= 1'b0;
        seq <= ~seq;
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

  // CAPTURE
  always_ff @(posedge core_clk) begin
    if (capture) begin
      cfg_out <= {hold, seq};
    end
  end

endmodule
