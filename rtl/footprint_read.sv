// Bank read addresses and the two-stage crossbar from 16 banks to the 3x3 footprint.
module footprint_read
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // POPPED CELL
  input  logic                     pop,
  input  sample_t                  pop_sample,
  input  logic [SIDE_BITS-1:0]     pop_side,

  // BANKS
  output logic [15:0]              read_enable,
  output logic [15:0]              read_taken,  // copy of read_enable for the fill writes
  output logic [15:0][7:0]         read_addr,
  input  logic [15:0][63:0]        read_data,  // registered after the macro

  // FOOTPRINT
  output logic                     out_push,
  output logic [8:0][29:0]         out_pixels,
  output logic [3:0]               out_fx,
  output logic [3:0]               out_fy,
  output logic [SIDE_BITS-1:0]     out_side
);

  // ROWS AND WORD COLUMNS
  // Row r of the footprint is image row y + r and column c is x + c, the
  // last of each clamped to the frame. Bank {y[2:0], wx[0]} holds word
  // column wx = x >> 1 of row y at address {wx[4:2], y[6:3], wx[1]}.
  logic [2:0][6:0] row_y;
  logic [2:0][5:0] column_x;
  logic [4:0]      word_first;
  logic [4:0]      word_last;

  assign row_y[0] = pop_sample.y;
  assign row_y[1] = pop_sample.y + 7'd1;
  assign row_y[2] = pop_sample.y + (pop_sample.edge_y ? 7'd1 : 7'd2);
  assign column_x[0] = pop_sample.x;
  assign column_x[1] = pop_sample.x + 6'd1;
  assign column_x[2] = pop_sample.x + (pop_sample.edge_x ? 6'd1 : 6'd2);
  assign word_first = column_x[0][5:1];
  assign word_last = column_x[2][5:1];

  logic [15:0]      bank_enable;
  logic [15:0][7:0] bank_addr;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic       row_hit;
      logic [3:0] block_row;
      logic       column_hit;
      logic [4:0] word;
      row_hit = 1'b0;
      block_row = row_y[0][6:3];
      for (int r = 0; r < 3; r++) begin
        if (row_y[r][2:0] == 3'(b >> 1)) begin
          row_hit = 1'b1;
          block_row = row_y[r][6:3];
        end
      end
      column_hit = (word_first[0] == 1'(b % 2)) | (word_last[0] == 1'(b % 2));
      word = (word_first[0] == 1'(b % 2)) ? word_first : word_last;
      bank_enable[b] = pop & row_hit & column_hit;
      bank_addr[b] = {word[4:2], block_row, word[1]};
    end
  end

  // ADDRESS STAGE
  logic            address_valid;
  logic [2:0][2:0] address_bank_row;
  logic [2:0][1:0] address_select;    // {word parity, pixel in word} per column
  logic [3:0]      address_fx;
  logic [3:0]      address_fy;
  logic [SIDE_BITS-1:0] address_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      read_enable <= '0;
      read_taken <= '0;
    end else begin
      address_valid <= pop;
      read_enable <= bank_enable;
      read_taken <= bank_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_addr <= bank_addr;
      for (int r = 0; r < 3; r++) begin
        address_bank_row[r] <= row_y[r][2:0];
        address_select[r] <= column_x[r][1:0];
      end
      address_fx <= pop_sample.fx;
      address_fy <= pop_sample.fy;
      address_side <= pop_side;
    end
  end

  // MACRO AND READ REGISTER STAGES
  logic                 macro_valid;
  logic [2:0][2:0]      macro_bank_row;
  logic [2:0][1:0]      macro_select;
  logic [3:0]           macro_fx;
  logic [3:0]           macro_fy;
  logic [SIDE_BITS-1:0] macro_side;
  logic                 data_valid;
  logic [2:0][2:0]      data_bank_row;
  logic [2:0][1:0]      data_select;
  logic [3:0]           data_fx;
  logic [3:0]           data_fy;
  logic [SIDE_BITS-1:0] data_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= address_valid;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      macro_bank_row <= address_bank_row;
      macro_select <= address_select;
      macro_fx <= address_fx;
      macro_fy <= address_fy;
      macro_side <= address_side;
    end
    if (macro_valid) begin
      data_bank_row <= macro_bank_row;
      data_select <= macro_select;
      data_fx <= macro_fx;
      data_fy <= macro_fy;
      data_side <= macro_side;
    end
  end

  // CROSSBAR STAGE 1: ROW WORDS
  logic                 row_valid;
  logic [2:0][1:0][63:0] row_word;       // [row][word parity]
  logic [2:0][1:0]      row_select;
  logic [3:0]           row_fx;
  logic [3:0]           row_fy;
  logic [SIDE_BITS-1:0] row_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int r = 0; r < 3; r++) begin
        for (int p = 0; p < 2; p++) begin
          row_word[r][p] <= read_data[{data_bank_row[r], 1'(p)}];
        end
      end
      row_select <= data_select;
      row_fx <= data_fx;
      row_fy <= data_fy;
      row_side <= data_side;
    end
  end

  // CROSSBAR STAGE 2: PIXELS
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        logic [63:0] word;
        word = row_word[r][row_select[c][1]];
        out_pixels[r * 3 + c] = row_select[c][0] ? word[59:30] : word[29:0];
      end
    end
  end

  assign out_push = row_valid;
  assign out_fx = row_fx;
  assign out_fy = row_fy;
  assign out_side = row_side;

endmodule
