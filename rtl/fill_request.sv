// Fill request list and north edge request register of one tile cache.
module fill_request (
  input  logic             clk,
  input  logic             rst_n,

  // ALLOCATION
  input  logic [5:0]       allocate,
  input  logic [5:0][6:0]  allocate_set,
  input  logic [5:0][12:0] allocate_tag,
  input  logic             seq,
  output logic             room,          // six entries free

  // REQUEST PORT
  output logic             req_valid,
  input  logic             req_ready,
  output logic [20:0]      req_addr,
  output logic             sent,          // a request left at the last edge

  // RESPONSE ORDER
  output logic [6:0]       head_set,      // oldest request not yet answered
  input  logic             head_done
);

  localparam int DEPTH = 32;

  // ENTRIES
  // An entry lives from allocation to the last beat of its response, so the
  // receive side reads the set of the oldest one.
  logic [20:0] entry [DEPTH];             // {seq, tag, set}
  logic [4:0]  write_index;
  logic [4:0]  issue_index;
  logic [4:0]  receive_index;
  logic [5:0]  used;
  logic [5:0]  unsent;

  logic [2:0]      allocate_count;
  logic [5:0][2:0] allocate_rank;

  always_comb begin
    allocate_count = 3'd0;
    for (int k = 0; k < 6; k++) begin
      allocate_rank[k] = allocate_count;
      allocate_count = allocate_count + {2'b00, allocate[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (allocate[k]) begin
        entry[write_index + 5'(allocate_rank[k])] <= {seq, allocate_tag[k], allocate_set[k]};
      end
    end
  end

  assign room = used <= 6'(DEPTH - 6);
  assign head_set = entry[receive_index][6:0];

  // EDGE REGISTER
  // req_ready only selects between prepared values, because the port
  // leaves little of the cycle inside the block.
  logic        staged_valid;
  logic [20:0] staged;
  logic        take;
  logic        refill;
  logic [20:0] issue_entry;
  logic [20:0] staged_addr;

  assign take = !req_valid | req_ready;
  assign refill = !staged_valid | take;
  assign issue_entry = entry[issue_index];
  assign staged_addr = {staged[20], staged[12:7], staged[3:0], staged[19:13], staged[6:4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 5'd0;
      issue_index <= 5'd0;
      receive_index <= 5'd0;
      used <= 6'd0;
      unsent <= 6'd0;
      staged_valid <= 1'b0;
      req_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      write_index <= write_index + 5'(allocate_count);
      used <= used + 6'(allocate_count) - {5'd0, head_done};
      if (refill && (unsent != 6'd0)) begin
        issue_index <= issue_index + 5'd1;
        unsent <= unsent + 6'(allocate_count) - 6'd1;
        staged_valid <= 1'b1;
      end else begin
        unsent <= unsent + 6'(allocate_count);
        if (take) begin
          staged_valid <= 1'b0;
        end
      end
      if (take) begin
        req_valid <= staged_valid;
      end
      if (head_done) begin
        receive_index <= receive_index + 5'd1;
      end
      sent <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (refill && (unsent != 6'd0)) begin
      staged <= issue_entry;
    end
    if (take) begin
      req_addr <= staged_addr;
    end
  end

endmodule
