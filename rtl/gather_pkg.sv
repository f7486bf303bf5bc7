// Internal stream types of the gather and its tile caches.
package gather_pkg;

  // SAMPLE WITHIN THE CACHE WINDOW
  typedef struct packed {
    logic [5:0] x;                        // top left pixel column, low bits
    logic [6:0] y;                        // top left pixel row, low bits
    logic edge_x;                         // third column clamped to the last
    logic edge_y;                         // third row clamped to the last
    logic [3:0] fx;
    logic [3:0] fy;
  } sample_t;

  // BLOCKS OF A FOOTPRINT
  typedef struct packed {
    logic [9:0] left;                     // block column of the first pixel
    logic [9:0] right;                    // block column of the third pixel
    logic [9:0] ahead;                    // block column after right
    logic [9:0] top;
    logic [9:0] bottom;
    logic two_columns;
    logic two_rows;
    logic ahead_valid;                    // ahead lies inside the frame
  } blocks_t;

  // SAMPLE OFFSETS OF THE FRAME SO FAR
  // Pixels from the cell to its sample before the clamp, limited to -64 to 63
  typedef struct packed {
    logic signed [6:0] left;              // lowest across
    logic signed [6:0] top;               // lowest down
    logic signed [6:0] bottom;            // highest down
  } offsets_t;

  // CELL AT THE LOOKUP
  typedef struct packed {
    sample_t sample;
    blocks_t blocks;
    logic [9:0] last_column;              // last block column of the frame
    logic [9:0] last_row;                 // last block row of the frame
    logic first_column;                   // cell column 0
    logic strip_top;                      // first cell row of a strip
    logic trigger;                        // starts the next strip's prefetch
    logic early;                          // starts the next strip's windows
    logic reach_ahead;                    // the next cell column's footprint reaches ahead
    logic edge_near;                      // samples near the right edge, a block or more right of the cell
    logic [9:0] zero_left;                // block column where this row's zero vector cells begin
    logic [9:0] own_column;               // block column of the cell itself
    logic sof;
    logic seq;
  } lookup_t;

endpackage
