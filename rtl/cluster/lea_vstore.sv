module lea_vstore (
  input  logic        clk,
  input  logic [1:0]  ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // value plane, word bits 31:0
  fakeram7_256x32 u_value (
    .rd_out  (rdata[31:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[31:0]),
    .clk     (clk),
    .ce_in   (ce[0])
  );

  // unknown plane, word bits 63:32
  fakeram7_256x32 u_unknown (
    .rd_out  (rdata[63:32]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:32]),
    .clk     (clk),
    .ce_in   (ce[1])
  );

endmodule
