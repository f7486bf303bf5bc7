// Fill response path of one tile cache: edge register, skid buffer, fan-out and bank write buffers.
module fill_receive (
  input  logic              clk,
  input  logic              rst_n,

  // RESPONSE PORT
  input  logic              rsp_valid,
  output logic              rsp_ready,
  input  logic [255:0]      rsp_data,
  output logic              stray,

  // REQUEST ORDER
  input  logic              sent,
  input  logic [6:0]        head_set,
  output logic              head_done,
  output logic [7:0]        filled_rows,  // rows of the head block in the banks
  output logic [6:0]        finish_set,   // oldest block with all beats launched
  output logic [7:0]        finish_rows,  // its rows in the banks
  input  logic [3:0]        hold_valid,   // early fills whose old readers are queued
  input  logic [3:0][6:0]   hold_set,

  // BANK WRITES
  output logic [15:0]       write_valid,
  output logic [15:0][7:0]  write_addr,
  output logic [15:0][63:0] write_data,
  input  logic [15:0]       write_taken,

  // BLOCK COMPLETION
  output logic              clear_valid,
  output logic [6:0]        clear_set
);

  // EDGE REGISTERS
  // Nothing but the flops sits on the pins. A beat counts when rsp_ready was
  // high in the cycle in which it was sampled.
  logic         edge_valid;
  logic [255:0] edge_data;
  logic         ready_last;
  logic         beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      edge_valid <= rsp_valid;
      ready_last <= rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= rsp_data;
  end

  assign beat = edge_valid & ready_last;

  // OUTSTANDING BEATS
  // A beat with no request outstanding is left over from before a reset.
  logic [7:0] outstanding;
  logic       accepted;

  assign stray = beat & (outstanding == 8'd0);
  assign accepted = beat & !stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + (sent ? 8'd8 : 8'd0) - {7'd0, accepted};
    end
  end

  // SKID BUFFER
  logic [255:0] skid [2];
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         candidate_valid;
  logic [255:0] candidate;
  logic         launch;
  logic         to_skid;
  logic         from_skid;
  logic [1:0]   skid_next;
  logic [2:0]   row;                      // beat index within the block
  logic [15:0]  reserved;
  logic [15:0][6:0] reserved_set;

  // The beats of an early fill wait here until the last cell that reads the
  // set's old block has left the queue, and hold the response port through
  // the skid buffer. That cell's bank read comes two cycles after it leaves,
  // ahead of the first write, which comes three cycles after the launch.
  logic held;

  always_comb begin
    held = 1'b0;
    for (int a = 0; a < 4; a++) begin
      held = held | (hold_valid[a] & (hold_set[a] == head_set));
    end
  end

  assign candidate_valid = (skid_count != 2'd0) | accepted;
  assign candidate = (skid_count != 2'd0) ? skid[skid_head] : edge_data;
  assign launch = candidate_valid & !held & !reserved[{row, 1'b0}] & !reserved[{row, 1'b1}];
  assign from_skid = launch & (skid_count != 2'd0);
  assign to_skid = accepted & ((skid_count != 2'd0) | !launch);
  assign skid_next = skid_count + {1'b0, to_skid} - {1'b0, from_skid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      skid_count <= skid_next;
      if (from_skid) begin
        skid_head <= !skid_head;
      end
      // two beats can still arrive after the ready falls
      rsp_ready <= skid_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid[skid_head ^ (skid_count == 2'd1)] <= edge_data;
    end
  end

  // FAN-OUT STAGE
  logic         fan_valid;
  logic [255:0] fan_data;
  logic [6:0]   fan_set;
  logic [2:0]   fan_row;

  assign head_done = launch & (row == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fan_valid <= 1'b0;
      row <= 3'd0;
    end else begin
      fan_valid <= launch;
      if (launch) begin
        row <= row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fan_data <= candidate;
      fan_set <= head_set;
      fan_row <= row;
    end
  end

  // ROWS IN THE BANKS
  // A launched row is in its banks once neither bank is reserved for it after
  // this cycle, so a cell that needs only some rows of a block can read them
  // before the block is complete. Its read reaches the banks two cycles
  // after it leaves the queue.
  logic [15:0] held_bank;                 // still reserved after this cycle

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      held_bank[b] = reserved[b] & !(write_taken[b] & buffer_last[b]);
    end
    for (int r = 0; r < 8; r++) begin
      filled_rows[r] = (3'(r) < row) & !held_bank[2 * r] & !held_bank[2 * r + 1];
    end
  end

  // BANK WRITE BUFFERS
  // Beat row k holds words 0 and 2 for bank {k, 0} and words 1 and 3 for
  // bank {k, 1}. A bank takes a new pair only when its last pair is written.
  logic [15:0][1:0]  buffer_valid;
  logic [15:0]       buffer_last;         // only the high word is left
  logic [15:0][6:0]  buffer_set;
  logic [15:0][63:0] buffer_low;          // bank address {set, 0}
  logic [15:0][63:0] buffer_high;         // bank address {set, 1}

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      write_valid[b] = buffer_valid[b] != 2'b00;
      write_addr[b] = {buffer_set[b], !buffer_valid[b][0]};
      write_data[b] = buffer_valid[b][0] ? buffer_low[b] : buffer_high[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_last <= '0;
      reserved <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (fan_valid && (fan_row == 3'(b >> 1))) begin
          buffer_valid[b] <= 2'b11;
          buffer_last[b] <= 1'b0;
        end else if (write_taken[b]) begin
          buffer_valid[b] <= buffer_valid[b][0] ? 2'b10 : 2'b00;
          buffer_last[b] <= buffer_valid[b][0];
        end
        if (launch && (row == 3'(b >> 1))) begin
          reserved[b] <= 1'b1;
        end else if (write_taken[b] && buffer_last[b]) begin
          reserved[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (launch && (row == 3'(b >> 1))) begin
        reserved_set[b] <= head_set;
      end
      if (fan_valid && (fan_row == 3'(b >> 1))) begin
        buffer_set[b] <= fan_set;
        buffer_low[b] <= fan_data[64 * (b % 2) +: 64];
        buffer_high[b] <= fan_data[64 * (b % 2 + 2) +: 64];
      end
    end
  end

  // BLOCK COMPLETION
  // Blocks finish in order. The oldest is complete once no bank holds or
  // expects a word of its set.
  logic        finish_valid;
  logic        finish_pop;
  logic        finish_busy;
  logic [15:0] finish_bank;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      finish_bank[b] = held_bank[b] & (reserved_set[b] == finish_set);
    end
    for (int r = 0; r < 8; r++) begin
      finish_rows[r] = finish_valid & !finish_bank[2 * r] & !finish_bank[2 * r + 1];
    end
    finish_busy = finish_bank != 16'd0;
  end

  assign finish_pop = finish_valid & !finish_busy;

  stream_fifo #(
    .WIDTH (7),
    .DEPTH (4)
  ) u_finish (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (head_done),
    .push_data (head_set),
    .pop       (finish_pop),
    .valid     (finish_valid),
    .data      (finish_set),
    .count     ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= finish_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_pop) begin
      clear_set <= finish_set;
    end
  end

endmodule
