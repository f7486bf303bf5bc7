// Queue of looked-up cells between the tags and the data read, with a registered head.
module cell_queue
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  sample_t              push_sample,
  input  logic [SIDE_BITS-1:0] push_side,
  output logic [5:0]           push_number,
  output logic                 full,
  output logic                 empty,
  output logic                 shallow,        // an early fill may be armed
  input  logic [127:0]         pending,
  input  logic                 clear_valid,    // block completed
  input  logic [6:0]           clear_set,
  input  logic [6:0]           filling_set,    // block being received
  input  logic [7:0]           filled_rows,    // its rows in the banks
  input  logic [6:0]           finish_set,     // oldest block waiting for its writes
  input  logic [7:0]           finish_rows,
  input  logic [3:0]           hold_valid,     // early fill per tag array
  input  logic [3:0][6:0]      hold_set,
  input  logic [3:0][5:0]      hold_number,    // last cell that reads the old block
  input  logic                 credit,    // room behind the data read
  output logic                 pop,
  output sample_t              pop_sample,
  output logic [SIDE_BITS-1:0] pop_side,
  output logic [3:0][6:0]      release_set,    // per tag array
  output logic                 probe_load,     // the second cell becomes the head
  output logic [3:0]           probe_valid,
  output logic [3:0][6:0]      probe_set,
  output logic [5:0]           release_number  // number of the head
);

  localparam int DEPTH = 64;
  localparam int SHALLOW = 40;            // most cells queued for an early fill

  // STORAGE
  // A cell is numbered by its slot, which the tags use as its last-use
  // stamp. The head and the cell behind it count against the depth, so no
  // slot is reused before its cell has left. The cell behind the head is
  // registered, so the blocks of the next head come from flops.
  logic [$bits(sample_t)+SIDE_BITS-1:0] memory [DEPTH];
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [6:0] stored;
  logic [6:0] queued;                     // stored cells, the second and the head
  logic       head_valid;
  logic       head_load;
  logic       second_valid;
  logic       second_load;
  logic [$bits(sample_t)+SIDE_BITS-1:0] second;
  logic [5:0] second_number;

  assign push_number = write_index;
  // The tags push a cell one cycle after its lookup, so the push of this
  // cycle is counted for the next lookup.
  assign full = (queued == 7'(DEPTH)) | (push & (queued == 7'(DEPTH - 1)));
  assign empty = (queued == 7'd0) & !push;
  assign head_load = (!head_valid | pop) & second_valid;
  assign second_load = (!second_valid | head_load) & (stored != 7'd0);

  // The pop comes late in the cycle, so it only selects between counts.
  logic [6:0] stored_kept;
  logic [6:0] queued_kept;

  assign stored_kept = stored + {6'd0, push};
  assign queued_kept = queued + {6'd0, push};

  always_ff @(posedge clk) begin
    if (push) begin
      memory[write_index] <= {push_sample, push_side};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 6'd0;
      read_index <= 6'd0;
      stored <= 7'd0;
      queued <= 7'd0;
      second_valid <= 1'b0;
      head_valid <= 1'b0;
      release_number <= 6'd0;
      shallow <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 6'd1;
      end
      if (second_load) begin
        read_index <= read_index + 6'd1;
      end
      if (second_load) begin
        second_valid <= 1'b1;
      end else if (head_load) begin
        second_valid <= 1'b0;
      end
      stored <= second_load ? stored_kept - 7'd1 : stored_kept;
      queued <= pop ? queued_kept - 7'd1 : queued_kept;
      shallow <= pop ? (queued_kept <= 7'(SHALLOW + 1)) : (queued_kept <= 7'(SHALLOW));
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (pop) begin
        release_number <= release_number + 6'd1;
      end
    end
  end

  // BLOCKS OF THE SECOND CELL
  // The blocks are found one per tag array {bx[0], by[0]} as the cell is
  // read from the memory, so the checks of the next head start from flops.
  sample_t              next_sample;
  logic [SIDE_BITS-1:0] next_side;
  logic [5:0]           third_x;
  logic [6:0]           third_y;
  logic [3:0]           next_valid;
  logic [3:0][6:0]      next_set;
  logic [3:0][7:0]      next_rows;
  logic [3:0]           second_blocks;
  logic [3:0][6:0]      second_set;
  logic [3:0][7:0]      second_rows;
  logic [3:0][7:0]      release_rows;   // rows of each block the head reads

  assign {next_sample, next_side} = memory[read_index];
  assign third_x = next_sample.x + (next_sample.edge_x ? 6'd1 : 6'd2);
  assign third_y = next_sample.y + (next_sample.edge_y ? 7'd1 : 7'd2);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic       first_column;
      logic       first_row;
      logic [2:0] column;
      logic [3:0] row;
      first_column = next_sample.x[3] == 1'(a >> 1);
      first_row = next_sample.y[3] == 1'(a);
      column = first_column ? next_sample.x[5:3] : third_x[5:3];
      row = first_row ? next_sample.y[6:3] : third_y[6:3];
      next_valid[a] = (first_column | (third_x[5:3] != next_sample.x[5:3])) &
                      (first_row | (third_y[6:3] != next_sample.y[6:3]));
      next_set[a] = {column[2:1], 1'(a >> 1), row[3:1], 1'(a)};
      for (int r = 0; r < 8; r++) begin
        if (first_row) begin
          next_rows[a][r] = (3'(r) >= next_sample.y[2:0]) &&
                            ((third_y[6:3] != next_sample.y[6:3]) || (3'(r) <= third_y[2:0]));
        end else begin
          next_rows[a][r] = 3'(r) <= third_y[2:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second <= {next_sample, next_side};
      second_number <= read_index;
      second_blocks <= next_valid;
      second_set <= next_set;
      second_rows <= next_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {pop_sample, pop_side} <= second;
      release_set <= second_set;
      release_rows <= second_rows;
    end
  end

  // PENDING BLOCKS OF THE HEAD
  // The pending bits of the second cell's blocks are read as it waits, and
  // a block completed in the meantime is cleared, so the head's pending
  // bits come from flops. A set is allocated again while queued cells still
  // read it only by an early fill, which those cells, up to the hold's last
  // reader, do not wait for. Otherwise the bits only fall.
  logic [3:0] head_pending;
  logic [3:0] old_reader;                 // the second cell reads a held set's old block

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      old_reader[a] = hold_valid[a] & (hold_set[a] == second_set[a]) &
                      (6'(second_number - release_number) <= 6'(hold_number[a] - release_number));
    end
  end

  assign probe_load = head_load;
  assign probe_valid = second_blocks;
  assign probe_set = second_set;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (head_load) begin
        head_pending[a] <= second_blocks[a] & pending[second_set[a]] & !old_reader[a] &
                           !(clear_valid & (clear_set == second_set[a]));
      end else if (clear_valid && (clear_set == release_set[a])) begin
        head_pending[a] <= 1'b0;
      end
    end
  end

  // DATA READ
  // A cell leaves once each of its blocks is filled, or is one of the two
  // oldest fills with the rows that the cell reads already in the banks.
  logic waiting;

  always_comb begin
    waiting = 1'b0;
    for (int a = 0; a < 4; a++) begin
      logic filled;
      filled = ((release_set[a] == filling_set) && ((release_rows[a] & ~filled_rows) == 8'd0)) ||
               ((release_set[a] == finish_set) && ((release_rows[a] & ~finish_rows) == 8'd0));
      if (head_pending[a] && !filled) begin
        waiting = 1'b1;
      end
    end
  end

  assign pop = head_valid & credit & !waiting;

endmodule
