// Gather: sample positions and footprints from the previous-frame and next-frame tile caches.
module gather
  import frc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sram_hold,

  // FILLED CELLS
  input  logic           in_valid,
  output logic           in_ready,
  input  filled_cell_t   in_cell,

  // PREVIOUS-FRAME FILL
  output logic           prev_req_valid,
  input  logic           prev_req_ready,
  output logic [20:0]    prev_req_addr,
  input  logic           prev_rsp_valid,
  output logic           prev_rsp_ready,
  input  logic [255:0]   prev_rsp_data,

  // NEXT-FRAME FILL
  output logic           next_req_valid,
  input  logic           next_req_ready,
  output logic [20:0]    next_req_addr,
  input  logic           next_rsp_valid,
  output logic           next_rsp_ready,
  input  logic [255:0]   next_rsp_data,

  // GATHERED CELLS
  output logic           out_valid,
  input  logic           out_ready,
  output gathered_cell_t out_cell,
  output logic [1:0]     stray_inc        // [0] previous, [1] next
);

  // FORK
  // Each cache takes every cell. Its ready comes from a credit counter, so
  // both accept in the same cycle.
  logic prev_in_ready;
  logic next_in_ready;
  logic push;

  assign in_ready = prev_in_ready & next_in_ready;
  assign push = in_valid & in_ready;

  // The previous frame is sampled at the phase, the next at its complement.
  logic [8:0] prev_phase;
  logic [8:0] next_phase;

  assign prev_phase = {1'b0, in_cell.cfg.phase};
  assign next_phase = 9'd256 - {1'b0, in_cell.cfg.phase};

  // CACHES
  localparam int PREV_SIDE = 13;          // {seq, cls, phase, sof, eof}
  localparam int NEXT_SIDE = 2;           // {seq, eof}

  logic                 prev_out_valid;
  logic [8:0][29:0]     prev_pixels;
  logic [3:0]           prev_fx;
  logic [3:0]           prev_fy;
  logic [PREV_SIDE-1:0] prev_side;
  logic                 next_out_valid;
  logic [8:0][29:0]     next_pixels;
  logic [3:0]           next_fx;
  logic [3:0]           next_fy;
  logic [NEXT_SIDE-1:0] next_side;
  logic                 pop;
  logic                 prev_closed;
  logic                 next_closed;

  tile_cache #(
    .SIDE_BITS (PREV_SIDE)
  ) u_cache_prev (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_hold  (sram_hold),
    .in_push    (push),
    .in_ready   (prev_in_ready),
    .in_vx      (in_cell.fwd_vx),
    .in_vy      (in_cell.fwd_vy),
    .in_phase   (prev_phase),
    .in_cx      (in_cell.cx),
    .in_cy      (in_cell.cy),
    .in_width   (in_cell.cfg.width),
    .in_height  (in_cell.cfg.height),
    .in_sof     (in_cell.sof),
    .in_seq     (in_cell.cfg.seq),
    .in_side    ({in_cell.cfg.seq, in_cell.cls, in_cell.cfg.phase, in_cell.sof, in_cell.eof}),
    .req_valid  (prev_req_valid),
    .req_ready  (prev_req_ready),
    .req_addr   (prev_req_addr),
    .rsp_valid  (prev_rsp_valid),
    .rsp_ready  (prev_rsp_ready),
    .rsp_data   (prev_rsp_data),
    .stray      (stray_inc[0]),
    .out_valid  (prev_out_valid),
    .out_pop    (pop),
    .out_pixels (prev_pixels),
    .out_fx     (prev_fx),
    .out_fy     (prev_fy),
    .out_side   (prev_side),
    .close      (prev_out_valid & prev_side[0]),
    .close_seq  (prev_side[PREV_SIDE-1]),
    .closed     (prev_closed)
  );

  tile_cache #(
    .SIDE_BITS (NEXT_SIDE)
  ) u_cache_next (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_hold  (sram_hold),
    .in_push    (push),
    .in_ready   (next_in_ready),
    .in_vx      (in_cell.bwd_vx),
    .in_vy      (in_cell.bwd_vy),
    .in_phase   (next_phase),
    .in_cx      (in_cell.cx),
    .in_cy      (in_cell.cy),
    .in_width   (in_cell.cfg.width),
    .in_height  (in_cell.cfg.height),
    .in_sof     (in_cell.sof),
    .in_seq     (in_cell.cfg.seq),
    .in_side    ({in_cell.cfg.seq, in_cell.eof}),
    .req_valid  (next_req_valid),
    .req_ready  (next_req_ready),
    .req_addr   (next_req_addr),
    .rsp_valid  (next_rsp_valid),
    .rsp_ready  (next_rsp_ready),
    .rsp_data   (next_rsp_data),
    .stray      (stray_inc[1]),
    .out_valid  (next_out_valid),
    .out_pop    (pop),
    .out_pixels (next_pixels),
    .out_fx     (next_fx),
    .out_fy     (next_fy),
    .out_side   (next_side),
    .close      (next_out_valid & next_side[0]),
    .close_seq  (next_side[NEXT_SIDE-1]),
    .closed     (next_closed)
  );

  // JOIN
  // The last cell of a frame waits until neither cache has a request of the
  // frame left to send. Its last pixel beat retires the frame and frees the
  // frame's sequence bit, and a prefetch that left after it would name a
  // block of whichever frame takes the bit next.
  assign out_valid = prev_out_valid & next_out_valid & (!prev_side[0] | (prev_closed & next_closed));
  assign pop = out_valid & out_ready;

  assign out_cell.prev_px = prev_pixels;
  assign out_cell.prev_fx = prev_fx;
  assign out_cell.prev_fy = prev_fy;
  assign out_cell.next_px = next_pixels;
  assign out_cell.next_fx = next_fx;
  assign out_cell.next_fy = next_fy;
  assign {out_cell.cls, out_cell.phase, out_cell.sof, out_cell.eof} = prev_side[PREV_SIDE-2:0];

  // Both caches see the same cells in the same order.
  always_comb begin
    if (out_valid) begin
      assert (next_side == {prev_side[PREV_SIDE-1], prev_side[0]});
    end
  end

endmodule
