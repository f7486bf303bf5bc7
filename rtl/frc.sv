// Motion-compensated frame interpolator, top level.
module frc
  import frc_pkg::*;
#(
  parameter int LANES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [16:0]           scan_in,
  output logic [16:0]           scan_out,

  // VECTOR INGEST
  input  logic                  vec_valid,
  output logic                  vec_ready,
  input  logic [63:0]           vec_data,

  // PREVIOUS-FRAME FILL
  output logic                  prev_fill_req_valid,
  input  logic                  prev_fill_req_ready,
  output logic [20:0]           prev_fill_req_addr,
  input  logic                  prev_fill_rsp_valid,
  output logic                  prev_fill_rsp_ready,
  input  logic [255:0]          prev_fill_rsp_data,

  // NEXT-FRAME FILL
  output logic                  next_fill_req_valid,
  input  logic                  next_fill_req_ready,
  output logic [20:0]           next_fill_req_addr,
  input  logic                  next_fill_rsp_valid,
  output logic                  next_fill_rsp_ready,
  input  logic [255:0]          next_fill_rsp_data,

  // PIXEL OUTPUT
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [30*LANES-1:0]   pix_data,

  // AHB-LITE
  input  logic                  hsel,
  input  logic [31:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic                  irq
);

  // RESETS
  logic core_rst_n_held;                  // asserts at once, releases on core_clk
  logic vec_open;                         // vector port gate, a flop output
  logic core_rst_n_late;
  logic core_rst_n_sync;                  // reset of the core's logic
  logic port_rst_n_sync;                  // pixel port gating only
  logic prev_fill_rst_n_sync;             // previous-frame fill port gating only
  logic next_fill_rst_n_sync;             // next-frame fill port gating only
  logic fabric_rst_n_sync;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_held)
  );

  // The vector source is not reset with the core, so vec_ready may change
  // only just after a core_clk edge. The held reset is synchronized once more
  // for its assertion: the vector port closes on that edge, and the core's
  // logic enters reset one edge later, so no flop behind the port samples an
  // asynchronous edge and no beat is taken by logic in reset.
  sync_2ff u_vec_close (
    .clk (core_clk),
    .d   (core_rst_n_held),
    .q   (vec_open)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_late <= vec_open;
  end

  // scan drives the reset straight from its pin
  assign core_rst_n_sync = test_mode ? core_rst_n : core_rst_n_late;

  // Three more synchronizers of the core reset gate the handshakes of the
  // ports whose partners are reset with the core, one beside each port group,
  // so that each gating net stays short. They assert at once and release at
  // the fifth edge after core_rst_n rises, the last edge at which the core's
  // logic is held in reset. The logic enters reset only at the fourth edge
  // after the fall, and the tile caches' request lists one edge later, so a
  // reset shorter than that must keep the ports closed until then.
  reset_sync #(
    .STAGES (5)
  ) u_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n_sync)
  );

  reset_sync #(
    .STAGES (5)
  ) u_prev_fill_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (prev_fill_rst_n_sync)
  );

  reset_sync #(
    .STAGES (5)
  ) u_next_fill_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (next_fill_rst_n_sync)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_sync)
  );

  // UNIT STREAMS
  logic          ro_valid;
  logic          ro_ready;
  readout_cell_t ro_cell;
  logic          filled_valid;
  logic          filled_ready;
  filled_cell_t  filled_cell;
  logic          gathered_valid;
  logic          gathered_ready;
  gathered_cell_t gathered_cell;
  logic          sample_valid;
  logic          sample_ready;
  gathered_cell_t sample_cell;

  // CONFIGURATION AND STATUS
  logic          cfg_req;
  logic          cfg_done;
  frame_cfg_t    cfg_snapshot;
  logic [1:0]    drop_inc;
  logic [1:0]    stray_inc;
  logic          sof_error;
  logic          frame_done;

  // raw unit outputs, gated below by the reset
  logic          front_vec_ready;
  logic          gather_prev_req_valid;
  logic          gather_prev_rsp_ready;
  logic          gather_next_req_valid;
  logic          gather_next_rsp_ready;
  logic          out_pix_valid;

  // PROJECTION FRONT END
  frc_front u_front (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .sram_hold    (scan_en),
    .vec_valid    (vec_valid),
    .vec_ready    (front_vec_ready),
    .vec_data     (vec_data),
    .cfg_req      (cfg_req),
    .cfg_done     (cfg_done),
    .cfg_in       (cfg_snapshot),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_cell      (ro_cell),
    .frame_retire (frame_done),
    .drop_inc     (drop_inc),
    .sof_error    (sof_error)
  );

  // HOLE FILL
  hole_fill u_hole_fill (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (ro_valid),
    .in_ready  (ro_ready),
    .in_cell   (ro_cell),
    .out_valid (filled_valid),
    .out_ready (filled_ready),
    .out_cell  (filled_cell)
  );

  // GATHER AND TILE CACHES
  gather u_gather (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .sram_hold           (scan_en),
    .in_valid            (filled_valid),
    .in_ready            (filled_ready),
    .in_cell             (filled_cell),
    .prev_req_valid      (gather_prev_req_valid),
    .prev_req_ready      (prev_fill_req_ready),
    .prev_req_addr       (prev_fill_req_addr),
    .prev_rsp_valid      (prev_fill_rsp_valid),
    .prev_rsp_ready      (gather_prev_rsp_ready),
    .prev_rsp_data       (prev_fill_rsp_data),
    .next_req_valid      (gather_next_req_valid),
    .next_req_ready      (next_fill_req_ready),
    .next_req_addr       (next_fill_req_addr),
    .next_rsp_valid      (next_fill_rsp_valid),
    .next_rsp_ready      (gather_next_rsp_ready),
    .next_rsp_data       (next_fill_rsp_data),
    .out_valid           (gathered_valid),
    .out_ready           (gathered_ready),
    .out_cell            (gathered_cell),
    .stray_inc           (stray_inc)
  );

  // SAMPLE HAND-OVER
  // The footprints leave the gather through its output FIFO's read mux and
  // travel from the centre to the east edge, so they are registered once on
  // the way before the first bilinear multiply.
  pipe_stage #(
    .WIDTH ($bits(gathered_cell_t))
  ) u_sample_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (gathered_valid),
    .in_ready  (gathered_ready),
    .in_data   (gathered_cell),
    .out_valid (sample_valid),
    .out_ready (sample_ready),
    .out_data  (sample_cell)
  );

  // BILINEAR, BLEND AND OUTPUT
  blend_out #(
    .LANES (LANES)
  ) u_blend_out (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .in_valid   (sample_valid),
    .in_ready   (sample_ready),
    .in_cell    (sample_cell),
    .pix_valid  (out_pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .frame_done (frame_done)
  );

  // REGISTERS AND CROSSINGS
  ctrl_regs #(
    .LANES (LANES)
  ) u_ctrl_regs (
    .hclk            (hclk),
    .hrst_n          (fabric_rst_n_sync),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .cfg_req         (cfg_req),
    .cfg_done        (cfg_done),
    .cfg_out         (cfg_snapshot),
    .drop_inc        (drop_inc),
    .stray_inc       (stray_inc),
    .sof_error       (sof_error),
    .frame_done      (frame_done)
  );

  // OUTPUT GATING
  // The unit flops reset synchronously, so a ready or valid would stay high
  // for the first edges of a reset. The fill and pixel gating asserts at once;
  // their partners are reset with the core. The vector port closes on a clock
  // edge, ahead of the core's reset.
  assign vec_ready = front_vec_ready & vec_open;
  assign prev_fill_req_valid = gather_prev_req_valid & prev_fill_rst_n_sync;
  assign prev_fill_rsp_ready = gather_prev_rsp_ready & prev_fill_rst_n_sync;
  assign next_fill_req_valid = gather_next_req_valid & next_fill_rst_n_sync;
  assign next_fill_rsp_ready = gather_next_rsp_ready & next_fill_rst_n_sync;
  assign pix_valid = out_pix_valid & port_rst_n_sync;

  // SCAN
  // Chains are stitched in the layout, each output behind an AND with
  // test_mode. In the RTL they are held low.
  assign scan_out = '0;

endmodule
