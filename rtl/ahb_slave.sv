// AHB-Lite slave port with no wait states and a two-cycle ERROR response.
module ahb_slave (
  input  logic       hclk,
  input  logic       hresetn,       // the pin, not its synchronized copy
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
  logic error_enable;

  // ADDRESS PHASE
  assign transfer = hsel & htrans[1] & hready;
  assign word_size = hsize == 3'b010;

  // The phase flops take no reset, because a transfer in the two cycles after
  // the release, while the synchronized reset is still low, must complete
  // normally. A reset with no hclk edge inside leaves them as they were.
  always_ff @(posedge hclk) begin
    write_active <= transfer & word_size & hwrite;
    read_active <= transfer & word_size & ~hwrite;
    error_first <= transfer & ~word_size;
    error_second <= error_first & error_enable;
  end

  // ERROR MASK
  // Masks the ERROR response from the fall of hresetn to the first hclk edge
  // after its release, so that it is idle in reset and an ERROR cut short by
  // a reset does not go on after it. The pin clears it, not the synchronized
  // reset, which releases two edges later, because a non-word access in the
  // first cycle after the release must still get its ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_enable <= 1'b0;
    end else begin
      error_enable <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      word_addr <= haddr[7:2];
    end
  end

  // RESPONSE
  assign hreadyout = ~(error_first & error_enable);
  assign hresp = (error_first | error_second) & error_enable;

endmodule
