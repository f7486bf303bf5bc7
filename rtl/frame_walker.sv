// Position counter that walks a frame strip by strip, column by column and down each column.
module frame_walker #(
  parameter int STEP = 1                  // rows per step: 1 for cells, 2 for field words
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            advance,
  input  logic [1:0][11:0] width,         // per sequence bit
  input  logic [1:0][11:0] height,
  output logic            seq,
  output logic [11:0]     cx,
  output logic [11:0]     cy,
  output logic [4:0]      row,            // row in the strip
  output logic [7:0]      column,         // position in the column stream
  output logic [4:0]      right,          // columns to the strip's right edge, at most 24
  output logic            first,          // first step of the frame
  output logic            column_end,     // last step of its column
  output logic            last_strip,
  output logic            frame_end       // last step of the frame
);

  localparam int LIMIT = 24;

  logic [6:0]  strip;                     // cy >> 5
  logic        last_column;

  assign cy = {strip, row};
  assign frame_end = column_end & last_column & last_strip;

  // NEXT POSITION FLAGS
  // The end flags of the position after each kind of step come from the
  // registers alone, so a step only selects among them. A new frame takes
  // them from its own snapshot and reloads them every cycle while it waits
  // at its first step, because the snapshot may arrive after the step into it.
  logic [11:0] width_now;
  logic [11:0] height_now;
  logic [11:0] width_other;
  logic [11:0] height_other;
  logic [12:0] strip_top;
  logic [12:0] next_strip_top;
  logic [11:0] columns_after;             // columns right of the next one
  logic        down_end;
  logic        across_end;
  logic        across_last;
  logic [4:0]  across_right;
  logic        drop_end;
  logic        drop_last;
  logic [4:0]  strip_right;
  logic        narrow;
  logic        wait_end;
  logic        wait_last_column;
  logic        wait_last_strip;
  logic [4:0]  wait_right;
  logic        start_end;
  logic        start_last_column;
  logic        start_last_strip;
  logic [4:0]  start_right;

  assign width_now = width[seq];
  assign height_now = height[seq];
  assign width_other = width[~seq];
  assign height_other = height[~seq];

  assign strip_top = {1'b0, strip, 5'd0};
  assign next_strip_top = {8'(strip) + 8'd1, 5'd0};
  assign columns_after = width_now - cx - 12'd2;

  assign down_end = (32'(row) + 2 * STEP >= 32) | (13'(cy) + 13'(2 * STEP) >= 13'(height_now));
  assign across_end = strip_top + 13'(STEP) >= 13'(height_now);
  assign across_last = columns_after == 12'd0;
  assign across_right = (columns_after > 12'(LIMIT)) ? 5'(LIMIT) : columns_after[4:0];
  assign drop_end = next_strip_top + 13'(STEP) >= 13'(height_now);
  assign drop_last = next_strip_top + 13'd32 >= 13'(height_now);
  assign strip_right = (width_now > 12'(LIMIT)) ? 5'(LIMIT) : 5'(width_now - 12'd1);
  assign narrow = width_now <= 12'd1;

  // waiting at the first step of this frame
  assign wait_end = height_now <= 12'(STEP);
  assign wait_last_column = narrow;
  assign wait_last_strip = height_now <= 12'd32;
  assign wait_right = strip_right;

  // stepping into the other frame
  assign start_end = height_other <= 12'(STEP);
  assign start_last_column = width_other <= 12'd1;
  assign start_last_strip = height_other <= 12'd32;
  assign start_right = (width_other > 12'(LIMIT)) ? 5'(LIMIT) : 5'(width_other - 12'd1);

  // STEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= 1'b0;
      cx <= '0;
      strip <= '0;
      row <= '0;
      column <= '0;
      right <= '0;
      first <= 1'b1;
      column_end <= 1'b0;
      last_column <= 1'b0;
      last_strip <= 1'b0;
    end else if (advance) begin
      first <= 1'b0;
      if (!column_end) begin
        row <= row + 5'(STEP);
        column_end <= down_end;
      end else begin
        row <= '0;
        column <= column + 8'd1;
        if (!last_column) begin
          cx <= cx + 12'd1;
          right <= across_right;
          column_end <= across_end;
          last_column <= across_last;
        end else if (!last_strip) begin
          cx <= '0;
          strip <= strip + 7'd1;
          right <= strip_right;
          column_end <= drop_end;
          last_column <= narrow;
          last_strip <= drop_last;
        end else begin
          cx <= '0;
          strip <= '0;
          seq <= ~seq;
          first <= 1'b1;
          right <= start_right;
          column_end <= start_end;
          last_column <= start_last_column;
          last_strip <= start_last_strip;
        end
      end
    end else if (first) begin
      right <= wait_right;
      column_end <= wait_end;
      last_column <= wait_last_column;
      last_strip <= wait_last_strip;
    end
  end

endmodule
