module bank_pair (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [127:0] rdata;
  wire [127:0] rdata;
  fakeram_256x128 u_wide (.clk(clk), .addr_in(addr), .rd_out(rdata), .we_in(1'b0), .ce_in(1'b1), .wd_in(128'b0));
endmodule

module release_withdrawn (clk, addr, rdata);
  input clk;
  input [7:0] addr;
  output [127:0] rdata;
  wire [127:0] rdata;
  wire addr_n;
  INVx1_ASAP7_75t_L u_inv (.A(addr[0]), .Y(addr_n));
  bank_pair u_pair (.clk(clk), .addr(addr), .rdata(rdata));
endmodule
