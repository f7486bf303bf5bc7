// Fabric half of the status handshake and the copies that the registers read.
module status_snapshot_fabric (
  input  logic        hclk,
  input  logic        in_reset,          // core domain
  output logic        core_in_reset,
  input  logic        request,           // core domain
  output logic        ack,
  input  logic [31:0] hold_frame_count,  // core domain, stable while request is 1
  input  logic [31:0] hold_drop_count,
  input  logic [31:0] hold_stray_count,
  input  logic        hold_frame_event,
  input  logic        hold_sof_event,
  output logic [31:0] frame_count,
  output logic [31:0] drop_count,
  output logic [31:0] stray_count,
  output logic        frame_event,       // one-cycle set of FRAME_DONE
  output logic        sof_event          // one-cycle set of SOF_ERROR
);

  logic request_sync;
  logic capture;
  logic arrived;
  logic frame_event_copy;
  logic sof_event_copy;

  // The synchronized notice is also returned to the core as its echo.
  sync_2ff u_core_reset_sync (
    .clk (hclk),
    .d   (in_reset),
    .q   (core_in_reset)
  );

  sync_2ff u_request_sync (
    .clk (hclk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // The copies follow the core, so the fabric reset does not touch them.
  assign capture = request_sync & ~ack & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      ack <= 1'b0;
      arrived <= 1'b0;
    end else begin
      ack <= request_sync;
      arrived <= capture;
    end
  end

  // COPIES
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      frame_count <= '0;
      drop_count <= '0;
      stray_count <= '0;
    end else if (capture) begin
      frame_count <= hold_frame_count;
      drop_count <= hold_drop_count;
      stray_count <= hold_stray_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      frame_event_copy <= hold_frame_event;
      sof_event_copy <= hold_sof_event;
    end
  end

  assign frame_event = arrived & frame_event_copy;
  assign sof_event = arrived & sof_event_copy;

endmodule
