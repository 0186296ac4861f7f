`timescale 1ps/1ps

module lea_reset_skew_tb;

  localparam int CORE_PERIOD = 943;
  localparam int FABRIC_PERIOD = 2500;
  localparam int RESET_HOLD = 20000;
  localparam int BOUND = 64;

  localparam logic [15:0] ID_ADDRESS = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h0008_0114;

  localparam logic [7:0]  ADDRESS_A = 8'h11;
  localparam logic [7:0]  ADDRESS_B = 8'hEE;
  localparam logic [63:0] WORD_A = 64'h1111_1111_aaaa_aaaa;
  localparam logic [63:0] WORD_B = 64'h2222_2222_bbbb_bbbb;
  localparam logic [63:0] OLD_A = 64'h0000_0000_1234_5678;
  localparam logic [63:0] OLD_B = 64'h0000_0000_8765_4321;
  localparam logic [63:0] IDLE_WORD = 64'hffff_ffff_ffff_ffff;
  localparam logic [1:0]  VS_OP_WRITE = 2'd2;

  typedef enum int {OKAY, ERROR, DROPPED, HUNG} outcome_t;
  typedef enum int {FABRIC_RESET, CORE_RESET, STORE_WRITE} case_t;

  // ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [15:0] ahb_haddr = '0;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire         core_req_valid;

  logic [1:0]            bundle_valid = '0;
  logic [1:0][1:0]       vs_op = '0;
  logic [1:0][7:0]       vs_addr = '0;
  logic [1:0][1:0]       exp_lane = '0;
  logic [1:0][3:0][63:0] merged_word = {8{IDLE_WORD}};
  logic [1:0]            write_owner_next = '0;
  wire  [1:0]            exp_write;
  wire  [1:0][7:0]       exp_addr;
  wire  [1:0][63:0]      exp_word;
  wire                   vs_ce;
  wire                   vs_we;
  wire  [7:0]            vs_addr_out;
  wire  [63:0]           vs_wdata;

  lea_reset_skew_dut dut (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hreadyout),
    .ahb_haddr        (ahb_haddr),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .core_req_valid   (core_req_valid),
    .bundle_valid     (bundle_valid),
    .vs_op            (vs_op),
    .vs_addr          (vs_addr),
    .exp_lane         (exp_lane),
    .merged_word      (merged_word),
    .write_owner_next (write_owner_next),
    .exp_write        (exp_write),
    .exp_addr         (exp_addr),
    .exp_word         (exp_word),
    .vs_ce            (vs_ce),
    .vs_we            (vs_we),
    .vs_addr_out      (vs_addr_out),
    .vs_wdata         (vs_wdata)
  );

  // clocks
  // both stop between trials and start again together, so that every trial
  // of a case sees the same phases and the probe's edge times hold for it
  logic clocks_on = 1'b0;
  longint origin;

  always begin
    core_clk = 1'b0;
    wait (clocks_on);
    while (clocks_on) begin
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  always begin
    fabric_clk = 1'b0;
    wait (clocks_on);
    while (clocks_on) begin
      #(FABRIC_PERIOD / 2) fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2) fabric_clk = 1'b0;
    end
  end

  // verdicts
  int    seed;
  string case_name;
  int    offset;
  bit    probe;
  bit    checking = 1'b0;
  bit    trial_failed;
  bit    state_reported;
  int    trials;
  int    failed_trials;
  int    all_trials = 0;
  int    all_failed = 0;

  function automatic void fail(input string symptom);
    if (probe)
      $display("RESET SKEW FAIL %s seed %0d probe without reset: %s", case_name, seed, symptom);
    else
      $display("RESET SKEW FAIL %s seed %0d offset %0d ps: %s", case_name, seed, offset, symptom);
    trial_failed = 1'b1;
  endfunction

  // slave state
  logic [2:0] slave_state;

  assign slave_state = dut.\u_ahb_slave.state ;

  always @(negedge fabric_clk)
    if (checking && !state_reported && ($isunknown(slave_state) || slave_state > 3'd4)) begin
      fail($sformatf("slave state %b is no state of the machine", slave_state));
      state_reported = 1'b1;
    end

  // column 0's value store
  logic [63:0] store [256];

  always @(posedge core_clk)
    if (checking) begin
      if ($isunknown(vs_ce) || $isunknown(vs_we))
        fail("value store enables unknown");
      else if (vs_ce && vs_we) begin
        store[vs_addr_out] <= vs_wdata;
        if (vs_addr_out !== ADDRESS_A && vs_addr_out !== ADDRESS_B)
          fail($sformatf("value store written at 0x%h, which no bundle named, with 0x%h, %s", vs_addr_out,
                         vs_wdata, word_name(vs_wdata)));
      end
    end

  function automatic string word_name(input logic [63:0] word);
    if (word === WORD_A)
      return "bundle A's word";
    if (word === WORD_B)
      return "bundle B's word";
    if (word === OLD_A || word === OLD_B)
      return "old content";
    return "a mixed word that no bundle produced";
  endfunction

  // ahb master
  task automatic bus_idle;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  // one single read, begun and ended just after a rising edge of fabric_clk
  task automatic ahb_read(input logic [15:0] address, input bit drop_on_reset, output outcome_t outcome,
                          output logic [31:0] data);
    int cycles;
    bit error_first;

    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'b010;
    data = 'x;

    // address phase
    cycles = 0;
    forever begin
      @(posedge fabric_clk);
      if (drop_on_reset && !fabric_rst_n) begin
        bus_idle();
        outcome = DROPPED;
        return;
      end
      if (ahb_hreadyout === 1'b1)
        break;
      cycles++;
      if (cycles == BOUND) begin
        bus_idle();
        fail($sformatf("hang: address phase of the read of 0x%h not taken within %0d fabric cycles", address, BOUND));
        outcome = HUNG;
        return;
      end
    end
    bus_idle();

    // data phase
    cycles = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fabric_clk);
      if (drop_on_reset && !fabric_rst_n) begin
        outcome = DROPPED;
        return;
      end
      cycles++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("malformed response: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
        outcome = ERROR;
        return;
      end
      if (ahb_hreadyout) begin
        if (!ahb_hresp && !error_first) begin
          outcome = OKAY;
          data = ahb_hrdata;
          if (data !== ID_VALUE)
            fail($sformatf("OKAY read of 0x%h with data 0x%h, not 0x%h", address, data, ID_VALUE));
        end else if (ahb_hresp && error_first) begin
          outcome = ERROR;
        end else begin
          outcome = ERROR;
          fail($sformatf("malformed response: ahb_hreadyout 1 with ahb_hresp %b after a cycle with ahb_hresp %b",
                         ahb_hresp, error_first));
        end
        return;
      end
      if (error_first) begin
        outcome = ERROR;
        fail("malformed response: the error's first cycle is not followed by its second");
        return;
      end
      error_first = ahb_hresp;
      if (cycles == BOUND) begin
        fail($sformatf("hang: read of 0x%h not answered within %0d fabric cycles", address, BOUND));
        outcome = HUNG;
        return;
      end
    end
  endtask

  // both domains through a reset with the clocks started at origin
  task automatic start_trial;
    clocks_on = 1'b0;
    #(2 * FABRIC_PERIOD);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    bundle_valid = '0;
    vs_op = '0;
    vs_addr = '0;
    merged_word = {8{IDLE_WORD}};
    write_owner_next = '0;
    trial_failed = 1'b0;
    state_reported = 1'b0;
    clocks_on = 1'b1;
    origin = $time;

    // released away from both clocks' edges
    #(12 * FABRIC_PERIOD + 300);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #(8 * FABRIC_PERIOD);
    checking = 1'b1;
  endtask

  task automatic end_trial;
    trials++;
    if (trial_failed)
      failed_trials++;
  endtask

  // case 1: a fabric reset across a read, then a read after it
  task automatic fabric_reset_trial(input longint reference, output longint found);
    outcome_t outcome;
    logic [31:0] data;
    longint fall;

    start_trial();
    found = -1;
    fall = origin + reference + offset;
    @(posedge fabric_clk);
    fork
      begin
        ahb_read(ID_ADDRESS, !probe, outcome, data);
        if (probe && outcome != OKAY)
          fail($sformatf("read without reset ended %s", outcome.name()));
      end
      if (probe) begin
        @(posedge core_req_valid);
        found = $time - origin;
      end else begin
        #(fall - $time) fabric_rst_n = 1'b0;
      end
    join

    if (!probe) begin
      #(fall + RESET_HOLD - $time) fabric_rst_n = 1'b1;
      repeat (4) @(posedge fabric_clk);
      ahb_read(ID_ADDRESS, 1'b0, outcome, data);
      if (outcome == ERROR)
        fail("read after the fabric reset ended with an error response");
    end
    end_trial();
  endtask

  // case 2: a core reset across a read, with reads until the core domain is out of reset
  task automatic core_reset_trial(input longint reference, output longint found);
    outcome_t outcome;
    logic [31:0] data;
    longint fall;

    start_trial();
    found = -1;
    fall = origin + reference + offset;
    @(posedge fabric_clk);
    fork
      begin
        ahb_read(ID_ADDRESS, 1'b0, outcome, data);
        if (probe && outcome != OKAY)
          fail($sformatf("read without reset ended %s", outcome.name()));
        if (!probe)
          while ($time < fall + RESET_HOLD + 10 * FABRIC_PERIOD && outcome != HUNG)
            ahb_read(ID_ADDRESS, 1'b0, outcome, data);
      end
      if (probe) begin
        @(negedge ahb_hreadyout);
        @(posedge ahb_hreadyout);
        found = $time - origin;
      end else begin
        #(fall - $time) core_rst_n = 1'b0;
        #(RESET_HOLD) core_rst_n = 1'b1;
      end
    join

    if (!probe && outcome != HUNG) begin
      ahb_read(ID_ADDRESS, 1'b0, outcome, data);
      if (outcome == ERROR)
        fail("read after the core reset ended with an error response");
    end
    end_trial();
  endtask

  // case 3: two value store writes in consecutive bundles across a core reset
  // the bench stands in for the tiles' port registers and lanes and for the
  // sequencer's owners. both tiles of column 0 get the same two bundles, and
  // row 0 owns A (even pc) while row 1 owns B (odd pc).
  task automatic store_trial(input longint reference, output longint found);
    longint fall;

    start_trial();
    found = -1;
    fall = origin + reference + offset;
    store[ADDRESS_A] = OLD_A;
    store[ADDRESS_B] = OLD_B;
    @(posedge core_clk);
    fork
      for (int cycle = 0; cycle < 10; cycle++) begin
        bundle_valid <= (cycle < 2) ? 2'b11 : 2'b00;
        vs_op <= (cycle < 2) ? {2{VS_OP_WRITE}} : '0;
        vs_addr <= (cycle == 0) ? {2{ADDRESS_A}} : {2{ADDRESS_B}};
        merged_word <= (cycle == 3) ? {8{WORD_A}} : (cycle == 4) ? {8{WORD_B}} : {8{IDLE_WORD}};
        write_owner_next <= (cycle == 4) ? 2'b01 : (cycle == 5) ? 2'b10 : 2'b00;
        @(posedge core_clk);
      end
      if (probe) begin
        wait (exp_addr[1] === ADDRESS_A);
        wait (exp_addr[1] === ADDRESS_B);
        found = $time - origin;
      end else begin
        #(fall - $time) core_rst_n = 1'b0;
        #(RESET_HOLD) core_rst_n = 1'b1;
      end
    join
    repeat (10) @(posedge core_clk);

    if (store[ADDRESS_A] !== WORD_A)
      fail($sformatf("entry 0x%h holds 0x%h, %s, where bundle A's 0x%h was written", ADDRESS_A,
                     store[ADDRESS_A], word_name(store[ADDRESS_A]), WORD_A));
    if (store[ADDRESS_B] !== WORD_B && (probe || store[ADDRESS_B] !== OLD_B))
      fail($sformatf("entry 0x%h holds 0x%h, %s, where bundle B's 0x%h lands whole or not at all", ADDRESS_B,
                     store[ADDRESS_B], word_name(store[ADDRESS_B]), WORD_B));
    end_trial();
  endtask

  // a probe without reset gives the edge of the case, then the reset pin
  // falls at each offset from it: every 5 ps near the edge and every 25 ps
  // over the rest of the period
  task automatic sweep(input case_t which, input string name, input int period);
    longint reference;
    longint found;
    int     offsets[$];

    for (int step = -(period - 25); step < -150; step += 25)
      offsets.push_back(step);
    for (int step = -150; step <= 50; step += 5)
      offsets.push_back(step);

    case_name = name;
    probe = 1'b1;
    offset = 0;
    case (which)
      FABRIC_RESET: fabric_reset_trial(0, reference);
      CORE_RESET:   core_reset_trial(0, reference);
      STORE_WRITE:  store_trial(0, reference);
    endcase
    probe = 1'b0;
    if (trial_failed || reference < 0) begin
      $display("RESET SKEW FAIL %s seed %0d: the probe failed or found no edge, so the case did not run", name,
               seed);
      all_failed++;
      return;
    end
    trials = 0;
    failed_trials = 0;

    foreach (offsets[i]) begin
      offset = offsets[i];
      case (which)
        FABRIC_RESET: fabric_reset_trial(reference, found);
        CORE_RESET:   core_reset_trial(reference, found);
        STORE_WRITE:  store_trial(reference, found);
      endcase
    end
    $display("RESET SKEW %s seed %0d: edge at %0d ps, %0d trials, %0d failed", name, seed, reference, trials,
             failed_trials);
    all_trials += trials;
    all_failed += failed_trials;
  endtask

  initial begin
    if (!$value$plusargs("skew_seed=%d", seed))
      seed = 1;

    sweep(FABRIC_RESET, "fabric_reset", CORE_PERIOD);
    sweep(CORE_RESET, "core_reset", FABRIC_PERIOD);
    sweep(STORE_WRITE, "store_write", CORE_PERIOD);

    if (all_failed == 0)
      $display("RESET SKEW PASS seed %0d: %0d trials", seed, all_trials);
    else
      $error("RESET SKEW FAIL seed %0d: %0d of %0d trials failed", seed, all_failed, all_trials);
    $finish;
  end

  // a probe that never sees its edge would wait for ever
  initial begin
    #1ms;
    $display("RESET SKEW FAIL seed %0d: watchdog in %s", seed, case_name);
    $fatal(1);
  end

endmodule
