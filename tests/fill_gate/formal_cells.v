// Formal stand-ins for the kit's clock gate and the bank's macros.
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

// Read data are free in every cycle, which covers every content the macros can hold.
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [127:0] data;
  assign rd_out = data;
endmodule

module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in, input [27:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [27:0] data;
  assign rd_out = data;
endmodule

module fakeram7_64x21 (output [20:0] rd_out, input [5:0] addr_in, input we_in, input [20:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [20:0] data;
  assign rd_out = data;
endmodule
