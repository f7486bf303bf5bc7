// AHB-Lite slave port with no wait states and a two-cycle ERROR response.
module ahb_slave (
  input  logic       hclk,
  input  logic       hsel,
  input  logic [7:0] haddr,
  input  logic [1:0] htrans,
  input  logic       hwrite,
  input  logic [2:0] hsize,
  input  logic       hready,
  output logic       hreadyout,
  output logic       hresp,
  output logic       write_active,  // data phase of a word write
  output logic       read_active,   // data phase of a word read
  output logic [5:0] word_addr
);

  logic transfer;
  logic word_size;
  logic error_first;
  logic error_second;

  // ADDRESS PHASE
  assign transfer = hsel & htrans[1] & hready;
  assign word_size = hsize == 3'b010;

  // The phase flops take no reset. The master drives IDLE while hresetn is
  // low, which clears them on the first edge, and a transfer in the two
  // cycles after its release, while the synchronized reset is still low,
  // must complete normally.
  always_ff @(posedge hclk) begin
    write_active <= transfer & word_size & hwrite;
    read_active <= transfer & word_size & ~hwrite;
    error_first <= transfer & ~word_size;
    error_second <= error_first;
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word_addr <= haddr[7:2];
    end
  end

  // RESPONSE
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

endmodule
