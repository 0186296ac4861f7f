module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  bit          faulty = 1'b0;
  int unsigned armed_count = 0;

  function automatic [BITS-1:0] stuck(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] addr);
    stuck = word;
    if (faulty && addr == lea_tb_pkg::fault_addr)
      stuck[lea_tb_pkg::fault_bit] = lea_tb_pkg::fault_value;
  endfunction

  // fault selection, checked against the tag before the next access
  always @(posedge clk) begin
    if (armed_count != lea_tb_pkg::arm_count) begin
      armed_count <= lea_tb_pkg::arm_count;
      faulty <= lea_tb_pkg::fault_on && mem[lea_tb_pkg::tag_addr][31:0] == lea_tb_pkg::fault_tag;
    end
  end

  // a write replaces the word and the read port gives the old one
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (int entry = 0; entry < WORD_DEPTH; entry++)
          mem[entry] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= stuck(wd_in, addr_in);
        rd_out <= stuck(mem[addr_in], addr_in);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
