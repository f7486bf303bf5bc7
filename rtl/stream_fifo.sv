// Synchronous FIFO in flops with the head read from the array.
module stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       valid,
  output logic [WIDTH-1:0]           data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      read_select;     // one-hot head slot

  assign valid = count != '0;

  // The head is read through an AND-OR with the one-hot select, which
  // keeps a decoder out of the wide output.
  always_comb begin
    data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data = data | ({WIDTH{read_select[i]}} & memory[i]);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      memory[write_index] <= push_data;
    end
  end

  // POINTERS
  // The pop only selects between values prepared from the registers, as it
  // comes late from the consumer.
  logic [DEPTH-1:0]           read_next;
  logic [$clog2(DEPTH+1)-1:0] count_kept;
  logic [$clog2(DEPTH+1)-1:0] count_less;

  assign read_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign count_kept = count + push;
  assign count_less = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_select <= read_next;
      end
      count <= pop ? count_less : count_kept;
    end
  end

endmodule
