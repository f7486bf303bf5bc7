// Field readout in beat order with the occlusion flag.
module readout
  import frc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  frame_cfg_t [1:0] frame_cfg,
  input  logic [1:0]       frame_live,

  // READ REQUESTS TO BOTH DIRECTIONS
  input  logic [7:0]       done_fwd,
  input  logic [7:0]       done_bwd,
  output logic             req_push,
  input  logic             req_ready_fwd,
  input  logic             req_ready_bwd,
  output logic [5:0]       req_slot,
  output logic [3:0]       req_word,
  output logic             req_column_end,
  output logic [1:0]       req_bank_step,

  // FIELD WORDS
  input  logic             word_valid_fwd,
  input  logic             word_valid_bwd,
  input  logic [63:0]      word_fwd,
  input  logic [63:0]      word_bwd,
  output logic             word_pop,

  // CELLS
  output logic             ro_valid,
  input  logic             ro_ready,
  output readout_cell_t    ro_cell
);

  // READ WALKER
  logic [1:0][11:0] widths;
  logic [1:0][11:0] heights;
  logic        read_seq;
  logic [4:0]  read_row;
  logic [7:0]  read_column;
  logic [4:0]  read_right;                // source columns still to come after this one
  logic        read_column_end;
  logic        read_last_strip;
  logic [11:0] read_rows_m1;              // frame rows less one, low bits give the last strip's
  logic [1:0]  live;
  logic        stepped;
  logic        ahead_fwd;
  logic        ahead_bwd;
  logic        ready_to_read;

  assign widths = {frame_cfg[1].width, frame_cfg[0].width};
  assign heights = {frame_cfg[1].height, frame_cfg[0].height};

  frame_walker #(
    .STEP (2)
  ) u_read_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (req_push),
    .width      (widths),
    .height     (heights),
    .seq        (read_seq),
    .cx         (),
    .cy         (),
    .row        (read_row),
    .column     (read_column),
    .right      (read_right),
    .first      (),
    .column_end (read_column_end),
    .last_strip (read_last_strip),
    .frame_end  ()
  );

  // Column k waits until source column min(k+24, last) is written back. Both
  // distances are registered, so the cycle after a column step is skipped
  // while they catch up with the new column. A late written-back count only
  // delays the read. The walker reloads its flags from a new snapshot in the
  // cycle the frame goes live, so reads wait for the registered live bits.
  always_ff @(posedge clk) begin
    ahead_fwd <= 8'(done_fwd - read_column) > 8'(read_right);
    ahead_bwd <= 8'(done_bwd - read_column) > 8'(read_right);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      stepped <= 1'b1;
    end else begin
      live <= frame_live;
      stepped <= req_push & read_column_end;
    end
  end

  assign ready_to_read = live[read_seq] & ~stepped & ahead_fwd & ahead_bwd;
  assign req_push = ready_to_read & req_ready_fwd & req_ready_bwd;
  assign req_slot = read_column[5:0];
  assign req_word = read_row[4:1];
  assign req_column_end = read_column_end;
  assign read_rows_m1 = heights[read_seq] - 12'd1;

  // The bank step is registered. A strip's first read comes after the skipped
  // cycle of the column step, or for a new frame after its first columns are
  // written back, so the walker has settled a cycle before.
  always_ff @(posedge clk) begin
    req_bank_step <= bank_step(read_last_strip ? read_rows_m1[4:0] : 5'd31);
  end

  // OUTPUT WALKER
  logic        out_seq;
  logic [11:0] out_cx;
  logic [11:0] out_cy;
  logic [4:0]  out_row;
  logic        out_first;
  logic        out_column_end;
  logic        out_frame_end;
  logic        advance;
  logic        form;

  frame_walker #(
    .STEP (1)
  ) u_out_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (form),
    .width      (widths),
    .height     (heights),
    .seq        (out_seq),
    .cx         (out_cx),
    .cy         (out_cy),
    .row        (out_row),
    .column     (),
    .right      (),
    .first      (out_first),
    .column_end (out_column_end),
    .last_strip (),
    .frame_end  (out_frame_end)
  );

  // CELL PIPELINE
  // Stage one selects the cells and adds the vectors, stage two compares
  // with the threshold. Both hold while the output is stalled.
  logic          cell_valid;
  field_entry_t  cell_fwd;
  field_entry_t  cell_bwd;
  logic signed [10:0] cell_sum_x;
  logic signed [10:0] cell_sum_y;
  logic [11:0]   cell_cx;
  logic [11:0]   cell_cy;
  logic          cell_last_row;
  logic          cell_sof;
  logic          cell_eof;
  logic          cell_seq;
  logic [7:0]    cell_threshold;

  logic [31:0]   entry_fwd;
  logic [31:0]   entry_bwd;
  logic signed [1:0][10:0] half_sum_x;
  logic signed [1:0][10:0] half_sum_y;
  logic          far_x;
  logic          far_y;

  assign advance = ~ro_valid | ro_ready;
  assign form = advance & word_valid_fwd & word_valid_bwd;
  assign word_pop = form & (out_row[0] | out_column_end);

  assign entry_fwd = out_row[0] ? word_fwd[63:32] : word_fwd[31:0];
  assign entry_bwd = out_row[0] ? word_bwd[63:32] : word_bwd[31:0];

  // Both halves are summed and the row picks a sum, which keeps the row
  // select off the adder inputs.
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_sum_x[half] = $signed({word_fwd[32 * half + 31], word_fwd[32 * half + 31 -: 10]}) +
                              $signed({word_bwd[32 * half + 31], word_bwd[32 * half + 31 -: 10]});
    assign half_sum_y[half] = $signed({word_fwd[32 * half + 21], word_fwd[32 * half + 21 -: 10]}) +
                              $signed({word_bwd[32 * half + 21], word_bwd[32 * half + 21 -: 10]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      ro_valid <= 1'b0;
    end else if (advance) begin
      cell_valid <= form;
      ro_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      cell_fwd <= '{vx: entry_fwd[31:22], vy: entry_fwd[21:12], cost: entry_fwd[11:4], valid: entry_fwd[3]};
      cell_bwd <= '{vx: entry_bwd[31:22], vy: entry_bwd[21:12], cost: entry_bwd[11:4], valid: entry_bwd[3]};
      cell_sum_x <= half_sum_x[out_row[0]];
      cell_sum_y <= half_sum_y[out_row[0]];
      cell_cx <= out_cx;
      cell_cy <= out_cy;
      cell_last_row <= out_column_end;
      cell_sof <= out_first;
      cell_eof <= out_frame_end;
      cell_seq <= out_seq;
      cell_threshold <= frame_cfg[out_seq].occ_thresh;
    end
  end

  // OCCLUSION FLAG
  assign far_x = (cell_sum_x > $signed({3'b000, cell_threshold})) | (cell_sum_x < -$signed({3'b000, cell_threshold}));
  assign far_y = (cell_sum_y > $signed({3'b000, cell_threshold})) | (cell_sum_y < -$signed({3'b000, cell_threshold}));

  field_entry_t  out_fwd;
  field_entry_t  out_bwd;
  logic          out_occ;
  logic [11:0]   out_cell_cx;
  logic [11:0]   out_cell_cy;
  logic          out_last_row;
  logic          out_sof;
  logic          out_eof;
  logic          out_cell_seq;

  always_ff @(posedge clk) begin
    if (advance && cell_valid) begin
      out_fwd <= cell_fwd;
      out_bwd <= cell_bwd;
      out_occ <= cell_fwd.valid & cell_bwd.valid & (far_x | far_y);
      out_cell_cx <= cell_cx;
      out_cell_cy <= cell_cy;
      out_last_row <= cell_last_row;
      out_sof <= cell_sof;
      out_eof <= cell_eof;
      out_cell_seq <= cell_seq;
    end
  end

  // The snapshot stays in its slot until the frame's last cell has left.
  always_comb begin
    ro_cell.fwd = out_fwd;
    ro_cell.bwd = out_bwd;
    ro_cell.occ = out_occ;
    ro_cell.cx = out_cell_cx;
    ro_cell.cy = out_cell_cy;
    ro_cell.last_row = out_last_row;
    ro_cell.sof = out_sof;
    ro_cell.eof = out_eof;
    ro_cell.cfg = frame_cfg[out_cell_seq];
  end

endmodule
