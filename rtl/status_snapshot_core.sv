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
  logic [15:0] frame_low;
  logic [15:0] frame_high;
  logic        frame_carry;              // into frame_high on the next edge
  logic [15:0] drop_low;
  logic [15:0] drop_high;
  logic        drop_carry;
  logic [15:0] stray_low;
  logic [15:0] stray_high;
  logic        stray_carry;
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
  // Each counter is kept as two halves, and the carry out of the low half
  // reaches the high half one edge later. The copy for the fabric adds a
  // carry still on its way, so every value read is exact.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_low <= '0;
      frame_high <= '0;
      frame_carry <= 1'b0;
      drop_low <= '0;
      drop_high <= '0;
      drop_carry <= 1'b0;
      stray_low <= '0;
      stray_high <= '0;
      stray_carry <= 1'b0;
    end else begin
      {frame_carry, frame_low} <= {1'b0, frame_low} + 17'(frame_in);
      frame_high <= frame_high + 16'(frame_carry);
      {drop_carry, drop_low} <= {1'b0, drop_low} + 17'(drop_in);
      drop_high <= drop_high + 16'(drop_carry);
      {stray_carry, stray_low} <= {1'b0, stray_low} + 17'(stray_in[0]) + 17'(stray_in[1]);
      stray_high <= stray_high + 16'(stray_carry);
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
      hold_frame_count <= {frame_high + 16'(frame_carry), frame_low};
      hold_drop_count <= {drop_high + 16'(drop_carry), drop_low};
      hold_stray_count <= {stray_high + 16'(stray_carry), stray_low};
      hold_frame_event <= frame_pending;
      hold_sof_event <= sof_pending;
    end
  end

endmodule
