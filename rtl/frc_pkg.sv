// Shared parameters and stream types of the frame interpolator.
package frc_pkg;

  // SIZE
  localparam int CELL_ROWS = 32;          // cell rows in a strip
  localparam int FIELD_COLS = 64;         // field window in cell columns
  localparam int PROJ_LIMIT = 24;         // horizontal projection limit in cells
  localparam int PIXEL_BITS = 30;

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
