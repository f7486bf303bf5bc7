// Block tags, last-use counts, miss and prefetch allocation of one tile cache.
module cache_tags
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CELLS FROM THE POSITION STAGES
  input  logic                      in_valid,
  input  lookup_t                   in_cell,
  input  logic [SIDE_BITS-1:0]      in_side,
  output logic                      in_take,

  // CELL QUEUE
  output logic                      queue_push,
  output sample_t                   queue_sample,
  output logic [SIDE_BITS-1:0]      queue_side,
  input  logic                      queue_full,
  input  logic                      queue_empty,
  input  logic                      release_cell,
  input  logic [3:0]                release_valid,
  input  logic [3:0][6:0]           release_set,

  // FILL REQUESTS AND COMPLETION
  input  logic                      request_room,
  output logic [5:0]                allocate,
  output logic [5:0][6:0]           allocate_set,
  output logic [5:0][12:0]          allocate_tag,
  output logic                      seq,
  input  logic                      clear_valid,
  input  logic [6:0]                clear_set,
  output logic [127:0]              pending
);

  localparam int PORTS = 6;

  // LINE STATE
  logic [127:0]       line_valid;
  logic [12:0]        line_tag [128];
  logic [6:0]         line_count [128];
  logic [127:0]       line_busy;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      line_busy[s] = line_valid[s] & ((line_count[s] != 7'd0) | pending[s]);
    end
  end

  // LOOKUP REGISTER
  logic                 held_valid;
  lookup_t              held;
  logic [SIDE_BITS-1:0] held_side;
  logic                 flushed;          // the held sof cell has invalidated the tags

  // STRIP-START PREFETCH
  // The blocks that column 0 of this strip used are fetched again one strip
  // lower, a few columns before the strip ends.
  logic       box_valid;
  logic [9:0] box_left;
  logic [9:0] box_right;
  logic [9:0] box_top;
  logic [9:0] box_bottom;
  logic       triggered;
  logic       strip_active;
  blocks_t    strip_blocks;
  logic [9:0] strip_last_row;

  // LOOKUP PORTS
  // Ports 0 to 3 are the footprint's blocks, ports 4 and 5 the block column
  // ahead. A strip prefetch uses all six as prefetches.
  blocks_t             blocks;
  logic                demand;
  logic                active;
  logic [PORTS-1:0]    port_valid;
  logic [PORTS-1:0][9:0] port_column;
  logic [PORTS-1:0][9:0] port_row;
  logic [PORTS-1:0][6:0] port_set;
  logic [PORTS-1:0][12:0] port_tag;
  logic [PORTS-1:0]    port_hit;
  logic [PORTS-1:0]    port_busy;
  logic [PORTS-1:0]    port_stall;
  logic [PORTS-1:0]    port_allocate;

  assign blocks = strip_active ? strip_blocks : held.blocks;
  assign demand = !strip_active;
  assign active = strip_active | (held_valid & (!held.sof | flushed));

  assign port_valid[0] = 1'b1;
  assign port_valid[1] = blocks.two_columns;
  assign port_valid[2] = blocks.two_rows;
  assign port_valid[3] = blocks.two_columns & blocks.two_rows;
  assign port_valid[4] = blocks.ahead_valid;
  assign port_valid[5] = blocks.ahead_valid & blocks.two_rows;

  assign port_column[0] = blocks.left;
  assign port_column[1] = blocks.right;
  assign port_column[2] = blocks.left;
  assign port_column[3] = blocks.right;
  assign port_column[4] = blocks.ahead;
  assign port_column[5] = blocks.ahead;
  assign port_row[0] = blocks.top;
  assign port_row[1] = blocks.top;
  assign port_row[2] = blocks.bottom;
  assign port_row[3] = blocks.bottom;
  assign port_row[4] = blocks.top;
  assign port_row[5] = blocks.bottom;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      port_set[k] = {port_column[k][2:0], port_row[k][3:0]};
      port_tag[k] = {port_column[k][9:3], port_row[k][9:4]};
      port_hit[k] = line_valid[port_set[k]] & (line_tag[port_set[k]] == port_tag[k]);
      port_busy[k] = line_busy[port_set[k]];
      port_stall[k] = port_valid[k] & demand & (k < 4) & !port_hit[k] & port_busy[k];
      port_allocate[k] = port_valid[k] & !port_hit[k] & !port_busy[k];
    end
  end

  // COMMIT
  logic commit;
  logic flush;
  logic load;
  logic start_strip;
  logic any_pending;

  assign any_pending = |pending;
  assign commit = active & !(|port_stall) & request_room & !(demand & queue_full);
  assign flush = held_valid & !strip_active & held.sof & !flushed & queue_empty & !any_pending;
  assign load = !strip_active & (!held_valid | (commit & demand));
  assign start_strip = load & in_valid & in_cell.trigger & !triggered & box_valid & (box_top + 10'd8 <= in_cell.last_row);
  assign in_take = load & in_valid & !start_strip;

  assign queue_push = commit & demand;
  assign queue_sample = held.sample;
  assign queue_side = held_side;

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      allocate[k] = commit & port_allocate[k];
      allocate_set[k] = port_set[k];
      allocate_tag[k] = port_tag[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      flushed <= 1'b0;
      seq <= 1'b0;
    end else begin
      if (load) begin
        held_valid <= in_take;
      end
      if (flush) begin
        flushed <= 1'b1;
        seq <= held.seq;
      end else if (commit & demand & held.sof) begin
        flushed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      held <= in_cell;
      held_side <= in_side;
    end
  end

  // TAG AND COUNT UPDATE
  logic [127:0] write_line;
  logic [127:0] increment;
  logic [127:0] decrement;
  logic [127:0] clear_line;
  logic [12:0]  write_tag [128];

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      write_line[s] = 1'b0;
      increment[s] = 1'b0;
      decrement[s] = 1'b0;
      write_tag[s] = port_tag[0];
      for (int k = 0; k < PORTS; k++) begin
        if (allocate[k] && (port_set[k] == 7'(s))) begin
          write_line[s] = 1'b1;
          write_tag[s] = port_tag[k];
        end
        if ((k < 4) && commit && demand && port_valid[k] && (port_set[k] == 7'(s))) begin
          increment[s] = 1'b1;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (release_cell && release_valid[j] && (release_set[j] == 7'(s))) begin
          decrement[s] = 1'b1;
        end
      end
      clear_line[s] = clear_valid & (clear_set == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      pending <= '0;
      for (int s = 0; s < 128; s++) begin
        line_count[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (flush) begin
          line_valid[s] <= 1'b0;
        end else if (write_line[s]) begin
          line_valid[s] <= 1'b1;
        end
        if (write_line[s]) begin
          pending[s] <= 1'b1;
        end else if (clear_line[s]) begin
          pending[s] <= 1'b0;
        end
        if (increment[s] && !decrement[s]) begin
          line_count[s] <= line_count[s] + 7'd1;
        end else if (decrement[s] && !increment[s]) begin
          line_count[s] <= line_count[s] - 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      if (write_line[s]) begin
        line_tag[s] <= write_tag[s];
      end
    end
  end

  // COLUMN 0 BOUNDING BOX
  logic [9:0] held_right;
  logic [9:0] held_bottom;

  assign held_right = held.blocks.two_columns ? held.blocks.right : held.blocks.left;
  assign held_bottom = held.blocks.two_rows ? held.blocks.bottom : held.blocks.top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else if (flush) begin
      box_valid <= 1'b0;
    end else if (commit & demand & held.first_column & held.strip_top) begin
      box_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & demand & held.first_column) begin
      if (held.strip_top || (held.blocks.left < box_left)) begin
        box_left <= held.blocks.left;
      end
      if (held.strip_top || (held_right > box_right)) begin
        box_right <= held_right;
      end
      if (held.strip_top || (held.blocks.top < box_top)) begin
        box_top <= held.blocks.top;
      end
      if (held.strip_top || (held_bottom > box_bottom)) begin
        box_bottom <= held_bottom;
      end
    end
  end

  // STRIP PREFETCH SEQUENCE
  // Up to three block columns and ten block rows, two rows per lookup.
  logic [9:0] start_top;
  logic [9:0] start_bottom;
  logic [9:0] start_last;
  logic [9:0] start_right;
  logic [9:0] next_top;

  assign start_top = box_top + 10'd8;
  assign start_bottom = box_bottom + 10'd8;
  assign start_last = (start_bottom < start_top + 10'd9) ? start_bottom : start_top + 10'd9;
  assign start_right = (box_right < box_left + 10'd2) ? box_right : box_left + 10'd2;
  assign next_top = strip_blocks.top + 10'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_active <= 1'b0;
      triggered <= 1'b0;
    end else begin
      if (start_strip) begin
        strip_active <= 1'b1;
        triggered <= 1'b1;
      end else if (strip_active & commit & (next_top > strip_last_row)) begin
        strip_active <= 1'b0;
      end
      if (in_take & in_cell.trigger) begin
        triggered <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_strip) begin
      strip_last_row <= (start_last < in_cell.last_row) ? start_last : in_cell.last_row;
      strip_blocks.left <= box_left;
      strip_blocks.right <= box_left + 10'd1;
      strip_blocks.ahead <= box_left + 10'd2;
      strip_blocks.two_columns <= (box_left + 10'd1 <= start_right) && (box_left + 10'd1 <= in_cell.last_column);
      strip_blocks.ahead_valid <= (box_left + 10'd2 <= start_right) && (box_left + 10'd2 <= in_cell.last_column);
      strip_blocks.top <= start_top;
      strip_blocks.bottom <= start_top + 10'd1;
      strip_blocks.two_rows <= (start_top + 10'd1 <= start_last) && (start_top + 10'd1 <= in_cell.last_row);
    end else if (strip_active & commit) begin
      strip_blocks.top <= next_top;
      strip_blocks.bottom <= next_top + 10'd1;
      strip_blocks.two_rows <= next_top + 10'd1 <= strip_last_row;
    end
  end

endmodule
