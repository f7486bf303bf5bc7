// West edge vector input, frame counters and configuration snapshots.
module vec_ingest
  import frc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // VECTOR BEATS
  input  logic                  vec_valid,
  output logic                  vec_ready,
  input  logic [63:0]           vec_data,

  // CONFIGURATION
  output logic                  cfg_req,
  input  logic                  cfg_done,
  input  frame_cfg_t            cfg_in,
  output frame_cfg_t [1:0]      frame_cfg,          // snapshot per sequence bit
  output logic [1:0]            frame_live,
  input  logic                  retire,             // last cell of a frame has left
  input  logic                  retire_seq,

  // FLOW CONTROL FROM THE PROJECTION
  input  logic                  room_fwd,
  input  logic                  room_bwd,
  input  logic [7:0]            cleared_fwd,
  input  logic [7:0]            cleared_bwd,

  // FIELD INITIALIZATION
  output logic                  sweep,
  output logic [7:0]            sweep_addr,

  // DECODED BEATS
  output logic                  take,               // a beat leaves the input this cycle
  output logic                  beat_valid,
  output logic [55:0]           beat_vectors,
  output logic [8:0]            beat_phase_fwd,     // PHASE, 0 to 255
  output logic [8:0]            beat_phase_bwd,     // 256 - PHASE
  output logic [4:0]            beat_left,          // columns to the strip's left edge, at most 24
  output logic [4:0]            beat_right,
  output logic [4:0]            beat_row,
  output logic [4:0]            beat_down,          // rows below in the strip
  output logic [1:0]            beat_bank_step,     // field bank step per column of the strip
  output logic [7:0]            beat_column,        // position in the column stream
  output logic                  beat_column_end,

  output logic                  sof_error
);

  localparam int WINDOW_GATE = FIELD_COLS - PROJ_LIMIT;

  // EDGE REGISTER AND SKID BUFFER
  // The edge register takes every transfer. The two-entry buffer behind it
  // holds what is in flight when vec_ready falls, so vec_ready comes from a flop.
  logic        edge_valid;
  logic [56:0] edge_data;
  logic [56:0] skid_data [2];
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        ready_q;
  logic        accept;
  logic        port_open;                 // the port is inside a frame with its snapshot
  logic        port_last;                 // the next beat accepted ends the frame
  logic        seek;                      // after a reset, until a beat with sof is offered
  logic        seek_take;                 // take the offered beat and drop it

  logic        head_valid;
  logic [56:0] head;
  logic        push;
  logic        pop;

  assign vec_ready = ready_q;
  assign accept = vec_valid & ready_q;
  assign head_valid = (skid_count != 2'd0) | edge_valid;
  assign head = (skid_count != 2'd0) ? skid_data[skid_read] : edge_data;
  assign pop = take & (skid_count != 2'd0);
  assign push = edge_valid & ~(take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    edge_data <= vec_data[56:0];
    if (push) begin
      skid_data[skid_write] <= edge_data;
    end
  end

  // SEEKING THE START OF A FRAME
  // The vector source is not reset with the core. After a reset, beats
  // offered without sof belong to a frame that the reset cut, so they are
  // taken and dropped, one every two cycles, until a beat with sof is offered.
  // An offered beat stays unchanged until taken, so a beat taken while
  // seeking never has sof.
  assign seek_take = seek & ~sweep & vec_valid & ~vec_data[56] & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seek <= 1'b1;
    end else if (~sweep & vec_valid & vec_data[56]) begin
      seek <= 1'b0;
    end
  end

  // The port closes after the last beat of a frame and opens again only with
  // the next frame's snapshot, so no first beat is accepted ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      ready_q <= 1'b0;
      port_open <= 1'b0;
    end else begin
      edge_valid <= accept & ~seek;
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ pop;
      skid_count <= skid_count_next;
      ready_q <= ((cfg_done | (port_open & ~(accept & port_last))) &
                  (32'(skid_count_next) + 32'(accept) < 2)) | seek_take;
      if (cfg_done) begin
        port_open <= 1'b1;
      end else if (accept & port_last) begin
        port_open <= 1'b0;
      end
    end
  end

  // INITIALIZATION SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hff) begin
        sweep <= 1'b0;
      end
    end
  end

  // FRAME STATE
  logic        frame_start;               // the head beat starts a frame
  logic        seq_next;                  // sequence bit of the frame that starts next
  logic [8:0]  phase_fwd;
  logic [11:0] width;
  logic [11:0] columns_left;              // this column and those to its right
  logic [4:0]  left;                      // columns to the strip's left edge, at most 24
  logic [4:0]  right;
  logic        last_column;
  logic [4:0]  row;
  logic [4:0]  rows_below;
  logic [4:0]  strip_rows_m1;
  logic [11:0] frame_rows_left;           // rows from the top of the strip to the frame's end
  logic [7:0]  column;

  logic        column_end;
  logic        last_strip;
  logic [11:0] next_rows_left;
  logic [4:0]  next_strip_rows_m1;
  logic [4:0]  first_strip_rows_m1;
  logic [4:0]  first_right;
  logic [4:0]  strip_right;
  logic [4:0]  next_right;
  logic        window_now;
  logic        window_next;
  logic        column_stepped;
  logic        window_open;
  logic        want_cfg;

  assign column_end = rows_below == 5'd0;
  assign last_strip = frame_rows_left <= 12'd32;
  assign next_rows_left = frame_rows_left - 12'd32;
  assign next_strip_rows_m1 = (next_rows_left >= 12'd32) ? 5'd31 : 5'(next_rows_left - 12'd1);
  assign first_strip_rows_m1 = (cfg_in.height >= 12'd32) ? 5'd31 : 5'(cfg_in.height - 12'd1);
  assign first_right = (cfg_in.width > 12'(PROJ_LIMIT)) ? 5'(PROJ_LIMIT) : 5'(cfg_in.width - 12'd1);
  assign strip_right = (width > 12'(PROJ_LIMIT)) ? 5'(PROJ_LIMIT) : 5'(width - 12'd1);
  assign next_right = (columns_left > 12'(PROJ_LIMIT + 1)) ? 5'(PROJ_LIMIT) : 5'(columns_left - 12'd2);

  // WINDOW GATE
  // Projection of a column waits for the clears of the column that shares its
  // slot. The gate is registered for the current column and for the next one,
  // and a column step in the last cycle selects the second. The cleared counts
  // are then a cycle old, which only closes the gate earlier.
  always_ff @(posedge clk) begin
    window_now <= (8'(column - cleared_fwd) < 8'(WINDOW_GATE)) &
                  (8'(column - cleared_bwd) < 8'(WINDOW_GATE));
    window_next <= (8'(column - cleared_fwd) < 8'(WINDOW_GATE - 1)) &
                   (8'(column - cleared_bwd) < 8'(WINDOW_GATE - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_stepped <= 1'b0;
    end else begin
      column_stepped <= take & column_end;
    end
  end

  assign window_open = column_stepped ? window_next : window_now;

  assign take = head_valid & room_fwd & room_bwd & window_open;

  // The snapshot also loads the head counters, so it waits until the previous
  // frame has left the skid buffer.
  assign want_cfg = vec_valid & ~port_open & ~head_valid & ~frame_live[seq_next] & ~sweep & ~seek;

  // SNAPSHOT HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= want_cfg & ~cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (cfg_done && seq_next == slot[0]) begin
        frame_cfg[slot] <= cfg_in;
        frame_cfg[slot].seq <= slot[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_live <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (cfg_done && seq_next == slot[0]) begin
          frame_live[slot] <= 1'b1;
        end else if (retire && retire_seq == slot[0]) begin
          frame_live[slot] <= 1'b0;
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b1;
      seq_next <= 1'b0;
      column <= '0;
    end else if (take) begin
      frame_start <= 1'b0;
      if (column_end) begin
        column <= column + 8'd1;
        if (last_column && last_strip) begin
          frame_start <= 1'b1;
          seq_next <= ~seq_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_done) begin
      phase_fwd <= {1'b0, cfg_in.phase};
      width <= cfg_in.width;
      columns_left <= cfg_in.width;
      left <= '0;
      right <= first_right;
      last_column <= cfg_in.width <= 12'd1;
      row <= '0;
      rows_below <= first_strip_rows_m1;
      strip_rows_m1 <= first_strip_rows_m1;
      frame_rows_left <= cfg_in.height;
    end else if (take) begin
      if (!column_end) begin
        row <= row + 5'd1;
        rows_below <= rows_below - 5'd1;
      end else if (!last_column) begin
        row <= '0;
        rows_below <= strip_rows_m1;
        columns_left <= columns_left - 12'd1;
        left <= (left == 5'(PROJ_LIMIT)) ? left : left + 5'd1;
        right <= next_right;
        last_column <= columns_left == 12'd2;
      end else begin
        row <= '0;
        rows_below <= next_strip_rows_m1;
        strip_rows_m1 <= next_strip_rows_m1;
        frame_rows_left <= next_rows_left;
        columns_left <= width;
        left <= '0;
        right <= strip_right;
        last_column <= width <= 12'd1;
      end
    end
  end

  // PORT COUNTERS
  // Position of the next beat at the port, which runs up to three beats ahead
  // of the head within the same frame.
  logic [4:0]  port_rows_below;
  logic [4:0]  port_strip_rows_m1;
  logic [11:0] port_columns_left;         // this column and those to its right
  logic [11:0] port_rows_left;
  logic [11:0] port_next_rows_left;
  logic [4:0]  port_next_strip_rows_m1;

  assign port_last = (port_rows_below == 5'd0) & (port_columns_left == 12'd1) &
                     (port_rows_left <= 12'd32);
  assign port_next_rows_left = port_rows_left - 12'd32;
  assign port_next_strip_rows_m1 = (port_next_rows_left >= 12'd32) ? 5'd31 : 5'(port_next_rows_left - 12'd1);

  always_ff @(posedge clk) begin
    if (cfg_done) begin
      port_rows_below <= first_strip_rows_m1;
      port_strip_rows_m1 <= first_strip_rows_m1;
      port_columns_left <= cfg_in.width;
      port_rows_left <= cfg_in.height;
    end else if (accept) begin
      if (port_rows_below != 5'd0) begin
        port_rows_below <= port_rows_below - 5'd1;
      end else if (port_columns_left != 12'd1) begin
        port_rows_below <= port_strip_rows_m1;
        port_columns_left <= port_columns_left - 12'd1;
      end else begin
        port_rows_below <= port_next_strip_rows_m1;
        port_strip_rows_m1 <= port_next_strip_rows_m1;
        port_columns_left <= width;
        port_rows_left <= port_next_rows_left;
      end
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      sof_error <= 1'b0;
    end else begin
      beat_valid <= take;
      sof_error <= take & (head[56] != frame_start);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_vectors <= head[55:0];
      beat_phase_fwd <= phase_fwd;
      beat_phase_bwd <= 9'd256 - phase_fwd;
      beat_left <= left;
      beat_right <= right;
      beat_row <= row;
      beat_down <= rows_below;
      beat_bank_step <= bank_step(strip_rows_m1);
      beat_column <= column;
      beat_column_end <= column_end;
    end
  end

endmodule
