// Hole fill and occlusion class of every read-out cell over its 3x3 window.
module hole_fill
  import frc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  readout_cell_t in_cell,

  output logic          out_valid,
  input  logic          out_ready,
  output filled_cell_t  out_cell
);

  // TYPES
  typedef struct packed {
    field_entry_t fwd;
    field_entry_t bwd;
    logic occ;
  } window_cell_t;

  typedef struct packed {
    window_cell_t left;
    window_cell_t centre;
    window_cell_t right;
  } slice_t;

  typedef struct packed {
    logic [11:0] cx;
    logic [6:0] strip;                    // cy[11:5] of the column
    logic first_col;
    logic last_col;
    logic sof;
    logic eof;
    frame_cfg_t cfg;
  } column_info_t;

  typedef struct packed {
    logic valid;
    logic [7:0] cost;
    logic [1:0] row;                      // 0 above, 1 centre, 2 below
    logic [9:0] vx;
    logic [9:0] vy;
  } candidate_t;

  // SELECTION
  function automatic candidate_t candidate(input field_entry_t entry, input logic enable,
                                           input logic [1:0] row);
    candidate_t result;
    result.valid = entry.valid & enable;
    result.cost = entry.cost;
    result.row = row;
    result.vx = entry.vx;
    result.vy = entry.vy;
    return result;
  endfunction

  // Lowest {cost, row} of the valid candidates. On a tie the earlier argument
  // wins, which gives the left to right order of the neighbour ranking.
  function automatic candidate_t lowest(input candidate_t a, input candidate_t b,
                                        input candidate_t c);
    logic a_beats_b;
    logic a_beats_c;
    logic b_beats_c;
    logic take_a;
    logic take_b;
    logic take_c;
    a_beats_b = {a.cost, a.row} <= {b.cost, b.row};
    a_beats_c = {a.cost, a.row} <= {c.cost, c.row};
    b_beats_c = {b.cost, b.row} <= {c.cost, c.row};
    take_a = a.valid & (~b.valid | a_beats_b) & (~c.valid | a_beats_c);
    take_b = b.valid & (~a.valid | ~a_beats_b) & (~c.valid | b_beats_c);
    take_c = c.valid & (~a.valid | ~a_beats_c) & (~b.valid | ~b_beats_c);
    return (take_a ? a : '0) | (take_b ? b : '0) | (take_c ? c : '0);
  endfunction

  // COLUMN BUFFERS
  // Column n of the stream sits in buffer n mod 2. Slices are produced for
  // slice_column, whose right neighbour is the column being written, so a write
  // may only replace a row of the left neighbour once its slice has been taken.
  window_cell_t column_cells [2][CELL_ROWS];
  column_info_t column_info [2];
  logic [4:0]   column_last_row [2];

  logic [1:0]   write_column;             // stream column mod 4
  logic [4:0]   write_row;
  logic [1:0]   slice_column;
  logic [4:0]   slice_row;
  logic [CELL_ROWS-1:0] slice_select;     // slice_row, one-hot
  logic [1:0]   lead;
  column_info_t slice_info;
  logic         slice_last;
  logic         accept;
  window_cell_t incoming;
  window_cell_t buffer_read [2];

  // WINDOW
  slice_t       s0;                       // row below the centre
  logic         s0_valid;
  logic         s0_parity;
  logic [4:0]   s0_row;
  logic         s0_last;
  slice_t       s1;                       // centre row
  logic         s1_valid;
  logic [4:0]   s1_row;
  logic         s1_first;
  logic         s1_last;
  column_info_t s1_info;
  slice_t       s2;                       // row above the centre

  logic         move;
  logic         produce;
  logic         flush;
  logic         advance;
  logic         emit;

  // FIRST STAGE
  window_cell_t window [3][3];            // [row][column]
  logic         row_enable [3];
  logic         col_enable [3];
  candidate_t   forward_pick [3];
  candidate_t   backward_pick [3];
  logic [3:0]   forward_count;
  logic [3:0]   backward_count;
  logic         any_occ;

  logic         v_valid;
  candidate_t   v_forward_pick [3];
  candidate_t   v_backward_pick [3];
  logic         v_own_forward_valid;
  logic [19:0]  v_own_forward;            // {vx, vy}
  logic         v_own_backward_valid;
  logic [19:0]  v_own_backward;
  logic [3:0]   v_forward_count;
  logic [3:0]   v_backward_count;
  logic         v_any_occ;
  logic [11:0]  v_cx;
  logic [11:0]  v_cy;
  logic         v_sof;
  logic         v_eof;
  frame_cfg_t   v_cfg;

  // SECOND STAGE AND OUTPUT
  candidate_t   forward_best;
  candidate_t   backward_best;
  filled_cell_t result;
  logic         offer;
  logic         out_free;
  logic         skid_valid;
  filled_cell_t skid_cell;

  // STEP CONTROL
  // The window stalls only on the registered skid flag, so out_ready reaches
  // no more than the output registers.
  assign move = ~skid_valid;
  assign lead = write_column - slice_column;
  assign slice_info = column_info[slice_column[0]];
  assign slice_last = (slice_row == column_last_row[slice_column[0]]);

  // The last column of a strip needs no right neighbour and runs ahead of the
  // input. Every other column takes one slice per cell of the next column.
  assign produce = move & (lead != 2'd0) & (slice_info.last_col | in_valid);

  // A column's last two rows leave without waiting for the next column.
  assign flush = move & ~produce & (s1_valid | s0_valid) & (~s0_valid | s0_last);
  assign advance = produce | flush;
  assign emit = advance & s1_valid;

  // While the window stalls, a column one ahead takes no more cells. That keeps
  // the column info select and the row compare out of in_ready, which sets the
  // enables of the readout stages.
  always_comb begin
    case (lead)
      2'd0: in_ready = 1'b1;
      2'd1: in_ready = move;
      default: in_ready = 1'b0;
    endcase
  end

  assign accept = in_valid & in_ready;

  // INPUT WRITE
  assign incoming.fwd = in_cell.fwd;
  assign incoming.bwd = in_cell.bwd;
  assign incoming.occ = in_cell.occ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_column <= '0;
      write_row <= '0;
    end else if (accept) begin
      if (in_cell.last_row) begin
        write_column <= write_column + 2'd1;
        write_row <= '0;
      end else begin
        write_row <= write_row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      column_cells[write_column[0]][write_row] <= incoming;
    end
    if (accept & (write_row == 5'd0)) begin
      column_info[write_column[0]].sof <= in_cell.sof;
    end
    if (accept & in_cell.last_row) begin
      column_info[write_column[0]].cx <= in_cell.cx;
      column_info[write_column[0]].strip <= in_cell.cy[11:5];
      column_info[write_column[0]].first_col <= (in_cell.cx == 12'd0);
      column_info[write_column[0]].last_col <= (in_cell.cx == in_cell.cfg.width - 12'd1);
      column_info[write_column[0]].eof <= in_cell.eof;
      column_info[write_column[0]].cfg <= in_cell.cfg;
      column_last_row[write_column[0]] <= write_row;
    end
  end

  // SLICE PRODUCTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_column <= '0;
      slice_row <= '0;
      slice_select <= CELL_ROWS'(1);
    end else if (produce) begin
      if (slice_last) begin
        slice_column <= slice_column + 2'd1;
        slice_row <= '0;
        slice_select <= CELL_ROWS'(1);
      end else begin
        slice_row <= slice_row + 5'd1;
        slice_select <= slice_select << 1;
      end
    end
  end

  // The buffers are read through an AND-OR of a one-hot row, because a
  // binary row index would drive about 1,900 mux selects per bit.
  always_comb begin
    buffer_read[0] = '0;
    buffer_read[1] = '0;
    for (int row = 0; row < CELL_ROWS; row++) begin
      buffer_read[0] = buffer_read[0] | (slice_select[row] ? column_cells[0][row] : '0);
      buffer_read[1] = buffer_read[1] | (slice_select[row] ? column_cells[1][row] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= produce;
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      s0.left <= buffer_read[~slice_column[0]];
      s0.centre <= buffer_read[slice_column[0]];
      s0.right <= incoming;
      s0_parity <= slice_column[0];
      s0_row <= slice_row;
      s0_last <= slice_last;
    end
  end

  // The column info is copied as the slice enters the centre, because the
  // input may start to overwrite it one cycle later.
  always_ff @(posedge clk) begin
    if (advance) begin
      s2 <= s1;
      s1 <= s0;
      s1_row <= s0_row;
      s1_first <= (s0_row == 5'd0);
      s1_last <= s0_last;
      s1_info <= column_info[s0_parity];
    end
  end

  // WINDOW MASKS
  assign row_enable[0] = ~s1_first;
  assign row_enable[1] = 1'b1;
  assign row_enable[2] = ~s1_last;
  assign col_enable[0] = ~s1_info.first_col;
  assign col_enable[1] = 1'b1;
  assign col_enable[2] = ~s1_info.last_col;

  assign window[0][0] = s2.left;
  assign window[0][1] = s2.centre;
  assign window[0][2] = s2.right;
  assign window[1][0] = s1.left;
  assign window[1][1] = s1.centre;
  assign window[1][2] = s1.right;
  assign window[2][0] = s0.left;
  assign window[2][1] = s0.centre;
  assign window[2][2] = s0.right;

  // COLUMN PICKS
  // The centre cell is no neighbour of itself.
  always_comb begin
    for (int col = 0; col < 3; col++) begin
      forward_pick[col] = lowest(
        candidate(window[0][col].fwd, row_enable[0] & col_enable[col], 2'd0),
        candidate(window[1][col].fwd, (col != 1) & col_enable[col], 2'd1),
        candidate(window[2][col].fwd, row_enable[2] & col_enable[col], 2'd2));
      backward_pick[col] = lowest(
        candidate(window[0][col].bwd, row_enable[0] & col_enable[col], 2'd0),
        candidate(window[1][col].bwd, (col != 1) & col_enable[col], 2'd1),
        candidate(window[2][col].bwd, row_enable[2] & col_enable[col], 2'd2));
    end
  end

  // CLASS COUNTS
  always_comb begin
    forward_count = '0;
    backward_count = '0;
    any_occ = 1'b0;
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++) begin
        if (row_enable[row] & col_enable[col]) begin
          forward_count = forward_count + {3'd0, window[row][col].fwd.valid};
          backward_count = backward_count + {3'd0, window[row][col].bwd.valid};
          any_occ = any_occ | window[row][col].occ;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else if (move) begin
      v_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      v_forward_pick <= forward_pick;
      v_backward_pick <= backward_pick;
      v_own_forward_valid <= s1.centre.fwd.valid;
      v_own_forward <= {s1.centre.fwd.vx, s1.centre.fwd.vy};
      v_own_backward_valid <= s1.centre.bwd.valid;
      v_own_backward <= {s1.centre.bwd.vx, s1.centre.bwd.vy};
      v_forward_count <= forward_count;
      v_backward_count <= backward_count;
      v_any_occ <= any_occ;
      v_cx <= s1_info.cx;
      v_cy <= {s1_info.strip, s1_row};
      v_sof <= s1_info.sof & s1_first;
      v_eof <= s1_info.eof & s1_last;
      v_cfg <= s1_info.cfg;
    end
  end

  // NEIGHBOUR CHOICE AND CLASS
  assign forward_best = lowest(v_forward_pick[0], v_forward_pick[1], v_forward_pick[2]);
  assign backward_best = lowest(v_backward_pick[0], v_backward_pick[1], v_backward_pick[2]);

  // With no valid neighbour the best is all zero, which is the zero vector.
  assign {result.fwd_vx, result.fwd_vy} = v_own_forward_valid ? v_own_forward
                                                                : {forward_best.vx, forward_best.vy};
  assign {result.bwd_vx, result.bwd_vy} = v_own_backward_valid ? v_own_backward
                                                                 : {backward_best.vx, backward_best.vy};
  assign result.cx = v_cx;
  assign result.cy = v_cy;
  assign result.sof = v_sof;
  assign result.eof = v_eof;
  assign result.cfg = v_cfg;

  always_comb begin
    if (~v_any_occ & v_own_forward_valid & v_own_backward_valid) begin
      result.cls = CLASS_NORMAL;
    end else if (v_forward_count > v_backward_count) begin
      result.cls = CLASS_COVERED;
    end else if (v_backward_count > v_forward_count) begin
      result.cls = CLASS_UNCOVERED;
    end else begin
      result.cls = CLASS_NORMAL;
    end
  end

  // OUTPUT SKID
  assign offer = v_valid & move;
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | offer;
      skid_valid <= 1'b0;
    end else if (offer) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_cell <= skid_valid ? skid_cell : result;
    end
    if (~out_free & offer) begin
      skid_cell <= result;
    end
  end

endmodule
