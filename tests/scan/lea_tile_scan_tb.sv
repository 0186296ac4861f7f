`timescale 1ns/1ps

module lea_tile_scan_tb;

  localparam int CHAINS = 4;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic         bundle_valid = 1'b0;
  logic [127:0] bundle_data = '0;
  logic [63:0]  bnd_word = '0;
  logic         exp_valid;
  logic         exp_fwd;
  logic         exp_write;
  logic [7:0]   exp_addr;
  logic [63:0]  exp_word;
  logic [3:0]   flag_unknown;
  logic [3:0]   flag_changed;

  lea_tile dut (.*);

  always #5 core_clk = ~core_clk;

  lea_scan_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
