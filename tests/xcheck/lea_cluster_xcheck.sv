`timescale 1ns/1ps

module lea_cluster_xcheck;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ahb_hsel = 1'bx;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [15:0]  ahb_haddr = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  logic         xin_valid = 1'bx;
  logic [63:0]  xin_data = 'x;
  wire          xin_ready;
  wire          xout_valid;
  wire  [63:0]  xout_data;
  logic         xout_ready = 1'bx;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [16:0]  scan_in = 'x;
  wire  [16:0]  scan_out;

  lea_cluster dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .xin_valid     (xin_valid),
    .xin_data      (xin_data),
    .xin_ready     (xin_ready),
    .xout_valid    (xout_valid),
    .xout_data     (xout_data),
    .xout_ready    (xout_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.4715 core_clk = ~core_clk;
  initial #0.37 forever #1.25 fabric_clk = ~fabric_clk;

  int unsigned failures = 0;
  bit checking = 1'b0;
  int unsigned words_out = 0;

  initial begin
    #20us;
    $error("XCHECK FAIL lea_cluster: watchdog, %0d cycles with an unknown control output", failures);
    $finish;
  end

  // control outputs in every cycle of each clock after reset
  always @(negedge fabric_clk)
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      failures++;
      if (failures <= 5)
        $display("XCHECK FAIL lea_cluster at %0t: ahb_hreadyout %b ahb_hresp %b irq %b", $realtime,
                 ahb_hreadyout, ahb_hresp, irq);
    end

  always @(negedge core_clk) begin
    if (checking && $isunknown({xin_ready, xout_valid})) begin
      failures++;
      if (failures <= 5)
        $display("XCHECK FAIL lea_cluster at %0t: xin_ready %b xout_valid %b", $realtime, xin_ready, xout_valid);
    end
    if (checking && xout_valid === 1'b1 && xout_ready === 1'b1) words_out++;
  end

  // single transfers, driven after the rising edge and sampled at the falling edge
  task automatic transfer(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int unsigned waits = 0;
    @(posedge fabric_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = addr;
    @(posedge fabric_clk);
    #0.1;
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    ahb_hwdata = data;
    do begin
      @(negedge fabric_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    rdata = ahb_hrdata;
    @(posedge fabric_clk);
    #0.1;
  endtask

  task automatic write_word(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    transfer(1'b1, addr, data, rdata);
  endtask

  // two-bundle program: both column 0 tiles pop, both column 3 tiles forward
  function automatic logic [127:0] bundle(int unsigned t);
    logic [127:0] b = '0;
    b[0] = 1'b1;
    b[10:5] = 6'b10_0000;
    b[27:23] = 5'd1;
    if (t % 4 == 0) b[113:112] = 2'd2;
    if (t % 4 == 3) b[127:126] = 2'b11;
    return b;
  endfunction

  initial begin
    logic [31:0] status;

    // inputs unknown through reset, then known
    #40.0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = '0;
    ahb_hwdata = '0;
`ifdef XCHECK_BAD
    // fault for the check's own test: an exchange valid left unknown after reset
    xin_valid = 1'bx;
`else
    xin_valid = 1'b0;
`endif
    xin_data = '0;
    xout_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    checking = 1'b1;
    repeat (6) @(posedge fabric_clk);

    for (int t = 0; t < 8; t++)
      for (int pc = 0; pc < 2; pc++)
        for (int w = 0; w < 4; w++)
          write_word(16'h8000 | 16'(t << 12) | 16'(pc << 4) | 16'(w << 2), pc == 0 ? bundle(t)[32 * w +: 32] : 32'h0);
    write_word(16'h0004, 32'h0202_0002);
    write_word(16'h0008, 32'h3);
    write_word(16'h0018, 32'h7);

    @(posedge core_clk);
    #0.1;
    xin_valid = 1'b1;
    for (int i = 0; i < 6; i++) begin
      int unsigned waits = 0;
      xin_data = {$urandom, $urandom};
      do begin
        @(negedge core_clk);
        waits++;
      end while (xin_ready !== 1'b1 && waits < 100);
      @(posedge core_clk);
      #0.1;
    end
    xin_valid = 1'b0;

    write_word(16'h0000, 32'h1);
    for (int poll = 0; poll < 50; poll++) begin
      transfer(1'b0, 16'h000C, 32'h0, status);
      if (status[0] === 1'b0) break;
    end
    repeat (20) @(posedge core_clk);
    write_word(16'h000C, 32'h1FC);
    repeat (10) @(posedge fabric_clk);

    if (words_out != 6) begin
      failures++;
      $display("XCHECK FAIL lea_cluster: %0d output words, expected 6", words_out);
    end
    if (failures == 0) begin
      $display("XCHECK PASS lea_cluster");
    end else begin
      $error("XCHECK FAIL lea_cluster: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
