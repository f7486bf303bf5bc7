// Core counters and the core half of the status handshake.
module status_snapshot_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  drop_inc,
  input  logic [1:0]  stray_inc,
  input  logic        sof_error,
  input  logic        frame_done,
  output logic        link_ready,
  output logic        in_reset,        // to the fabric
  input  logic        reset_seen,      // fabric domain
  output logic        request,
  input  logic        ack,             // fabric domain
  output logic [31:0] hold_frame_count,
  output logic [31:0] hold_drop_count,
  output logic [31:0] hold_stray_count,
  output logic        hold_frame_event,
  output logic        hold_sof_event
);

  logic [1:0]  drop_in;
  logic [1:0]  stray_in;
  logic        sof_in;
  logic        frame_in;
  logic [31:0] frame_count;
  logic [31:0] drop_count;
  logic [31:0] stray_count;
  logic        frame_pending;
  logic        sof_pending;
  logic        reset_seen_sync;
  logic        ack_sync;
  logic        load;

  // INPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop_in <= '0;
      stray_in <= '0;
      sof_in <= 1'b0;
      frame_in <= 1'b0;
    end else begin
      drop_in <= drop_inc;
      stray_in <= stray_inc;
      sof_in <= sof_error;
      frame_in <= frame_done;
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_count <= '0;
      drop_count <= '0;
      stray_count <= '0;
    end else begin
      frame_count <= frame_count + 32'(frame_in);
      drop_count <= drop_count + 32'(drop_in);
      stray_count <= stray_count + 32'(stray_in[0]) + 32'(stray_in[1]);
    end
  end

  // EVENTS SINCE THE LAST COPY
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_pending <= 1'b0;
      sof_pending <= 1'b0;
    end else if (load) begin
      frame_pending <= frame_in;
      sof_pending <= sof_in;
    end else begin
      frame_pending <= frame_pending | frame_in;
      sof_pending <= sof_pending | sof_in;
    end
  end

  // RESET NOTICE
  // A core reset can be shorter than an hclk cycle. in_reset stays high until
  // the fabric returns it, so the fabric always sees the reset, drops its
  // acknowledges and lets a request cut short by the reset run out before
  // either handshake starts again.
  sync_2ff u_reset_seen_sync (
    .clk (core_clk),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_reset <= 1'b1;
    end else if (reset_seen_sync) begin
      in_reset <= 1'b0;
    end
  end

  assign link_ready = ~in_reset & ~reset_seen_sync;

  // HANDSHAKE
  sync_2ff u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign load = ~request & ~ack_sync & link_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // No reset, so a core reset never changes data that the fabric may be
  // sampling on a request that it saw just before the reset.
  always_ff @(posedge core_clk) begin
    if (load) begin
      hold_frame_count <= frame_count;
      hold_drop_count <= drop_count;
      hold_stray_count <= stray_count;
      hold_frame_event <= frame_pending;
      hold_sof_event <= sof_pending;
    end
  end

endmodule
