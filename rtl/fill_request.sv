// Fill request list and north edge request register of one tile cache.
module fill_request (
  input  logic             clk,
  input  logic             rst_n,

  // ALLOCATION
  input  logic [3:0]       allocate,
  input  logic [3:0]       allocate_demand,
  input  logic [3:0][6:0]  allocate_set,
  input  logic [3:0][12:0] allocate_tag,
  input  logic             seq,
  output logic             room,          // a lookup may allocate
  output logic             room_next,     // also right after one block
  output logic             room_two,      // also right after two blocks
  output logic             room_strip,    // a strip prefetch may allocate
  output logic             room_idle,     // the list holds two blocks or fewer

  // REQUEST PORT
  output logic             req_valid,
  input  logic             req_ready,
  output logic [20:0]      req_addr,
  output logic             sent,          // a request left at the last edge

  // RESPONSE ORDER
  output logic [6:0]       head_set,      // oldest request not yet answered
  input  logic             head_done,
  output logic             idle           // every request has left
);

  localparam int DEPTH = 16;

  // ALLOCATION SLOTS
  // The blocks of one lookup enter the list two per cycle, the first two in
  // the cycle in which they arrive and the others from the slots. Demand
  // misses go first, because a block ahead in front of one delays the fill
  // that a queued cell waits for, and otherwise the lowest array goes first.
  // The lookup allocates only when no block will be left in the slots, so
  // new blocks arrive with the slots empty.
  logic [3:0]       slot_valid;
  logic [3:0][19:0] slot;                 // {tag, set}
  logic [3:0]       slot_demand;
  logic [3:0]       source_valid;
  logic [3:0]       source_demand;
  logic [3:0]       source_pick;
  logic [3:0][19:0] source;
  logic [3:0]       slot_first;
  logic [3:0]       rest_valid;
  logic [3:0]       rest_demand;
  logic [3:0]       rest_pick;
  logic [3:0]       slot_second;
  logic [19:0]      slot_entry;
  logic [19:0]      second_entry;
  logic             slot_move;
  logic             second_move;
  logic [2:0]       slot_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      source[k] = (slot_valid != 4'd0) ? slot[k] : {allocate_tag[k], allocate_set[k]};
    end
    source_valid = (slot_valid != 4'd0) ? slot_valid : allocate;
    source_demand = source_valid & ((slot_valid != 4'd0) ? slot_demand : allocate_demand);
    source_pick = (source_demand != 4'd0) ? source_demand : source_valid;
    slot_first = source_pick & ~(source_pick - 4'd1);
    rest_valid = source_valid & ~slot_first;
    rest_demand = source_demand & ~slot_first;
    rest_pick = (rest_demand != 4'd0) ? rest_demand : rest_valid;
    slot_second = rest_pick & ~(rest_pick - 4'd1);
    slot_entry = '0;
    second_entry = '0;
    slot_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (slot_first[k]) begin
        slot_entry = source[k];
      end
      if (slot_second[k]) begin
        second_entry = source[k];
      end
      slot_count = slot_count + {2'd0, source_valid[k]};
    end
  end

  assign slot_move = source_valid != 4'd0;
  assign second_move = (source_valid & (source_valid - 4'd1)) != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= rest_valid & ~slot_second;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (allocate[k]) begin
        slot[k] <= {allocate_tag[k], allocate_set[k]};
        slot_demand[k] <= allocate_demand[k];
      end
    end
  end

  // ENTRIES
  // An entry lives from allocation to the last beat of its response, so the
  // receive side reads the set of the oldest one. Every entry of the list
  // belongs to the frame in seq, because a frame starts with no fill pending.
  logic [19:0] entry [DEPTH];
  logic [3:0]  write_index;
  logic [3:0]  write_second;
  logic [3:0]  issue_index;
  logic [3:0]  receive_index;
  logic [4:0]  used;
  logic [4:0]  unsent;
  logic [4:0]  used_kept;
  logic [4:0]  used_less;
  logic [4:0]  moved;

  // The last beat of a block comes late, so it only selects between counts.
  assign moved = {4'd0, slot_move} + {4'd0, second_move};
  assign used_kept = used + moved;
  assign used_less = used_kept - 5'd1;
  assign write_second = write_index + 4'd1;

  always_ff @(posedge clk) begin
    if (slot_move) begin
      entry[write_index] <= slot_entry;
    end
    if (second_move) begin
      entry[write_second] <= second_entry;
    end
  end

  // Room for four more blocks, counted with those still in the slots.
  // A lookup right after an allocation of one or two blocks may allocate
  // too: they leave the slots in the cycle they arrive, and one or two
  // places more are kept for them. The next strip's prefetch allocates
  // only while the list holds at most five blocks, so that the blocks
  // ahead of the cells of this strip still find room behind it. With the
  // room of a lookup, the prefetch took every cycle with room at the end
  // of a strip, and the cells that started a new block column waited for
  // the list to drain.
  localparam int STRIP_ROOM = 11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
      room_next <= 1'b0;
      room_two <= 1'b0;
      room_strip <= 1'b0;
      room_idle <= 1'b0;
    end else begin
      room <= (slot_count <= 3'd2) & (used + {2'd0, slot_count} <= 5'(DEPTH - 4));
      room_next <= (slot_count <= 3'd2) & (used + {2'd0, slot_count} <= 5'(DEPTH - 5));
      room_two <= (slot_count <= 3'd2) & (used + {2'd0, slot_count} <= 5'(DEPTH - 6));
      room_strip <= (slot_count <= 3'd2) & (used + {2'd0, slot_count} <= 5'(DEPTH - STRIP_ROOM));
      room_idle <= (slot_count <= 3'd2) & (used + {2'd0, slot_count} <= 5'd2);
    end
  end

  assign head_set = entry[receive_index][6:0];

  // EDGE REGISTER
  // req_ready only selects between prepared values, because the port
  // leaves little of the cycle inside the block. An entry is staged once
  // the last one has moved to the port. A request leaves at most every
  // other cycle while req_ready stays 1, against one block per eight beats
  // on the response side; after req_ready has held one, the next can
  // follow on the next edge. A block that enters an empty list is staged
  // in the same cycle.
  logic        staged_valid;
  logic [19:0] staged;
  logic        take;
  logic        refill;
  logic        bypass;
  logic [19:0] issue_entry;
  logic [20:0] staged_addr;

  assign take = !req_valid | req_ready;
  assign refill = !staged_valid & (unsent != 5'd0);
  assign bypass = !staged_valid & (unsent == 5'd0) & slot_move;
  assign issue_entry = entry[issue_index];
  assign staged_addr = {seq, staged[12:7], staged[3:0], staged[19:13], staged[6:4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      issue_index <= 4'd0;
      receive_index <= 4'd0;
      used <= 5'd0;
      unsent <= 5'd0;
      staged_valid <= 1'b0;
      req_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      write_index <= write_index + moved[3:0];
      used <= head_done ? used_less : used_kept;
      if (refill | bypass) begin
        issue_index <= issue_index + 4'd1;
        unsent <= unsent + moved - 5'd1;
        staged_valid <= 1'b1;
      end else begin
        unsent <= unsent + moved;
        if (take) begin
          staged_valid <= 1'b0;
        end
      end
      if (take) begin
        req_valid <= staged_valid;
      end
      if (head_done) begin
        receive_index <= receive_index + 4'd1;
      end
      sent <= req_valid & req_ready;
    end
  end

  assign idle = (slot_valid == 4'd0) & (unsent == 5'd0) & !staged_valid & !req_valid;

  always_ff @(posedge clk) begin
    if (refill) begin
      staged <= issue_entry;
    end else if (bypass) begin
      staged <= slot_entry;
    end
    if (take) begin
      req_addr <= staged_addr;
    end
  end

endmodule
