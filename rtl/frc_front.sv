// Projection front end: vector ingest, forward and backward projection, field banks and readout.
module frc_front
  import frc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sram_hold,

  // VECTOR BEATS
  input  logic          vec_valid,
  output logic          vec_ready,
  input  logic [63:0]   vec_data,

  // CONFIGURATION
  output logic          cfg_req,
  input  logic          cfg_done,
  input  frame_cfg_t    cfg_in,

  // READOUT
  output logic          ro_valid,
  input  logic          ro_ready,
  output readout_cell_t ro_cell,

  // FRAME RETIRE
  input  logic          frame_retire,       // last pixel beat of the oldest frame has left

  // STATUS
  output logic [1:0]    drop_inc,
  output logic          sof_error
);

  // INGEST
  frame_cfg_t [1:0] frame_cfg;
  logic [1:0]  frame_live;
  logic        retire_seq;
  logic        room_fwd;
  logic        room_bwd;
  logic [7:0]  cleared_fwd;
  logic [7:0]  cleared_bwd;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        take;
  logic        beat_valid;
  logic [55:0] beat_vectors;
  logic [8:0]  beat_phase_fwd;
  logic [8:0]  beat_phase_bwd;
  logic [4:0]  beat_left;
  logic [4:0]  beat_right;
  logic [4:0]  beat_row;
  logic [4:0]  beat_down;
  logic [1:0]  beat_bank_step;
  logic [7:0]  beat_column;
  logic        beat_column_end;

  vec_ingest u_ingest (
    .clk             (clk),
    .rst_n           (rst_n),
    .vec_valid       (vec_valid),
    .vec_ready       (vec_ready),
    .vec_data        (vec_data),
    .cfg_req         (cfg_req),
    .cfg_done        (cfg_done),
    .cfg_in          (cfg_in),
    .frame_cfg       (frame_cfg),
    .frame_live      (frame_live),
    .retire          (frame_retire),
    .retire_seq      (retire_seq),
    .room_fwd        (room_fwd),
    .room_bwd        (room_bwd),
    .cleared_fwd     (cleared_fwd),
    .cleared_bwd     (cleared_bwd),
    .sweep           (sweep),
    .sweep_addr      (sweep_addr),
    .take            (take),
    .beat_valid      (beat_valid),
    .beat_vectors    (beat_vectors),
    .beat_phase_fwd  (beat_phase_fwd),
    .beat_phase_bwd  (beat_phase_bwd),
    .beat_left       (beat_left),
    .beat_right      (beat_right),
    .beat_row        (beat_row),
    .beat_down       (beat_down),
    .beat_bank_step  (beat_bank_step),
    .beat_column     (beat_column),
    .beat_column_end (beat_column_end),
    .sof_error       (sof_error)
  );

  // PROJECTION
  logic             drop_fwd;
  logic             drop_bwd;
  logic [7:0]       done_fwd;
  logic [7:0]       done_bwd;
  logic             req_push;
  logic             req_ready_fwd;
  logic             req_ready_bwd;
  logic [5:0]       req_slot;
  logic [3:0]       req_word;
  logic             req_column_end;
  logic [1:0]       req_bank_step;
  logic             word_valid_fwd;
  logic             word_valid_bwd;
  logic [63:0]      word_fwd;
  logic [63:0]      word_bwd;
  logic             word_pop;
  logic [3:0]       ce_fwd;
  logic [3:0]       we_fwd;
  logic [3:0][7:0]  addr_fwd;
  logic [3:0][63:0] wdata_fwd;
  logic [3:0][63:0] rdata_fwd;
  logic [3:0]       ce_bwd;
  logic [3:0]       we_bwd;
  logic [3:0][7:0]  addr_bwd;
  logic [3:0][63:0] wdata_bwd;
  logic [3:0][63:0] rdata_bwd;

  proj u_proj_fwd (
    .clk            (clk),
    .rst_n          (rst_n),
    .reserve        (take),
    .room           (room_fwd),
    .in_valid       (beat_valid),
    .in_vx          (beat_vectors[9:0]),
    .in_vy          (beat_vectors[19:10]),
    .in_cost        (beat_vectors[27:20]),
    .in_phase       (beat_phase_fwd),
    .in_left        (beat_left),
    .in_right       (beat_right),
    .in_row         (beat_row),
    .in_down        (beat_down),
    .in_bank_step   (beat_bank_step),
    .in_slot        (beat_column[5:0]),
    .in_column_end  (beat_column_end),
    .drop           (drop_fwd),
    .done_column    (done_fwd),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .req_push       (req_push),
    .req_ready      (req_ready_fwd),
    .req_slot       (req_slot),
    .req_word       (req_word),
    .req_column_end (req_column_end),
    .req_bank_step  (req_bank_step),
    .cleared_column (cleared_fwd),
    .word_valid     (word_valid_fwd),
    .word_pop       (word_pop),
    .word           (word_fwd),
    .ram_ce         (ce_fwd),
    .ram_we         (we_fwd),
    .ram_addr       (addr_fwd),
    .ram_wdata      (wdata_fwd),
    .ram_rdata      (rdata_fwd)
  );

  proj u_proj_bwd (
    .clk            (clk),
    .rst_n          (rst_n),
    .reserve        (take),
    .room           (room_bwd),
    .in_valid       (beat_valid),
    .in_vx          (beat_vectors[37:28]),
    .in_vy          (beat_vectors[47:38]),
    .in_cost        (beat_vectors[55:48]),
    .in_phase       (beat_phase_bwd),
    .in_left        (beat_left),
    .in_right       (beat_right),
    .in_row         (beat_row),
    .in_down        (beat_down),
    .in_bank_step   (beat_bank_step),
    .in_slot        (beat_column[5:0]),
    .in_column_end  (beat_column_end),
    .drop           (drop_bwd),
    .done_column    (done_bwd),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .req_push       (req_push),
    .req_ready      (req_ready_bwd),
    .req_slot       (req_slot),
    .req_word       (req_word),
    .req_column_end (req_column_end),
    .req_bank_step  (req_bank_step),
    .cleared_column (cleared_bwd),
    .word_valid     (word_valid_bwd),
    .word_pop       (word_pop),
    .word           (word_bwd),
    .ram_ce         (ce_bwd),
    .ram_we         (we_bwd),
    .ram_addr       (addr_bwd),
    .ram_wdata      (wdata_bwd),
    .ram_rdata      (rdata_bwd)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_inc <= '0;
    end else begin
      drop_inc <= 2'(drop_fwd) + 2'(drop_bwd);
    end
  end

  // FIELD BANKS
  field_bank u_field_fwd (
    .clk       (clk),
    .sram_hold (sram_hold),
    .ce        (ce_fwd),
    .we        (we_fwd),
    .addr      (addr_fwd),
    .wdata     (wdata_fwd),
    .rdata     (rdata_fwd)
  );

  field_bank u_field_bwd (
    .clk       (clk),
    .sram_hold (sram_hold),
    .ce        (ce_bwd),
    .we        (we_bwd),
    .addr      (addr_bwd),
    .wdata     (wdata_bwd),
    .rdata     (rdata_bwd)
  );

  // FRAME RETIRE
  // A frame gives up its slot and sequence bit at its last pixel beat. The
  // gather holds the frame's last cell until neither tile cache has a request
  // of the frame left to send, so no request carries the bit after this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seq <= 1'b0;
    end else if (frame_retire) begin
      retire_seq <= ~retire_seq;
    end
  end

  // READOUT
  readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_cfg      (frame_cfg),
    .frame_live     (frame_live),
    .done_fwd       (done_fwd),
    .done_bwd       (done_bwd),
    .req_push       (req_push),
    .req_ready_fwd  (req_ready_fwd),
    .req_ready_bwd  (req_ready_bwd),
    .req_slot       (req_slot),
    .req_word       (req_word),
    .req_column_end (req_column_end),
    .req_bank_step  (req_bank_step),
    .word_valid_fwd (word_valid_fwd),
    .word_valid_bwd (word_valid_bwd),
    .word_fwd       (word_fwd),
    .word_bwd       (word_bwd),
    .word_pop       (word_pop),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_cell        (ro_cell)
  );

endmodule
