// Block tags, last-use stamps, miss and prefetch allocation of one tile cache.
module cache_tags
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // CELLS FROM THE POSITION STAGES
  input  logic                      in_valid,
  input  lookup_t                   in_cell,
  input  logic [SIDE_BITS-1:0]      in_side,
  output logic                      in_take,
  input  offsets_t                  offsets,        // of the frame so far

  // CELL QUEUE
  output logic                      queue_push,
  output sample_t                   queue_sample,
  output logic [SIDE_BITS-1:0]      queue_side,
  input  logic [5:0]                queue_number,   // number of the next pushed cell
  input  logic                      queue_full,
  input  logic                      queue_empty,
  input  logic                      queue_shallow,
  input  logic                      release_cell,
  input  logic [3:0][6:0]           release_set,    // per tag array
  input  logic                      probe_load,
  input  logic [3:0]                probe_valid,
  input  logic [3:0][6:0]           probe_set,
  input  logic [5:0]                release_number, // number of the head

  // FILL REQUESTS AND COMPLETION
  input  logic                      request_room,
  input  logic                      request_room_next,
  input  logic                      request_room_two,
  input  logic                      request_room_strip,
  input  logic                      request_room_idle,
  output logic [3:0]                allocate,       // per tag array
  output logic [3:0]                allocate_demand,
  output logic [3:0][6:0]           allocate_set,
  output logic [3:0][12:0]          allocate_tag,
  output logic                      seq,
  input  logic                      clear_valid,
  input  logic [6:0]                clear_set,
  output logic [127:0]              pending,
  output logic [3:0]                hold_valid,     // per tag array
  output logic [3:0][6:0]           hold_set,
  output logic [3:0][5:0]           hold_number,    // last cell that reads the old block

  // FRAME END
  input  logic                      close,          // the frame's last cell waits at the output
  output logic                      prefetching     // a prefetch turn may allocate
);

  // LINE STATE
  // Set {bx[2:0], by[3:0]} lies in tag array {bx[0], by[0]}. A footprint
  // has at most one block in each array, and so has its column ahead.
  logic [127:0]       line_valid;
  logic [12:0]        line_tag [128];
  logic [127:0]       line_live;          // a queued cell uses the block
  logic [5:0]         line_stamp [128];   // number of the last such cell
  logic [127:0]       line_busy;

  assign line_busy = line_valid & (line_live | pending);

  // LOOKUP REGISTER
  logic                 held_valid;
  lookup_t              held;
  logic [SIDE_BITS-1:0] held_side;
  logic                 flushed;          // the held sof cell has invalidated the tags

  // STRIP-START PREFETCH
  // The blocks that column 0 of this strip used are fetched again one strip
  // lower, a few columns before the strip ends.
  logic       box_valid;
  logic [9:0] box_left;
  logic [7:0] box_mask;                   // block columns 0 to 7 that column 0 used
  logic [9:0] box_middle_left;            // of the middle eight rows
  logic       box_middle_two;             // their footprints span two columns
  logic [4:0] box_row;                    // row of the next column 0 cell
  logic [9:0] window_left;
  logic [9:0] box_top;
  logic [9:0] box_bottom;
  logic       strip_active;
  logic [9:0] strip_left;
  logic       strip_two_columns;
  logic [9:0] strip_top;
  logic       strip_two_rows;
  logic [9:0] strip_last_row;
  blocks_t    strip_blocks;

  // DEFERRED PREFETCH
  // A strip block whose set is still in use is kept, two per tag array, and
  // looked up again once the set is free and the block in it is no longer
  // near the cells. The end of a strip often uses sets that the start of the
  // next one needs.
  logic [3:0][1:0]      deferred;
  logic [3:0][1:0][9:0] deferred_column;
  logic [3:0][1:0][9:0] deferred_row;
  logic [3:0][1:0][9:0] deferred_owner;   // block column held in the set
  logic [3:0][1:0]      deferred_near;    // its row is one of this strip
  logic            retry_valid;
  logic [9:0]      retry_column;
  logic [9:0]      retry_row;
  blocks_t         retry_blocks;

  // LOOKUP SOURCE
  // A prefetch takes the lookup only in cycles in which the request list has
  // room, so cells that hit keep moving while its blocks drain. The turn is
  // chosen a cycle ahead from the room of that cycle, and a prefetch turn
  // that meets a full list allocates nothing and tries again. The next
  // strip's prefetch waits for more room than a lookup needs, which leaves
  // the list's last places to the blocks ahead of this strip's cells.
  logic    prefetch_turn;
  logic    strip_turn;
  logic    retry_turn;
  logic    demand;
  logic    active;
  logic    strip_active_next;
  logic    retry_valid_next;

  assign prefetch_turn = strip_turn | retry_turn;
  assign demand = !prefetch_turn;
  assign active = prefetch_turn | (held_valid & (!held.sof | flushed));

  // ENTRIES PER TAG ARRAY
  // The demand block and the block ahead of one array lie in the same block
  // row, so the entries of that row are selected once for both. The entry
  // selects of a demand cell are registered with it, which takes the port
  // arithmetic out of the lookup cycle. The row is kept one-hot, so no
  // decoder sits between the turn and the tag selects.
  typedef struct packed {
    logic [3:0][7:0] row;                 // by[3:1], one-hot
    logic [3:0][1:0] demand;              // bx[2:1]
    logic [3:0][1:0] ahead;
  } index_t;

  function automatic index_t entries(blocks_t b);
    index_t result;
    for (int a = 0; a < 4; a++) begin
      logic [9:0] row;
      logic [9:0] column;
      row = (b.top[0] == 1'(a)) ? b.top : b.bottom;
      column = (b.left[0] == 1'(a >> 1)) ? b.left : b.right;
      result.row[a] = 8'd1 << row[3:1];
      result.demand[a] = column[2:1];
      result.ahead[a] = b.ahead[2:1];
    end
    return result;
  endfunction

  // Prefetch blocks keep their entry selects in registers too, loaded with
  // the block position, so a turn only picks one of three prepared sets.
  function automatic index_t prefetch_entries(logic [9:0] left, logic [9:0] right, logic [9:0] top,
                                              logic [9:0] bottom);
    blocks_t b;
    b = '0;
    b.left = left;
    b.right = right;
    b.ahead = left;
    b.top = top;
    b.bottom = bottom;
    return entries(b);
  endfunction

  // Each tag array has its own registered copies of the turn, so the
  // selects reach the entry multiplexers from lightly loaded flops.
  index_t     held_index;
  index_t     strip_index;
  index_t     retry_index;
  index_t     index;
  logic [3:0] select_strip;
  logic [3:0] select_retry;
  logic [3:0] select_held;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      index.row[a] = ({8{select_strip[a]}} & strip_index.row[a]) |
                     ({8{select_retry[a]}} & retry_index.row[a]) |
                     ({8{select_held[a]}} & held_index.row[a]);
      index.demand[a] = ({2{select_strip[a]}} & strip_index.demand[a]) |
                        ({2{select_retry[a]}} & retry_index.demand[a]) |
                        ({2{select_held[a]}} & held_index.demand[a]);
      index.ahead[a] = ({2{select_strip[a]}} & strip_index.ahead[a]) |
                       ({2{select_retry[a]}} & retry_index.ahead[a]) |
                       ({2{select_held[a]}} & held_index.ahead[a]);
    end
  end

  // PORTS PER TAG ARRAY
  logic [3:0]       demand_valid;
  logic [3:0][6:0]  demand_set;
  logic [3:0][12:0] demand_tag;
  logic [3:0]       ahead_valid;
  logic [3:0][6:0]  ahead_set;
  logic [3:0][12:0] ahead_tag;
  logic [3:0][9:0]  port_column;
  logic [3:0][9:0]  port_row;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [9:0] column;
      logic [9:0] row;
      logic       row_used;
      blocks_t    blocks;
      blocks = ({$bits(blocks_t){select_strip[a]}} & strip_blocks) |
               ({$bits(blocks_t){select_retry[a]}} & retry_blocks) |
               ({$bits(blocks_t){select_held[a]}} & held.blocks);
      row = (blocks.top[0] == 1'(a)) ? blocks.top : blocks.bottom;
      row_used = (blocks.top[0] == 1'(a)) | blocks.two_rows;
      column = (blocks.left[0] == 1'(a >> 1)) ? blocks.left : blocks.right;
      port_column[a] = column;
      port_row[a] = row;
      demand_valid[a] = row_used & ((blocks.left[0] == 1'(a >> 1)) | blocks.two_columns);
      demand_set[a] = {column[2:1], 1'(a >> 1), row[3:1], 1'(a)};
      demand_tag[a] = {column[9:3], row[9:4]};
      ahead_valid[a] = row_used & blocks.ahead_valid & (blocks.ahead[0] == 1'(a >> 1));
      ahead_set[a] = {blocks.ahead[2:1], 1'(a >> 1), row[3:1], 1'(a)};
      ahead_tag[a] = {blocks.ahead[9:3], row[9:4]};
    end
  end

  // ARRIVAL OF THE HELD CELL
  // What the windows and the keep rule learn from a cell is taken in the
  // first cycle it is held, which keeps it off the commit.
  logic held_new;                         // the held cell is not yet learned from
  logic held_live;
  logic strip_begun;                      // the held cell is the top of a strip's column 0

  assign held_live = held_valid & (!held.sof | flushed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_begun <= 1'b0;
      held_new <= 1'b0;
    end else begin
      strip_begun <= held_new & held_live & held.first_column & held.strip_top;
      held_new <= in_take | (held_new & !held_live);
    end
  end

  // HIT AND BUSY
  // A prefetch also keeps a block that the cells may still use, which may
  // not be queued yet: its row lies within the rows of this strip and its
  // column at or right of the leftmost that the strip's later cells can
  // sample. Those cells lie at or right of the held cell and sample no
  // further left of their own position than any cell of the frame so far.
  // The bound is registered from the held cell, one block column lower.
  logic [9:0]        keep_from;           // first block column that is kept

  function automatic logic near_column(logic [9:0] column, logic [9:0] from);
    return column >= from;
  endfunction

  logic signed [11:0] keep_column;

  assign keep_column = $signed({2'b00, held.own_column}) + 12'(offsets.left >>> 3);

  always_ff @(posedge clk) begin
    keep_from <= (keep_column < 12'sd1) ? 10'd0 : keep_column[9:0] - 10'd1;
  end

  // The rows of this strip are those that its cells have used so far, kept
  // from the strip's first cell on. Column 0's box served here before, but
  // at the left edge column 0 may hold only hole-filled cells, and the strip
  // prefetch then took sets whose blocks the strip's moving cells still used.
  logic [9:0] run_top;
  logic [9:0] run_bottom;

  // Rows that the strip's cells may sample also count: its own rows, where
  // the cells that hole fill gives the zero vector sample, moved by the
  // lowest and highest vertical offsets of the frame so far, by one block
  // row at most. Under small vertical motion a later column whose cells
  // change region samples a row that the strip's first columns did not.
  // Beyond one block row the next strip's first rows share the sets, and
  // the next strip needs them first.
  logic [9:0]        strip_row;           // first block row of this strip
  logic [9:0]        reach_top;
  logic [9:0]        reach_bottom;
  logic [9:0]        keep_top;
  logic [9:0]        keep_bottom;

  function automatic logic near_row(logic [9:0] row, logic [9:0] top, logic [9:0] bottom);
    return (row >= top) && (row <= bottom);
  endfunction

  always_ff @(posedge clk) begin
    reach_top <= (offsets.top < 7'sd0 && strip_row != 10'd0) ? strip_row - 10'd1 : strip_row;
    reach_bottom <= strip_row + ((offsets.bottom > 7'sd0) ? 10'd9 : 10'd8);
    keep_top <= (run_top < reach_top) ? run_top : reach_top;
    keep_bottom <= (run_bottom > reach_bottom) ? run_bottom : reach_bottom;
  end

  logic [3:0][3:0]       row_valid;       // [array][bx[2:1]]
  logic [3:0][3:0]       row_busy;
  logic [3:0][3:0]       row_pending;
  logic [3:0][3:0][12:0] row_tag;
  logic [3:0]            demand_hit;
  logic [3:0]            demand_busy;
  logic [3:0]            early;           // a demand miss may take a set that queued cells still read
  logic [3:0]            arming;          // an early fill's last reader is being read
  logic [3:0]            ahead_busy;
  logic [3:0]            demand_new;
  logic [3:0]            ahead_new;
  logic [3:0]            stall;
  logic [3:0]            kept;
  logic [3:0]            dropped;
  logic [3:0][9:0]       owner;           // block column now in the demand set
  logic [3:0]            owner_row_near;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 4; c++) begin
        row_valid[a][c] = 1'b0;
        row_busy[a][c] = 1'b0;
        row_pending[a][c] = 1'b0;
        row_tag[a][c] = '0;
        for (int r = 0; r < 8; r++) begin
          logic [6:0] set;
          set = {2'(c), 1'(a >> 1), 3'(r), 1'(a)};
          row_valid[a][c] = row_valid[a][c] | (index.row[a][r] & line_valid[set]);
          row_busy[a][c] = row_busy[a][c] | (index.row[a][r] & line_busy[set]);
          row_pending[a][c] = row_pending[a][c] | (index.row[a][r] & pending[set]);
          row_tag[a][c] = row_tag[a][c] | ({13{index.row[a][r]}} & line_tag[set]);
        end
      end
    end
  end

  // The writes of the last commit land one cycle late, so the lookup takes
  // them from their registers where they meet its sets.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic [1:0]  demand_column;
      logic [1:0]  ahead_column;
      logic        ahead_hit;
      logic        demand_written;
      logic        ahead_written;
      logic        owner_valid;
      logic [12:0] owner_tag;
      demand_column = index.demand[a];
      ahead_column = index.ahead[a];
      demand_written = commit_alloc[a] & (commit_set[a] == demand_set[a]);
      ahead_written = commit_alloc[a] & (commit_set[a] == ahead_set[a]);
      owner_valid = demand_written | row_valid[a][demand_column];
      owner_tag = demand_written ? commit_tag[a] : row_tag[a][demand_column];
      demand_hit[a] = demand_written ? (commit_tag[a] == demand_tag[a])
                                     : row_valid[a][demand_column] & (row_tag[a][demand_column] == demand_tag[a]);
      demand_busy[a] = row_busy[a][demand_column] | demand_written |
                       (commit_ref[a] & (commit_ref_set[a] == demand_set[a]));
      ahead_hit = ahead_written ? (commit_tag[a] == ahead_tag[a])
                                : row_valid[a][ahead_column] & (row_tag[a][ahead_column] == ahead_tag[a]);
      ahead_busy[a] = row_busy[a][ahead_column] | ahead_written |
                      (commit_ref[a] & (commit_ref_set[a] == ahead_set[a]));
      owner[a] = {owner_tag[12:6], demand_set[a][6:4]};
      owner_row_near[a] = near_row({owner_tag[5:0], demand_set[a][3:0]}, keep_top, keep_bottom);
      early[a] = demand & queue_shallow & !row_pending[a][demand_column] & !demand_written &
                 !(commit_ref[a] & (commit_ref_set[a] == demand_set[a])) & !hold_valid[a] & !arming[a];
      kept[a] = demand_busy[a] | (!demand & owner_valid & near_column(owner[a], keep_from) & owner_row_near[a]);
      stall[a] = demand & demand_valid[a] & !demand_hit[a] & demand_busy[a] & !early[a];
      dropped[a] = !demand & demand_valid[a] & !demand_hit[a] & kept[a];
      demand_new[a] = demand_valid[a] & !demand_hit[a] & (!kept[a] | early[a]);
      ahead_new[a] = ahead_valid[a] & !ahead_hit & !ahead_busy[a];
    end
  end

  // WINDOW PREFETCH PORT
  // Blocks of whole windows are looked up through a port of their own, one
  // block a cycle, in a tag array that the lookup does not use in that
  // cycle. See WINDOW PREFETCH below.
  logic [3:0]  window_alloc;
  logic [6:0]  window_set;
  logic [12:0] window_tag;

  // COMMIT
  logic commit;
  logic flush;
  logic load;
  logic start_strip;

  logic [2:0] alloc_count;
  logic       alloc_room;

  always_comb begin
    alloc_count = 3'd0;
    for (int a = 0; a < 4; a++) begin
      alloc_count = alloc_count + {2'd0, commit_alloc[a]};
    end
  end

  assign alloc_room = (request_room & (alloc_count == 3'd0)) | (request_room_next & (alloc_count == 3'd1)) |
                      (request_room_two & (alloc_count == 3'd2));
  assign commit = active & !(|stall) & (alloc_room | !(|{demand_new, ahead_new})) & !(demand & queue_full);
  assign flush = held_valid & !strip_active & held.sof & !flushed & queue_empty & !(|pending) & !(|commit_alloc);

  // HELD CELL LOAD
  // The held cell moves on only after a commit of its own lookup, in which
  // the keep rule of prefetches plays no part. Its commit is therefore
  // formed here without the keep rule's column and row compares, which
  // would otherwise lie on the lookup's longest loop, from the turn selects
  // through the tag compare to the held cell and the lookup FIFO.
  logic [3:0] cell_new;
  logic       cell_commit;

  assign cell_new = demand_valid & ~demand_hit & (~demand_busy | early);
  assign cell_commit = held_valid & (!held.sof | flushed) & !(|stall) & (alloc_room | !(|{cell_new, ahead_new})) &
                       !queue_full;
  assign load = !held_valid | (cell_commit & demand);
  assign in_take = load & in_valid;
  assign start_strip = in_take & in_cell.trigger & !strip_active & box_valid & (box_top + 10'd8 <= in_cell.last_row);

  // COMMITTED WRITES
  // One block per array and cycle is allocated. A block ahead that meets a
  // demand miss in its array is dropped, and the next cell of the column
  // asks for it again. The tags, stamps, queue and request list take the
  // commit from registers, which keeps the lookup apart from their write
  // enables. The request list counts the blocks only when they arrive, so
  // the cycle after an allocation allocates only when that allocation was
  // one or two blocks, which leave the list's slots as they arrive, and the
  // list has room for as many blocks more. Otherwise a cell that starts a
  // new block column right after a two-block allocation, such as the top
  // cell of a column after the bottom cell of the last, loses a cycle.
  logic [3:0]       commit_alloc;
  logic [3:0]       commit_demand;      // the block is a demand miss
  logic [3:0][6:0]  commit_set;
  logic [3:0][12:0] commit_tag;
  logic [3:0]       commit_ref;         // a pushed cell uses the demand set
  logic [3:0][6:0]  commit_ref_set;

  logic [3:0] commit_next;

  // A turn is chosen without the window port's allocations, which come late
  // in the cycle. A turn that then finds too little room tries again.
  logic [3:0] cell_alloc;

  assign cell_alloc = {4{commit}} & (demand_new | ahead_new);
  assign commit_next = cell_alloc | window_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_alloc <= 4'd0;
      commit_demand <= 4'd0;
      commit_ref <= 4'd0;
      queue_push <= 1'b0;
    end else begin
      commit_alloc <= commit_next;
      commit_demand <= {4{commit}} & demand_new;
      commit_ref <= {4{commit & demand}} & demand_valid;
      queue_push <= commit & demand;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      commit_set[a] <= window_alloc[a] ? window_set : demand_new[a] ? demand_set[a] : ahead_set[a];
      commit_tag[a] <= window_alloc[a] ? window_tag : demand_new[a] ? demand_tag[a] : ahead_tag[a];
      commit_ref_set[a] <= demand_set[a];
    end
    if (commit & demand) begin
      queue_sample <= held.sample;
      queue_side <= held_side;
    end
  end

  assign allocate = commit_alloc;
  assign allocate_demand = commit_demand;
  assign allocate_set = commit_set;
  assign allocate_tag = commit_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      flushed <= 1'b0;
      seq <= 1'b0;
    end else begin
      if (load) begin
        held_valid <= in_valid;
      end
      if (flush) begin
        flushed <= 1'b1;
        seq <= held.seq;
      end else if (commit & demand & held.sof) begin
        flushed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      held <= in_cell;
      held_index <= entries(in_cell.blocks);
      held_side <= in_side;
    end
  end

  // EARLY FILLS
  // A demand miss on a set whose block queued cells still read, and is not
  // pending, takes the set at once rather than stalling until the last of
  // those cells has left. Its fill is requested as usual, and its beats wait
  // before the bank writes until that cell has left the queue, and the cells
  // queued up to it do not wait for the new block. The last reader is the
  // set's stamp, read in the cycle after the commit, before the new stamp
  // lands, and a reader that left meanwhile arms no hold. This is done only
  // while the queue holds at most 40 cells, so that the reader leaves no
  // more than a few cycles after the 32-cycle fill latency. A held fill
  // stops every later response, and with a deeper queue the stall costs no
  // output cycle.
  logic [3:0][5:0] reader;
  logic [3:0]      reader_gone;
  logic            popped;
  logic [5:0]      popped_number;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      reader[a] = line_stamp[commit_ref_set[a]];
      reader_gone[a] = (popped & (popped_number == reader[a])) | (release_cell & (release_number == reader[a]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arming <= 4'd0;
      popped <= 1'b0;
      hold_valid <= 4'd0;
    end else begin
      arming <= {4{commit & demand}} & demand_valid & ~demand_hit & demand_busy & early;
      popped <= release_cell;
      for (int a = 0; a < 4; a++) begin
        if (arming[a]) begin
          hold_valid[a] <= !reader_gone[a];
        end else if (release_cell && (release_number == hold_number[a])) begin
          hold_valid[a] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    popped_number <= release_number;
    for (int a = 0; a < 4; a++) begin
      if (arming[a]) begin
        hold_set[a] <= commit_ref_set[a];
        hold_number[a] <= reader[a];
      end
    end
  end

  // RELEASE
  // The queue head frees a set as it leaves, unless a later cell has stamped
  // the set since. The stamps are read for the second cell as it moves to
  // the head, and a stamp written after the read clears the match, so the
  // pop only gates a compare of flops.
  logic [3:0]      release_fresh;
  logic [3:0][5:0] release_stamp;
  logic [3:0]      release_match;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (probe_load) begin
        release_fresh[a] <= probe_valid[a] & !(commit_ref[a] & (commit_ref_set[a] == probe_set[a]));
        release_stamp[a] <= line_stamp[probe_set[a]];
      end else if (commit_ref[a] && (commit_ref_set[a] == release_set[a])) begin
        release_fresh[a] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      release_match[a] = release_cell & release_fresh[a] & (release_stamp[a] == release_number);
    end
  end

  // LINE UPDATE
  logic [127:0] write_line;
  logic [127:0] stamp_line;
  logic [127:0] free_line;
  logic [127:0] clear_line;

  always_comb begin
    for (int s = 0; s < 128; s++) begin
      int a;
      a = 2 * ((s >> 4) % 2) + s % 2;
      write_line[s] = commit_alloc[a] & (commit_set[a] == 7'(s));
      stamp_line[s] = commit_ref[a] & (commit_ref_set[a] == 7'(s));
      free_line[s] = release_match[a] & (release_set[a] == 7'(s));
      clear_line[s] = clear_valid & (clear_set == 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_live <= '0;
      pending <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (flush) begin
          line_valid[s] <= 1'b0;
        end else if (write_line[s]) begin
          line_valid[s] <= 1'b1;
        end
        if (stamp_line[s]) begin
          line_live[s] <= 1'b1;
        end else if (free_line[s]) begin
          line_live[s] <= 1'b0;
        end
        if (write_line[s]) begin
          pending[s] <= 1'b1;
        end else if (clear_line[s]) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      int a;
      a = 2 * ((s >> 4) % 2) + s % 2;
      if (write_line[s]) begin
        line_tag[s] <= commit_tag[a];
      end
      if (stamp_line[s]) begin
        line_stamp[s] <= queue_number;
      end
    end
  end

  // COLUMN 0 BOUNDING BOX
  logic [9:0] held_bottom;

  assign held_bottom = held.blocks.two_rows ? held.blocks.bottom : held.blocks.top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else if (flush) begin
      box_valid <= 1'b0;
    end else if (commit & demand & held.first_column & held.strip_top) begin
      box_valid <= 1'b1;
    end
  end

  // The middle eight rows of column 0 (rows 12 to 19) give the box a second
  // left edge. Under vertical motion the rows at a strip's edges get the
  // zero vector from hole fill, and the box's left edge then lies where the
  // moving rows do not sample.
  logic box_middle;

  // Block columns 0 to 7 that a column 0 cell uses, and the one ahead when
  // the footprint of column 1 at the same offset reaches it.
  function automatic logic [7:0] column_bits(blocks_t b, logic reach);
    logic [7:0] bits;
    bits = '0;
    if (b.left < 10'd8) bits[b.left[2:0]] = 1'b1;
    if (b.two_columns && (b.right < 10'd8)) bits[b.right[2:0]] = 1'b1;
    if (reach && (b.ahead < 10'd8)) bits[b.ahead[2:0]] = 1'b1;
    return bits;
  endfunction

  assign box_middle = (box_row >= 5'd12) && (box_row <= 5'd19);

  always_ff @(posedge clk) begin
    if (held_new & held_live & held.first_column) begin
      box_mask <= (held.strip_top ? 8'd0 : box_mask) | column_bits(held.blocks, held.reach_ahead);
    end
  end

  always_ff @(posedge clk) begin
    if (commit & demand & held.first_column) begin
      box_row <= held.strip_top ? 5'd1 : box_row + 5'd1;
      if (held.strip_top || (box_middle && ((box_row == 5'd12) || (held.blocks.left < box_middle_left)))) begin
        box_middle_left <= held.blocks.left;
        box_middle_two <= held.blocks.two_columns;
      end else if (box_middle && (held.blocks.left == box_middle_left)) begin
        box_middle_two <= box_middle_two | held.blocks.two_columns;
      end
      if (held.strip_top || (held.blocks.left < box_left)) begin
        box_left <= held.blocks.left;
      end
      if (held.strip_top || (held.blocks.top < box_top)) begin
        box_top <= held.blocks.top;
      end
      if (held.strip_top || (held_bottom > box_bottom)) begin
        box_bottom <= held_bottom;
      end
    end
  end

  // First block row of the next strip
  logic [9:0] next_strip_row;

  always_ff @(posedge clk) begin
    if (commit & demand & held.first_column & held.strip_top) begin
      strip_row <= held.sof ? 10'd0 : next_strip_row;
      next_strip_row <= held.sof ? 10'd8 : next_strip_row + 10'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & demand) begin
      if ((held.first_column & held.strip_top) || (held.blocks.top < run_top)) begin
        run_top <= held.blocks.top;
      end
      if ((held.first_column & held.strip_top) || (held_bottom > run_bottom)) begin
        run_bottom <= held_bottom;
      end
    end
  end

  // STRIP PREFETCH SEQUENCE
  // Two block columns from the window's left edge and up to ten block rows,
  // two rows per lookup. The first cells of the strip fetch the column after
  // these as their column ahead.
  logic [9:0] start_top;
  logic [9:0] start_bottom;
  logic [9:0] start_last;
  logic [9:0] next_top;

  // Where the frame's bottom cuts the next strip, its moving rows sample
  // the last block rows while its hole-filled rows sample their own, so the
  // window then starts no lower than the next strip's first block row.
  assign start_top = ((next_strip_row + 10'd7 > in_cell.last_row) && (next_strip_row < box_top + 10'd8)) ?
                     next_strip_row : box_top + 10'd8;

  // The window starts at the box's left edge when its two columns reach the
  // middle rows' left edge. Otherwise it takes both columns of the middle
  // rows' footprints, or one column left of them when they span one.
  assign window_left = (box_left + 10'd1 >= box_middle_left) ? box_left :
                       box_middle_two ? box_middle_left : box_middle_left - 10'd1;
  assign start_bottom = box_bottom + 10'd8;
  assign start_last = (start_bottom < start_top + 10'd9) ? start_bottom : start_top + 10'd9;
  assign next_top = strip_top + 10'd2;

  assign strip_blocks.left = strip_left;
  assign strip_blocks.right = strip_left + 10'd1;
  assign strip_blocks.ahead = strip_left;
  assign strip_blocks.top = strip_top;
  assign strip_blocks.bottom = strip_top + 10'd1;
  assign strip_blocks.two_columns = strip_two_columns;
  assign strip_blocks.two_rows = strip_two_rows;
  assign strip_blocks.ahead_valid = 1'b0;

  // FRAME END
  // No prefetch of a frame starts once its last cell has reached the output,
  // because its requests could leave after the frame's last pixel beat.
  logic frame_closed;
  logic stop;

  assign stop = close | frame_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_closed <= 1'b0;
    end else if (flush) begin
      frame_closed <= 1'b0;
    end else if (close) begin
      frame_closed <= 1'b1;
    end
  end

  logic strip_turn_next;
  logic retry_turn_next;

  assign strip_turn_next = strip_active_next & request_room_strip & !(|cell_alloc) & !stop;
  assign retry_turn_next = !strip_active_next & retry_valid_next & request_room & !(|cell_alloc) & !stop;
  assign strip_active_next = start_strip |
                             (strip_active & !stop & !(strip_turn & commit & (next_top > strip_last_row)));
  assign prefetching = prefetch_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_active <= 1'b0;
      strip_turn <= 1'b0;
      retry_turn <= 1'b0;
      select_strip <= 4'd0;
      select_retry <= 4'd0;
      select_held <= 4'hf;
    end else begin
      strip_active <= strip_active_next;
      strip_turn <= strip_turn_next;
      retry_turn <= retry_turn_next;
      select_strip <= {4{strip_turn_next}};
      select_retry <= {4{retry_turn_next}};
      select_held <= {4{!(strip_turn_next | retry_turn_next)}};
    end
  end

  always_ff @(posedge clk) begin
    if (start_strip) begin
      strip_last_row <= (start_last < in_cell.last_row) ? start_last : in_cell.last_row;
      strip_left <= window_left;
      strip_two_columns <= window_left + 10'd1 <= in_cell.last_column;
      strip_top <= start_top;
      strip_two_rows <= (start_top + 10'd1 <= start_last) && (start_top + 10'd1 <= in_cell.last_row);
      strip_index <= prefetch_entries(window_left, window_left + 10'd1, start_top, start_top + 10'd1);
    end else if (strip_turn & commit) begin
      strip_top <= next_top;
      strip_two_rows <= next_top + 10'd1 <= strip_last_row;
      strip_index <= prefetch_entries(strip_left, strip_left + 10'd1, next_top, next_top + 10'd1);
    end
  end

  // DEFERRED AND RETRIED BLOCKS
  logic [7:0] deferred_free;
  logic [7:0] retry_pick;
  logic [9:0] pick_column;
  logic [9:0] pick_row;

  always_comb begin
    pick_column = '0;
    pick_row = '0;
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 2; k++) begin
        logic [6:0] set;
        set = {deferred_column[a][k][2:1], 1'(a >> 1), deferred_row[a][k][3:1], 1'(a)};
        deferred_free[2 * a + k] = deferred[a][k] & !line_busy[set] &
                                   !(deferred_near[a][k] & near_column(deferred_owner[a][k], keep_from));
      end
    end
    retry_pick = deferred_free & ~(deferred_free - 8'd1);
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 2; k++) begin
        if (retry_pick[2 * a + k]) begin
          pick_column = deferred_column[a][k];
          pick_row = deferred_row[a][k];
        end
      end
    end
  end

  assign retry_blocks.left = retry_column;
  assign retry_blocks.right = retry_column;
  assign retry_blocks.ahead = retry_column;
  assign retry_blocks.top = retry_row;
  assign retry_blocks.bottom = retry_row;
  assign retry_blocks.two_columns = 1'b0;
  assign retry_blocks.two_rows = 1'b0;
  assign retry_blocks.ahead_valid = 1'b0;

  assign retry_valid_next = !flush & (retry_valid ? !(retry_turn & commit) : (deferred_free != 8'd0) & !start_strip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= retry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= '0;
    end else if (flush) begin
      deferred <= '0;
    end else if (start_strip) begin
      deferred <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 2; k++) begin
          if (prefetch_turn && commit && dropped[a] && (deferred[a][0] == 1'(k))) begin
            deferred[a][k] <= 1'b1;
          end else if (!retry_valid && retry_pick[2 * a + k]) begin
            deferred[a][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 2; k++) begin
        if (prefetch_turn && commit && dropped[a] && (deferred[a][0] == 1'(k))) begin
          deferred_column[a][k] <= port_column[a];
          deferred_row[a][k] <= port_row[a];
          deferred_owner[a][k] <= owner[a];
          deferred_near[a][k] <= owner_row_near[a];
        end
      end
    end
    if (!retry_valid) begin
      retry_column <= pick_column;
      retry_row <= pick_row;
      retry_index <= prefetch_entries(pick_column, pick_column, pick_row, pick_row);
    end
  end

  // WINDOW PREFETCH
  // Under a uniform pan the cells of a strip sample in two regions: rows and
  // columns that the projection reaches sample at the motion's offset, and
  // the others, which hole fill gives the zero vector, at their own
  // position. The column ahead of each footprint follows one region only, so
  // where a strip changes region, and where the next strip starts, the
  // blocks of the other region are fetched as windows, whole block columns
  // over a range of block rows:
  //
  // - at column W - 16 (column 1 on frames up to 32 cells wide), every block
  //   column that column 0 of this strip used, and the one its column 1
  //   reaches, over the rows it used moved one strip down and the next
  //   strip's own rows, for the next strip's first cells;
  // - at the first cell of a strip (after its top cell) whose sample lies
  //   within three block columns of the frame's right edge and a block
  //   column or more right of the cell itself, the two block columns where
  //   the zero vector cells of its row begin, over the strip's own rows: no
  //   source lies right of the frame, so no candidate lands right of the
  //   column where that sample would cross the edge;
  // - at column W - 16, that second window one strip down when its columns
  //   lie within the first four, where the next strip reaches them within
  //   sixteen cell columns.
  //
  // Each window is walked once, rows outer, through a port of its own, in a
  // tag array that the lookup leaves unused in the cycle, so it takes no
  // lookup cycle. It allocates like a prefetch, only a set that is not busy
  // and holds no block that the cells may still use, in a cycle after one
  // without allocation and with room for the strip prefetch in the list.
  typedef struct packed {
    logic [9:0] base;                     // block column of mask bit 0
    logic [7:0] mask;
    logic [9:0] top;
    logic [9:0] last;
  } window_t;

  logic [2:0]      window_valid;          // strip start, zero edge next strip, zero edge
  window_t [2:0]   window;
  logic [2:0]      window_push;
  window_t [2:0]   window_new;

  logic            walk_valid;            // a window is being walked
  window_t         walk;
  logic [2:0]      walk_bit;
  logic [9:0]      walk_row;

  logic            edge_done;             // this strip's zero edge window was pushed
  logic [9:0]      edge_left;

  // Rows of the next strip's window: those that column 0 used, one strip
  // down, and the next strip's own rows, where its hole-filled cells sample.
  logic [9:0] own_last;
  logic [9:0] start_window_top;
  logic [9:0] start_window_last;
  logic [9:0] start_window_cap;

  assign own_last = (next_strip_row + 10'd8 < held.last_row) ? next_strip_row + 10'd8 : held.last_row;
  assign start_window_top = (box_top + 10'd8 < next_strip_row) ? box_top + 10'd8 : next_strip_row;
  assign start_window_cap = (box_bottom + 10'd8 > own_last) ? box_bottom + 10'd8 : own_last;
  assign start_window_last = (start_window_cap > start_window_top + 10'd10) ? start_window_top + 10'd10 :
                             (start_window_cap > held.last_row) ? held.last_row : start_window_cap;


  logic [9:0] held_strip_last;
  assign held_strip_last = (strip_row + 10'd8 < held.last_row) ? strip_row + 10'd8 : held.last_row;

  logic start_windows;
  logic [7:0] frame_bits;                 // block columns 0 to 7 inside the frame

  assign frame_bits = (held.last_column >= 10'd7) ? 8'hff : (8'd2 << held.last_column[2:0]) - 8'd1;

  assign start_windows = held_new & held_live & held.early & box_valid & (box_top + 10'd8 <= held.last_row);

  always_comb begin
    window_push = 3'd0;
    window_new = '0;
    if (start_windows) begin
      window_push[0] = 1'b1;
      window_new[0].base = '0;
      window_new[0].mask = box_mask & frame_bits;
      window_new[0].top = start_window_top;
      window_new[0].last = start_window_last;
      window_push[1] = edge_done & (edge_left < 10'd4);
      window_new[1].base = edge_left;
      window_new[1].mask = (edge_left + 10'd1 <= held.last_column) ? 8'd3 : 8'd1;
      window_new[1].top = next_strip_row;
      window_new[1].last = own_last;
    end
    if (held_new & held_live & held.edge_near & !edge_done & !(held.first_column & held.strip_top)) begin
      window_push[2] = 1'b1;
      window_new[2].base = held.zero_left;
      window_new[2].mask = (held.zero_left + 10'd1 <= held.last_column) ? 8'd3 : 8'd1;
      window_new[2].top = strip_row;
      window_new[2].last = held_strip_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_done <= 1'b0;
    end else if (flush | strip_begun) begin
      edge_done <= 1'b0;
    end else if (window_push[2]) begin
      edge_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (window_push[2]) begin
      edge_left <= held.zero_left;
    end
  end

  // THE PORT
  // The port looks up one block a cycle, from a registered block position:
  // the next block of the window being walked, or a block that an earlier
  // look skipped. A block is skipped when its set is busy or holds a block
  // that the cells may still use, and then waits in a list of eight, which
  // the port looks up again in every other cycle, one entry at a time, until
  // it hits or allocates. An entry is dropped at the second strip start
  // after it was skipped, and a block skipped while the list is full is
  // dropped at once.
  logic        wport_valid;
  logic [9:0]  wport_column;
  logic [9:0]  wport_row;
  logic        wport_skip;                 // the block is an entry of the list
  logic [2:0]  wport_entry;

  logic [7:0]       skip_valid;
  logic [7:0][9:0]  skip_column;
  logic [7:0][9:0]  skip_row;
  logic [7:0]       skip_aged;            // a strip has started since it was skipped
  logic [2:0]       skip_next;            // entry looked up next
  logic [2:0]       skip_free;            // free entry
  logic             skip_full;
  logic             skip_turn;            // the list's turn at the port

  logic        wport_free;                 // the lookup leaves the block's array free
  logic [1:0]  wport_array;
  logic        wport_written;
  logic        wport_line_valid;
  logic [12:0] wport_line_tag;
  logic        wport_hit;
  logic        wport_busy;
  logic        wport_kept;
  logic        wport_room;
  logic        wport_look;
  logic        wport_take;
  logic        wport_done;
  logic        wport_load;
  logic [3:0]  used_arrays;

  assign wport_array = {wport_column[0], wport_row[0]};
  assign window_set = {wport_column[2:0], wport_row[3:0]};
  assign window_tag = {wport_column[9:3], wport_row[9:4]};
  assign used_arrays = {4{active}} & (demand_valid | ahead_valid);
  assign wport_free = !used_arrays[wport_array];
  assign wport_written = commit_alloc[wport_array] & (commit_set[wport_array] == window_set);
  assign wport_line_valid = wport_written | line_valid[window_set];
  assign wport_line_tag = wport_written ? commit_tag[wport_array] : line_tag[window_set];
  assign wport_hit = wport_line_valid & (wport_line_tag == window_tag);
  assign wport_busy = line_busy[window_set] | wport_written |
                     (commit_ref[wport_array] & (commit_ref_set[wport_array] == window_set));
  assign wport_kept = !wport_hit &
                     (wport_busy | (wport_line_valid & near_column({wport_line_tag[12:6], window_set[6:4]}, keep_from) &
                                   near_row({wport_line_tag[5:0], window_set[3:0]}, keep_top, keep_bottom)));
  assign wport_room = request_room_strip & (alloc_count == 3'd0) & !stop;
  assign wport_look = wport_valid & wport_free & !flush & !stop;
  assign wport_take = wport_look & !wport_hit & !wport_kept & wport_room;
  assign wport_done = wport_look & (wport_hit | wport_kept | wport_take);
  assign wport_load = !wport_valid | wport_done;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      window_alloc[a] = wport_take & (wport_array == 2'(a));
    end
  end

  // THE WALK
  // Rows outer, the mask's columns inner.
  logic [7:0]  walk_above;
  logic [7:0]  walk_next_bits;
  logic [7:0]  walk_first_bits;
  logic [2:0]  walk_next_bit;
  logic [2:0]  walk_first_bit;
  logic        walk_row_end;
  logic        walk_end;
  logic [1:0]  walk_pick;
  logic        walk_start;
  logic        walk_give;                 // the walk's block moves to the port
  logic [2:0]  window_pick_bits;
  logic [7:0]  start_bits;
  logic [2:0]  start_bit;

  assign walk_above = walk.mask & ~((8'd2 << walk_bit) - 8'd1);
  assign walk_next_bits = walk_above & ~(walk_above - 8'd1);
  assign walk_first_bits = walk.mask & ~(walk.mask - 8'd1);
  assign walk_row_end = walk_above == 8'd0;
  assign walk_end = walk_row_end & (walk_row >= walk.last);

  // The strip start first, then the zero edges.
  assign window_pick_bits = window_valid & ~(window_valid - 3'd1);
  assign walk_pick = window_pick_bits[0] ? 2'd0 : window_pick_bits[1] ? 2'd1 : 2'd2;
  assign walk_start = !walk_valid & (window_valid != 3'd0) & !flush & !stop;
  window_t picked;

  assign picked = window_pick_bits[0] ? window[0] : window_pick_bits[1] ? window[1] : window[2];
  assign start_bits = picked.mask & ~(picked.mask - 8'd1);

  always_comb begin
    walk_next_bit = '0;
    walk_first_bit = '0;
    start_bit = '0;
    for (int k = 0; k < 8; k++) begin
      if (walk_next_bits[k]) walk_next_bit = 3'(k);
      if (walk_first_bits[k]) walk_first_bit = 3'(k);
      if (start_bits[k]) start_bit = 3'(k);
    end
  end

  // The list takes the port's outcome a cycle late, which keeps the tag read
  // off its enables. An entry looked up again in that cycle hits, or is
  // skipped once more.
  logic        skip_add;
  logic [9:0]  skip_add_column;
  logic [9:0]  skip_add_row;
  logic        skip_drop;
  logic [2:0]  skip_drop_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_add <= 1'b0;
      skip_drop <= 1'b0;
    end else begin
      skip_add <= wport_done & !wport_skip & wport_kept;
      skip_drop <= wport_done & wport_skip & !wport_kept;
    end
  end

  always_ff @(posedge clk) begin
    skip_add_column <= wport_column;
    skip_add_row <= wport_row;
    skip_drop_entry <= wport_entry;
  end

  // The walk's next blocks wait in two registers, so the walk moves on from
  // registers alone. The list and the walk take turns at the port.
  logic [1:0]       next_valid;
  logic [1:0][9:0]  next_column;
  logic [1:0][9:0]  next_row;
  logic             next_take;            // the port takes the walk's first block

  assign skip_turn = (skip_valid != 8'd0) & (wport_skip ? !next_valid[0] : 1'b1);
  assign next_take = wport_load & next_valid[0] & !skip_turn;
  assign walk_give = walk_valid & !next_valid[1];

  always_comb begin
    skip_next = wport_entry;
    skip_free = '0;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] entry;
      entry = wport_entry + 3'(k + 1);
      if (skip_valid[entry]) skip_next = entry;
      if (!skip_valid[k]) skip_free = 3'(k);
    end
  end
  assign skip_full = skip_valid == 8'hff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 3'd0;
      walk_valid <= 1'b0;
      next_valid <= 2'b00;
      wport_valid <= 1'b0;
      skip_valid <= 8'd0;
    end else if (flush | stop) begin
      window_valid <= 3'd0;
      walk_valid <= 1'b0;
      next_valid <= 2'b00;
      wport_valid <= 1'b0;
      skip_valid <= 8'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (window_push[k] && (window_new[k].mask != 8'd0)) begin
          window_valid[k] <= 1'b1;
        end else if (walk_start && (walk_pick == 2'(k))) begin
          window_valid[k] <= 1'b0;
        end
      end
      if (walk_start) begin
        walk_valid <= 1'b1;
      end else if (walk_give && walk_end) begin
        walk_valid <= 1'b0;
      end
      if (wport_load) begin
        wport_valid <= skip_turn | next_valid[0];
      end
      case ({next_take, walk_give})
        2'b10: next_valid <= {1'b0, next_valid[1]};
        2'b01: next_valid <= next_valid[0] ? 2'b11 : 2'b01;
        default: ;
      endcase
      for (int k = 0; k < 8; k++) begin
        if (skip_add && !skip_full && (skip_free == 3'(k))) begin
          skip_valid[k] <= 1'b1;
        end else if (skip_drop && (skip_drop_entry == 3'(k))) begin
          skip_valid[k] <= 1'b0;
        end else if (strip_begun && skip_aged[k]) begin
          skip_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (window_push[k]) begin
        window[k] <= window_new[k];
      end
    end
    if (walk_start) begin
      walk <= picked;
      walk_bit <= start_bit;
      walk_row <= picked.top;
    end else if (walk_give) begin
      walk_bit <= walk_row_end ? walk_first_bit : walk_next_bit;
      if (walk_row_end) begin
        walk_row <= walk_row + 10'd1;
      end
    end
    if (next_take) begin
      next_column[0] <= (next_valid[1] || !walk_give) ? next_column[1] : walk.base + {7'd0, walk_bit};
      next_row[0] <= (next_valid[1] || !walk_give) ? next_row[1] : walk_row;
    end else if (walk_give && !next_valid[0]) begin
      next_column[0] <= walk.base + {7'd0, walk_bit};
      next_row[0] <= walk_row;
    end
    if (walk_give && (next_valid[0] && !(next_take && !next_valid[1]))) begin
      next_column[1] <= walk.base + {7'd0, walk_bit};
      next_row[1] <= walk_row;
    end
    if (wport_load) begin
      wport_skip <= skip_turn;
      if (skip_turn) begin
        wport_entry <= skip_next;
        wport_column <= skip_column[skip_next];
        wport_row <= skip_row[skip_next];
      end else begin
        wport_column <= next_column[0];
        wport_row <= next_row[0];
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (skip_add && !skip_full && (skip_free == 3'(k))) begin
        skip_column[k] <= skip_add_column;
        skip_row[k] <= skip_add_row;
        skip_aged[k] <= 1'b0;
      end else if (strip_begun) begin
        skip_aged[k] <= 1'b1;
      end
    end
  end

endmodule
