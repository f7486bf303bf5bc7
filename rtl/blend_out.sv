// Bilinear sampling of both frames, phase blend and the east pixel output.
module blend_out
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  gathered_cell_t        in_cell,

  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [30*LANES-1:0]   pix_data,
  output logic                  frame_done
);

  // PIPELINE STATE
  // Every stage holds on the registered skid flag, so pix_ready reaches only
  // the output registers.
  logic                move;
  logic                last_beat;
  logic                bottom_row;             // beat of the cell's second pixel row

  logic                h_valid;
  logic                h_last;
  logic [7:0]          h_phase;
  logic                h_covered;
  logic                h_uncovered;
  logic                p_valid;
  logic                p_last;
  logic [7:0]          p_phase;
  logic                p_covered;
  logic                p_uncovered;
  logic                v_valid;
  logic                v_last;
  logic [7:0]          v_phase;
  logic                v_covered;
  logic                v_uncovered;
  logic                d_valid;
  logic                d_last;
  logic                b_valid;
  logic                b_last;

  logic [29:0]         prev_sample [LANES];
  logic [29:0]         next_sample [LANES];
  logic [30*LANES-1:0] blended;

  logic                out_free;
  logic                skid_valid;
  logic [30*LANES-1:0] skid_data;
  logic                skid_last;
  logic                out_last;

  assign move = ~skid_valid;

  // BEATS PER CELL
  // At two lanes a cell is offered twice, top row first, and taken on the
  // second beat. Its data stay stable in between by the handshake rules.
  generate
    if (LANES == 4) begin : g_one_beat
      assign bottom_row = 1'b0;
      assign last_beat = 1'b1;
    end else begin : g_two_beats
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bottom_row <= 1'b0;
        end else if (move & in_valid) begin
          bottom_row <= ~bottom_row;
        end
      end
      assign last_beat = bottom_row;
    end
  endgenerate

  assign in_ready = move & last_beat;

  // SIDEBAND PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      p_valid <= 1'b0;
      v_valid <= 1'b0;
      d_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (move) begin
      h_valid <= in_valid;
      p_valid <= h_valid;
      v_valid <= p_valid;
      d_valid <= v_valid;
      b_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      h_last <= in_cell.eof & last_beat;
      h_phase <= in_cell.phase;
      h_covered <= (in_cell.cls == CLASS_COVERED);
      h_uncovered <= (in_cell.cls == CLASS_UNCOVERED);
      p_last <= h_last;
      p_phase <= h_phase;
      p_covered <= h_covered;
      p_uncovered <= h_uncovered;
      v_last <= p_last;
      v_phase <= p_phase;
      v_covered <= p_covered;
      v_uncovered <= p_uncovered;
      d_last <= v_last;
      b_last <= d_last;
    end
  end

  // LANES
  // Lane n is pixel (a, b) of the cell, with taps (a, b), (a+1, b), (a, b+1)
  // and (a+1, b+1) of the 3x3 footprint.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COLUMN = lane % 2;
    logic [1:0] row;
    logic [3:0] top_left;
    logic [3:0] bottom_left;

    assign row = (LANES == 4) ? 2'(lane / 2) : {1'b0, bottom_row};
    assign top_left = 4'(row * 3 + COLUMN);
    assign bottom_left = top_left + 4'd3;

    bilinear u_prev (
      .clk          (clk),
      .advance      (move),
      .top_left     (in_cell.prev_px[top_left]),
      .top_right    (in_cell.prev_px[top_left + 4'd1]),
      .bottom_left  (in_cell.prev_px[bottom_left]),
      .bottom_right (in_cell.prev_px[bottom_left + 4'd1]),
      .fx           (in_cell.prev_fx),
      .fy           (in_cell.prev_fy),
      .sample       (prev_sample[lane])
    );

    bilinear u_next (
      .clk          (clk),
      .advance      (move),
      .top_left     (in_cell.next_px[top_left]),
      .top_right    (in_cell.next_px[top_left + 4'd1]),
      .bottom_left  (in_cell.next_px[bottom_left]),
      .bottom_right (in_cell.next_px[bottom_left + 4'd1]),
      .fx           (in_cell.next_fx),
      .fy           (in_cell.next_fy),
      .sample       (next_sample[lane])
    );

    blend u_blend (
      .clk         (clk),
      .advance     (move),
      .prev_sample (prev_sample[lane]),
      .next_sample (next_sample[lane]),
      .phase       (v_phase),
      .covered     (v_covered),
      .uncovered   (v_uncovered),
      .pixel       (blended[30*lane +: 30])
    );
  end

  // OUTPUT SKID
  assign out_free = ~pix_valid | pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      skid_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (out_free) begin
        pix_valid <= skid_valid | (b_valid & move);
        skid_valid <= 1'b0;
      end else if (b_valid & move) begin
        skid_valid <= 1'b1;
      end
      frame_done <= pix_valid & pix_ready & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      pix_data <= skid_valid ? skid_data : blended;
      out_last <= skid_valid ? skid_last : b_last;
    end
    if (~out_free & b_valid & move) begin
      skid_data <= blended;
      skid_last <= b_last;
    end
  end

endmodule
