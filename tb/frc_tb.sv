module frc_tb;
  import frc_model_pkg::*;

  localparam int LANES = 4;
  localparam int BEATS_PER_CELL = 4 / LANES;

  // REGISTER MAP
  localparam bit [7:0] REG_CTRL = 8'h00;
  localparam bit [7:0] REG_FRAME_SIZE = 8'h04;
  localparam bit [7:0] REG_PHASE = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h0C;
  localparam bit [7:0] REG_FRAME_COUNT = 8'h10;
  localparam bit [7:0] REG_DROP_COUNT = 8'h14;
  localparam bit [7:0] REG_STRAY_COUNT = 8'h18;
  localparam bit [7:0] REG_ID = 8'h1C;
  localparam bit [31:0] ID_VALUE = 32'h4652_4300 | LANES;

  localparam bit [31:0] CTRL_CFG_VALID = 32'h1;
  localparam bit [31:0] CTRL_IRQ_EN = 32'h2;
  localparam bit [31:0] STATUS_CORE_RESET = 32'h1;
  localparam bit [31:0] STATUS_FRAME_DONE = 32'h2;
  localparam bit [31:0] STATUS_SOF_ERROR = 32'h4;

  localparam int HCLK_COPY_CYCLES = 80;   // status copy age of 64 hclk cycles, with margin

  // DUT PORTS
  logic                core_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                hclk = 1'b0;
  logic                hresetn = 1'b1;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [16:0]         scan_in = '0;
  logic [16:0]         scan_out;
  logic                vec_valid = 1'b0;
  logic                vec_ready;
  logic [63:0]         vec_data = '0;
  logic                prev_fill_req_valid;
  logic                prev_fill_req_ready;
  logic [20:0]         prev_fill_req_addr;
  logic                prev_fill_rsp_valid;
  logic                prev_fill_rsp_ready;
  logic [255:0]        prev_fill_rsp_data;
  logic                next_fill_req_valid;
  logic                next_fill_req_ready;
  logic [20:0]         next_fill_req_addr;
  logic                next_fill_rsp_valid;
  logic                next_fill_rsp_ready;
  logic [255:0]        next_fill_rsp_data;
  logic                pix_valid;
  logic                pix_ready = 1'b0;
  logic [30*LANES-1:0] pix_data;
  logic                hsel = 1'b0;
  logic [31:0]         haddr = '0;
  logic [1:0]          htrans = 2'b00;
  logic                hwrite = 1'b0;
  logic [2:0]          hsize = 3'b010;
  logic [2:0]          hburst = 3'b000;
  logic [3:0]          hprot = 4'b0011;
  logic                hready;
  logic [31:0]         hwdata = '0;
  logic [31:0]         hrdata;
  logic                hreadyout;
  logic                hresp;
  logic                irq;

  assign hready = hreadyout;

  frc dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .vec_valid           (vec_valid),
    .vec_ready           (vec_ready),
    .vec_data            (vec_data),
    .prev_fill_req_valid (prev_fill_req_valid),
    .prev_fill_req_ready (prev_fill_req_ready),
    .prev_fill_req_addr  (prev_fill_req_addr),
    .prev_fill_rsp_valid (prev_fill_rsp_valid),
    .prev_fill_rsp_ready (prev_fill_rsp_ready),
    .prev_fill_rsp_data  (prev_fill_rsp_data),
    .next_fill_req_valid (next_fill_req_valid),
    .next_fill_req_ready (next_fill_req_ready),
    .next_fill_req_addr  (next_fill_req_addr),
    .next_fill_rsp_valid (next_fill_rsp_valid),
    .next_fill_rsp_ready (next_fill_rsp_ready),
    .next_fill_rsp_data  (next_fill_rsp_data),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hready              (hready),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq)
  );

  // RUN STATE
  string test_name;
  int error_count = 0;
  longint core_cycle = 0;
  longint hclk_cycle = 0;
  bit checks_armed = 1'b0;               // set once the first reset has acted

  // source and sink settings
  int vec_valid_pct = 100;
  int pix_ready_pct = 100;
  int fill_latency_min = 32;
  int fill_latency_max = 32;
  int fill_req_ready_pct = 100;
  int fill_rsp_valid_pct = 100;
  bit vec_hold = 1'b0;

  // frames
  frc_frame source_frames[$];            // queued at the vector source, in order
  frc_frame sink_frames[$];              // expected at the pixel sink, in order
  bit [63:0] vec_queue[$];
  int frames_started = 0;                // since the last core reset
  int frames_done = 0;
  int beats_accepted = 0;
  int cells_checked = 0;
  int mismatch_count = 0;
  longint expected_drops = 0;
  int key_of_seq [2] = '{-1, -1};
  int width_of_seq [2] = '{-1, -1};
  int height_of_seq [2] = '{-1, -1};

  // throughput
  real figure_min = 1.0e9;
  int figure_frames = 0;

  // fill sources
  logic prev_stray_request = 1'b0;
  logic next_stray_request = 1'b0;
  int prev_errors;
  int next_errors;
  int prev_requests;
  int next_requests;
  int prev_beats;
  int next_beats;
  int prev_strays;
  int next_strays;
  int prev_outstanding;
  int next_outstanding;

  task automatic fail(string message);
    error_count++;
    $display("BENCH ERROR at %0t: %s", $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endtask

  // CLOCKS
  real core_period_ns = 0.74074;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.74074;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.9;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // FILL SOURCES
  frc_fill_source u_prev_source (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .which         (1'b0),
    .latency_min   (fill_latency_min),
    .latency_max   (fill_latency_max),
    .req_ready_pct (fill_req_ready_pct),
    .rsp_valid_pct (fill_rsp_valid_pct),
    .key_of_seq    (key_of_seq),
    .width_of_seq  (width_of_seq),
    .height_of_seq (height_of_seq),
    .stray_request (prev_stray_request),
    .req_valid     (prev_fill_req_valid),
    .req_ready     (prev_fill_req_ready),
    .req_addr      (prev_fill_req_addr),
    .rsp_valid     (prev_fill_rsp_valid),
    .rsp_ready     (prev_fill_rsp_ready),
    .rsp_data      (prev_fill_rsp_data),
    .error_count   (prev_errors),
    .request_count (prev_requests),
    .beat_count    (prev_beats),
    .stray_count   (prev_strays),
    .outstanding   (prev_outstanding)
  );

  frc_fill_source u_next_source (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .which         (1'b1),
    .latency_min   (fill_latency_min),
    .latency_max   (fill_latency_max),
    .req_ready_pct (fill_req_ready_pct),
    .rsp_valid_pct (fill_rsp_valid_pct),
    .key_of_seq    (key_of_seq),
    .width_of_seq  (width_of_seq),
    .height_of_seq (height_of_seq),
    .stray_request (next_stray_request),
    .req_valid     (next_fill_req_valid),
    .req_ready     (next_fill_req_ready),
    .req_addr      (next_fill_req_addr),
    .rsp_valid     (next_fill_rsp_valid),
    .rsp_ready     (next_fill_rsp_ready),
    .rsp_data      (next_fill_rsp_data),
    .error_count   (next_errors),
    .request_count (next_requests),
    .beat_count    (next_beats),
    .stray_count   (next_strays),
    .outstanding   (next_outstanding)
  );

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    return int'($urandom_range(99)) < pct;
  endfunction

  // VECTOR SOURCE
  // Reset is taken at the clock edge, so valid stays high into the first edge
  // of a core reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      vec_valid <= 1'b0;
      vec_queue.delete();
      source_frames.delete();
      frames_started = 0;
      key_of_seq = '{-1, -1};
      width_of_seq = '{-1, -1};
      height_of_seq = '{-1, -1};
    end else begin
      if (vec_valid && vec_ready === 1'b1) begin
        if (vec_data[56]) begin
          frc_frame frame;
          int seq;
          frame = source_frames.pop_front();
          seq = frames_started % 2;
          key_of_seq[seq] = frame.image_key;
          width_of_seq[seq] = frame.width;
          height_of_seq[seq] = frame.height;
          frames_started++;
        end
        void'(vec_queue.pop_front());
        beats_accepted++;
      end else if (checks_armed && vec_ready !== 1'b0 && vec_ready !== 1'b1) begin
        fail("vec_ready is unknown");
      end

      if (!(vec_valid && vec_ready !== 1'b1)) begin
        if (vec_queue.size() > 0 && !vec_hold && chance(vec_valid_pct)) begin
          vec_valid <= 1'b1;
          vec_data <= vec_queue[0];
        end else begin
          vec_valid <= 1'b0;
        end
      end
    end
  end

  // PIXEL SINK
  int sink_cell = 0;
  int sink_part = 0;
  longint strip_start_cycle = 0;

  function automatic string cell_name(frc_frame frame, int index);
    int strip;
    int offset;
    int rows;
    strip = index / (STRIP_ROWS * frame.width);
    offset = index % (STRIP_ROWS * frame.width);
    rows = frame.strip_rows(strip);
    return $sformatf("cell (%0d,%0d)", offset / rows, strip * STRIP_ROWS + offset % rows);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pix_ready <= 1'b0;
      sink_frames.delete();
      sink_cell = 0;
      sink_part = 0;
      frames_done = 0;
    end else begin
      if (pix_valid === 1'b1 && pix_ready) begin
        if (sink_frames.size() == 0) begin
          fail("pixel beat with no frame expected");
        end else begin
          frc_frame frame;
          bit [30*LANES-1:0] expected;
          frame = sink_frames[0];
          expected = frame.cell_pixels[sink_cell][30*LANES*sink_part +: 30*LANES];
          if (pix_data !== expected) begin
            mismatch_count++;
            if (mismatch_count <= 8) begin
              $display("BENCH ERROR at %0t: frame %0d %s beat %0d class %0d: got %h expected %h",
                       $time, frames_done, cell_name(frame, sink_cell), sink_part,
                       frame.cell_class[sink_cell], pix_data, expected);
            end
          end
          if (sink_cell == STRIP_ROWS * frame.width && sink_part == 0) strip_start_cycle = core_cycle;
          sink_part++;
          if (sink_part == BEATS_PER_CELL) begin
            sink_part = 0;
            sink_cell++;
            cells_checked++;
          end
          if (sink_cell == frame.width * frame.height) begin
            if (frame.height > STRIP_ROWS) begin
              real figure;
              figure = real'((frame.width * frame.height - STRIP_ROWS * frame.width) * 4)
                       / real'(LANES * (core_cycle - strip_start_cycle + 1));
              $display("frame %0d: %0d pixels per lane cycle x 1000 over its second strip on",
                       frames_done, int'($floor(figure * 1000.0)));
              if (figure < figure_min) figure_min = figure;
              figure_frames++;
            end
            void'(sink_frames.pop_front());
            sink_cell = 0;
            frames_done++;
          end
        end
      end else if (checks_armed && pix_valid !== 1'b0 && pix_valid !== 1'b1) begin
        fail("pix_valid is unknown");
      end
      pix_ready <= chance(pix_ready_pct);
    end
  end

  // RESET GATING OF PORTS
  task automatic check_reset_ports(string where);
    assert (vec_ready === 1'b0) else $error("vec_ready is not 0 in core reset (%s)", where);
    assert (pix_valid === 1'b0) else $error("pix_valid is not 0 in core reset (%s)", where);
    assert (prev_fill_req_valid === 1'b0) else $error("prev_fill_req_valid is not 0 in core reset (%s)", where);
    assert (next_fill_req_valid === 1'b0) else $error("next_fill_req_valid is not 0 in core reset (%s)", where);
    assert (prev_fill_rsp_ready === 1'b0) else $error("prev_fill_rsp_ready is not 0 in core reset (%s)", where);
    assert (next_fill_rsp_ready === 1'b0) else $error("next_fill_rsp_ready is not 0 in core reset (%s)", where);
  endtask

  always @(negedge core_rst_n) begin
    #0.001;
    if (checks_armed && !core_rst_n) check_reset_ports("at the fall");
  end

  always @(posedge core_clk or negedge core_clk) begin
    if (checks_armed && !core_rst_n) check_reset_ports("at a clock edge");
  end

  // AHB-LITE MASTER
  // Each task starts just after a rising hclk edge and returns just after one.
  task automatic ahb_access(input bit write, input bit [31:0] address, input bit [31:0] wdata,
                            input bit [2:0] size, output bit [31:0] rdata, output bit error);
    int waits;
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize <= 3'b010;
    if (write) hwdata <= wdata;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1) fail($sformatf("wait state without ERROR at %h", address));
      waits++;
      @(posedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    if (size == 3'b010) begin
      if (error || waits != 0) fail($sformatf("word access at %h got hresp %b after %0d waits", address, error, waits));
    end else begin
      if (!error || waits != 1) fail($sformatf("non-word access at %h got hresp %b after %0d waits", address, error, waits));
    end
  endtask

  task automatic reg_write(bit [31:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, data, 3'b010, rdata, error);
  endtask

  task automatic reg_read(input bit [31:0] address, output bit [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'b010, data, error);
    if (^data === 1'bx) fail($sformatf("read of %h is unknown", address));
  endtask

  task automatic reg_expect(bit [31:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // Back-to-back writes of one word, one data phase ending in every cycle.
  task automatic reg_write_stream(bit [31:0] address, bit [31:0] data, int count);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'b010;
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      hwdata <= data;
      if (i == count - 1) begin
        hsel <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
      end
    end
    @(posedge hclk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // FRAME CONTROL
  task automatic configure(int width, int height, int phase, int occ_thresh, bit irq_enable = 1'b1);
    reg_write(REG_FRAME_SIZE, (32'(height) << 16) | 32'(width));
    reg_write(REG_PHASE, (32'(occ_thresh) << 8) | 32'(phase));
    reg_write(REG_CTRL, CTRL_CFG_VALID | (irq_enable ? CTRL_IRQ_EN : 32'h0));
  endtask

  // Computes the expected frame and queues its beats behind those already queued.
  task automatic send_frame(frc_frame frame);
    frame.compute();
    source_frames.push_back(frame);
    sink_frames.push_back(frame);
    foreach (frame.beat[i]) vec_queue.push_back(frame.beat[i]);
    expected_drops += frame.drops;
  endtask

  task automatic wait_frames_started(int count);
    while (frames_started < count) @(posedge core_clk);
  endtask

  task automatic wait_frames_done(int count);
    while (frames_done < count) @(posedge core_clk);
  endtask

  task automatic wait_cells_checked(int count);
    while (cells_checked < count) @(posedge core_clk);
  endtask

  // Ends after the status copies have caught up with the core.
  task automatic settle();
    hclk_wait(HCLK_COPY_CYCLES);
  endtask

  task automatic check_counters(int frame_count, int stray_count = 0);
    settle();
    reg_expect(REG_FRAME_COUNT, frame_count);
    reg_expect(REG_DROP_COUNT, 32'(expected_drops));
    reg_expect(REG_STRAY_COUNT, stray_count);
  endtask

  // VECTOR FIELDS
  // Uniform motion: forward vector v, backward vector -v.
  function automatic void fill_pan(frc_frame frame, int vx, int vy, int cost);
    for (int cy = 0; cy < frame.height; cy++) begin
      for (int cx = 0; cx < frame.width; cx++) begin
        frame.set_cell(cx, cy, vx, vy, cost, -vx, -vy, cost);
      end
    end
  endfunction

  // Smooth motion per 8x8-cell region with small noise, a few wild vectors,
  // and costs on a coarse grid so that equal costs meet.
  function automatic void fill_random(frc_frame frame, int max_motion, int wild_pct);
    int region_x[16][16];
    int region_y[16][16];
    int vx;
    int vy;
    int ux;
    int uy;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        region_x[i][j] = int'($urandom_range(2 * max_motion)) - max_motion;
        region_y[i][j] = (int'($urandom_range(2 * max_motion)) - max_motion) / 4;
      end
    end
    for (int cy = 0; cy < frame.height; cy++) begin
      for (int cx = 0; cx < frame.width; cx++) begin
        vx = region_x[(cx / 8) % 16][(cy / 8) % 16] + int'($urandom_range(16)) - 8;
        vy = region_y[(cx / 8) % 16][(cy / 8) % 16] + int'($urandom_range(8)) - 4;
        ux = -vx + int'($urandom_range(8)) - 4;
        uy = -vy + int'($urandom_range(8)) - 4;
        if (chance(wild_pct)) begin
          vx = int'($urandom_range(1023)) - 512;
          vy = int'($urandom_range(1023)) - 512;
        end
        if (chance(wild_pct)) begin
          ux = int'($urandom_range(1023)) - 512;
          uy = int'($urandom_range(1023)) - 512;
        end
        frame.set_cell(cx, cy, vx, vy, 16 * int'($urandom_range(15)), ux, uy,
                       16 * int'($urandom_range(15)));
      end
    end
  endfunction

  // RESETS
  // Each reset is released just after a rising edge of its own clock.
  task automatic core_reset_pulse(int hold_cycles);
    core_rst_n = 1'b0;
    core_wait(hold_cycles);
    #0.05;
    core_rst_n = 1'b1;
    expected_drops = 0;
  endtask

  task automatic start_up();
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    checks_armed = 1'b1;
    hclk_wait(4);
    #0.05;
    hresetn = 1'b1;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    @(posedge hclk);
  endtask

  // TESTS
  task automatic test_workload();
    frc_frame frame;
    bit [31:0] status;
    configure(64, 48, 128, 16);
    for (int i = 0; i < 2; i++) begin
      frame = new(64, 48, 128, 16, 1 + i);
      fill_pan(frame, 384, 16, 40);
      send_frame(frame);
    end
    wait_frames_done(2);
    check_counters(2);
    reg_expect(REG_STATUS, STATUS_FRAME_DONE);
    if (irq !== 1'b1) fail("irq is not set after the frames");
    if (figure_frames == 0) fail("no frame gave a throughput figure");
    $display("FIGURE pixels_per_lane_cycle %0.3f", $floor(figure_min * 1000.0) / 1000.0);
    if (figure_min < 1.0) fail($sformatf("throughput %0.4f is below 1.0", figure_min));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s", test_name);
    start_up();
    case (test_name)
      "workload": test_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(20);
    if (prev_errors + next_errors > 0) fail($sformatf("fill sources saw %0d errors", prev_errors + next_errors));
    if (mismatch_count > 0) fail($sformatf("%0d pixel beats differ from the model", mismatch_count));
    if (sink_frames.size() > 0) fail($sformatf("%0d frames still expected at the end", sink_frames.size()));
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d cells checked, %0d fill requests", cells_checked, prev_requests + next_requests);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 100;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us, %0d frames done, %0d cells checked", limit_us,
             frames_done, cells_checked);
    $finish;
  end

endmodule
