// Tile cache of one source frame: positions, tags, fills, 16 banks and the footprint read.
module tile_cache
  import gather_pkg::*;
#(
  parameter int SIDE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sram_hold,

  // CELLS
  input  logic                 in_push,
  output logic                 in_ready,
  input  logic [9:0]           in_vx,
  input  logic [9:0]           in_vy,
  input  logic [8:0]           in_phase,
  input  logic [11:0]          in_cx,
  input  logic [11:0]          in_cy,
  input  logic [11:0]          in_width,
  input  logic [11:0]          in_height,
  input  logic                 in_sof,
  input  logic                 in_seq,
  input  logic [SIDE_BITS-1:0] in_side,

  // FILL PORT
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [20:0]          req_addr,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [255:0]         rsp_data,
  output logic                 stray,

  // FOOTPRINTS
  output logic                 out_valid,
  input  logic                 out_pop,
  output logic [8:0][29:0]     out_pixels,
  output logic [3:0]           out_fx,
  output logic [3:0]           out_fy,
  output logic [SIDE_BITS-1:0] out_side,

  // FRAME END
  input  logic                 close,         // last cell of a frame at the output
  input  logic                 close_seq,
  output logic                 closed         // no request of that frame is left to send
);

  // LOCAL RESETS
  // The tags, the cell queue and the request list take registered copies of
  // the reset, which keeps the reset tree off their late paths. They leave
  // reset a cycle after the rest, before any cell can reach them.
  logic tags_rst_n;
  logic queue_rst_n;
  logic request_rst_n;

  always_ff @(posedge clk) begin
    tags_rst_n <= rst_n;
    queue_rst_n <= rst_n;
    request_rst_n <= rst_n;
  end

  // INPUT CREDITS
  // Cells in the position stages and the lookup FIFO are counted, so the
  // stages never stall.
  localparam int LOOKUP_DEPTH = 8;

  logic [3:0] lookup_credit;
  logic       lookup_take;

  logic [3:0] credit_kept;
  logic [3:0] credit_back;

  assign in_ready = lookup_credit != 4'd0;
  assign credit_kept = lookup_credit - {3'd0, in_push};
  assign credit_back = credit_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_credit <= 4'(LOOKUP_DEPTH);
    end else begin
      lookup_credit <= lookup_take ? credit_back : credit_kept;
    end
  end

  // POSITION
  logic                 position_valid;
  lookup_t              position_cell;
  logic [SIDE_BITS-1:0] position_side;
  offsets_t             offsets;

  sample_position #(
    .SIDE_BITS (SIDE_BITS)
  ) u_position (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_push   (in_push),
    .in_vx     (in_vx),
    .in_vy     (in_vy),
    .in_phase  (in_phase),
    .in_cx     (in_cx),
    .in_cy     (in_cy),
    .in_width  (in_width),
    .in_height (in_height),
    .in_sof    (in_sof),
    .in_seq    (in_seq),
    .in_side   (in_side),
    .out_valid (position_valid),
    .out_cell  (position_cell),
    .out_side  (position_side),
    .offsets   (offsets)
  );

  logic                 lookup_valid;
  lookup_t              lookup_cell;
  logic [SIDE_BITS-1:0] lookup_side;

  stream_fifo #(
    .WIDTH ($bits(lookup_t) + SIDE_BITS),
    .DEPTH (LOOKUP_DEPTH)
  ) u_lookup_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (position_valid),
    .push_data ({position_cell, position_side}),
    .pop       (lookup_take),
    .valid     (lookup_valid),
    .data      ({lookup_cell, lookup_side}),
    .count     ()
  );

  // TAGS
  logic                 queue_push;
  sample_t              queue_sample;
  logic [SIDE_BITS-1:0] queue_side;
  logic                 queue_full;
  logic                 queue_empty;
  logic                 queue_shallow;
  logic                 pop;
  logic [5:0]           queue_number;
  logic [3:0][6:0]      release_set;
  logic                 probe_load;
  logic [3:0]           probe_valid;
  logic [3:0][6:0]      probe_set;
  logic [5:0]           release_number;
  logic                 request_room;
  logic                 request_room_next;
  logic                 request_room_two;
  logic                 request_room_strip;
  logic                 request_room_idle;
  logic [3:0]           allocate;
  logic [3:0]           allocate_demand;
  logic [3:0][6:0]      allocate_set;
  logic [3:0][12:0]     allocate_tag;
  logic                 seq;
  logic                 clear_valid;
  logic [6:0]           clear_set;
  logic [127:0]         pending;
  logic [3:0]           hold_valid;       // early fills
  logic [3:0][6:0]      hold_set;
  logic [3:0][5:0]      hold_number;
  logic                 closing;
  logic                 prefetching;

  cache_tags #(
    .SIDE_BITS (SIDE_BITS)
  ) u_tags (
    .clk           (clk),
    .rst_n         (tags_rst_n),
    .in_valid      (lookup_valid),
    .in_cell       (lookup_cell),
    .in_side       (lookup_side),
    .in_take       (lookup_take),
    .offsets       (offsets),
    .queue_push    (queue_push),
    .queue_sample  (queue_sample),
    .queue_side    (queue_side),
    .queue_number  (queue_number),
    .queue_full    (queue_full),
    .queue_empty   (queue_empty),
    .queue_shallow (queue_shallow),
    .release_cell  (pop),
    .release_set   (release_set),
    .probe_load    (probe_load),
    .probe_valid   (probe_valid),
    .probe_set     (probe_set),
    .release_number (release_number),
    .request_room  (request_room),
    .request_room_next (request_room_next),
    .request_room_two (request_room_two),
    .request_room_strip (request_room_strip),
    .request_room_idle (request_room_idle),
    .allocate      (allocate),
    .allocate_demand (allocate_demand),
    .allocate_set  (allocate_set),
    .allocate_tag  (allocate_tag),
    .seq           (seq),
    .clear_valid   (clear_valid),
    .clear_set     (clear_set),
    .pending       (pending),
    .hold_valid    (hold_valid),
    .hold_set      (hold_set),
    .hold_number   (hold_number),
    .close         (closing),
    .prefetching   (prefetching)
  );

  // FILL REQUESTS
  logic       request_idle;
  logic       sent;
  logic [6:0] head_set;
  logic       head_done;
  logic [7:0] filled_rows;
  logic [6:0] finish_set;
  logic [7:0] finish_rows;

  fill_request u_request (
    .clk          (clk),
    .rst_n        (request_rst_n),
    .allocate     (allocate),
    .allocate_demand (allocate_demand),
    .allocate_set (allocate_set),
    .allocate_tag (allocate_tag),
    .seq          (seq),
    .room         (request_room),
    .room_next    (request_room_next),
    .room_two     (request_room_two),
    .room_strip   (request_room_strip),
    .room_idle    (request_room_idle),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .sent         (sent),
    .head_set     (head_set),
    .head_done    (head_done),
    .idle         (request_idle)
  );

  // FRAME END
  // Once the tags have moved to the next frame, every request of the last one
  // has been answered.
  assign closing = close & (close_seq == seq);
  assign closed = !closing | (request_idle & !prefetching & (allocate == 4'd0));

  // FILL RECEIVE
  logic [15:0]       write_valid;
  logic [15:0][7:0]  write_addr;
  logic [15:0][63:0] write_data;
  logic [15:0]       write_taken;

  fill_receive u_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .stray       (stray),
    .sent        (sent),
    .head_set    (head_set),
    .head_done   (head_done),
    .filled_rows (filled_rows),
    .finish_set  (finish_set),
    .finish_rows (finish_rows),
    .hold_valid  (hold_valid),
    .hold_set    (hold_set),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_taken (write_taken),
    .clear_valid (clear_valid),
    .clear_set   (clear_set)
  );

  // CELL QUEUE
  logic                 credit;
  sample_t              pop_sample;
  logic [SIDE_BITS-1:0] pop_side;

  cell_queue #(
    .SIDE_BITS (SIDE_BITS)
  ) u_queue (
    .clk           (clk),
    .rst_n         (queue_rst_n),
    .push          (queue_push),
    .push_sample   (queue_sample),
    .push_side     (queue_side),
    .push_number   (queue_number),
    .full          (queue_full),
    .empty         (queue_empty),
    .shallow       (queue_shallow),
    .pending       (pending),
    .clear_valid   (clear_valid),
    .clear_set     (clear_set),
    .filling_set   (head_set),
    .filled_rows   (filled_rows),
    .finish_set    (finish_set),
    .finish_rows   (finish_rows),
    .hold_valid    (hold_valid),
    .hold_set      (hold_set),
    .hold_number   (hold_number),
    .credit        (credit),
    .pop           (pop),
    .pop_sample    (pop_sample),
    .pop_side      (pop_side),
    .release_set   (release_set),
    .probe_load    (probe_load),
    .probe_valid   (probe_valid),
    .probe_set     (probe_set),
    .release_number (release_number)
  );

  // BANKS
  // A read takes its bank, and a buffered fill word is written in a cycle
  // with no read.
  logic [15:0]       read_enable;
  logic [15:0]       read_taken;
  logic [15:0][7:0]  read_addr;
  logic [15:0][63:0] read_data;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [63:0] macro_data;
    logic        read_last;

    assign write_taken[b] = write_valid[b] & !read_taken[b];

    sram_256x64 u_ram (
      .clk   (clk),
      .hold  (sram_hold),
      .ce    (read_enable[b] | write_valid[b]),
      .we    (!read_enable[b]),
      .addr  (read_enable[b] ? read_addr[b] : write_addr[b]),
      .wdata (write_data[b]),
      .rdata (macro_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_last <= 1'b0;
      end else begin
        read_last <= read_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_last) begin
        read_data[b] <= macro_data;
      end
    end
  end

  // FOOTPRINT READ
  logic                 footprint_push;
  logic [8:0][29:0]     footprint_pixels;
  logic [3:0]           footprint_fx;
  logic [3:0]           footprint_fy;
  logic [SIDE_BITS-1:0] footprint_side;

  footprint_read #(
    .SIDE_BITS (SIDE_BITS)
  ) u_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .pop         (pop),
    .pop_sample  (pop_sample),
    .pop_side    (pop_side),
    .read_enable (read_enable),
    .read_taken  (read_taken),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .out_push    (footprint_push),
    .out_pixels  (footprint_pixels),
    .out_fx      (footprint_fx),
    .out_fy      (footprint_fy),
    .out_side    (footprint_side)
  );

  // OUTPUT FIFO
  // A cell leaves the queue only with a slot reserved here, because the
  // banks cannot be stalled once read. A slot freed in a cycle is given out
  // again at once, so five slots cover the five cycles from the pop to the
  // output.
  localparam int OUT_DEPTH = 5;

  logic [2:0] out_reserved;

  assign credit = (out_reserved != 3'(OUT_DEPTH)) | out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_reserved <= 3'd0;
    end else begin
      out_reserved <= out_reserved + {2'd0, pop} - {2'd0, out_pop};
    end
  end

  stream_fifo #(
    .WIDTH (270 + 8 + SIDE_BITS),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (footprint_push),
    .push_data ({footprint_pixels, footprint_fx, footprint_fy, footprint_side}),
    .pop       (out_pop),
    .valid     (out_valid),
    .data      ({out_pixels, out_fx, out_fy, out_side}),
    .count     ()
  );

endmodule
