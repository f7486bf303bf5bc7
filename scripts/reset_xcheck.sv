`timescale 1ns/1ps

module reset_xcheck;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.37037 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // CONTROL OUTPUTS
  wire        vec_ready;
  wire        pix_valid;
  wire        prev_fill_req_valid;
  wire        prev_fill_rsp_ready;
  wire        next_fill_req_valid;
  wire        next_fill_rsp_ready;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire [16:0] scan_out;

  // Every input is driven to an idle value, so an unknown output comes
  // from the design alone.
  frc u_frc (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .vec_valid           (1'b0),
    .vec_ready           (vec_ready),
    .vec_data            ('0),
    .prev_fill_req_valid (prev_fill_req_valid),
    .prev_fill_req_ready (1'b1),
    .prev_fill_req_addr  (),
    .prev_fill_rsp_valid (1'b0),
    .prev_fill_rsp_ready (prev_fill_rsp_ready),
    .prev_fill_rsp_data  ('0),
    .next_fill_req_valid (next_fill_req_valid),
    .next_fill_req_ready (1'b1),
    .next_fill_req_addr  (),
    .next_fill_rsp_valid (1'b0),
    .next_fill_rsp_ready (next_fill_rsp_ready),
    .next_fill_rsp_data  ('0),
    .pix_valid           (pix_valid),
    .pix_ready           (1'b1),
    .pix_data            (),
    .hsel                (1'b0),
    .haddr               ('0),
    .htrans              (2'b00),
    .hwrite              (1'b0),
    .hsize               (3'b010),
    .hburst              (3'b000),
    .hprot               (4'b0011),
    .hready              (1'b1),
    .hwdata              ('0),
    .hrdata              (),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq)
  );

  // SAMPLING
  // A domain is watched from the fourth cycle of its first reset to the end.
  logic watch_core = 1'b0;
  logic watch_fabric = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  wire [22:0] core_outputs = {vec_ready, pix_valid, prev_fill_req_valid, prev_fill_rsp_ready,
                              next_fill_req_valid, next_fill_rsp_ready, scan_out};
  wire [2:0]  fabric_outputs = {hreadyout, hresp, irq};

  always @(negedge core_clk) begin
    if (watch_core) begin
      samples++;
      if ($isunknown(core_outputs)) begin
        unknowns++;
        if (unknowns <= 10)
          $error("reset-x: at %.2f ns vec_ready %b pix_valid %b prev req/rsp %b%b next req/rsp %b%b scan_out %b",
                 $realtime, vec_ready, pix_valid, prev_fill_req_valid, prev_fill_rsp_ready,
                 next_fill_req_valid, next_fill_rsp_ready, scan_out);
      end
    end
  end

  always @(negedge hclk) begin
    if (watch_fabric) begin
      samples++;
      if ($isunknown(fabric_outputs)) begin
        unknowns++;
        if (unknowns <= 10)
          $error("reset-x: at %.2f ns hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
      end
    end
  end

  // SEQUENCE
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  initial begin
    // both resets from power-up
    fork
      begin
        core_cycles(4);
        watch_core = 1'b1;
        core_cycles(12);
        core_rst_n = 1'b1;
      end
      begin
        fabric_cycles(4);
        watch_fabric = 1'b1;
        fabric_cycles(4);
        hresetn = 1'b1;
      end
    join

    // past the field sweep after release
    core_cycles(400);

    // core reset alone
    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    core_cycles(300);

    // fabric reset alone
    fabric_cycles(1);
    hresetn = 1'b0;
    fabric_cycles(6);
    hresetn = 1'b1;
    fabric_cycles(60);

    if (unknowns > 0)
      $fatal(1, "reset-x: FAIL, %0d of %0d samples unknown", unknowns, samples);
    $display("reset-x: PASS, %0d samples, none unknown", samples);
    $finish;
  end

endmodule
