// Fabric half of the configuration snapshot handshake.
module cfg_snapshot_fabric (
  input  logic        hclk,
  input  logic        core_in_reset,  // synchronized notice of a core reset
  input  logic        cfg_valid,
  input  logic [11:0] width,
  input  logic [11:0] height,
  input  logic [7:0]  phase,
  input  logic [7:0]  occ_thresh,
  input  logic        request,        // core domain
  output logic        ack,
  output logic [39:0] hold            // stable while ack is 1
);

  logic request_sync;
  logic load;

  sync_2ff u_request_sync (
    .clk (hclk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // Neither flop sees the fabric reset. Clearing CFG_VALID is enough to stop
  // new snapshots, and a handshake in flight completes on held data.
  assign load = request_sync & ~ack & cfg_valid & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      ack <= 1'b0;
    end else begin
      ack <= load | (ack & request_sync);
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge hclk) begin
    if (load) begin
      hold <= {width, height, phase, occ_thresh};
    end
  end

endmodule
