module fakeram7_64x21 (
  output reg [20:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [20:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [20:0] mem [0:63];
  integer i;

  // An enabled write with an unknown control or address may hit any word
  wire write_unknown = (ce_in !== 1'b0) && (we_in !== 1'b0) && ((^{ce_in, we_in, addr_in}) === 1'bx);

  // Read data are defined only after a read edge, so every other edge leaves X
  always @(posedge clk) begin
    rd_out <= {21{1'bx}};
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    if (write_unknown) begin
      for (i = 0; i < 64; i = i + 1)
        mem[i] <= {21{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
