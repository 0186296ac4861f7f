`timescale 1ns/1ps

module lea_cluster_scan_tb;

  localparam int CHAINS = 17;

  logic        clk = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        xin_valid = 1'b0;
  logic [63:0] xin_data = '0;
  logic        xin_ready;
  logic        xout_valid;
  logic [63:0] xout_data;
  logic        xout_ready = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // shift mode: both clock pins from the tester, scan_en and test_mode at 1,
  // resets held off at the pins
  lea_cluster dut (
    .core_clk      (clk),
    .fabric_clk    (clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .*
  );

  always #5 clk = ~clk;

  lea_scan_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
