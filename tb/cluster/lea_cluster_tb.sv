`timescale 1ns/1ps

module lea_cluster_tb;
  import lea_ref_pkg::*;
  import lea_cluster_model::*;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] PROG = 16'h0004;
  localparam logic [15:0] STEPS = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] STEP_COUNT = 16'h0010;
  localparam logic [15:0] STEP_FLAGS = 16'h0014;
  localparam logic [15:0] IRQ_EN = 16'h0018;
  localparam logic [15:0] MBIST_RESULT = 16'h001C;
  localparam logic [15:0] FIFO_LEVEL = 16'h0020;
  localparam logic [15:0] ID = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h0008_0014;

  localparam int RUNNING = 0;
  localparam int MBIST_BUSY = 1;
  localparam int DONE = 2;
  localparam int MBIST_DONE = 3;
  localparam int MBIST_FAIL = 4;
  localparam int UNDERFLOW = 5;
  localparam int OVERFLOW = 6;
  localparam int COUNT_ERROR = 7;
  localparam int COLLISION = 8;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_MBIST = 32'h4;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int AHB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;
  localparam real RESET_NS = 20.0;
  localparam real FABRIC_NS = 2.5;
  localparam logic [5:0] BND = SRC_BOUNDARY;
  localparam real SKEW = 0.05;

  // ports
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  wire          ahb_hready;
  logic [15:0]  ahb_haddr = 16'h0;
  logic [31:0]  ahb_hwdata = 32'h0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  logic         xin_valid = 1'b0;
  logic [63:0]  xin_data = 64'h0;
  wire          xin_ready;
  wire          xout_valid;
  wire  [63:0]  xout_data;
  logic         xout_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = 17'h0;
  wire  [16:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  lea_cluster dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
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

  string test_name = "";
  real core_ns = 0.943;
  int errors = 0;
  longint unsigned core_cycle = 0;
  longint unsigned fabric_cycle = 0;
  cluster_model model;
  logic [127:0] image [TILES][ENTRIES];
  int unsigned image_len = 2;

  // clocks and watchdog
  initial begin
    int unsigned period_ps;
    void'($value$plusargs("period_ns=%f", core_ns));
    period_ps = $rtoi(core_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(FABRIC_NS / 2.0) fabric_clk = 1'b1;
      #(FABRIC_NS / 2.0) fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  initial begin
    #400us;
    $display("BENCH FAIL watchdog expired at %0t in test %s", $realtime, test_name);
    $finish;
  end

  // reporting
  function automatic void bench_fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) bench_fail(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", test_name, message);
  endfunction

  // reset edges
  // edges of each clock that takes a reset pin, counted from the pin's last change: low_edges
  // since the fall and high_edges since the rise, which is 0 while the pin is low. an edge in the
  // time step of the change is not counted, because the synchronizer may take the pin there or
  // at the next edge. the pins are low from time 0, which counts as their fall.
  localparam int CORE_ON_CORE = 0;
  localparam int CORE_ON_FABRIC = 1;
  localparam int FABRIC_ON_FABRIC = 2;

  realtime     pin_changed_ns [3] = '{0.0, 0.0, 0.0};
  bit          pin_high [3] = '{1'b0, 1'b0, 1'b0};
  realtime     edge_ns [3] = '{-1.0, -1.0, -1.0};
  int unsigned low_edges [3] = '{0, 0, 0};
  int unsigned high_edges [3] = '{0, 0, 0};
  bit          rise_shared [3] = '{1'b0, 1'b0, 1'b0};

  function automatic void pin_change(int unsigned counter, bit level);
    pin_changed_ns[counter] = $realtime;
    pin_high[counter] = level;
  endfunction

  // a change in the time step of the last edge may have been seen before or after that edge, so it
  // is taken as later
  function automatic void clock_edge(int unsigned counter);
    bit changed = pin_changed_ns[counter] >= edge_ns[counter];
    bit shared = pin_changed_ns[counter] == edge_ns[counter];
    edge_ns[counter] = $realtime;
    if ($realtime == pin_changed_ns[counter]) return;
    if (pin_high[counter]) begin
      if (changed) rise_shared[counter] = shared;
      high_edges[counter] = changed ? 1 : high_edges[counter] + 1;
    end else begin
      low_edges[counter] = changed ? 1 : low_edges[counter] + 1;
      high_edges[counter] = 0;
    end
  endfunction

  // the pins' processes wait on both edges: written as @(core_rst_n), a process that only calls a
  // function was never woken in the bench's RTL simulation
  always @(posedge core_rst_n or negedge core_rst_n) begin
    pin_change(CORE_ON_CORE, core_rst_n);
    pin_change(CORE_ON_FABRIC, core_rst_n);
  end

  always @(posedge fabric_rst_n or negedge fabric_rst_n) pin_change(FABRIC_ON_FABRIC, fabric_rst_n);

  always @(posedge core_clk) clock_edge(CORE_ON_CORE);

  always @(posedge fabric_clk) begin
    clock_edge(CORE_ON_FABRIC);
    clock_edge(FABRIC_ON_FABRIC);
  end

  // from the given edge after the fall up to the first edge after the rise
  function automatic bit held(int unsigned counter, int unsigned from_edge);
    return low_edges[counter] >= from_edge && high_edges[counter] == 0;
  endfunction

  // the slave refuses a transfer from the third fabric edge after core_rst_n falls to the second
  // after it rises, while the slave's own side is out of reset. a rise in the time step of an edge
  // may be taken there, so the window can close one edge sooner.
  function automatic bit core_refuses();
    return low_edges[CORE_ON_FABRIC] >= 3 && high_edges[CORE_ON_FABRIC] <= (rise_shared[CORE_ON_FABRIC] ? 1 : 2) &&
           pin_high[FABRIC_ON_FABRIC] && high_edges[FABRIC_ON_FABRIC] >= 3;
  endfunction

  // ahb-lite master
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          dropped;
    int unsigned waits;
  } ahb_op_t;

  int unsigned ahb_accepted = 0;
  ahb_op_t batch [$];

  task automatic drive_address(ahb_op_t op);
    ahb_hsel = 1'b1;
    ahb_htrans = op.trans;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // one process drives the bus, so that the bus code is built once however often it is called
  ahb_op_t     ahb_ops [$];
  int unsigned ahb_requested = 0;
  int unsigned ahb_served = 0;

  // transfers are pipelined: the next address phase overlaps the current data phase
  initial forever begin
    int addr_index;
    int data_index;
    int unsigned waits;
    bit error_first;
    bit refuse;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    wait (ahb_requested != ahb_served);
    addr_index = 0;
    data_index = -1;
    waits = 0;
    error_first = 1'b0;
    refuse = 1'b0;
    @(posedge fabric_clk);
    #SKEW;
    drive_address(ahb_ops[0]);
    forever begin
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        #SKEW;
        for (int i = (data_index >= 0) ? data_index : addr_index; i < ahb_ops.size(); i++) ahb_ops[i].dropped = 1'b1;
        drive_idle();
        break;
      end
      #SKEW;
      if (ready) begin
        if (data_index >= 0) begin
          ahb_ops[data_index].rdata = rdata;
          ahb_ops[data_index].error = resp;
          ahb_ops[data_index].waits = waits;
          if (resp && !error_first)
            bench_fail($sformatf("error response to %h without a first cycle", ahb_ops[data_index].addr));
          if (refuse && !resp)
            bench_fail($sformatf("transfer to %h not refused in core reset", ahb_ops[data_index].addr));
        end
        if (addr_index >= ahb_ops.size()) break;
        data_index = addr_index;
        ahb_hwdata = ahb_ops[data_index].wdata;
        addr_index++;
        ahb_accepted++;
        if (addr_index < ahb_ops.size()) drive_address(ahb_ops[addr_index]);
        else drive_idle();
        waits = 0;
        // address phase ends at this edge
        refuse = core_refuses();
      end else begin
        // still waiting at this edge
        refuse |= core_refuses();
        waits++;
        if (waits > AHB_TIMEOUT) begin
          bench_fail($sformatf("transfer to %h hangs", ahb_ops[data_index].addr));
          for (int i = data_index; i < ahb_ops.size(); i++) ahb_ops[i].dropped = 1'b1;
          drive_idle();
          break;
        end
      end
      error_first = resp && !ready;
    end
    ahb_served = ahb_requested;
  end

  // idle transfers get a zero-wait OKAY
  bit idle_phase = 1'b1;
  int unsigned fabric_reset_edges = 0;
  int unsigned core_reset_edges = 0;

  always @(posedge fabric_clk) fabric_reset_edges <= fabric_rst_n ? 0 : fabric_reset_edges + 1;
  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  // ports at rest in reset: from the third edge of their own clock after the pin falls, and irq
  // from the fourth fabric edge after core_rst_n falls
  always @(negedge fabric_clk) begin
    if (held(FABRIC_ON_FABRIC, 3) && (!ahb_hreadyout || ahb_hresp || irq))
      bench_fail("ahb_hreadyout, ahb_hresp or irq not at rest in fabric reset");
    if (held(CORE_ON_FABRIC, 4) && irq)
      bench_fail("irq set in core reset");
    if (fabric_reset_edges == 0 && fabric_cycle > 4 && idle_phase && (!ahb_hreadyout || ahb_hresp))
      bench_fail("idle cycle answered with a wait or an error");
    if (ahb_hreadyout) idle_phase = !(ahb_hsel && ahb_htrans[1]);
  end

  always @(negedge core_clk)
    if (held(CORE_ON_CORE, 3) && (xin_ready || xout_valid))
      bench_fail("xin_ready or xout_valid set in core reset");

  // exchange source: words wait in a queue until their release cycle
  typedef struct {
    word_t           word;
    longint unsigned ready_at;
  } xin_item_t;

  xin_item_t xin_queue [$];
  int unsigned xin_rate = 100;
  int unsigned xin_taken = 0;

  initial forever begin
    bit taken;
    @(negedge core_clk);
    taken = xin_valid && xin_ready;
    @(posedge core_clk);
    // the model takes the word at the edge, ahead of any reset that follows, and a word
    // at an edge in reset is lost
    if (!core_rst_n) taken = 1'b0;
    if (taken) begin
      void'(xin_queue.pop_front());
      xin_taken++;
      if (model != null) model.supply(xin_data);
    end
    #SKEW;
    if (taken || !xin_valid || xin_queue.size() == 0) begin
      if (xin_queue.size() > 0 && core_cycle >= xin_queue[0].ready_at && $urandom_range(99) < xin_rate) begin
        xin_valid = 1'b1;
        xin_data = xin_queue[0].word;
      end else begin
        xin_valid = 1'b0;
        xin_data = {$urandom, $urandom};
      end
    end
  end

  // exchange sink
  word_t           xout_words [$];
  longint unsigned xout_cycles [$];
  realtime         xout_times [$];
  int unsigned     xout_rate = 100;
  bit              xout_stalled = 1'b0;
  bit              xout_taken = 1'b0;
  word_t           xout_held = '0;

  initial forever begin
    @(negedge core_clk);
    if (core_rst_n && core_reset_edges == 0 && xout_stalled && (!xout_valid || xout_data !== xout_held))
      bench_fail("xout_valid or xout_data changed while xout_ready was low");
    xout_taken = xout_valid && xout_ready;
    xout_stalled = xout_valid && !xout_ready;
    xout_held = xout_data;
    @(posedge core_clk);
    if (xout_taken && core_rst_n) begin
      xout_words.push_back(xout_held);
      xout_cycles.push_back(core_cycle);
      xout_times.push_back($realtime);
    end
    #SKEW;
    xout_ready = $urandom_range(99) < xout_rate;
  end

  localparam int WORK_LEN = 12;
  localparam int TILE_LEN = 256;
  localparam int TILE_LOAD = 24;
  localparam int TILE_SEEDS = 256 - TILE_LOAD;
  localparam int TILE_ROUNDS = 5;

  localparam int HIGH_ADDRESSES = 32 - RF_DEPTH_DEFAULT;
  localparam int REGFILE_BLANK = RF_DEPTH_DEFAULT + LANES * HIGH_ADDRESSES;
  localparam int REGFILE_PROBES = (RF_DEPTH_DEFAULT + 2) / 3;
  localparam int REGFILE_LOAD = 2 * REGFILE_BLANK + SOUTH_LATENCY;
  localparam int REGFILE_INVERT = REGFILE_LOAD + RF_DEPTH_DEFAULT;
  localparam int REGFILE_PROBE = REGFILE_INVERT + RF_DEPTH_DEFAULT + REUSE_DISTANCE - 1;
  localparam int REGFILE_LEN = REGFILE_PROBE + 2 * LANES * REGFILE_PROBES + SOUTH_LATENCY;
  localparam int REGFILE_SEEDS = REGFILE_BLANK + LANES * REGFILE_PROBES;
  localparam int REGFILE_ROWS = 128;
  localparam int REGFILE_ROUNDS = 2;

  // program images, built as class methods so that each is compiled once
  class program_image;
    logic [127:0] image [TILES][ENTRIES];
    int unsigned  length = 2;

    function automatic logic [27:0] gate(opcode_t op, logic [5:0] a, logic [5:0] b, logic [5:0] c, int unsigned dst);
      slot_t s = make_slot(op, a, b, c, dst[4:0]);
      return s;
    endfunction

    function automatic logic [27:0] copy(logic [5:0] a, int unsigned dst);
      return gate(OP_BUF, a, BND, BND, dst);
    endfunction

    function automatic logic [27:0] invert(logic [5:0] a, int unsigned dst);
      return gate(OP_NOT, a, BND, BND, dst);
    endfunction

    function automatic logic [5:0] r(int unsigned entry);
      return src_reg(entry);
    endfunction

    function automatic logic [15:0] head(logic [1:0] bnd_src, logic [1:0] vs_op, int unsigned vs_addr = 0,
                                        int unsigned exp_lane = 0, bit exp_en = 1'b0, bit exp_fwd = 1'b0);
      header_t h;
      h.bnd_src = bnd_src;
      h.vs_op = vs_op;
      h.vs_addr = vs_addr[7:0];
      h.exp_lane = exp_lane[1:0];
      h.exp_en = exp_en;
      h.exp_fwd = exp_fwd;
      return h;
    endfunction

    function automatic void place(int unsigned row, int unsigned column, int unsigned pc, logic [15:0] h,
                                  logic [27:0] lane0 = '0, logic [27:0] lane1 = '0, logic [27:0] lane2 = '0,
                                  logic [27:0] lane3 = '0);
      image[tile_index(row, column)][pc] = {h, lane3, lane2, lane1, lane0};
    endfunction

    function automatic void clear(int unsigned bundles);
      foreach (image[t, e]) image[t][e] = '0;
      length = bundles;
    endfunction

    function automatic opcode_t random_logic_op();
      opcode_t ops [12] = '{OP_BUF, OP_NOT, OP_AND3, OP_NAND3, OP_OR3, OP_NOR3, OP_XOR2, OP_XNOR2, OP_XOR3,
                            OP_MAJ3, OP_MUX2, OP_PASS};
      return ops[$urandom_range(11)];
    endfunction

    // sustained workload: every lane, every cycle, every store used once a cycle
    // stores are written at pcs 0-2 and 6-8 and read at 3-5 and 9-11, so a write lands six
    // cycles later in a cycle with no read and every boundary distance is at least seven
    function automatic void build_workload();
      clear(WORK_LEN);
      for (int t = 0; t < TILES; t++) begin
        int unsigned row = t / 4;
        int unsigned column = t % 4;
        int written_at [16];
        foreach (written_at[n]) written_at[n] = WORK_LEN + 3;
        for (int pc = 0; pc < WORK_LEN; pc++) begin
          bit write_pc = pc inside {0, 1, 2, 6, 7, 8};
          bit pop_pc = pc inside {0, 1, 6, 7};
          bit fwd_pc = pc inside {0, 1, 2, 6};
          logic [1:0] bnd_src;
          int unsigned address = 2 + $urandom_range(13);
          int unsigned exp_lane = $urandom_range(3);
          logic [27:0] lanes [4];
          logic [5:0] pool [$];
          int dst_of [4];
          int candidates [$];

          if (write_pc) bnd_src = (column != 0 || pop_pc) ? BND_WEST : BND_NONE;
          else bnd_src = BND_VSTORE;
          if (pc == 3 || pc == 6) address = 0;
          if (pc == 4 || pc == 7) address = 1;

          if (bnd_src != BND_NONE) pool.push_back(BND);
          pool.push_back(r(0));
          for (int n = 1; n < 13; n++) if (written_at[n] + 3 <= pc) pool.push_back(r(n));

          // distinct destinations, so that only the tristate pair below shares one
          // registers written at pcs 10 and 11 are never read, which keeps reuse across the boundary at three
          candidates.delete();
          if (pc < 10) for (int n = 1; n < 13; n++) candidates.push_back(n);
          else for (int n = 13; n < 32; n++) if (n < 16 || n >= 20) candidates.push_back(n);
          candidates.shuffle();
          for (int k = 0; k < LANES; k++) begin
            dst_of[k] = candidates[k];
            lanes[k] = gate(random_logic_op(), pool[$urandom_range(pool.size() - 1)],
                            pool[$urandom_range(pool.size() - 1)], pool[$urandom_range(pool.size() - 1)], dst_of[k]);
          end

          // a tristate pair that resolves to known values
          if ($urandom_range(2) == 0) begin
            logic [5:0] enable = pool[$urandom_range(pool.size() - 1)];
            bit inverting = $urandom_range(1);
            lanes[2] = gate(inverting ? OP_NOTIF1 : OP_BUFIF1, pool[$urandom_range(pool.size() - 1)], enable, BND, dst_of[2]);
            lanes[3] = gate(inverting ? OP_NOTIF0 : OP_BUFIF0, pool[$urandom_range(pool.size() - 1)], enable, BND, dst_of[2]);
            dst_of[3] = dst_of[2];
          end

          // toggling state: each tile inverts its own store word every step
          if ((row == 0 && pc == 3) || (row == 1 && pc == 4)) begin
            lanes[0] = invert(BND, 0);
            dst_of[0] = 0;
          end
          if ((row == 0 && pc == 6) || (row == 1 && pc == 7)) begin
            lanes[0] = copy(r(0), dst_of[0]);
            exp_lane = 0;
          end

          for (int k = 0; k < LANES; k++) if (dst_of[k] > 0 && dst_of[k] < 16) written_at[dst_of[k]] = pc;
          image[t][pc] = {head(bnd_src, write_pc ? VS_WRITE : VS_READ, address, exp_lane,
                               fwd_pc ? 1'b1 : 1'($urandom_range(1)), fwd_pc),
                          lanes[3], lanes[2], lanes[1], lanes[0]};
        end
      end
    endfunction

    // preamble: known words into every forward register and every r0
    function automatic void build_preamble();
      clear(2);
      for (int row = 0; row < 2; row++)
        for (int column = 0; column < COLUMNS; column++)
          place(row, column, 0, head(column == 0 ? BND_WEST : BND_VSTORE, row == 0 ? VS_READ : VS_NONE, 2, 0,
                                     1'b1, 1'b1), copy(BND, 0));
    endfunction

    // admission: two pops and two pushes in each two-bundle step
    function automatic void build_admission();
      clear(2);
      place(0, 0, 0, head(BND_WEST, VS_WRITE, 8'h40), copy(BND, 1), invert(BND, 2));
      place(1, 0, 0, head(BND_WEST, VS_NONE), copy(BND, 1));
      place(1, 0, 1, head(BND_NONE, VS_WRITE, 8'h41), copy(r(1), 3));
      place(0, 3, 0, head(BND_VSTORE, VS_READ, 8'h50, 0, 1'b1, 1'b1), copy(BND, 1));
      place(1, 3, 0, head(BND_VSTORE, VS_NONE, 0, 0, 1'b1, 1'b1), invert(BND, 1));
    endfunction

    // sharing: pops, ownership, reads with no read, a collision and a double push
    function automatic void build_sharing();
      clear(16);
      place(0, 0, 0, head(BND_WEST, VS_NONE), copy(BND, 1));
      place(1, 0, 0, head(BND_WEST, VS_NONE), copy(BND, 1));
      place(1, 0, 2, head(BND_WEST, VS_NONE), copy(BND, 2));
      place(0, 0, 4, head(BND_NONE, VS_WRITE, 8'h10), copy(r(1), 3));
      place(1, 0, 5, head(BND_NONE, VS_WRITE, 8'h11), copy(r(1), 3));
      place(1, 0, 6, head(BND_NONE, VS_WRITE, 8'h13), copy(r(2), 4));
      place(1, 0, 7, head(BND_NONE, VS_WRITE, 8'h12), copy(r(2), 5));
      place(0, 0, 9, head(BND_NONE, VS_WRITE, 8'h14), invert(r(1), 6));

      place(0, 1, 1, head(BND_VSTORE, VS_READ, 8'h20), copy(BND, 1));
      place(1, 1, 1, head(BND_VSTORE, VS_NONE), copy(BND, 1));
      place(1, 1, 3, head(BND_VSTORE, VS_READ, 8'h23), copy(BND, 2));
      place(0, 1, 3, head(BND_VSTORE, VS_READ, 8'h24), copy(BND, 2));
      place(0, 1, 4, head(BND_NONE, VS_WRITE, 8'h21), copy(r(1), 3));
      place(1, 1, 5, head(BND_NONE, VS_WRITE, 8'h22), copy(r(1), 3));
      place(0, 1, 6, head(BND_NONE, VS_WRITE, 8'h25), copy(r(2), 4));
      place(1, 1, 7, head(BND_NONE, VS_WRITE, 8'h26), copy(r(2), 4));
      place(1, 1, 8, head(BND_NONE, VS_WRITE, 8'h27), invert(r(2), 5));

      place(1, 3, 5, head(BND_VSTORE, VS_READ, 8'h31), copy(BND, 1));
      place(0, 3, 5, head(BND_VSTORE, VS_NONE), invert(BND, 1));
      place(0, 3, 6, head(BND_VSTORE, VS_READ, 8'h33, 0, 1'b1, 1'b1), copy(BND, 2));
      place(1, 3, 6, head(BND_VSTORE, VS_NONE, 0, 0, 1'b1, 1'b1), invert(BND, 2));
      place(0, 3, 8, head(BND_NONE, VS_WRITE, 8'h30), copy(r(1), 3));
      place(0, 3, 14, head(BND_VSTORE, VS_READ, 8'h32, 0, 1'b1, 1'b1), copy(BND, 4));
      place(1, 3, 14, head(BND_VSTORE, VS_NONE, 0, 0, 1'b1, 1'b1), copy(BND, 4));
    endfunction

    // underflow: three pops with two words present
    function automatic void build_underflow();
      clear(6);
      place(0, 0, 0, head(BND_WEST, VS_WRITE, 8'h18), copy(BND, 1));
      place(1, 0, 0, head(BND_WEST, VS_NONE), copy(BND, 1));
      place(0, 0, 1, head(BND_WEST, VS_NONE), copy(BND, 2));
      place(1, 0, 3, head(BND_NONE, VS_WRITE, 8'h1A), copy(r(1), 3));
      place(0, 0, 4, head(BND_NONE, VS_WRITE, 8'h19), copy(r(2), 3));
    endfunction

    // twenty pushes in ten bundles
    function automatic void build_pushes();
      clear(10);
      for (int pc = 0; pc < 10; pc++) begin
        place(pc % 2, 3, pc, head(BND_VSTORE, VS_READ, 8'h38 + pc, 0, 1'b1, 1'b1), copy(BND, 1));
        place(1 - pc % 2, 3, pc, head(BND_VSTORE, VS_NONE, 0, 0, 1'b1, 1'b1), invert(BND, 1));
      end
      for (int pc = 0; pc < 10; pc++) begin
        logic [127:0] b = image[tile_index(1, 3)][pc];
        if (pc % 2 == 1) begin
          image[tile_index(1, 3)][pc] = image[tile_index(0, 3)][pc];
          image[tile_index(0, 3)][pc] = b;
        end
      end
    endfunction

    // a run's last bundle writes, an unwritten register and an unloaded forward register
    function automatic void build_landing();
      clear(2);
      place(0, 1, 0, head(BND_NONE, VS_WRITE, 8'h07), copy(r(9), 1));
      place(0, 3, 0, head(BND_NONE, VS_NONE), copy(r(9), 23));
      place(0, 2, 0, head(BND_WEST, VS_WRITE, 8'h07), copy(BND, 1));
      place(1, 0, 1, head(BND_WEST, VS_WRITE, 8'h06), invert(BND, 1));
    endfunction

    // tile program
    function automatic opcode_t random_tile_op();
      int unsigned pick = $urandom_range(99);
      if (pick < 15) return OP_PASS;
      if (pick < 40) return opcode_t'(OP_BUFIF0 + $urandom_range(3));
      return opcode_t'($urandom_range(OP_MUX2));
    endfunction

    function automatic logic [5:0] random_source(bit probe);
      int unsigned pick = $urandom_range(99);
      if (probe && pick < 4) return BND;
      if (probe && pick < 7) return r(RF_DEPTH_DEFAULT + $urandom_range(31 - RF_DEPTH_DEFAULT));
      return r($urandom_range(RF_DEPTH_DEFAULT - 1));
    endfunction

    // every entry, then the boundary word
    function automatic logic [5:0] scheduled_source(int unsigned step);
      return (step % (RF_DEPTH_DEFAULT + 1) == RF_DEPTH_DEFAULT) ? BND : r(step % (RF_DEPTH_DEFAULT + 1));
    endfunction

    // three-input gates while the schedule runs, so that every read port of the probe lane counts
    function automatic opcode_t probe_op();
      opcode_t ops [10] = '{OP_XOR3, OP_XOR3, OP_XOR3, OP_MUX2, OP_MUX2, OP_MAJ3, OP_AND3, OP_NAND3, OP_OR3, OP_NOR3};
      return ops[$urandom_range(9)];
    endfunction

    function automatic opcode_t narrow_op();
      opcode_t ops [12] = '{OP_PASS, OP_PASS, OP_PASS, OP_BUF, OP_NOT, OP_BUFIF0, OP_BUFIF1, OP_NOTIF0, OP_NOTIF1,
                            OP_XOR2, OP_XNOR2, OP_PASS};
      return ops[$urandom_range(11)];
    endfunction

    // lanes that only feed registers keep to gates that leave few unknowns
    function automatic opcode_t feeding_op();
      opcode_t ops [8] = '{OP_PASS, OP_PASS, OP_PASS, OP_PASS, OP_NOT, OP_NOT, OP_AND3, OP_OR3};
      return ops[$urandom_range(7)];
    endfunction

    function automatic logic [27:0] random_gate(int unsigned dst, bit probe);
      return gate(probe ? random_tile_op() : feeding_op(), random_source(probe), random_source(probe),
                  random_source(probe), dst);
    endfunction

    function automatic int unsigned random_dst(int unsigned register_percent);
      return ($urandom_range(99) < register_percent) ? $urandom_range(RF_DEPTH_DEFAULT - 1)
                                                     : RF_DEPTH_DEFAULT + $urandom_range(31 - RF_DEPTH_DEFAULT);
    endfunction

    function automatic void build_tiles();
      clear(TILE_LEN);
      for (int t = 0; t < TILES; t++) begin
        int unsigned row = t / 4;
        int unsigned column = t % 4;
        int unsigned load_order [TILE_LOAD];
        int unsigned probed = 0;
        foreach (load_order[i])
          load_order[i] = (row == 0) ? i % RF_DEPTH_DEFAULT : (TILE_LOAD - 1 - i) % RF_DEPTH_DEFAULT;
        for (int pc = 0; pc < TILE_LEN; pc++) begin
          bit owner = (pc % 2) == row;
          bit quiet = pc >= TILE_LEN - DRAIN_CYCLES + 1;
          logic [1:0] bnd_src;
          logic [1:0] vs_op;
          int unsigned vs_address;
          int unsigned probe = $urandom_range(3);
          int dst_of [4];
          logic [27:0] lanes [4];

          // loading: each register takes a store word of its own
          if (pc < TILE_LOAD) begin
            bnd_src = BND_VSTORE;
            vs_op = owner ? VS_READ : VS_NONE;
            vs_address = TILE_SEEDS + pc;
            lanes[0] = gate(OP_PASS, BND, BND, BND, load_order[pc]);
            for (int k = 1; k < LANES; k++)
              lanes[k] = (pc < 3) ? '0 : random_gate(RF_DEPTH_DEFAULT + $urandom_range(31 - RF_DEPTH_DEFAULT), 1'b1);
            probe = 0;
          end else begin
            // testing: the owner stores its probe lane, the other tile forwards it
            case ($urandom_range(9))
              0: bnd_src = BND_NONE;
              1: bnd_src = BND_VSTORE;
              2: bnd_src = BND_RESERVED;
              default: bnd_src = (column == 0) ? BND_NONE : BND_WEST;
            endcase
            if (column == 0 && (pc - row) inside {30, 50, 70, 90}) bnd_src = BND_WEST;
            vs_op = (owner && !quiet) ? VS_WRITE : VS_NONE;
            vs_address = pc - TILE_LOAD;
            if (owner && !quiet) probe = probed % LANES;
            foreach (dst_of[k]) dst_of[k] = random_dst(k == probe ? 0 : 30);
            // merged groups of two to four lanes around the probe, seldom while the entry schedule runs
            case ((owner && !quiet && probed / LANES <= RF_DEPTH_DEFAULT && $urandom_range(3) != 0) ? 0
                                                                                       : $urandom_range(9))
              4, 5, 9: foreach (dst_of[k]) dst_of[k] = dst_of[probe];
              6, 7: dst_of[(probe + 1 + $urandom_range(2)) % LANES] = dst_of[probe];
              8: begin
                dst_of[(probe + 1) % LANES] = dst_of[probe];
                dst_of[(probe + 3) % LANES] = dst_of[probe];
              end
              default: ;
            endcase
            foreach (lanes[k]) lanes[k] = random_gate(dst_of[k], k == probe);
            // stored probes step every read port of a lane through every entry
            if (owner && !quiet) begin
              int unsigned step = probed / LANES;
              probe = probed % LANES;
              if (step <= RF_DEPTH_DEFAULT)
                lanes[probe] = gate(probe_op(), scheduled_source(step + 3 * t), scheduled_source(step + 3 * t + 7),
                                    scheduled_source(step + 3 * t + 14), dst_of[probe]);
              else if (step <= RF_DEPTH_DEFAULT + 2) begin
                // the all-Z and all-X words passed unchanged
                bnd_src = (step == RF_DEPTH_DEFAULT + 1) ? BND_NONE : BND_RESERVED;
                lanes[probe] = gate(OP_PASS, BND, BND, BND, dst_of[probe]);
              end else
                lanes[probe] = gate(narrow_op(), scheduled_source(step + 3 * t), scheduled_source(step + 3 * t + 7),
                                    random_source(1'b1), dst_of[probe]);
              // a merge would hide the Z that PASS keeps
              if (lanes[probe][4:1] == OP_PASS)
                foreach (dst_of[k]) if (k != probe && dst_of[k] == dst_of[probe]) lanes[k] = '0;
              probed++;
            end
            // other drivers of the probe's net are mostly tristates, so that the merge shows values
            foreach (lanes[k])
              if (k != probe && dst_of[k] == dst_of[probe] && $urandom_range(3) != 0)
                lanes[k][4:1] = OP_BUFIF0 + $urandom_range(3);
            if ($urandom_range(7) == 0) lanes[(probe + 2) % LANES] = '0;
          end
          image[t][pc] = {head(bnd_src, vs_op, vs_address, probe, 1'b1, !owner),
                          lanes[3], lanes[2], lanes[1], lanes[0]};
        end
      end
    endfunction

    // register file program
    // store slots alternate with the other row's, and the store is only written while
    // no seed read is due, so that the program has no collision
    function automatic void store_slot(int unsigned t, int unsigned pc, int unsigned slot, int unsigned lane,
                                       logic [27:0] probe);
      int unsigned row = t / 4;
      logic [27:0] lanes [4] = '{default: '0};
      lanes[lane] = probe;
      image[t][pc] = {head(BND_NONE, VS_WRITE, REGFILE_ROWS * row + slot, lane, 1'b1),
                      lanes[3], lanes[2], lanes[1], lanes[0]};
    endfunction

    function automatic void build_regfile();
      clear(REGFILE_LEN);
      for (int t = 0; t < TILES; t++) begin
        int unsigned row = t / 4;

        // all-X reads: every entry before its load, and every address at or above RF_DEPTH from every lane
        for (int slot = 0; slot < REGFILE_BLANK; slot++) begin
          int unsigned dst = RF_DEPTH_DEFAULT + slot % HIGH_ADDRESSES;
          if (slot < RF_DEPTH_DEFAULT)
            store_slot(t, 2 * slot + row, slot, slot % LANES, gate(OP_PASS, r(slot), BND, BND, dst));
          else
            store_slot(t, 2 * slot + row, slot, (slot - RF_DEPTH_DEFAULT) / HIGH_ADDRESSES,
                       gate(OP_PASS, r(dst), BND, BND, dst));
        end

        // seeds: lane e % 4 loads entry e, and row 1 loads the inverse
        for (int entry = 0; entry < RF_DEPTH_DEFAULT; entry++) begin
          int unsigned pc = REGFILE_LOAD + entry;
          logic [27:0] lanes [4] = '{default: '0};
          lanes[entry % LANES] = (row == 0) ? copy(BND, entry) : invert(BND, entry);
          image[t][pc] = {head(BND_VSTORE, (pc % 2 == row) ? VS_READ : VS_NONE, REGFILE_SEEDS + entry),
                          lanes[3], lanes[2], lanes[1], lanes[0]};
        end

        // four inversion passes at once: in bundle i lane k inverts entry (i + 5k) % 20, so every
        // lane writes every entry once and each entry is written every fifth bundle
        for (int i = 0; i < RF_DEPTH_DEFAULT; i++) begin
          logic [27:0] lanes [4];
          foreach (lanes[k]) begin
            int unsigned entry = (i + k * RF_DEPTH_DEFAULT / LANES) % RF_DEPTH_DEFAULT;
            lanes[k] = invert(r(entry), entry);
          end
          image[t][REGFILE_INVERT + i] = {head(BND_NONE, VS_NONE), lanes[3], lanes[2], lanes[1], lanes[0]};
        end

        // the seeds are known, so a write held off inverts all 32 instances of one operand of a probe
        // each lane reads every entry, and ports A, B and C each take a third of them
        for (int i = 0; i < LANES * REGFILE_PROBES; i++) begin
          int unsigned lane = i / REGFILE_PROBES;
          int unsigned first = i % REGFILE_PROBES + lane * RF_DEPTH_DEFAULT / LANES;
          store_slot(t, REGFILE_PROBE + 2 * i + row, REGFILE_BLANK + i, lane,
                     gate(OP_XOR3, r(first % RF_DEPTH_DEFAULT), r((first + REGFILE_PROBES) % RF_DEPTH_DEFAULT),
                          r((first + 2 * REGFILE_PROBES) % RF_DEPTH_DEFAULT), RF_DEPTH_DEFAULT + i % HIGH_ADDRESSES));
        end
      end
    endfunction

  endclass

  program_image programs = new();

  // the tests, as class methods so that each helper is compiled once
  class cluster_tests;

    task automatic core_cycles(int unsigned count);
      repeat (count) @(posedge core_clk);
      #SKEW;
    endtask

    task automatic fabric_cycles(int unsigned count);
      repeat (count) @(posedge fabric_clk);
      #SKEW;
    endtask

    function automatic ahb_op_t make_op(bit write, logic [15:0] addr, logic [31:0] wdata = 32'h0,
                                        logic [2:0] size = 3'd2, logic [1:0] trans = HTRANS_NONSEQ);
      ahb_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.size = size;
      op.trans = trans;
      op.rdata = 32'h0;
      op.error = 1'b0;
      op.dropped = 1'b0;
      op.waits = 0;
      return op;
    endfunction

    task automatic ahb_run(ref ahb_op_t ops [$]);
      int unsigned ticket;
      if (ops.size() == 0) return;
      ahb_ops = ops;
      ticket = ahb_requested + 1;
      ahb_requested = ticket;
      wait (ahb_served == ticket);
      ops = ahb_ops;
    endtask

    task automatic ahb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, input logic [2:0] size = 3'd2);
      ahb_op_t ops [$];
      ops.push_back(make_op(write, addr, wdata, size));
      ahb_run(ops);
      rdata = ops[0].rdata;
      error = ops[0].error;
    endtask

    task automatic reg_write(logic [15:0] addr, logic [31:0] data, bit expect_error = 1'b0);
      logic [31:0] rdata;
      bit error;
      ahb_access(1'b1, addr, data, rdata, error);
      if (error != expect_error)
        bench_fail($sformatf("write of %h to %h gave %s", data, addr, error ? "an error" : "OKAY"));
    endtask

    task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
      bit error;
      ahb_access(1'b0, addr, 32'h0, data, error);
      if (error != expect_error)
        bench_fail($sformatf("read of %h gave %s", addr, error ? "an error" : "OKAY"));
    endtask

    task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string what, logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        bench_fail($sformatf("%s: %h reads %h, expected %h", what, addr, data & mask, expected & mask));
    endtask

    task automatic batch_flush();
      ahb_run(batch);
      foreach (batch[i])
        if (batch[i].error || batch[i].dropped)
          bench_fail($sformatf("window %s of %h refused", batch[i].write ? "write" : "read", batch[i].addr));
    endtask

    // sram windows
    function automatic logic [15:0] prog_addr(int unsigned t, int unsigned entry, int unsigned word);
      return 16'h8000 | 16'(t << 12) | 16'(entry << 4) | 16'(word << 2);
    endfunction

    function automatic logic [15:0] vs_addr(int unsigned column, int unsigned entry, int unsigned plane);
      return 16'h4000 | 16'(column << 11) | 16'(entry << 3) | 16'(plane << 2);
    endfunction

    function automatic void batch_bundle(int unsigned t, int unsigned entry, logic [127:0] b);
      for (int w = 0; w < 4; w++) batch.push_back(make_op(1'b1, prog_addr(t, entry, w), b[32 * w +: 32]));
      model.load(t, entry, b);
    endfunction

    function automatic void batch_store(int unsigned column, int unsigned entry, word_t w);
      batch.push_back(make_op(1'b1, vs_addr(column, entry, 0), w[31:0]));
      batch.push_back(make_op(1'b1, vs_addr(column, entry, 1), w[63:32]));
      model.store(column, entry, w);
    endfunction

    task automatic read_bundle(int unsigned t, int unsigned entry, output logic [127:0] b);
      batch.delete();
      for (int w = 0; w < 4; w++) batch.push_back(make_op(1'b0, prog_addr(t, entry, w)));
      batch_flush();
      for (int w = 0; w < 4; w++) b[32 * w +: 32] = batch[w].rdata;
      batch.delete();
    endtask

    task automatic read_store(int unsigned column, int unsigned entry, output word_t w);
      batch.delete();
      batch.push_back(make_op(1'b0, vs_addr(column, entry, 0)));
      batch.push_back(make_op(1'b0, vs_addr(column, entry, 1)));
      batch_flush();
      w = {batch[1].rdata, batch[0].rdata};
      batch.delete();
    endtask

    // compare a list of value store entries with the model
    task automatic check_stores(int unsigned columns [$], int unsigned entries [$], string what);
      batch.delete();
      foreach (columns[i]) begin
        batch.push_back(make_op(1'b0, vs_addr(columns[i], entries[i], 0)));
        batch.push_back(make_op(1'b0, vs_addr(columns[i], entries[i], 1)));
      end
      batch_flush();
      foreach (columns[i]) begin
        word_t seen = {batch[2 * i + 1].rdata, batch[2 * i].rdata};
        word_t expected = model.read_store(columns[i], entries[i]);
        if (model.vstore_known[columns[i]][entries[i]] && seen !== expected)
          bench_fail($sformatf("%s: value store %0d entry %h holds %h, expected %h", what, columns[i], entries[i],
                               seen, expected));
      end
      batch.delete();
    endtask

    task automatic check_image_stores(string what);
      int unsigned columns [$];
      int unsigned entries [$];
      bit listed [COLUMNS][ENTRIES];
      foreach (listed[c, e]) listed[c][e] = 1'b0;
      for (int t = 0; t < TILES; t++)
        for (int pc = 0; pc < image_len; pc++) begin
          header_t h = header_of(image[t][pc]);
          if (h.vs_op == VS_WRITE) listed[t % 4][h.vs_addr] = 1'b1;
        end
      foreach (listed[c, e])
        if (listed[c][e]) begin
          columns.push_back(c);
          entries.push_back(e);
        end
      check_stores(columns, entries, what);
    endtask

    function automatic word_t random_word();
      return {$urandom, $urandom};
    endfunction

    // three in eight instances unknown, three quarters of those Z
    function automatic word_t seed_word();
      logic [31:0] unknown = $urandom & ($urandom | $urandom);
      logic [31:0] value = ($urandom & ~unknown) | ($urandom & $urandom & unknown);
      return {unknown, value};
    endfunction

    // a signal word with every instance at 0 or 1
    function automatic word_t known_word();
      return {32'h0, $urandom};
    endfunction

    function automatic void offer(int unsigned count, longint unsigned ready_at = 0, bit any_state = 1'b0);
      repeat (count) begin
        xin_item_t item;
        item.word = any_state ? seed_word() : known_word();
        item.ready_at = ready_at;
        xin_queue.push_back(item);
      end
    endfunction

    // a core reset empties the model and the output record
    function automatic void forget_core_state();
      model.reset();
      xout_words.delete();
      xout_cycles.delete();
      xout_times.delete();
    endfunction

    // resets at the specification's minimum length
    task automatic reset_core(real length = RESET_NS);
      core_rst_n = 1'b0;
      forget_core_state();
      #(length);
      core_rst_n = 1'b1;
    endtask

    task automatic reset_fabric(real length = RESET_NS);
      fabric_rst_n = 1'b0;
      #(length);
      fabric_rst_n = 1'b1;
    endtask

    task automatic reset_both(real length = RESET_NS);
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      forget_core_state();
      #(length);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    endtask

    task automatic power_up();
      xin_queue.delete();
      reset_both(2.0 * RESET_NS);
      fabric_cycles(4);
    endtask

    task automatic take_image();
      image = programs.image;
      image_len = programs.length;
    endtask

    // load the image and the model, after checking the step boundary rules
    task automatic load_image(int unsigned in_count, int unsigned out_count);
      string why;
      batch.delete();
      for (int t = 0; t < TILES; t++)
        for (int pc = 0; pc < image_len; pc++) batch_bundle(t, pc, image[t][pc]);
      batch_flush();
      batch.delete();
      set_prog(image_len, in_count, out_count);
      if (model.rule_violations(image_len, why) != 0) bench_fail({"bench program breaks a step boundary rule: ", why});
    endtask

    task automatic set_prog(int unsigned length, int unsigned in_count, int unsigned out_count);
      reg_write(PROG, 32'(length) | 32'(in_count << 16) | 32'(out_count << 24));
      model.set_prog(length, in_count, out_count);
    endtask

    task automatic load_stores(int unsigned column, int unsigned first, int unsigned count, bit any_state = 1'b0,
                               bit seeds = 1'b0);
      batch.delete();
      for (int e = first; e < first + count; e++)
        batch_store(column, e, seeds ? seed_word() : any_state ? random_word() : known_word());
      batch_flush();
      batch.delete();
    endtask

    // the workload starts from known forward registers and r0, so that no unknown
    // from its first step circulates through the value stores
    task automatic warm_up();
      programs.build_preamble();
      take_image();
      load_image(2, 2);
      for (int c = 0; c < COLUMNS; c++) load_stores(c, 0, 16);
      offer(2);
      start(1);
      wait_stopped();
      check_run(1, "preamble");
      clear_status();
    endtask

    // runs
    task automatic start(int unsigned steps, bit expect_error = 1'b0);
      reg_write(STEPS, steps);
      reg_write(CTRL, CMD_START, expect_error);
      if (!expect_error) model.step_count = 0;
    endtask

    task automatic wait_stopped(real limit_ns = 50000.0);
      logic [31:0] status;
      realtime begin_ns = $realtime;
      do begin
        reg_read(STATUS, status);
        if ($realtime - begin_ns > limit_ns) begin
          bench_fail("run did not stop");
          return;
        end
      end while (status[RUNNING]);
    endtask

    // the model gives the words out, the stores and the status; the timing-free check
    // runs the same steps with a drained gap before each and must agree
    task automatic check_run(int unsigned steps, string what, bit check_stores = 1'b1);
      cluster_model other;
      string why;
      logic [31:0] status;
      logic [31:0] data;
      int unsigned waited = 0;

      other = model.clone();
      model.run(steps);
      other.run(steps, '1);
      if (!model.same_results(other, why)) bench_fail({what, ": bench program depends on step timing: ", why});
      check(model.unknown_reads == 0, {what, ": bench program reads a store entry never loaded"});

      while (xout_words.size() < model.xout_words.size() && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      core_cycles(40);
      if (xout_words.size() != model.xout_words.size())
        bench_fail($sformatf("%s: %0d words out, model %0d", what, xout_words.size(), model.xout_words.size()));
      foreach (model.xout_words[i])
        if (i < xout_words.size() && xout_words[i] !== model.xout_words[i]) begin
          bench_fail($sformatf("%s: output word %0d is %h, model %h", what, i, xout_words[i], model.xout_words[i]));
          break;
        end

      reg_read(STATUS, status);
      check(!status[RUNNING], {what, ": still running"});
      if (status[8:5] !== {model.collision, model.count_error, model.overflow, model.underflow})
        bench_fail($sformatf("%s: STATUS errors %b, model %b (collision, count, overflow, underflow)", what,
                             status[8:5], {model.collision, model.count_error, model.overflow, model.underflow}));
      expect_reg(STEP_COUNT, model.step_count, {what, ": STEP_COUNT"});
      expect_reg(STEP_FLAGS, model.step_flags, {what, ": STEP_FLAGS"});
      if (check_stores) check_image_stores(what);
    endtask

    task automatic clear_status();
      reg_write(STATUS, 32'h1FC);
      model.clear_status();
    endtask

    // first output word of each step, as a measure of issue timing
    function automatic void step_starts(int unsigned first_word, int unsigned words_per_step, int unsigned steps,
                                        ref longint unsigned starts [$]);
      starts.delete();
      for (int s = 0; s < steps; s++)
        if (first_word + s * words_per_step < xout_cycles.size())
          starts.push_back(xout_cycles[first_word + s * words_per_step]);
    endfunction

    // every gap in issue lasts at least seven cycles
    function automatic void check_spacing(ref longint unsigned starts [$], input int unsigned length, input string what,
                                          ref int unsigned back_to_back, ref int unsigned gapped);
      for (int s = 1; s < starts.size(); s++) begin
        longint unsigned spacing = starts[s] - starts[s - 1];
        if (spacing == length) back_to_back++;
        else if (spacing >= length + DRAIN_CYCLES) gapped++;
        else bench_fail($sformatf("%s: steps %0d and %0d start %0d cycles apart", what, s - 1, s, spacing));
      end
    endfunction

    // access run
    localparam int LONG_STEPS = 16'h0FFF;

    task automatic test_access();
      logic [31:0] data;
      bit error;
      logic [127:0] b;
      logic [127:0] seen;
      word_t w;
      ahb_op_t ops [$];
      logic [15:0] unmapped [8] = '{16'h0028, 16'h002C, 16'h003C, 16'h1000, 16'h3FFC, 16'h6000, 16'h7FF8, 16'h7FFC};
      logic [31:0] bad_prog [7] = '{32'h0000_0003, 32'h0000_0000, 32'h0000_0102, 32'h0000_01FE, 32'h0009_0002,
                                    32'h0900_0002, 32'h0F0F_0010};

      power_up();

      // reset values
      expect_reg(CTRL, 32'h0, "CTRL reset");
      expect_reg(PROG, 32'h2, "PROG reset");
      expect_reg(STEPS, 32'h0, "STEPS reset");
      expect_reg(STATUS, 32'h0, "STATUS reset");
      expect_reg(STEP_COUNT, 32'h0, "STEP_COUNT reset");
      expect_reg(STEP_FLAGS, 32'h0, "STEP_FLAGS reset");
      expect_reg(IRQ_EN, 32'h0, "IRQ_EN reset");
      expect_reg(MBIST_RESULT, 32'h0, "MBIST_RESULT reset");
      expect_reg(FIFO_LEVEL, 32'h0, "FIFO_LEVEL reset");
      expect_reg(ID, ID_VALUE, "ID");
      check(!irq && !xout_valid, "irq or xout_valid set after reset");
      check(xin_ready, "xin_ready low with an empty input FIFO");

      // register fields
      reg_write(PROG, 32'hF8F3_0010);
      expect_reg(PROG, 32'h0803_0010, "PROG fields");
      reg_write(PROG, 32'h0008_0100);
      expect_reg(PROG, 32'h0008_0100, "PROG at its limits");
      reg_write(STEPS, 32'hFFFF_1234);
      expect_reg(STEPS, 32'h1234, "STEPS field");
      reg_write(IRQ_EN, 32'hFFFF_FFFF);
      expect_reg(IRQ_EN, 32'h7, "IRQ_EN field");
      reg_write(IRQ_EN, 32'h0);
      reg_write(STATUS, 32'hFFFF_FFFF);
      expect_reg(STATUS, 32'h0, "STATUS after writing ones");
      reg_write(ID, 32'h0);
      reg_write(STEP_COUNT, 32'hFFFF);
      reg_write(FIFO_LEVEL, 32'hFFFF);
      expect_reg(ID, ID_VALUE, "ID after a write");
      expect_reg(STEP_COUNT, 32'h0, "STEP_COUNT after a write");
      reg_write(CTRL, 32'h0);
      reg_write(CTRL, CMD_STOP);
      expect_reg(STATUS, 32'h0, "STATUS after STOP while stopped");

      // refused PROG values leave PROG unchanged
      reg_write(PROG, 32'h0302_0004);
      foreach (bad_prog[i]) reg_write(PROG, bad_prog[i], 1'b1);
      expect_reg(PROG, 32'h0302_0004, "PROG after refused writes");

      // sizes, alignment and holes
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          ahb_access(1'b1, IRQ_EN, 32'h7, data, error, 3'(size));
          check(error, $sformatf("write of size %0d not refused", size));
          ahb_access(1'b0, ID, 32'h0, data, error, 3'(size));
          check(error, $sformatf("read of size %0d not refused", size));
        end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_access(1'b1, IRQ_EN + 16'(offset), 32'h7, data, error);
        check(error, $sformatf("unaligned write at offset %0d not refused", offset));
        ahb_access(1'b0, vs_addr(0, 0, 0) + 16'(offset), 32'h0, data, error);
        check(error, $sformatf("unaligned read at offset %0d not refused", offset));
      end
      expect_reg(IRQ_EN, 32'h0, "IRQ_EN after refused writes");
      foreach (unmapped[i]) begin
        ahb_access(1'b0, unmapped[i], 32'h0, data, error);
        check(error, $sformatf("read of unmapped %h not refused", unmapped[i]));
        ahb_access(1'b1, unmapped[i], 32'h1, data, error);
        check(error, $sformatf("write of unmapped %h not refused", unmapped[i]));
      end

      // idle and busy transfers between real ones
      ops.push_back(make_op(1'b0, ID));
      ops.push_back(make_op(1'b0, ID, 32'h0, 3'd2, HTRANS_IDLE));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h5));
      ops.push_back(make_op(1'b0, IRQ_EN, 32'h0, 3'd2, HTRANS_BUSY));
      ops.push_back(make_op(1'b0, IRQ_EN));
      ops.push_back(make_op(1'b1, STEPS, 32'h0042));
      ops.push_back(make_op(1'b0, STEPS));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h0));
      ahb_run(ops);
      foreach (ops[i]) check(!ops[i].error, $sformatf("pipelined transfer %0d refused", i));
      check(ops[0].rdata == ID_VALUE, "pipelined ID read");
      check(ops[1].waits == 0 && ops[3].waits == 0, "IDLE or BUSY transfer got wait states");
      check(ops[4].rdata == 32'h5, "pipelined read after write of IRQ_EN");
      check(ops[6].rdata == 32'h42, "pipelined read after write of STEPS");

      // transfers whose address phase falls in the second cycle of an error response
      ops.delete();
      ops.push_back(make_op(1'b0, 16'h0028));
      ops.push_back(make_op(1'b0, ID));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h3, 3'd1));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h6));
      ops.push_back(make_op(1'b0, IRQ_EN, 32'h0, 3'd0));
      ops.push_back(make_op(1'b0, IRQ_EN));
      ops.push_back(make_op(1'b1, 16'h1000, 32'h1));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h0));
      ops.push_back(make_op(1'b0, IRQ_EN));
      ahb_run(ops);
      foreach (ops[i])
        check(ops[i].error == (i inside {0, 2, 4, 6}),
              $sformatf("transfer %0d after an error: error %b", i, ops[i].error));
      check(ops[1].rdata == ID_VALUE, "ID read right after an error");
      check(ops[5].rdata == 32'h6, "IRQ_EN read after an error");
      check(ops[8].rdata == 32'h0, "IRQ_EN written right after an error");

      // all eight programs, a few entries each
      batch.delete();
      for (int t = 0; t < TILES; t++)
        foreach (image[0][e])
          if (e inside {0, 1, 8'h5A, 8'hFF}) batch_bundle(t, e, {random_word(), random_word()});
      batch_flush();
      for (int t = 0; t < TILES; t++)
        foreach (image[0][e])
          if (e inside {0, 1, 8'h5A, 8'hFF}) begin
            read_bundle(t, e, seen);
            check(seen === model.bundles[t][e], $sformatf("program %0d entry %h reads %h, wrote %h", t, e, seen,
                                                          model.bundles[t][e]));
          end

      // a word write changes that word only
      b = model.bundles[5][8'h5A];
      reg_write(prog_addr(5, 8'h5A, 2), 32'hA5C3_0F96);
      b[95:64] = 32'hA5C3_0F96;
      read_bundle(5, 8'h5A, seen);
      check(seen === b, $sformatf("word write merged into %h, expected %h", seen, b));
      model.load(5, 8'h5A, b);

      // value stores, both planes
      for (int c = 0; c < COLUMNS; c++) load_stores(c, 0, 4);
      for (int c = 0; c < COLUMNS; c++) load_stores(c, 8'hFC, 4, 1'b1);
      for (int c = 0; c < COLUMNS; c++)
        for (int e = 0; e < ENTRIES; e++)
          if (e < 4 || e >= 8'hFC) begin
            read_store(c, e, w);
            check(w === model.vstore[c][e], $sformatf("value store %0d entry %h reads %h, wrote %h", c, e, w,
                                                      model.vstore[c][e]));
          end

      // the last bundle's writes have landed when RUNNING falls; unwritten register and forward register read all-X
      programs.build_landing();
      take_image();
      load_image(1, 0);
      offer(1);
      reg_write(IRQ_EN, 32'h1);
      start(1);
      wait_stopped();
      check_run(1, "landing");
      fabric_cycles(8);
      check(irq, "irq not set by DONE");
      expect_reg(STATUS, 32'h4, "STATUS after a run");
      reg_write(STATUS, 32'h4);
      fabric_cycles(4);
      check(!irq, "irq not cleared with DONE");
      reg_write(IRQ_EN, 32'h0);

      // refused accesses while running
      programs.clear(2);
      take_image();
      load_image(0, 0);
      start(0);
      expect_reg(STATUS, 32'h1, "STATUS while running");
      ahb_access(1'b0, vs_addr(1, 2, 0), 32'h0, data, error);
      check(error, "value store read while running not refused");
      ahb_access(1'b1, vs_addr(1, 2, 1), 32'h1234_5678, data, error);
      check(error, "value store write while running not refused");
      ahb_access(1'b1, prog_addr(3, 8'hFF, 1), 32'h1234_5678, data, error);
      check(error, "program write while running not refused");
      ahb_access(1'b0, prog_addr(3, 8'hFF, 1), 32'h0, data, error);
      check(error, "program read while running not refused");
      reg_write(PROG, 32'h0000_0004, 1'b1);
      reg_write(STEPS, 32'h0000_0004, 1'b1);
      reg_write(CTRL, CMD_START, 1'b1);
      reg_write(CTRL, CMD_MBIST, 1'b1);
      reg_write(CTRL, CMD_START | CMD_MBIST, 1'b1);
      reg_write(IRQ_EN, 32'h2);
      expect_reg(IRQ_EN, 32'h2, "IRQ_EN written while running");
      reg_write(IRQ_EN, 32'h0);
      expect_reg(PROG, 32'h0000_0002, "PROG after a refused write");
      expect_reg(STATUS, 32'h1, "STATUS while running, after refused commands");
      reg_write(CTRL, CMD_STOP);
      wait_stopped();
      model.step_count = 0;
      reg_read(STEP_COUNT, data);
      model.run(data);
      expect_reg(STATUS, 32'h4, "STATUS after STOP");
      read_bundle(3, 8'hFF, seen);
      check(seen === model.bundles[3][8'hFF], "program entry changed by a refused write");
      read_store(1, 2, w);
      check(w === model.vstore[1][2], "value store changed by a refused write");

      // run start during MBIST, and START with MBIST_START
      reg_write(CTRL, CMD_START | CMD_MBIST, 1'b1);
      expect_reg(STATUS, 32'h4, "STATUS after START with MBIST_START");
      reg_write(CTRL, CMD_MBIST);
      expect_reg(STATUS, 32'h6, "STATUS in MBIST", 32'h1F);
      reg_write(CTRL, CMD_START, 1'b1);
      reg_write(CTRL, CMD_MBIST, 1'b1);
      ahb_access(1'b0, vs_addr(0, 0, 0), 32'h0, data, error);
      check(error, "value store read during MBIST not refused");
      expect_reg(ID, ID_VALUE, "ID during MBIST");
      do reg_read(STATUS, data); while (data[MBIST_BUSY]);
      expect_reg(STATUS, 32'h0C, "STATUS after MBIST");

      // a long run of empty bundles carries STEP_COUNT into its upper bits
      reg_write(STATUS, 32'h0C);
      reg_write(PROG, 32'h2);
      start(LONG_STEPS);
      wait_stopped();
      expect_reg(STEP_COUNT, LONG_STEPS, "STEP_COUNT after a long run");
      expect_reg(STATUS, 32'h4, "STATUS after a long run");
    endtask

    // workload run
    localparam int WORK_STEPS = 64;

    task automatic test_workload();
      longint unsigned starts [$];
      int unsigned back_to_back = 0;
      int unsigned gapped = 0;
      longint unsigned cycles;
      longint unsigned evals_per_step = 0;
      int unsigned first_word;

      power_up();
      warm_up();
      programs.build_workload();
      take_image();
      load_image(8, 8);

      offer(WORK_STEPS * 8);
      core_cycles(20);
      xout_rate = 100;
      first_word = xout_words.size();
      start(WORK_STEPS);
      wait_stopped();
      check_run(WORK_STEPS, "workload");

      begin
        int unsigned unknown_words = 0;
        for (int i = first_word; i < xout_words.size(); i++) unknown_words += has_unknown(xout_words[i]);
        note($sformatf("%0d of %0d output words carry an unknown instance", unknown_words, xout_words.size() - first_word));
      end
      step_starts(first_word, 8, WORK_STEPS, starts);
      check_spacing(starts, WORK_LEN, "workload", back_to_back, gapped);
      check(gapped == 0, $sformatf("workload: %0d gaps between steps", gapped));
      for (int pc = 0; pc < WORK_LEN; pc++)
        for (int k = 0; k < LANES; k++) evals_per_step += image[0][pc][28 * k];
      evals_per_step *= INSTANCES;
      if (starts.size() == WORK_STEPS) begin
        cycles = starts[WORK_STEPS - 1] - starts[0];
        $display("FIGURE tile_evals_per_cycle %0d", (evals_per_step * (WORK_STEPS - 1)) / cycles);
        $display("FIGURE cycles %0d", cycles + WORK_LEN);
        check(evals_per_step * (WORK_STEPS - 1) == 128 * cycles, "workload below 128 evaluations per tile and cycle");
        // the window of steady issue, from the output words of the first and last steps
        $display("FIGURE workload_from_ns %0d", $rtoi(xout_times[first_word] - 9.0 * core_ns));
        $display("FIGURE workload_to_ns %0d", $rtoi(xout_times[first_word + 8 * (WORK_STEPS - 1)] + 3.0 * core_ns));
      end else begin
        bench_fail("workload: output words missing, no throughput figure");
      end
    endtask

    // tile program, run as the last part of the sharing run
    // each round loads new four-state seeds into the stores, so the same program sees new data
    task automatic test_tiles();
      power_up();
      programs.build_tiles();
      take_image();
      load_image(8, 8);
      for (int round = 0; round < TILE_ROUNDS; round++) begin
        for (int c = 0; c < COLUMNS; c++) load_stores(c, TILE_SEEDS, TILE_LOAD, 1'b0, 1'b1);
        offer(8, 0, 1'b1);
        core_cycles(20);
        start(1);
        wait_stopped();
        check_run(1, $sformatf("tiles, round %0d", round));
        check(model.count_error, "tiles: the model saw no count error");
        // share of unknowns in the stored words
        begin
          int unsigned unknown = 0;
          int unsigned floating = 0;
          int unsigned words = 0;
          for (int c = 0; c < COLUMNS; c++)
            for (int e = 0; e < TILE_LEN - DRAIN_CYCLES + 1 - TILE_LOAD; e++) begin
              unknown += $countones(model.vstore[c][e][63:32] & model.vstore[c][e][31:0]);
              floating += $countones(model.vstore[c][e][63:32] & ~model.vstore[c][e][31:0]);
              words++;
            end
          note($sformatf("round %0d: %0d%% of stored instances X and %0d%% Z", round, unknown * 100 / (32 * words),
                         floating * 100 / (32 * words)));
        end
        clear_status();
      end
    endtask

    // stream run
    task automatic test_stream();
      int unsigned taken;
      int unsigned first_word;

      power_up();
      warm_up();
      programs.build_workload();
      take_image();
      load_image(8, 8);

      // the input FIFO takes sixteen words and no more
      xin_rate = 100;
      taken = xin_taken;
      offer(24);
      core_cycles(60);
      check(xin_taken == taken + 16, $sformatf("input FIFO took %0d words", xin_taken - taken));
      expect_reg(FIFO_LEVEL, 32'h10, "FIFO_LEVEL with a full input FIFO");
      check(!xin_ready, "xin_ready high with a full input FIFO");

      // random valid and ready
      xin_rate = 40;
      xout_rate = 50;
      offer(24 * 8 - 24);
      start(24);
      wait_stopped();
      check_run(24, "random valid and ready");

      // ready held high: bursts leave at one word per cycle
      xin_rate = 70;
      xout_rate = 100;
      offer(16 * 8);
      first_word = xout_words.size();
      start(16);
      wait_stopped();
      check_run(16, "ready high");
      for (int s = 0; s < 16; s++)
        for (int i = first_word + 8 * s + 1; i < first_word + 8 * s + 6; i++)
          if (xout_cycles[i] != xout_cycles[i - 1] + 1) begin
            bench_fail($sformatf("output word %0d left %0d cycles after the one before", i,
                                 xout_cycles[i] - xout_cycles[i - 1]));
            break;
          end
      expect_reg(FIFO_LEVEL, 32'h0, "FIFO_LEVEL after the stream");
    endtask

    // gaps run
    // two-step runs: the last input word of the second step arrives later each time, so the
    // sweep crosses the cycle in which the step can no longer follow back to back
    task automatic late_word_sweep(int unsigned in_count, int unsigned out_count, string what,
                                   ref int unsigned back_to_back, ref int unsigned gapped);
      longint unsigned starts [$];
      for (int delay = 0; delay <= image_len + 16; delay++) begin
        int unsigned first_word = xout_words.size();
        longint unsigned now;
        offer(2 * in_count - 1);
        core_cycles(30);
        reg_write(STEPS, 2);
        now = core_cycle;
        offer(1, now + delay);
        reg_write(CTRL, CMD_START);
        model.step_count = 0;
        wait_stopped();
        check_run(2, $sformatf("%s, last word %0d cycles after START", what, delay), 1'b0);
        step_starts(first_word, out_count, 2, starts);
        if (starts.size() == 2) check_spacing(starts, image_len, what, back_to_back, gapped);
      end
      check_image_stores(what);
    endtask

    task automatic stop_restart(int unsigned in_count, string what);
      logic [31:0] data;
      for (int round = 0; round < 6; round++) begin
        offer(in_count * 40);
        start(0);
        core_cycles(40 + 7 * round);
        reg_write(CTRL, CMD_STOP);
        wait_stopped();
        reg_read(STEP_COUNT, data);
        check(data > 0, {what, ": no step before STOP"});
        check_run(data, $sformatf("%s, stop %0d", what, round), 1'b0);
        xin_queue.delete();
        core_cycles(30);
        if (model.xin_level() >= in_count) begin
          start(model.xin_level() / in_count);
          wait_stopped();
          reg_read(STEP_COUNT, data);
          check_run(data, $sformatf("%s, restart %0d", what, round), 1'b0);
        end
      end
    endtask

    // a core reset empties the input FIFO between programs; the model follows it
    task automatic empty_input();
      xin_queue.delete();
      core_cycles(4);
      reset_core();
      core_cycles(8);
    endtask

    task automatic test_gaps();
      int unsigned back_to_back = 0;
      int unsigned gapped = 0;
      logic [31:0] data;

      power_up();

      // workload program
      warm_up();
      programs.build_workload();
      take_image();
      load_image(8, 8);
      late_word_sweep(8, 8, "workload gaps", back_to_back, gapped);
      stop_restart(8, "workload stop");

      // a run waiting for words in a gap ends at once on STOP
      empty_input();
      set_prog(WORK_LEN, 8, 8);
      offer(16);
      start(0);
      core_cycles(80);
      expect_reg(STEP_COUNT, 32'h2, "steps before the run starves");
      reg_write(CTRL, CMD_STOP);
      expect_reg(STATUS, 32'h0, "STATUS right after STOP in a gap", 32'h1);
      check_run(2, "stop in a gap", 1'b0);
      check(back_to_back > 0 && gapped > 0,
            $sformatf("workload sweep saw %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));
      note($sformatf("workload sweep: %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));

      // admission program
      back_to_back = 0;
      gapped = 0;
      empty_input();
      programs.build_admission();
      take_image();
      load_image(2, 2);
      load_stores(3, 8'h50, 1);
      late_word_sweep(2, 2, "admission gaps", back_to_back, gapped);
      stop_restart(2, "admission stop");
      check(back_to_back > 0 && gapped > 0,
            $sformatf("admission sweep saw %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));
      note($sformatf("admission sweep: %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));

      // sharing program
      back_to_back = 0;
      gapped = 0;
      empty_input();
      programs.build_sharing();
      take_image();
      load_image(3, 4);
      load_stores(0, 8'h10, 5);
      load_stores(1, 8'h20, 8);
      load_stores(3, 8'h30, 4);
      late_word_sweep(3, 4, "sharing gaps", back_to_back, gapped);
      check(back_to_back > 0 && gapped > 0,
            $sformatf("sharing sweep saw %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));
      note($sformatf("sharing sweep: %0d back-to-back and %0d gapped boundaries", back_to_back, gapped));
    endtask

    // admission run
    task automatic test_admission();
      longint unsigned starts [$];
      int unsigned back_to_back = 0;
      int unsigned gapped = 0;
      logic [31:0] data;
      int unsigned first_word;

      power_up();
      programs.build_admission();
      take_image();
      load_image(2, 2);
      load_stores(3, 8'h50, 1);

      // words far ahead: steps follow back to back
      offer(16);
      core_cycles(40);
      first_word = xout_words.size();
      start(8);
      wait_stopped();
      check_run(8, "admission, FIFO full");
      step_starts(first_word, 2, 8, starts);
      check_spacing(starts, 2, "admission, FIFO full", back_to_back, gapped);
      check(gapped == 0, "admission: gaps with the words already present");

      // words just in time: a few present at START, then one a cycle
      for (int present = 0; present < 5; present++)
        for (int delay = 0; delay < 8; delay += 2) begin
          offer(present);
          core_cycles(30);
          first_word = xout_words.size();
          start(12);
          offer(24 - present, core_cycle + delay);
          wait_stopped();
          check_run(12, $sformatf("admission, %0d present, stream after %0d cycles", present, delay), 1'b0);
          step_starts(first_word, 2, 12, starts);
          check_spacing(starts, 2, "admission, just in time", back_to_back, gapped);
        end
      check(!model.underflow, "admission model underflows");
      note($sformatf("words just in time: %0d back-to-back and %0d gapped step boundaries", back_to_back, gapped));

      // output reservations hold the run while the sink is stopped
      xout_rate = 0;
      core_cycles(4);
      offer(24);
      start(12);
      core_cycles(120);
      expect_reg(STEP_COUNT, 32'd8, "steps with the sink stopped");
      expect_reg(STATUS, 32'h1, "STATUS with the sink stopped", 32'h1E1);
      xout_rate = 100;
      wait_stopped();
      check_run(12, "admission, sink stopped");
    endtask

    // sharing run
    task automatic test_sharing();
      logic [31:0] data;
      int unsigned first_word;
      int unsigned held;

      power_up();

      // ownership, reads with no read, a collision, two pops and two pushes in one cycle
      programs.build_sharing();
      take_image();
      load_image(3, 4);
      load_stores(0, 8'h10, 5);
      load_stores(1, 8'h20, 8);
      load_stores(3, 8'h30, 4);
      offer(6);
      core_cycles(20);
      start(2);
      wait_stopped();
      check_run(2, "sharing");
      check(model.collisions == 2, "sharing: the model saw no collision");
      clear_status();

      // underflow
      programs.build_underflow();
      take_image();
      load_image(1, 0);
      offer(2);
      core_cycles(20);
      start(1);
      wait_stopped();
      check_run(1, "underflow", 1'b0);
      check(model.underflow && model.count_error, "underflow: the model saw no underflow");
      clear_status();

      // pushes beyond OUT_COUNT: a count error, then an overflow with the sink stopped
      programs.build_pushes();
      take_image();
      load_image(0, 8);
      load_stores(3, 8'h38, 10);
      first_word = xout_words.size();
      start(1);
      wait_stopped();
      check_run(1, "count error", 1'b0);
      check(model.count_error && !model.overflow, "count error: the model disagrees");
      for (int i = 1; i < 20; i++)
        if (xout_cycles[first_word + i] != xout_cycles[first_word + i - 1] + 1) begin
          bench_fail($sformatf("burst word %0d left %0d cycles after the one before", i,
                               xout_cycles[first_word + i] - xout_cycles[first_word + i - 1]));
          break;
        end
      clear_status();

      xout_rate = 0;
      core_cycles(4);
      first_word = xout_words.size();
      start(1);
      wait_stopped();
      reg_read(FIFO_LEVEL, data);
      xout_rate = 100;
      core_cycles(60);
      held = xout_words.size() - first_word;
      note($sformatf("output FIFO_LEVEL %0d with the sink stopped, %0d words held in all", data[12:8], held));
      check(held == 16 || held == 17, $sformatf("overflow: %0d words held", held));
      model.xout_capacity = first_word + held;
      check_run(1, "overflow", 1'b0);
      check(model.overflow && model.xout_dropped == 20 - held, "overflow: the model disagrees");
      model.xout_capacity = 0;
      clear_status();

      test_tiles();
    endtask

    // register file run
    task automatic test_regfile();
      power_up();
      programs.build_regfile();
      take_image();
      load_image(0, 0);
      for (int round = 0; round < REGFILE_ROUNDS; round++) begin
        for (int c = 0; c < COLUMNS; c++) load_stores(c, REGFILE_SEEDS, RF_DEPTH_DEFAULT);
        start(1);
        wait_stopped();
        check_run(1, $sformatf("regfile, round %0d", round));
        for (int t = 0; t < TILES; t++)
          for (int i = 0; i < LANES * REGFILE_PROBES; i++)
            if (has_unknown(model.vstore[t % 4][REGFILE_ROWS * (t / 4) + REGFILE_BLANK + i])) begin
              bench_fail($sformatf("regfile: probe %0d of tile %0d carries an unknown", i, t));
              break;
            end
      end
    endtask

    // mbist run
    localparam int TAG_ENTRY = 8'hA7;

    function automatic logic [31:0] tag_of(int unsigned sram);
      return 32'h7A60_0000 | 32'(sram);
    endfunction

    task automatic write_tags();
      batch.delete();
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < 4; w++) batch.push_back(make_op(1'b1, prog_addr(t, TAG_ENTRY, w), w == 0 ? tag_of(t) : 32'h0));
      for (int c = 0; c < COLUMNS; c++) begin
        batch.push_back(make_op(1'b1, vs_addr(c, TAG_ENTRY, 0), tag_of(8 + c)));
        batch.push_back(make_op(1'b1, vs_addr(c, TAG_ENTRY, 1), tag_of(12 + c)));
      end
      batch_flush();
      batch.delete();
    endtask

    task automatic run_mbist(logic [15:0] expected, string what);
      logic [31:0] data;
      realtime begin_ns = $realtime;
      reg_write(CTRL, CMD_MBIST);
      reg_read(STATUS, data);
      check(data[MBIST_BUSY], {what, ": MBIST_BUSY not set"});
      reg_write(CTRL, CMD_START, 1'b1);
      reg_write(STEPS, 32'h3);
      expect_reg(STEPS, 32'h3, {what, ": STEPS written during MBIST"});
      do begin
        reg_read(STATUS, data);
        if ($realtime - begin_ns > 40000.0) begin
          bench_fail({what, ": MBIST never ends"});
          return;
        end
      end while (data[MBIST_BUSY]);
      check(data[MBIST_DONE], {what, ": MBIST_DONE not set"});
      check(data[MBIST_FAIL] == (expected != 0), {what, ": MBIST_FAIL wrong"});
      check(!data[RUNNING], {what, ": a run started during MBIST"});
      expect_reg(MBIST_RESULT, expected, {what, ": MBIST_RESULT"});
    endtask

    task automatic test_mbist();
      logic [31:0] data;
      logic [127:0] b;
      word_t w;

      power_up();
      reg_write(IRQ_EN, 32'h2);

      // all sixteen pass and are left at zero
      write_tags();
      run_mbist(16'h0, "clean MBIST");
      fabric_cycles(8);
      check(irq, "irq not set by MBIST_DONE");
      reg_write(STATUS, 32'h8);
      fabric_cycles(4);
      check(!irq, "irq not cleared with MBIST_DONE");
      for (int t = 0; t < TILES; t++)
        foreach (image[0][e])
          if (e inside {0, TAG_ENTRY, 8'hFF}) begin
            read_bundle(t, e, b);
            check(b === '0, $sformatf("program %0d entry %h not cleared by MBIST", t, e));
          end
      for (int c = 0; c < COLUMNS; c++)
        foreach (image[0][e])
          if (e inside {0, TAG_ENTRY, 8'hFF}) begin
            read_store(c, e, w);
            check(w === '0, $sformatf("value store %0d entry %h not cleared by MBIST", c, e));
          end

      // stuck bits in a program SRAM and an unknown plane SRAM
      write_tags();
      lea_tb_pkg::arm_fault(tag_of(5), TAG_ENTRY, 8'h3C, 77, 1'b1);
      core_cycles(4);
      run_mbist(16'h0020, "stuck-at-1 in program SRAM 5");
      reg_write(STATUS, 32'h8);
      write_tags();
      lea_tb_pkg::arm_fault(tag_of(14), TAG_ENTRY, 8'hC1, 19, 1'b0);
      core_cycles(4);
      run_mbist(16'h4000, "stuck-at-0 in unknown plane SRAM of column 2");
      lea_tb_pkg::clear_fault();
      core_cycles(4);
      reg_write(STATUS, 32'h8);

      // MBIST_START while running
      programs.clear(2);
      take_image();
      load_image(0, 0);
      start(0);
      reg_write(CTRL, CMD_MBIST, 1'b1);
      reg_write(CTRL, CMD_STOP);
      wait_stopped();
      expect_reg(STATUS, 32'h14, "STATUS after a refused MBIST_START", 32'h1F);
      expect_reg(MBIST_RESULT, 32'h4000, "MBIST_RESULT kept after a refused MBIST_START");
    endtask

    // reset runs
    // traffic: the workload runs with both streams moving and the bus polling STATUS
    task automatic begin_traffic();
      programs.build_workload();
      take_image();
      load_image(8, 8);
      for (int c = 0; c < COLUMNS; c++) load_stores(c, 0, 16);
      load_stores(2, 8'hE0, 4);
      xin_rate = 60;
      xout_rate = 60;
      offer(400 * 8);
      start(0);
    endtask

    task automatic check_reset_values(string what);
      expect_reg(STATUS, 32'h0, {what, ": STATUS"});
      expect_reg(PROG, 32'h2, {what, ": PROG"});
      expect_reg(STEPS, 32'h0, {what, ": STEPS"});
      expect_reg(STEP_COUNT, 32'h0, {what, ": STEP_COUNT"});
      expect_reg(STEP_FLAGS, 32'h0, {what, ": STEP_FLAGS"});
      expect_reg(FIFO_LEVEL, 32'h0, {what, ": FIFO_LEVEL"});
      expect_reg(IRQ_EN, 32'h0, {what, ": IRQ_EN"});
    endtask

    // srams keep their contents: the programs, and store entries that the workload never writes
    task automatic check_kept(string what);
      logic [127:0] b;
      int unsigned columns [$] = '{2, 2, 2, 2};
      int unsigned entries [$] = '{8'hE0, 8'hE1, 8'hE2, 8'hE3};
      for (int t = 0; t < TILES; t += 3) begin
        read_bundle(t, t, b);
        check(b === model.bundles[t][t], $sformatf("%s: program %0d entry %0d lost", what, t, t));
      end
      check_stores(columns, entries, what);
    endtask

    // after a reset the stores hold whatever the abandoned run wrote: read them into the model
    task automatic adopt_stores();
      word_t w;
      for (int c = 0; c < COLUMNS; c++)
        for (int e = 0; e < 16; e++) begin
          read_store(c, e, w);
          model.store(c, e, w);
        end
    endtask

    task automatic fresh_run(int unsigned steps, string what);
      xin_queue.delete();
      core_cycles(10);
      xin_rate = 100;
      xout_rate = 100;
      adopt_stores();
      set_prog(WORK_LEN, 8, 8);
      offer(steps * 8);
      start(steps);
      wait_stopped();
      check_run(steps, what);
    endtask

    // a transfer in flight while the core resets, with the reset at each core cycle of it
    task automatic core_reset_sweep(bit program_window);
      logic [31:0] data;
      bit error;
      int unsigned duration;
      int unsigned okay = 0;
      int unsigned refused = 0;
      int unsigned landed_refused = 0;
      realtime begin_ns;
      logic [15:0] addr = program_window ? prog_addr(6, 8'h33, 1) : vs_addr(1, 8'h33, 0);
      logic [15:0] other = program_window ? prog_addr(6, 8'h33, 2) : vs_addr(1, 8'h33, 1);
      logic [31:0] other_value;

      reg_write(addr, 32'h0);
      reg_write(other, 32'h5AA5_F00F);
      begin_ns = $realtime;
      reg_write(addr, 32'h1);
      duration = $rtoi(($realtime - begin_ns) / core_ns) + 4;

      for (int offset = 0; offset < duration; offset++) begin
        logic [31:0] value = 32'h100 + offset;
        logic [31:0] old;
        logic [31:0] seen;
        int unsigned accepted = ahb_accepted;
        reg_read(addr, old);
        fork
          ahb_access(1'b1, addr, value, data, error);
          begin
            wait (ahb_accepted != accepted);
            core_cycles(offset);
            #0.1;
            reset_core();
          end
        join
        wait (core_rst_n);
        core_cycles(6);
        fabric_cycles(4);
        reg_read(addr, seen);
        reg_read(other, other_value);
        check(other_value == 32'h5AA5_F00F, $sformatf("core reset at offset %0d corrupted the entry", offset));
        if (!error) begin
          okay++;
          check(seen == value, $sformatf("write acknowledged at reset offset %0d did not land", offset));
        end else begin
          refused++;
          if (seen == value) landed_refused++;
          else check(seen == old, $sformatf("refused write at reset offset %0d left %h", offset, seen));
        end
      end
      note($sformatf("%s write with a core reset at %0d offsets: %0d OKAY, %0d errors, %0d of them landed",
                     program_window ? "program" : "store", duration, okay, refused, landed_refused));
    endtask

    // a transfer in flight while the fabric resets; the bus must work right after
    task automatic fabric_reset_sweep();
      logic [31:0] data;
      bit error;
      logic [15:0] addr = vs_addr(3, 8'h34, 1);
      for (int offset = 0; offset < 14; offset++) begin
        ahb_op_t ops [$];
        logic [31:0] value = 32'h200 + offset;
        logic [31:0] seen;
        int unsigned accepted = ahb_accepted;
        ops.push_back(make_op(1'b1, addr, value));
        fork
          ahb_run(ops);
          begin
            wait (ahb_accepted != accepted);
            fabric_cycles(offset);
            #0.3;
            reset_fabric();
          end
        join
        wait (fabric_rst_n);
        fabric_cycles(3);
        expect_reg(ID, ID_VALUE, $sformatf("ID after a fabric reset at offset %0d", offset));
        reg_read(addr, seen);
        if (!ops[0].dropped) check(seen == value, $sformatf("acknowledged write lost at fabric reset offset %0d", offset));
      end
    endtask

    // the first core edges after the rise: xin_ready low, and a transfer gets an error
    task automatic core_release_window(string what);
      ahb_op_t ops [$];
      int unsigned taken;
      xin_queue.delete();
      xin_rate = 100;
      @(posedge fabric_clk);
      #0.2;
      core_rst_n = 1'b0;
      forget_core_state();
      taken = xin_taken;
      offer(4);
      #(RESET_NS - 2.5);
      ops.push_back(make_op(1'b0, ID));
      fork
        ahb_run(ops);
        begin
          @(posedge fabric_clk);
          #0.2;
          core_rst_n = 1'b1;
          check(!xin_ready, {what, ": xin_ready at the first core edge after the rise"});
          core_cycles(1);
          check(!xin_ready, {what, ": xin_ready at the second core edge after the rise"});
        end
      join
      check(ops[0].error, {what, ": transfer in the core's release window not refused"});
      core_cycles(10);
      expect_reg(ID, ID_VALUE, {what, ": ID after the core left reset"});
      check(xin_taken == taken + 4, {what, ": words offered across the release not all taken"});
      expect_reg(FIFO_LEVEL, 32'h4, {what, ": FIFO_LEVEL after the release"});
    endtask

    // transfers sampled at the first three fabric edges after the rise: two ignored, one taken
    task automatic fabric_release_window(bit with_core, string what);
      ahb_op_t ops [$];
      reg_write(IRQ_EN, 32'h0);
      @(posedge fabric_clk);
      #0.3;
      fabric_rst_n = 1'b0;
      if (with_core) begin
        core_rst_n = 1'b0;
        forget_core_state();
      end
      #(RESET_NS - 1.0);
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h7));
      ops.push_back(make_op(1'b0, ID));
      ops.push_back(make_op(1'b0, ID));
      fork
        ahb_run(ops);
        begin
          #1.0;
          fabric_rst_n = 1'b1;
          if (with_core) core_rst_n = 1'b1;
        end
      join
      check(!ops[0].error && ops[0].waits == 0, {what, ": write in the release window not ignored"});
      check(!ops[1].error && ops[1].waits == 0 && ops[1].rdata == 32'h0,
            $sformatf("%s: read at the second edge after the rise not ignored (error %b, %0d waits, %h)", what,
                      ops[1].error, ops[1].waits, ops[1].rdata));
      check(!ops[2].error && ops[2].rdata == ID_VALUE,
            $sformatf("%s: read after the slave left reset not taken (error %b, %0d waits, %h)", what,
                      ops[2].error, ops[2].waits, ops[2].rdata));
      expect_reg(IRQ_EN, 32'h0, {what, ": IRQ_EN written in the release window"});
    endtask

    // irq set before a reset pin falls is kept at the first two fabric edges after the fall
    task automatic irq_kept(string what);
      repeat (2) begin
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        check(irq, {"irq cleared before the third fabric edge after the fall of ", what});
      end
    endtask

    task automatic poll_during(real window_ns);
      realtime end_ns = $realtime + window_ns;
      logic [31:0] data;
      bit error;
      while ($realtime < end_ns) ahb_access(1'b0, STATUS, 32'h0, data, error);
    endtask

    task automatic test_reset_core();
      logic [31:0] data;
      power_up();
      begin_traffic();
      core_cycles(300);
      fork
        poll_during(80.0);
        begin
          #23.3;
          xin_queue.delete();
          reset_core();
        end
      join
      fabric_cycles(4);
      check(!irq, "irq after a core reset");
      core_cycles(10);
      check_reset_values("after a core reset in traffic");
      check_kept("after a core reset in traffic");
      fresh_run(12, "after a core reset in traffic");

      // irq from DONE through a core reset
      reg_write(IRQ_EN, 32'h1);
      fabric_cycles(6);
      check(irq, "irq not set by DONE before a core reset");
      fork
        reset_core();
        irq_kept("core_rst_n");
      join
      fabric_cycles(4);

      core_release_window("core reset");
      xin_queue.delete();
      core_cycles(10);
      core_reset_sweep(1'b0);
      core_reset_sweep(1'b1);
      fresh_run(6, "after the reset sweeps");
    endtask

    task automatic test_reset_fabric();
      logic [31:0] data;
      logic [31:0] count;
      int unsigned words;
      power_up();
      begin_traffic();
      reg_write(IRQ_EN, 32'h4);
      core_cycles(200);
      reg_read(STEP_COUNT, count);
      words = xout_words.size();
      fork
        poll_during(60.0);
        begin
          #13.1;
          reset_fabric();
        end
      join
      check(xout_words.size() > words + 8, "streams stopped in a fabric reset");
      expect_reg(STATUS, 32'h1, "STATUS after a fabric reset in traffic", 32'h1FF);
      reg_read(STEP_COUNT, data);
      check(data > count + 2, "sequencer stopped in a fabric reset");
      expect_reg(IRQ_EN, 32'h4, "IRQ_EN kept through a fabric reset");
      reg_write(CTRL, CMD_STOP);
      wait_stopped();
      reg_read(STEP_COUNT, data);
      xin_rate = 100;
      xout_rate = 100;
      check_run(data, "run through a fabric reset");

      // irq follows STATUS again after the slave leaves reset
      reg_write(IRQ_EN, 32'h1);
      fabric_cycles(6);
      check(irq, "irq not set by DONE");
      fork
        reset_fabric();
        irq_kept("fabric_rst_n");
      join
      fabric_cycles(8);
      check(irq, "irq not set again after a fabric reset");
      reg_write(IRQ_EN, 32'h0);

      fabric_release_window(1'b0, "fabric reset");
      fabric_reset_sweep();
      xin_queue.delete();
      fresh_run(6, "after the fabric reset sweep");
    endtask

    task automatic test_reset_both();
      ahb_op_t ops [$];
      logic [31:0] data;
      power_up();
      begin_traffic();
      core_cycles(250);
      fork
        poll_during(70.0);
        begin
          #17.9;
          xin_queue.delete();
          reset_both();
        end
      join
      core_cycles(10);
      fabric_cycles(4);
      check_reset_values("after both resets in traffic");
      check_kept("after both resets in traffic");
      fresh_run(8, "after both resets in traffic");

      // together, at the minimum length
      fabric_release_window(1'b1, "both resets");

      // fabric released first: the bus refuses transfers until the core leaves reset
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      forget_core_state();
      #(RESET_NS);
      fabric_rst_n = 1'b1;
      fabric_cycles(3);
      ops.push_back(make_op(1'b0, ID));
      ops.push_back(make_op(1'b1, IRQ_EN, 32'h7));
      ahb_run(ops);
      check(ops[0].error && ops[1].error, "transfers with the core in reset not refused");
      core_rst_n = 1'b1;
      core_cycles(6);
      fabric_cycles(4);
      expect_reg(ID, ID_VALUE, "ID after the core left reset");
      expect_reg(IRQ_EN, 32'h0, "IRQ_EN written while the core was in reset");
      xin_queue.delete();
      fresh_run(6, "after staggered resets");
    endtask

  endclass

  cluster_tests tests = new();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    model = new();
    case (test_name)
      "access":       tests.test_access();
      "workload":     tests.test_workload();
      "stream":       tests.test_stream();
      "gaps":         tests.test_gaps();
      "admission":    tests.test_admission();
      "sharing":      tests.test_sharing();
      "mbist":        tests.test_mbist();
      "reset_core":   tests.test_reset_core();
      "reset_fabric": tests.test_reset_fabric();
      "reset_both":   tests.test_reset_both();
      "regfile":      tests.test_regfile();
      default:        bench_fail($sformatf("unknown test '%s'", test_name));
    endcase
    tests.core_cycles(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
