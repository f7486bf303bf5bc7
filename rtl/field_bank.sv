// Four field banks of one direction with their read registers.
module field_bank (
  input  logic             clk,
  input  logic             sram_hold,
  input  logic [3:0]       ce,
  input  logic [3:0]       we,
  input  logic [3:0][7:0]  addr,
  input  logic [3:0][63:0] wdata,
  output logic [3:0][63:0] rdata           // registered, two cycles after the read
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] macro_rdata;
    logic        read_pending;
    logic [63:0] read_q;

    sram_256x64 u_ram (
      .clk   (clk),
      .hold  (sram_hold),
      .ce    (ce[bank]),
      .we    (we[bank]),
      .addr  (addr[bank]),
      .wdata (wdata[bank]),
      .rdata (macro_rdata)
    );

    // READ REGISTER
    always_ff @(posedge clk) begin
      read_pending <= ce[bank] & ~we[bank];
    end

    always_ff @(posedge clk) begin
      if (read_pending) begin
        read_q <= macro_rdata;
      end
    end

    assign rdata[bank] = read_q;
  end

endmodule
