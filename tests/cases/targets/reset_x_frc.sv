// Stand-in top whose interrupt flop has no reset, for the reset check.
module frc #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [16:0]         scan_in,
  output logic [16:0]         scan_out,
  input  logic                vec_valid,
  output logic                vec_ready,
  input  logic [63:0]         vec_data,
  output logic                prev_fill_req_valid,
  input  logic                prev_fill_req_ready,
  output logic [20:0]         prev_fill_req_addr,
  input  logic                prev_fill_rsp_valid,
  output logic                prev_fill_rsp_ready,
  input  logic [255:0]        prev_fill_rsp_data,
  output logic                next_fill_req_valid,
  input  logic                next_fill_req_ready,
  output logic [20:0]         next_fill_req_addr,
  input  logic                next_fill_rsp_valid,
  output logic                next_fill_rsp_ready,
  input  logic [255:0]        next_fill_rsp_data,
  output logic                pix_valid,
  input  logic                pix_ready,
  output logic [30*LANES-1:0] pix_data,
  input  logic                hsel,
  input  logic [31:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [2:0]          hburst,
  input  logic [3:0]          hprot,
  input  logic                hready,
  input  logic [31:0]         hwdata,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  output logic                irq
);

  logic core_ready;
  logic pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  // no reset: unknown from power-up until the first event
  always_ff @(posedge hclk) begin
    if (hsel && hwrite)
      pending <= 1'b1;
  end

  assign vec_ready = core_ready & core_rst_n;
  assign prev_fill_req_valid = 1'b0;
  assign prev_fill_req_addr = '0;
  assign prev_fill_rsp_ready = core_ready & core_rst_n;
  assign next_fill_req_valid = 1'b0;
  assign next_fill_req_addr = '0;
  assign next_fill_rsp_ready = core_ready & core_rst_n;
  assign pix_valid = 1'b0;
  assign pix_data = '0;
  assign hrdata = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign irq = pending;
  assign scan_out = '0;

endmodule
