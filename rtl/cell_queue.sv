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
  output logic                 full,
  output logic                 empty,
  input  logic [127:0]         pending,
  input  logic                 credit,    // room behind the data read
  output logic                 pop,
  output sample_t              pop_sample,
  output logic [SIDE_BITS-1:0] pop_side,
  output logic [3:0]           release_valid,
  output logic [3:0][6:0]      release_set
);

  localparam int DEPTH = 64;

  // STORAGE
  logic [$bits(sample_t)+SIDE_BITS-1:0] memory [DEPTH];
  logic [5:0] write_index;
  logic [5:0] read_index;
  logic [6:0] stored;
  logic       head_valid;
  logic       head_load;

  assign full = stored == 7'(DEPTH);
  assign empty = (stored == 7'd0) & !head_valid;
  assign head_load = (!head_valid | pop) & (stored != 7'd0);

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
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 6'd1;
      end
      if (head_load) begin
        read_index <= read_index + 6'd1;
      end
      stored <= stored + {6'd0, push} - {6'd0, head_load};
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // HEAD AND ITS SETS
  sample_t head_sample;
  logic [5:0] third_x;
  logic [6:0] third_y;

  logic [$bits(sample_t)+SIDE_BITS-1:0] head_data;

  assign {head_sample, pop_side} = head_data;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= memory[read_index];
    end
  end

  assign pop_sample = head_sample;
  assign third_x = head_sample.x + (head_sample.edge_x ? 6'd1 : 6'd2);
  assign third_y = head_sample.y + (head_sample.edge_y ? 7'd1 : 7'd2);

  assign release_set[0] = {head_sample.x[5:3], head_sample.y[6:3]};
  assign release_set[1] = {third_x[5:3], head_sample.y[6:3]};
  assign release_set[2] = {head_sample.x[5:3], third_y[6:3]};
  assign release_set[3] = {third_x[5:3], third_y[6:3]};
  assign release_valid[0] = 1'b1;
  assign release_valid[1] = third_x[5:3] != head_sample.x[5:3];
  assign release_valid[2] = third_y[6:3] != head_sample.y[6:3];
  assign release_valid[3] = release_valid[1] & release_valid[2];

  // DATA READ
  // A cell leaves once none of its blocks is still being filled.
  logic waiting;

  always_comb begin
    waiting = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (release_valid[j] && pending[release_set[j]]) begin
        waiting = 1'b1;
      end
    end
  end

  assign pop = head_valid & credit & !waiting;

endmodule
