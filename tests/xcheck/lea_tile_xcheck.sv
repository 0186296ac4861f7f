`timescale 1ns/1ps

module lea_tile_xcheck;

  localparam int CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'bx;
  logic [3:0]   scan_in = 'x;
  wire  [3:0]   scan_out;
  logic         bundle_valid = 1'bx;
  logic [127:0] bundle_data = 'x;
  logic [63:0]  bnd_word = 'x;
  wire          exp_valid;
  wire          exp_fwd;
  wire          exp_write;
  wire  [7:0]   exp_addr;
  wire  [63:0]  exp_word;
  wire  [3:0]   flag_unknown;
  wire  [3:0]   flag_changed;

  lea_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bundle_valid (bundle_valid),
    .bundle_data  (bundle_data),
    .bnd_word     (bnd_word),
    .exp_valid    (exp_valid),
    .exp_fwd      (exp_fwd),
    .exp_write    (exp_write),
    .exp_addr     (exp_addr),
    .exp_word     (exp_word),
    .flag_unknown (flag_unknown),
    .flag_changed (flag_changed)
  );

  always #0.4715 core_clk = ~core_clk;

  int unsigned failures = 0;
  bit checking = 1'b0;

  // control outputs in every cycle after reset
  always @(negedge core_clk)
    if (checking && $isunknown({exp_valid, exp_fwd, exp_write, flag_unknown, flag_changed})) begin
      failures++;
      if (failures <= 5)
        $display("XCHECK FAIL lea_tile at %0t: exp_valid %b exp_fwd %b exp_write %b flag_unknown %b flag_changed %b",
                 $realtime, exp_valid, exp_fwd, exp_write, flag_unknown, flag_changed);
    end

  // a random bundle whose lanes write every register entry for the first time early on
  function automatic logic [127:0] random_bundle(int unsigned cycle);
    logic [127:0] b = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < 4; k++) begin
      b[28 * k] = $urandom_range(3) != 0;
      b[28 * k + 23 +: 5] = (cycle < 8) ? 5'(4 * cycle + k) : 5'($urandom_range(31));
    end
    return b;
  endfunction

  initial begin
    repeat (4) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    bundle_valid = 1'b0;
    bundle_data = '0;
    bnd_word = '0;
    checking = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.1;
`ifdef XCHECK_BAD
      // fault for the check's own test: a valid left unknown
      bundle_valid = (cycle == 20) ? 1'bx : 1'($urandom_range(7) != 0);
`else
      bundle_valid = $urandom_range(7) != 0;
`endif
      bundle_data = random_bundle(cycle);
      bnd_word = {$urandom, $urandom};
    end
    repeat (8) @(posedge core_clk);
    if (failures == 0) begin
      $display("XCHECK PASS lea_tile");
    end else begin
      $error("XCHECK FAIL lea_tile: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

endmodule
