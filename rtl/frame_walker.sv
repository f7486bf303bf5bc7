// Position counter that walks a frame strip by strip, column by column and down each column.
module frame_walker #(
  parameter int STEP = 1                  // rows per step: 1 for cells, 2 for field words
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [11:0] width,              // of the frame at seq
  input  logic [11:0] height,
  output logic        seq,
  output logic [11:0] cx,
  output logic [11:0] cy,
  output logic [4:0]  row,                // row in the strip
  output logic [7:0]  column,             // position in the column stream
  output logic        first,              // first step of the frame
  output logic        column_end,         // last step of its column
  output logic        frame_end           // last step of the frame
);

  logic [6:0]  strip;                     // cy >> 5
  logic [11:0] next_cy;
  logic [11:0] next_strip_cy;
  logic        last_column;
  logic        last_strip;

  // POSITION
  assign cy = {strip, row};
  assign next_cy = cy + 12'(STEP);
  assign next_strip_cy = {strip + 7'd1, 5'd0};
  assign last_column = cx == width - 12'd1;
  assign last_strip = next_strip_cy >= height;
  assign column_end = (32'(row) + STEP >= 32) | (next_cy >= height);
  assign frame_end = column_end & last_column & last_strip;
  assign first = (cx == '0) & (cy == '0);

  // STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= 1'b0;
      cx <= '0;
      strip <= '0;
      row <= '0;
      column <= '0;
    end else if (advance) begin
      if (!column_end) begin
        row <= row + 5'(STEP);
      end else begin
        row <= '0;
        column <= column + 8'd1;
        if (!last_column) begin
          cx <= cx + 12'd1;
        end else begin
          cx <= '0;
          if (!last_strip) begin
            strip <= strip + 7'd1;
          end else begin
            strip <= '0;
            seq <= ~seq;
          end
        end
      end
    end
  end

endmodule
