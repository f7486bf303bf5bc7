// Shared parameters and stream types of the frame interpolator.
package frc_pkg;

  // SIZE
  localparam int CELL_ROWS = 32;          // cell rows in a strip
  localparam int FIELD_COLS = 64;         // field window in cell columns
  localparam int PROJ_LIMIT = 24;         // horizontal projection limit in cells
  localparam int PIXEL_BITS = 30;

  // FIELD BANKS
  // Word wr of field column col sits in bank (wr + col * step) mod 4. The step
  // is the strip's words per column made odd (W | 1), so 1 in strips of 32
  // and 16 rows. It must be odd because the readout's bank against the
  // projection's reads and write-backs then changes with the number of
  // columns between them. With an even step it does not, and under motion a
  // readout that met the write-back's bank in every read cycle of the
  // projection took one word every other cycle for the rest of the strip.
  // Strips of up to 4 rows keep step 1, because step 3 slowed the readout of
  // 3-row strips.
  function automatic logic [1:0] bank_step(input logic [4:0] strip_rows_m1);
    return (strip_rows_m1[4:2] == 3'd0) ? 2'd1 : {strip_rows_m1[2] ^ strip_rows_m1[1], 1'b1};
  endfunction

  function automatic logic [1:0] bank_offset(input logic [1:0] column, input logic [1:0] step);
    return {(column[1] & step[0]) ^ (column[0] & step[1]), column[0] & step[0]};
  endfunction

  // CLASSES
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_COVERED = 2'd1;
  localparam logic [1:0] CLASS_UNCOVERED = 2'd2;

  // FRAME CONFIGURATION
  typedef struct packed {
    logic [11:0] width;                   // frame width in cells
    logic [11:0] height;                  // frame height in cell rows
    logic [7:0] phase;
    logic [7:0] occ_thresh;
    logic seq;                            // frame sequence bit
  } frame_cfg_t;

  // FIELD ENTRY
  typedef struct packed {
    logic [9:0] vx;
    logic [9:0] vy;
    logic [7:0] cost;
    logic valid;
  } field_entry_t;

  // READOUT TO HOLE FILL
  typedef struct packed {
    field_entry_t fwd;
    field_entry_t bwd;
    logic occ;
    logic [11:0] cx;                      // cell column in the frame
    logic [11:0] cy;                      // cell row in the frame
    logic last_row;                       // last cell of its column in this strip
    logic sof;                            // first cell of the frame
    logic eof;                            // last cell of the frame
    frame_cfg_t cfg;
  } readout_cell_t;

  // HOLE FILL TO GATHER
  typedef struct packed {
    logic [9:0] fwd_vx;
    logic [9:0] fwd_vy;
    logic [9:0] bwd_vx;
    logic [9:0] bwd_vy;
    logic [1:0] cls;
    logic [11:0] cx;
    logic [11:0] cy;
    logic sof;
    logic eof;
    frame_cfg_t cfg;
  } filled_cell_t;

  // GATHER TO BILINEAR AND BLEND
  typedef struct packed {
    logic [8:0][PIXEL_BITS-1:0] prev_px;  // 3x3 footprint, index row*3+column
    logic [3:0] prev_fx;
    logic [3:0] prev_fy;
    logic [8:0][PIXEL_BITS-1:0] next_px;
    logic [3:0] next_fx;
    logic [3:0] next_fy;
    logic [1:0] cls;
    logic [7:0] phase;
    logic sof;
    logic eof;
  } gathered_cell_t;

endpackage
