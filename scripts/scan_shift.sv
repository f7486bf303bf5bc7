`timescale 1ns/1ps

module scan_shift;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST_CHAIN + 64;

  // SHIFT MODE
  // Both clocks at 10 ns and in phase, so each chain shifts one bit a cycle.
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 hclk = ~hclk;

  frc u_frc (
    .core_clk            (core_clk),
    .core_rst_n          (1'b1),
    .hclk                (hclk),
    .hresetn             (1'b1),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .vec_valid           (1'b0),
    .vec_ready           (),
    .vec_data            ('0),
    .prev_fill_req_valid (),
    .prev_fill_req_ready (1'b0),
    .prev_fill_req_addr  (),
    .prev_fill_rsp_valid (1'b0),
    .prev_fill_rsp_ready (),
    .prev_fill_rsp_data  ('0),
    .next_fill_req_valid (),
    .next_fill_req_ready (1'b0),
    .next_fill_req_addr  (),
    .next_fill_rsp_valid (1'b0),
    .next_fill_rsp_ready (),
    .next_fill_rsp_data  ('0),
    .pix_valid           (),
    .pix_ready           (1'b0),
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
    .hreadyout           (),
    .hresp               (),
    .irq                 ()
  );

  // PATTERN
  // A 16-bit LFSR per chain, seeded by the chain number, so a chain that is
  // joined to another shows the wrong pattern.
  logic [15:0] lfsr [17];
  logic        sent [17][CYCLES];
  logic        seen [17][CYCLES];
  int          mismatches [17];
  int          failed;

  initial begin
    failed = 0;
    for (int chain = 0; chain < 17; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'h1021 * (chain + 1));
      mismatches[chain] = 0;
    end

    // Each negedge samples what the last posedge shifted out, then drives
    // the next bit in.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 17; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // CHECK
    // The bit driven in cycle n leaves chain k in cycle n + length, inverted
    // when the chain holds an odd number of inversions.
    for (int chain = 0; chain < 17; chain++) begin
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain]))
          mismatches[chain]++;
      end
      if (mismatches[chain] > 0) begin
        failed++;
        $error("scan-shift: chain %0d, %0d flops: %0d of %0d bits wrong at scan_out",
               chain, CHAIN_LENGTH[chain], mismatches[chain], CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("scan-shift: chain %0d, %0d flops: %0d bits through", chain, CHAIN_LENGTH[chain],
                 CYCLES - CHAIN_LENGTH[chain]);
      end
    end

    if (failed > 0)
      $fatal(1, "scan-shift: FAIL, %0d of 17 chains", failed);
    $display("scan-shift: PASS, 17 chains");
    $finish;
  end

endmodule
