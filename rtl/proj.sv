// Projection of one direction: scale, clip, field read-modify-write, readout reads and clears.
module proj
  import frc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // BEATS
  input  logic             reserve,               // ingest took a beat, one cycle ahead of in_valid
  output logic             room,
  input  logic             in_valid,
  input  logic [9:0]       in_vx,
  input  logic [9:0]       in_vy,
  input  logic [7:0]       in_cost,
  input  logic [8:0]       in_phase,              // 0 to 256
  input  logic [4:0]       in_left,
  input  logic [4:0]       in_right,
  input  logic [4:0]       in_row,
  input  logic [4:0]       in_down,
  input  logic [1:0]       in_bank_step,
  input  logic [5:0]       in_slot,
  input  logic             in_column_end,
  output logic             drop,
  output logic [7:0]       done_column,           // source columns written back

  // FIELD INITIALIZATION
  input  logic             sweep,
  input  logic [7:0]       sweep_addr,

  // READOUT
  input  logic             req_push,
  output logic             req_ready,
  input  logic [5:0]       req_slot,
  input  logic [3:0]       req_word,
  input  logic             req_column_end,
  input  logic [1:0]       req_bank_step,
  output logic [7:0]       cleared_column,        // columns read out, clears queued
  output logic             word_valid,
  input  logic             word_pop,
  output logic [63:0]      word,

  // FIELD BANKS
  output logic [3:0]       ram_ce,
  output logic [3:0]       ram_we,
  output logic [3:0][7:0]  ram_addr,
  output logic [3:0][63:0] ram_wdata,
  input  logic [3:0][63:0] ram_rdata
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CAPACITY = QUEUE_DEPTH + 1;      // queue and address stage
  localparam int PREFETCH = 4;

  typedef struct packed {
    logic       live;                             // carries a candidate
    logic       column_end;
    logic [1:0] bank;
    logic [7:0] addr;
    logic       half;
    logic [9:0] vx;
    logic [9:0] vy;
    logic [7:0] cost;
  } candidate_t;

  // SCALE
  logic              scale_valid;
  logic signed [14:0] scale_high_x;          // P[8:4] * v
  logic signed [14:0] scale_high_y;
  logic signed [14:0] scale_low_x;           // P[3:0] * v + 1024
  logic signed [14:0] scale_low_y;
  logic [9:0]        scale_vx;
  logic [9:0]        scale_vy;
  logic [7:0]        scale_cost;
  logic [4:0]        scale_left;
  logic [4:0]        scale_right;
  logic [4:0]        scale_row;
  logic [4:0]        scale_down;
  logic [5:0]        scale_slot;
  logic              scale_column_end;
  logic [1:0]        scale_bank_step;
  logic [1:0]        scale_slot_bank;           // bank offset of the source column

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      scale_high_x <= 15'($signed({1'b0, in_phase[8:4]}) * $signed(in_vx));
      scale_high_y <= 15'($signed({1'b0, in_phase[8:4]}) * $signed(in_vy));
      scale_low_x <= 15'($signed({1'b0, in_phase[3:0]}) * $signed(in_vx) + 15'sd1024);
      scale_low_y <= 15'($signed({1'b0, in_phase[3:0]}) * $signed(in_vy) + 15'sd1024);
      scale_vx <= in_vx;
      scale_vy <= in_vy;
      scale_cost <= in_cost;
      scale_left <= in_left;
      scale_right <= in_right;
      scale_row <= in_row;
      scale_down <= in_down;
      scale_slot <= in_slot;
      scale_column_end <= in_column_end;
      scale_bank_step <= in_bank_step;
      scale_slot_bank <= bank_offset(in_slot[1:0], in_bank_step);
    end
  end

  // ROUND AND CLIP
  // The scale stage splits P into its high and low bits and adds the rounding
  // term to the low product, so this stage only adds the two halves.
  logic signed [18:0] scale_x;
  logic signed [18:0] scale_y;
  logic signed [7:0] dx;
  logic signed [7:0] dy;
  logic              in_range;
  logic [5:0]        target_column;
  logic [4:0]        target_row;
  logic [3:0]        target_word;
  logic              clip_valid;
  candidate_t        incoming;

  assign scale_x = {scale_high_x, 4'd0} + 19'(scale_low_x);
  assign scale_y = {scale_high_y, 4'd0} + 19'(scale_low_y);
  assign dx = scale_x[18:11];
  assign dy = scale_y[18:11];
  assign in_range = (dx >= -$signed({3'b0, scale_left})) &
                  (dx <= $signed({3'b0, scale_right})) &
                  (dy >= -$signed({3'b0, scale_row})) &
                  (dy <= $signed({3'b0, scale_down}));
  assign target_column = scale_slot + 6'(dx);
  assign target_row = scale_row + 5'(dy);
  assign target_word = target_row[4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
      drop <= 1'b0;
    end else begin
      clip_valid <= scale_valid;
      drop <= scale_valid & ~in_range;
    end
  end

  // diagonal interleave: successive words of a column in successive banks,
  // with the source column's offset taken from the scale stage
  always_ff @(posedge clk) begin
    if (scale_valid) begin
      incoming.live <= in_range;
      incoming.column_end <= scale_column_end;
      incoming.bank <= target_word[1:0] + scale_slot_bank + bank_offset(dx[1:0], scale_bank_step);
      incoming.addr <= {target_column, target_word[3:2]};
      incoming.half <= target_row[0];
      incoming.vx <= scale_vx;
      incoming.vy <= scale_vy;
      incoming.cost <= scale_cost;
    end
  end

  // CANDIDATE QUEUE
  // Occupancy counts every beat from ingest to the address stage, so ingest
  // stops while there is still room for the beats in the scale and clip stages.
  candidate_t queue [QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [2:0] occupancy;
  logic       queue_push;
  logic       queue_pop;

  candidate_t a;
  logic       a_valid;
  logic       a_free;
  logic       a_issue;

  assign room = occupancy < 3'(CAPACITY);
  assign a_free = ~a_valid | a_issue;
  assign queue_pop = a_free & (queue_count != 3'd0);
  assign queue_push = clip_valid & ~(a_free & (queue_count == 3'd0));

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      occupancy <= '0;
    end else begin
      queue_read <= queue_read + 2'(queue_pop);
      queue_write <= queue_write + 2'(queue_push);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      occupancy <= occupancy + 3'(reserve) - 3'(a_valid & a_issue);
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_free) begin
      a_valid <= (queue_count != 3'd0) | clip_valid;
    end
  end

  candidate_t next_a;

  assign next_a = (queue_count != 3'd0) ? queue[queue_read] : incoming;

  always_ff @(posedge clk) begin
    if (a_free) begin
      a <= next_a;
    end
  end

  // LOOP STAGES
  candidate_t  b;
  logic        b_valid;
  logic        b_cleared;
  candidate_t  c;
  logic        c_valid;
  logic        c_cleared;
  logic        c_from_m;
  logic        c_from_m2;
  logic        m_valid;
  logic        m_live;
  logic        m_column_end;
  logic [1:0]  m_bank;
  logic [7:0]  m_addr;
  logic [63:0] m_word;
  logic [63:0] m2_word;

  logic        write_back;
  logic        a_match_b;
  logic        a_match_c;
  logic        a_blocked;
  logic        a_merges;                  // takes its word from B or C, no read
  logic        a_read;
  logic        b_match_c;
  logic        b_match_m;
  logic        cancel;

  // The write-back is dropped when the candidate behind it takes the same
  // word, because that candidate writes the merged word one cycle later.
  assign write_back = m_valid & m_live & ~(c_valid & c.live & c_from_m);

  // HAZARD FLAGS
  // The matches of A against B and C and the bank conflict with the
  // write-back are registered one cycle early from the stage that will hold
  // each of them, so the issue decision starts from flops.
  logic next_match_a;
  logic next_match_b;
  logic a_match_b_next;
  logic a_match_c_next;
  logic next_write_back;
  logic a_blocked_next;

  assign next_match_a = {next_a.bank, next_a.addr} == {a.bank, a.addr};
  assign next_match_b = {next_a.bank, next_a.addr} == {b.bank, b.addr};
  assign a_match_b_next = a_valid & a_issue & a.live & next_match_a;
  assign a_match_c_next = b_valid & b.live & (a_free ? next_match_b : ({a.bank, a.addr} == {b.bank, b.addr}));
  assign next_write_back = c_valid & c.live & ~(b_valid & b.live & b_match_c);
  assign a_blocked_next = next_write_back & ((a_free ? next_a.bank : a.bank) == c.bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_match_b <= 1'b0;
      a_match_c <= 1'b0;
      a_merges <= 1'b0;
      a_blocked <= 1'b0;
    end else begin
      a_match_b <= a_match_b_next;
      a_match_c <= a_match_c_next;
      a_merges <= a_match_b_next | a_match_c_next;
      a_blocked <= a_blocked_next;
    end
  end

  assign a_issue = ~a.live | a_match_b | a_match_c | ~a_blocked;
  assign a_read = a_valid & a.live & ~a_match_b & ~a_match_c & ~a_blocked;

  assign b_match_c = c_valid & c.live & ({b.bank, b.addr} == {c.bank, c.addr});
  assign b_match_m = m_valid & m_live & ({b.bank, b.addr} == {m_bank, m_addr});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & a_issue;
      c_valid <= b_valid;
      m_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    b <= a;
    b_cleared <= cancel;
    c <= b;
    c_cleared <= b_cleared;
    c_from_m <= b_match_c;
    c_from_m2 <= b_match_m & ~b_match_c;
    m_live <= c.live;
    m_column_end <= c.column_end;
    m_bank <= c.bank;
    m_addr <= c.addr;
    m2_word <= m_word;
  end

  // COMPARE AND SELECT
  // The youngest copy in flight wins: M, then M2, then a cancelled clear,
  // then the bank.
  logic [63:0] base;
  logic [31:0] stored;
  logic [31:0] offered;
  logic        wins;

  always_comb begin
    if (c_from_m) begin
      base = m_word;
    end else if (c_from_m2) begin
      base = m2_word;
    end else if (c_cleared) begin
      base = '0;
    end else begin
      base = ram_rdata[c.bank];
    end
  end

  assign stored = c.half ? base[63:32] : base[31:0];
  assign offered = {c.vx, c.vy, c.cost, 1'b1, 3'b000};
  assign wins = ~stored[3] | (c.cost < stored[11:4]);

  always_ff @(posedge clk) begin
    if (c.half) begin
      m_word <= {wins ? offered : base[63:32], base[31:0]};
    end else begin
      m_word <= {base[63:32], wins ? offered : base[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_column <= '0;
    end else if (m_valid && m_column_end) begin
      done_column <= done_column + 8'd1;
    end
  end

  // READOUT REQUESTS
  // Two entries, the head always in entry 0, with the bank one-hot so that
  // the readout grant is a flat AND-OR over the banks.
  logic [1:0]       request_valid;
  logic [1:0][3:0]  request_bank;
  logic [1:0][7:0]  request_addr;
  logic [1:0]       request_end;
  logic [3:0]       push_bank;
  logic [3:0]       bank_free;
  logic [3:0]       read_hit;
  logic             read_out;
  logic [7:0]       read_addr;
  logic [2:0]       prefetch_count;
  logic             pipe1_valid;
  logic [3:0]       pipe1_bank;
  logic             pipe2_valid;
  logic [3:0]       pipe2_bank;
  logic [63:0]      pipe2_data;

  logic [1:0]  clear_valid [4];
  logic [7:0]  clear_addr [4][2];
  logic [3:0]  clear_write;

  assign req_ready = ~request_valid[1];
  assign push_bank = 4'b0001 << (req_word[1:0] + bank_offset(req_slot[1:0], req_bank_step));
  assign read_addr = request_addr[0];

  // A readout read keeps off the banks of the write-back and of a read at the
  // address stage, and waits while its bank has no room for the clear. A
  // candidate that takes its word from B or C leaves its bank to the readout,
  // so the readout is not held to one read for every word the projection reads.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_free[bank] = ~(write_back & (m_bank == 2'(bank))) &
                        ~(a_valid & a.live & ~a_merges & (a.bank == 2'(bank))) &
                        (clear_valid[bank] != 2'b11);
    end
  end

  assign read_out = request_valid[0] & |(request_bank[0] & bank_free) &
                    (32'(prefetch_count) + 32'(pipe1_valid) + 32'(pipe2_valid) < PREFETCH);
  assign read_hit = request_bank[0] & {4{read_out}};

  always_ff @(posedge clk) begin
    if (read_out) begin
      request_bank[0] <= request_valid[1] ? request_bank[1] : push_bank;
      request_addr[0] <= request_valid[1] ? request_addr[1] : {req_slot, req_word[3:2]};
      request_end[0] <= request_valid[1] ? request_end[1] : req_column_end;
    end else if (!request_valid[0]) begin
      request_bank[0] <= push_bank;
      request_addr[0] <= {req_slot, req_word[3:2]};
      request_end[0] <= req_column_end;
    end
    if (req_push) begin
      request_bank[1] <= push_bank;
      request_addr[1] <= {req_slot, req_word[3:2]};
      request_end[1] <= req_column_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      cleared_column <= '0;
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      case ({req_push, read_out})
        2'b10: request_valid <= {request_valid[0], 1'b1};
        2'b01: request_valid <= {1'b0, request_valid[1]};
        default: request_valid <= request_valid;
      endcase
      if (read_out && request_end[0]) begin
        cleared_column <= cleared_column + 8'd1;
      end
      pipe1_valid <= read_out;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_bank <= request_bank[0];
    pipe2_bank <= pipe1_bank;
  end

  always_comb begin
    pipe2_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      pipe2_data = pipe2_data | (ram_rdata[bank] & {64{pipe2_bank[bank]}});
    end
  end

  // PREFETCH BUFFER
  logic [63:0] prefetch [PREFETCH];
  logic [1:0]  prefetch_read;
  logic [1:0]  prefetch_write;

  assign word_valid = prefetch_count != 3'd0;
  assign word = prefetch[prefetch_read];

  always_ff @(posedge clk) begin
    if (pipe2_valid) begin
      prefetch[prefetch_write] <= pipe2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_read <= '0;
      prefetch_write <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_read <= prefetch_read + 2'(word_pop);
      prefetch_write <= prefetch_write + 2'(pipe2_valid);
      prefetch_count <= prefetch_count + 3'(pipe2_valid) - 3'(word_pop);
    end
  end

  // CLEAR BUFFERS
  // Two entries per bank, written in order on cycles the bank has free. A
  // candidate that reads a word with a pending clear cancels the clear and
  // starts from an empty word.
  logic [3:0][1:0] cancel_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 2; entry++) begin
        cancel_hit[bank][entry] = a_read & (a.bank == 2'(bank)) &
                                  clear_valid[bank][entry] &
                                  (clear_addr[bank][entry] == a.addr);
      end
      clear_write[bank] = clear_valid[bank][0] & ~sweep &
                          ~(write_back & (m_bank == 2'(bank))) &
                          ~(a_valid & a.live & (a.bank == 2'(bank))) &
                          ~read_hit[bank];
    end
  end

  assign cancel = |cancel_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        clear_valid[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (clear_write[bank] || cancel_hit[bank][0]) begin
          clear_valid[bank] <= {1'b0, clear_valid[bank][1]};
          clear_addr[bank][0] <= clear_addr[bank][1];
        end else if (cancel_hit[bank][1]) begin
          clear_valid[bank][1] <= 1'b0;
        end else if (read_hit[bank]) begin
          if (!clear_valid[bank][0]) begin
            clear_valid[bank][0] <= 1'b1;
            clear_addr[bank][0] <= read_addr;
          end else begin
            clear_valid[bank][1] <= 1'b1;
            clear_addr[bank][1] <= read_addr;
          end
        end
      end
    end
  end

  // BANK PORTS
  // Priority: write-back, projection read, readout read, clear.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ram_wdata[bank] = m_word;
      if (sweep) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b1;
        ram_addr[bank] = sweep_addr;
        ram_wdata[bank] = '0;
      end else if (write_back && m_bank == 2'(bank)) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b1;
        ram_addr[bank] = m_addr;
      end else if (a_read && a.bank == 2'(bank)) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b0;
        ram_addr[bank] = a.addr;
      end else if (read_hit[bank]) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = 1'b0;
        ram_addr[bank] = read_addr;
      end else begin
        ram_ce[bank] = clear_write[bank];
        ram_we[bank] = 1'b1;
        ram_addr[bank] = clear_addr[bank][0];
        ram_wdata[bank] = '0;
      end
    end
  end

endmodule
