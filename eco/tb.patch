diff -ruN a/tb/cluster/README.rst b/tb/cluster/README.rst
--- a/tb/cluster/README.rst	2026-12-24 15:13:30.544849660 +0000
+++ b/tb/cluster/README.rst	2026-12-24 15:13:30.526656575 +0000
@@ -272,6 +272,108 @@
 rises, so the last edge of the error window is in the rule but is not
 exercised.
 
+Break on unknown (release 1.2)
+------------------------------
+
+For release 1.2 the cluster model keeps break mode as the specification gives
+it (Steps, Break on unknown). A break-mode run issues each step only after its
+predecessor has completed, PROG_LEN + 8 cycles after the predecessor's first
+bundle when the exchange FIFOs hold nothing back, and ends after the first
+step that completes with an unknown flag. The model also keeps STATUS[9],
+IRQ_EN[3] and the wrap of STEP_COUNT at 65,536, and gives the release's ID.
+
+The release 1.0 runs serve release 1.2 with PROG[28] at 0. Every run compares
+STATUS[9] with the model, so BREAK is seen to stay 0 through the unknowns of
+the tiles program, and the access run reads the release's ID, PROG[28] and
+IRQ_EN[3]. The workload run still requires 128 evaluations per tile and cycle
+with every step back to back, so it checks the throughput without break mode
+as it stands.
+
+.. list-table::
+   :header-rows: 1
+
+   * - program
+     - PROG_LEN, IN_COUNT, OUT_COUNT
+     - content
+   * - break
+     - 10, 2, 2
+     - Every tile inverts r0, loads r1 to r3, forwards east and writes a store
+       entry in each step, so one more step would change the state. Column 0
+       copies its two input words into r1, and a step breaks when one of
+       them is unknown.
+   * - probe
+     - 2, 1, 0
+     - Tile (0, 0) copies one input word into r1.
+   * - readback
+     - 12, 0, 0
+     - Every tile passes r0 to r4 and its forward register into its column's
+       store, where they are compared with the model.
+
+A command from the bus reaches the core domain through the bridge's
+synchronizers, so the core cycle in which it lands depends on the phase of
+the two clocks. A sweep therefore starts each probe run at a fabric edge of
+one phase to core_clk, chosen so that none of the 16 fabric edges after it
+falls near a core edge, and requests the command 5 fabric cycles later. The
+command then lands in the same core cycle in every probe run, while the
+all-X word that the breaking step waits for arrives one core cycle later at
+each of 30 offsets, which moves the break across the command one cycle at a
+time. The ports do not show the cycle in which a step completes, so the
+sweeps place BREAK against DONE and against the commands, and not against
+the completion itself.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - checks
+   * - break
+     - The six runs below in order, as one run.
+   * - break_run
+     - The workload with BREAK, which gives no unknown and runs as without
+       BREAK but PROG_LEN + 8 cycles a step. Breaks in the first, the third
+       and the last step of a run, from the all-X word and from one Z
+       instance. After each the output words, STATUS, STEP_COUNT,
+       STEP_FLAGS, FIFO_LEVEL and the stores equal the model's, and after
+       three of them the register files and the forward registers too. A
+       break-mode run started at once after a break, whose first step is
+       admitted. Unknowns with BREAK at 0 and steps back to back.
+   * - break_stop
+     - A PROG write refused during a break-mode run. STOP swept across a
+       break in the first step of an endless run, landing after the run, in
+       the cycle of the break, during the step and while the run waits for
+       its word. The run ends after the breaking step with BREAK and DONE,
+       or at once in the gap.
+   * - break_status
+     - ID, PROG[28] and IRQ_EN[3]. irq from BREAK alone, a fabric reset
+       while BREAK raises irq (irq 0 in reset and back within four fabric
+       cycles of the slave leaving it), and a plain clear. A write of 1 to
+       BREAK and DONE swept across a break in an endless run, where exactly
+       one offset leaves DONE set and BREAK cleared, and across a break in a
+       run's last step, where BREAK and DONE are set in one cycle and no
+       offset does.
+   * - break_start
+     - START of a two-step run swept across a break in the last step of the
+       run before it. START is refused while that run runs and taken from
+       the first cycle after it, and the new run completes both steps with
+       BREAK kept.
+   * - break_reset
+     - A core reset in a break-mode run, with a transfer in the core's
+       release window. A core reset after a break, which clears BREAK, irq
+       and break mode, so unknowns in every step of the next run do not stop
+       it. A break-mode run that starts with unknowns in STEP_FLAGS.
+   * - break_stream
+     - A break in the sixth step of an endless run with both streams moving
+       at random. Input words are still taken after the break until the FIFO
+       is full, and output words still leave. The output words and a run
+       after the break show that no later step took an input word.
+
+The sweeps print NOTE lines with the number of probe runs of each outcome.
+
+STEP_COUNT is not run past 65,536 steps. With the shortest program in break
+mode that takes 655,360 core cycles, over 600 us of simulation, which is
+beyond a run's time budget. The model wraps the count, and the access run
+reads a count of 4095.
+
 Fault injection
 ---------------
 
@@ -304,8 +406,9 @@
 lines (644 of 646) and 99.6% of branches (257 of 258). The lines not covered
 are two of the AHB slave (rtl/cluster/lea_ahb_slave.sv, lines 82 and 83).
 Its mutant check caught 29 of 30 mutants, and the survivor is the one named
-under Known gaps. The cluster's RTL and the model have not changed since that
-run, and the bench has changed only by the regfile run.
+under Known gaps. Apart from release 1.2, the cluster's RTL and the model
+have not changed since that run, and the bench has changed only by the
+regfile run.
 
 The regfile run was added for a control mutant that the sign-off run of the
 1.12 GHz grade (lea_cluster_fast) left: lane 1's write of entry 14 in tile
diff -ruN a/tb/cluster/lea_cluster_tb.sv b/tb/cluster/lea_cluster_tb.sv
--- a/tb/cluster/lea_cluster_tb.sv	2026-12-24 15:13:30.544957291 +0000
+++ b/tb/cluster/lea_cluster_tb.sv	2026-12-24 15:13:24.710448646 +0000
@@ -15,7 +15,7 @@
   localparam logic [15:0] MBIST_RESULT = 16'h001C;
   localparam logic [15:0] FIFO_LEVEL = 16'h0020;
   localparam logic [15:0] ID = 16'h0024;
-  localparam logic [31:0] ID_VALUE = 32'h0008_0014;
+  localparam logic [31:0] ID_VALUE = 32'h0008_0114;
 
   localparam int RUNNING = 0;
   localparam int MBIST_BUSY = 1;
@@ -1131,9 +1131,10 @@
 
       reg_read(STATUS, status);
       check(!status[RUNNING], {what, ": still running"});
-      if (status[8:5] !== {model.collision, model.count_error, model.overflow, model.underflow})
-        bench_fail($sformatf("%s: STATUS errors %b, model %b (collision, count, overflow, underflow)", what,
-                             status[8:5], {model.collision, model.count_error, model.overflow, model.underflow}));
+      if (status[9:5] !== {model.break_status, model.collision, model.count_error, model.overflow, model.underflow})
+        bench_fail($sformatf("%s: STATUS %b, model %b (break, collision, count, overflow, underflow)", what,
+                             status[9:5], {model.break_status, model.collision, model.count_error, model.overflow,
+                                           model.underflow}));
       expect_reg(STEP_COUNT, model.step_count, {what, ": STEP_COUNT"});
       expect_reg(STEP_FLAGS, model.step_flags, {what, ": STEP_FLAGS"});
       if (check_stores) check_image_stores(what);
@@ -1196,13 +1197,13 @@
 
       // register fields
       reg_write(PROG, 32'hF8F3_0010);
-      expect_reg(PROG, 32'h0803_0010, "PROG fields");
+      expect_reg(PROG, 32'h1803_0010, "PROG fields");
       reg_write(PROG, 32'h0008_0100);
       expect_reg(PROG, 32'h0008_0100, "PROG at its limits");
       reg_write(STEPS, 32'hFFFF_1234);
       expect_reg(STEPS, 32'h1234, "STEPS field");
       reg_write(IRQ_EN, 32'hFFFF_FFFF);
-      expect_reg(IRQ_EN, 32'h7, "IRQ_EN field");
+      expect_reg(IRQ_EN, 32'hF, "IRQ_EN field");
       reg_write(IRQ_EN, 32'h0);
       reg_write(STATUS, 32'hFFFF_FFFF);
       expect_reg(STATUS, 32'h0, "STATUS after writing ones");
@@ -2221,6 +2222,575 @@
 
   cluster_tests tests = new();
 
+  // release 1.2: break on unknown
+  localparam int BREAK = 9;
+  localparam logic [31:0] PROG_BREAK = 32'h1000_0000;
+  localparam logic [31:0] CLEAR_BREAK = 32'h200;
+  localparam logic [31:0] CLEAR_DONE = 32'h4;
+  localparam int BREAK_LEN = 10;
+  localparam int PROBE_LEN = 2;
+  localparam int READBACK_ENTRIES = 5;
+  localparam int READBACK_LEN = 2 * READBACK_ENTRIES + 2;
+  localparam int BREAK_ENTRY = 8'h80;
+  localparam int READBACK_ENTRY = 8'hC0;
+  localparam int SWEEP_OFFSETS = 30;
+  localparam int COMMAND_DELAY = 5;
+  localparam int PHASE_EDGES = 16;
+  localparam int PHASE_TOLERANCE_PS = 6;
+
+  realtime core_rise_at = 0.0;
+  always @(posedge core_clk) core_rise_at = $realtime;
+
+  class break_image extends program_image;
+
+    // every tile toggles r0 each step and stores words that follow it, and column 0 copies
+    // its two input words into r1, so a step breaks when one of its input words is unknown
+    function automatic void build_break();
+      clear(BREAK_LEN);
+      for (int row = 0; row < 2; row++)
+        for (int column = 0; column < COLUMNS; column++) begin
+          logic [27:0] west = (column == 0) ? gate(OP_PASS, BND, BND, BND, 1) : gate(OP_XOR2, BND, r(0), BND, 1);
+          place(row, column, 0, head(BND_WEST, VS_NONE), invert(r(0), 0), west);
+          place(row, column, 3, head(BND_NONE, VS_NONE), gate(OP_XOR2, r(0), r(1), BND, 2));
+          place(row, column, 4, head(BND_NONE, VS_NONE, 0, 0, 1'b1, 1'b1), gate(OP_XOR2, r(0), r(1), BND, 25));
+          place(row, column, 6, head(BND_VSTORE, row == 0 ? VS_READ : VS_NONE, BREAK_ENTRY + 8),
+                gate(row == 0 ? OP_XOR2 : OP_XNOR2, BND, r(2), BND, 3));
+        end
+      for (int column = 0; column < COLUMNS; column++) begin
+        place(0, column, 8, head(BND_NONE, VS_WRITE, BREAK_ENTRY), invert(r(2), 26));
+        place(1, column, 9, head(BND_NONE, VS_WRITE, BREAK_ENTRY + 8), copy(r(3), 27));
+      end
+    endfunction
+
+    // one input word into r1 of tile (0, 0)
+    function automatic void build_probe();
+      clear(PROBE_LEN);
+      place(0, 0, 0, head(BND_WEST, VS_NONE), gate(OP_PASS, BND, BND, BND, 1));
+    endfunction
+
+    // r0 to r4 and the forward register of every tile passed into its column's store
+    function automatic void build_readback();
+      clear(READBACK_LEN);
+      for (int row = 0; row < 2; row++)
+        for (int column = 0; column < COLUMNS; column++) begin
+          for (int entry = 0; entry < READBACK_ENTRIES; entry++)
+            place(row, column, 2 * entry + row, head(BND_NONE, VS_WRITE, READBACK_ENTRY + 8 * row + entry),
+                  gate(OP_PASS, r(entry), BND, BND, 31));
+          if (column > 0)
+            place(row, column, 2 * READBACK_ENTRIES + row,
+                  head(BND_WEST, VS_WRITE, READBACK_ENTRY + 8 * row + READBACK_ENTRIES),
+                  gate(OP_PASS, BND, BND, BND, 31));
+        end
+    endfunction
+
+  endclass
+
+  class break_tests extends cluster_tests;
+
+    break_image images = new();
+    int phase_ps = -1;
+    bit preamble_stores = 1'b0;
+
+    task automatic take_break_image();
+      image = images.image;
+      image_len = images.length;
+    endtask
+
+    task automatic set_mode(int unsigned in_count, int unsigned out_count, bit stop_on_unknown);
+      logic [31:0] word = 32'(image_len) | 32'(in_count << 16) | 32'(out_count << 24);
+      reg_write(PROG, stop_on_unknown ? word | PROG_BREAK : word);
+      model.set_prog(image_len, in_count, out_count, stop_on_unknown);
+    endtask
+
+    task automatic set_irq_en(logic [31:0] value);
+      reg_write(IRQ_EN, value);
+      model.set_irq_en(value);
+    endtask
+
+    task automatic clear_bits(logic [31:0] ones);
+      reg_write(STATUS, ones);
+      model.write_status(ones);
+    endtask
+
+    function automatic void offer_word(word_t w, longint unsigned ready_at = 0);
+      xin_item_t item;
+      item.word = w;
+      item.ready_at = ready_at;
+      xin_queue.push_back(item);
+    endfunction
+
+    // a known word but for instance 8, which is Z
+    function automatic word_t floating_word();
+      return (known_word() & ~64'h100) | 64'h0000_0100_0000_0000;
+    endfunction
+
+    // two input words a step, all known but word `which` of step `broken` (counted from 1)
+    function automatic void offer_steps(int unsigned steps, int unsigned broken, int unsigned which, word_t w);
+      for (int s = 1; s <= steps; s++)
+        for (int i = 0; i < 2; i++) offer_word((s == broken && i == which) ? w : known_word());
+    endfunction
+
+    task automatic expect_status(logic [31:0] expected, string what, logic [31:0] mask = 32'h3FF);
+      expect_reg(STATUS, expected, what, mask);
+    endtask
+
+    // known r0 and forward registers from the preamble, then the break program and its store words
+    task automatic prepare_break();
+      empty_input();
+      if (!preamble_stores)
+        for (int c = 0; c < COLUMNS; c++) load_stores(c, 0, 16);
+      preamble_stores = 1'b1;
+      programs.build_preamble();
+      take_image();
+      load_image(2, 2);
+      offer(2);
+      start(1);
+      wait_stopped();
+      check_run(1, "preamble");
+      images.build_break();
+      take_break_image();
+      load_image(2, 2);
+      for (int c = 0; c < COLUMNS; c++) load_stores(c, BREAK_ENTRY, 9);
+    endtask
+
+    // r0 to r4 and the forward registers, through the stores
+    task automatic read_back(string what);
+      images.build_readback();
+      take_break_image();
+      load_image(0, 0);
+      start(1);
+      wait_stopped();
+      check_run(1, {what, ", register files and forward registers"});
+    endtask
+
+    // a finished run against the model; broken is the step that breaks it, 0 for none
+    task automatic check_break(int unsigned steps, int unsigned broken, string what);
+      check_run(steps, what);
+      if (broken != 0)
+        check(model.run_broke && model.step_count == broken,
+              $sformatf("%s: the model ran %0d steps without the break planned", what, model.step_count));
+      else
+        check(!model.run_broke, $sformatf("%s: the model broke at step %0d", what, model.step_count));
+      expect_status(CLEAR_DONE | (model.break_status ? CLEAR_BREAK : 32'h0), {what, ": RUNNING, DONE and BREAK"},
+                    32'h205);
+      expect_reg(FIFO_LEVEL, model.xin_level(), {what, ": FIFO_LEVEL"});
+    endtask
+
+    // the first output word of each step, spaced as the model issues the steps
+    task automatic check_step_spacing(int unsigned first_word, int unsigned words_per_step, string what);
+      longint unsigned starts [$];
+      int unsigned steps = model.step_issue.size();
+      step_starts(first_word, words_per_step, steps, starts);
+      if (starts.size() != steps) begin
+        bench_fail($sformatf("%s: %0d of %0d steps seen at xout", what, starts.size(), steps));
+        return;
+      end
+      for (int s = 1; s < steps; s++)
+        if (starts[s] - starts[s - 1] != model.step_issue[s] - model.step_issue[s - 1]) begin
+          bench_fail($sformatf("%s: steps %0d and %0d start %0d cycles apart, model %0d", what, s - 1, s,
+                               starts[s] - starts[s - 1], model.step_issue[s] - model.step_issue[s - 1]));
+          break;
+        end
+    endtask
+
+    // a fabric edge at one phase of core_clk, within a few ps, such that none of the next
+    // PHASE_EDGES fabric edges comes near a core edge; a transfer requested at a fixed number of
+    // fabric cycles after it then reaches the core domain at the same core cycle every time
+    task automatic align_to_core(output longint unsigned anchor);
+      int core_ps = $rtoi(core_ns * 1000.0 + 0.5);
+      int fabric_ps = $rtoi(FABRIC_NS * 1000.0 + 0.5);
+      int now_ps;
+      if (phase_ps < 0) begin
+        int best = -1;
+        for (int p = 0; p < core_ps; p++) begin
+          int nearest = core_ps;
+          for (int k = 0; k <= PHASE_EDGES; k++) begin
+            int phase = (p + k * fabric_ps) % core_ps;
+            if (phase < nearest) nearest = phase;
+            if (core_ps - phase < nearest) nearest = core_ps - phase;
+          end
+          if (nearest > best) begin
+            best = nearest;
+            phase_ps = p;
+          end
+        end
+        check(best > 2 * PHASE_TOLERANCE_PS, $sformatf("no fabric phase keeps %0d edges clear of core_clk", PHASE_EDGES));
+      end
+      do begin
+        @(posedge fabric_clk);
+        now_ps = $rtoi(($realtime - core_rise_at) * 1000.0 + 0.5);
+      end while (now_ps < phase_ps - PHASE_TOLERANCE_PS || now_ps > phase_ps + PHASE_TOLERANCE_PS);
+      anchor = core_cycle;
+    endtask
+
+    // a probe run of a sweep: `present` known words are there at START, then a step waits for the
+    // all-X word, which arrives `offset` core cycles after an aligned fabric edge, and `following` known
+    // words follow it; the command is requested COMMAND_DELAY fabric cycles after that edge
+    task automatic sweep_run(int unsigned steps, int unsigned present, int unsigned following, int unsigned offset,
+                             logic [15:0] addr, logic [31:0] data, output bit error);
+      longint unsigned anchor;
+      logic [31:0] rdata;
+      empty_input();
+      set_mode(1, 0, 1'b1);
+      repeat (present) offer_word(known_word());
+      start(steps);
+      align_to_core(anchor);
+      offer_word(WORD_X, anchor + offset);
+      repeat (following) offer_word(known_word(), anchor + offset);
+      fabric_cycles(COMMAND_DELAY);
+      ahb_access(1'b1, addr, data, rdata, error);
+      wait_stopped();
+    endtask
+
+    task automatic test_break_run();
+      int unsigned first_word;
+
+      power_up();
+      expect_reg(ID, REGISTER_ID, "ID of release 1.2");
+
+      // the workload gives no unknown, so with BREAK it runs as before but PROG_LEN + 8 cycles a step
+      warm_up();
+      programs.build_workload();
+      take_image();
+      load_image(8, 8);
+      set_mode(8, 8, 1'b1);
+      expect_reg(PROG, model.prog_word(), "PROG with BREAK");
+      offer(16 * 8);
+      core_cycles(20);
+      first_word = xout_words.size();
+      start(16);
+      wait_stopped();
+      check_break(16, 0, "workload with BREAK");
+      check_step_spacing(first_word, 8, "workload with BREAK");
+
+      // a break in the first step, from the all-X word in tile (0, 0)
+      prepare_break();
+      set_mode(2, 2, 1'b1);
+      offer_steps(6, 1, 0, WORD_X);
+      core_cycles(30);
+      start(6);
+      wait_stopped();
+      check_break(6, 1, "break in the first step");
+      read_back("break in the first step");
+
+      // a break in the third step from one Z instance in tile (1, 0), then a new break-mode run at
+      // once, whose first step is admitted while STEP_FLAGS still hold the unknown; that step breaks
+      // on what the breaking step left in column 0's store and in the forward register of tile (1, 1)
+      prepare_break();
+      set_mode(2, 2, 1'b1);
+      offer_steps(6, 3, 1, floating_word());
+      core_cycles(30);
+      first_word = xout_words.size();
+      start(6);
+      wait_stopped();
+      check_break(6, 3, "break in the third step");
+      check_step_spacing(first_word, 2, "break in the third step");
+      expect_reg(STEP_FLAGS, 32'h10, "break in the third step: unknown in tile 4 alone", 32'hFF);
+      offer_steps(3, 0, 0, '0);
+      core_cycles(30);
+      start(3);
+      wait_stopped();
+      check_break(3, 1, "new run after a break");
+      expect_reg(STEP_FLAGS, 32'h31, "new run after a break: unknowns in tiles 0, 4 and 5", 32'hFF);
+      read_back("new run after a break");
+
+      // a break in the step that STEPS ends on
+      prepare_break();
+      set_mode(2, 2, 1'b1);
+      offer_steps(4, 4, 0, WORD_X);
+      core_cycles(30);
+      start(4);
+      wait_stopped();
+      check_break(4, 4, "break in the last step");
+      read_back("break in the last step");
+
+      // BREAK at 0: unknowns from the second step on, and steps back to back as in release 1.0
+      clear_bits(CLEAR_BREAK | CLEAR_DONE);
+      images.build_break();
+      take_break_image();
+      load_image(2, 2);
+      offer_steps(5, 2, 0, WORD_X);
+      core_cycles(30);
+      first_word = xout_words.size();
+      start(5);
+      wait_stopped();
+      check_break(5, 0, "unknowns without BREAK");
+      check(model.step_flags[7:0] != 0, "unknowns without BREAK: the model saw no unknown");
+      check_step_spacing(first_word, 2, "unknowns without BREAK");
+    endtask
+
+    // STOP against a break in the first step of an endless run
+    task automatic test_break_stop();
+      logic [31:0] count;
+      int unsigned broke = 0;
+      int unsigned stopped = 0;
+      bit error;
+
+      power_up();
+      images.build_probe();
+      take_break_image();
+      load_image(1, 0);
+
+      // PROG is refused while running, so BREAK holds through the run
+      set_mode(1, 0, 1'b1);
+      offer_word(known_word());
+      offer_word(known_word());
+      offer_word(WORD_X, core_cycle + 400);
+      start(0);
+      core_cycles(40);
+      reg_write(PROG, 32'h0001_0002, 1'b1);
+      expect_reg(PROG, model.prog_word(), "PROG after a refused write in a break-mode run");
+      wait_stopped();
+      check_break(8, 3, "break after a refused PROG write");
+
+      // the word arrives later at each offset: STOP lands after the run, in the cycle of the break
+      // and before it, while the step runs, and while the run waits for the word
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        string what = $sformatf("STOP at word offset %0d", offset);
+        sweep_run(0, 0, 1, offset, CTRL, CMD_STOP, error);
+        check(!error, {what, ": STOP refused"});
+        reg_read(STEP_COUNT, count);
+        model.run(count);
+        if (count == 1) begin
+          broke++;
+          check(stopped == 0, {what, ": the step ran, but not at an earlier offset"});
+        end else begin
+          stopped++;
+          check(count == 0, $sformatf("%s: %0d steps", what, count));
+        end
+        expect_status(CLEAR_DONE | (model.break_status ? CLEAR_BREAK : 32'h0), {what, ": STATUS"});
+        expect_reg(STEP_FLAGS, model.step_flags, {what, ": STEP_FLAGS"});
+      end
+      note($sformatf("STOP sweep: %0d runs broke, %0d stopped in the gap", broke, stopped));
+      check(broke >= 12 && stopped >= 2, "STOP sweep does not span the break");
+    endtask
+
+    // a write of 1 to STATUS[9] and STATUS[2] against a break in an endless run and in a run's
+    // last step: the clear may land after the run, in the cycle of DONE, or before BREAK is set
+    task automatic clear_sweep(bit last, string what);
+      int unsigned outcomes [3] = '{0, 0, 0};
+      int unsigned latest = 0;
+      logic [31:0] status;
+      bit error;
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        int unsigned outcome;
+        sweep_run(last ? 1 : 0, 0, 1, offset, STATUS, CLEAR_BREAK | CLEAR_DONE, error);
+        check(!error, $sformatf("%s, offset %0d: clear refused", what, offset));
+        model.run(1);
+        reg_read(STATUS, status);
+        expect_reg(STEP_COUNT, 32'h1, $sformatf("%s, offset %0d: STEP_COUNT", what, offset));
+        expect_reg(STEP_FLAGS, model.step_flags, $sformatf("%s, offset %0d: STEP_FLAGS", what, offset));
+        case ({status[BREAK], status[DONE]})
+          2'b00: outcome = 0;
+          2'b01: outcome = 1;
+          2'b11: outcome = 2;
+          default: begin
+            bench_fail($sformatf("%s, offset %0d: BREAK kept and DONE cleared", what, offset));
+            outcome = latest;
+          end
+        endcase
+        check(outcome >= latest, $sformatf("%s, offset %0d: STATUS %h after a later outcome", what, offset, status));
+        latest = outcome;
+        outcomes[outcome]++;
+      end
+      note($sformatf("%s: %0d cleared, %0d with DONE alone, %0d kept", what, outcomes[0], outcomes[1], outcomes[2]));
+      check(outcomes[0] > 0 && outcomes[2] > 0, {what, ": the sweep does not span the break"});
+      check(outcomes[1] == (last ? 0 : 1),
+            $sformatf("%s: %0d offsets leave DONE alone set", what, outcomes[1]));
+    endtask
+
+    task automatic test_break_status();
+      int unsigned raised = 0;
+
+      power_up();
+      expect_reg(ID, REGISTER_ID, "ID");
+      expect_reg(PROG, 32'h2, "PROG reset");
+      reg_write(PROG, 32'hF000_0002);
+      expect_reg(PROG, 32'h1000_0002, "PROG BREAK field");
+      reg_write(PROG, 32'h2);
+      reg_write(IRQ_EN, 32'hFFFF_FFF8);
+      expect_reg(IRQ_EN, 32'h8, "IRQ_EN BREAK field");
+      reg_write(IRQ_EN, 32'h0);
+      reg_write(STATUS, 32'hFFFF_FFFF);
+      expect_status(32'h0, "STATUS after writing ones");
+
+      images.build_probe();
+      take_break_image();
+      load_image(1, 0);
+
+      // irq from BREAK alone
+      set_mode(1, 0, 1'b1);
+      offer_word(WORD_X);
+      start(1);
+      wait_stopped();
+      check_break(1, 1, "break for irq");
+      fabric_cycles(4);
+      check(!irq, "irq with IRQ_EN at 0");
+      set_irq_en(32'h8);
+      fabric_cycles(4);
+      check(irq && model.irq(), "irq not set by BREAK");
+      clear_bits(CLEAR_DONE);
+      expect_status(CLEAR_BREAK, "DONE cleared, BREAK kept");
+      set_irq_en(32'h7);
+      fabric_cycles(4);
+      check(!irq && !model.irq(), "irq from BREAK with IRQ_EN[3] at 0");
+      set_irq_en(32'h8);
+
+      // fabric reset while BREAK raises irq: 0 in reset (the port monitor), back within four
+      // fabric cycles after the slave leaves reset at the second edge
+      fabric_cycles(4);
+      check(irq, "irq not set before the fabric reset");
+      reset_fabric();
+      for (int rise = 1; rise <= 6 && raised == 0; rise++) begin
+        @(posedge fabric_clk);
+        #SKEW;
+        if (irq) raised = rise;
+      end
+      check(raised != 0, "irq not raised again within four fabric cycles of the slave leaving reset");
+      note($sformatf("irq raised again at the fabric edge %0d after the reset's rise", raised));
+      fabric_cycles(2);
+      expect_status(CLEAR_BREAK, "BREAK kept through a fabric reset");
+
+      // plain clear
+      clear_bits(CLEAR_BREAK);
+      expect_status(32'h0, "BREAK cleared");
+      fabric_cycles(4);
+      check(!irq, "irq after BREAK was cleared");
+      set_irq_en(32'h0);
+
+      clear_sweep(1'b0, "clear against a break in an endless run");
+      clear_sweep(1'b1, "clear against a break in the last step");
+    endtask
+
+    // START of a new two-step run against a break in the last step of the run before it; the new
+    // run must not end on the flags that the break left
+    task automatic test_break_start();
+      int unsigned accepted = 0;
+      int unsigned refused = 0;
+      bit error;
+
+      power_up();
+      images.build_probe();
+      take_break_image();
+      load_image(1, 0);
+      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+        string what = $sformatf("START at word offset %0d", offset);
+        sweep_run(2, 1, 2, offset, CTRL, CMD_START, error);
+        if (error) begin
+          refused++;
+          reg_write(CTRL, CMD_START);
+          wait_stopped();
+        end else begin
+          accepted++;
+          check(refused == 0, {what, ": START taken, but refused at an earlier offset"});
+        end
+        model.run(2);
+        check(model.run_broke && model.step_count == 2, {what, ": the model's first run did not break at its end"});
+        model.step_count = 0;
+        model.run(2);
+        expect_reg(STEP_COUNT, 32'h2, {what, ": STEP_COUNT of the new run"});
+        expect_reg(STEP_FLAGS, model.step_flags, {what, ": STEP_FLAGS of the new run"});
+        expect_status(CLEAR_BREAK | CLEAR_DONE, {what, ": STATUS"});
+        expect_reg(FIFO_LEVEL, 32'h0, {what, ": FIFO_LEVEL"});
+      end
+      note($sformatf("START sweep: %0d taken, %0d refused while the first run ran", accepted, refused));
+      check(accepted > 0 && refused > 0, "START sweep does not span the end of the run");
+    endtask
+
+    task automatic test_break_reset();
+      power_up();
+      images.build_probe();
+      take_break_image();
+      load_image(1, 0);
+
+      // a core reset in a break-mode run, and a transfer in the core's release window
+      set_mode(1, 0, 1'b1);
+      set_irq_en(32'h8);
+      repeat (40) offer_word(known_word());
+      start(0);
+      core_cycles(100);
+      expect_status(32'h1, "break-mode run before the core reset");
+      core_release_window("core reset in a break-mode run");
+      expect_reg(PROG, 32'h2, "PROG after a core reset in a break-mode run");
+      expect_status(32'h0, "STATUS after a core reset in a break-mode run");
+      expect_reg(IRQ_EN, 32'h0, "IRQ_EN after a core reset in a break-mode run");
+      expect_reg(STEP_COUNT, 32'h0, "STEP_COUNT after a core reset in a break-mode run");
+
+      // a core reset after a break clears BREAK, irq and break mode
+      empty_input();
+      set_mode(1, 0, 1'b1);
+      set_irq_en(32'h8);
+      offer_word(WORD_X);
+      start(3);
+      wait_stopped();
+      check_break(3, 1, "break before a core reset");
+      fabric_cycles(4);
+      check(irq, "irq not set by BREAK before the core reset");
+      xin_queue.delete();
+      reset_core();
+      core_cycles(8);
+      check(!irq, "irq after a core reset");
+      expect_reg(PROG, 32'h2, "PROG after a core reset after a break");
+      expect_status(32'h0, "STATUS after a core reset after a break");
+
+      // with PROG as reset, unknowns in every step do not stop the run
+      repeat (3) offer_word(WORD_X);
+      core_cycles(20);
+      start(3);
+      wait_stopped();
+      check_break(3, 0, "unknowns after a core reset");
+
+      // STEP_FLAGS left with unknowns by that run end no step of a break-mode run
+      set_mode(1, 0, 1'b1);
+      repeat (3) offer_word(known_word());
+      core_cycles(20);
+      start(3);
+      wait_stopped();
+      check_break(3, 0, "break-mode run after unknowns");
+    endtask
+
+    // the streams go on after a break; only the breaking step's words are taken out or put in
+    task automatic test_break_stream();
+      int unsigned taken;
+      power_up();
+      prepare_break();
+      set_mode(2, 2, 1'b1);
+      xin_rate = 10;
+      xout_rate = 40;
+      offer_steps(20, 6, 0, WORD_X);
+      start(0);
+      wait_stopped();
+      taken = xin_taken;
+      core_cycles(600);
+      check(xin_taken > taken, "no input word taken after the break");
+      check(!xin_ready, "xin_ready high with a full input FIFO after the break");
+      check_run(20, "break with both streams moving");
+      check(model.run_broke && model.step_count == 6, "streams: the model did not break at step 6");
+      expect_reg(FIFO_LEVEL, model.xin_level(), "FIFO_LEVEL after the break");
+      check(model.xin_level() == 16, "streams: the input FIFO is not full after the break");
+
+      // the words after the breaking step's are the next ones popped
+      xin_rate = 100;
+      xout_rate = 100;
+      set_mode(2, 2, 1'b0);
+      start(4);
+      wait_stopped();
+      check_run(4, "run after the break with both streams moving");
+    endtask
+
+    task automatic test_break();
+      test_break_run();
+      test_break_stop();
+      test_break_status();
+      test_break_start();
+      test_break_reset();
+      test_break_stream();
+    endtask
+
+  endclass
+
+  break_tests breaks = new();
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     model = new();
@@ -2236,6 +2806,13 @@
       "reset_fabric": tests.test_reset_fabric();
       "reset_both":   tests.test_reset_both();
       "regfile":      tests.test_regfile();
+      "break":        breaks.test_break();
+      "break_run":    breaks.test_break_run();
+      "break_stop":   breaks.test_break_stop();
+      "break_status": breaks.test_break_status();
+      "break_start":  breaks.test_break_start();
+      "break_reset":  breaks.test_break_reset();
+      "break_stream": breaks.test_break_stream();
       default:        bench_fail($sformatf("unknown test '%s'", test_name));
     endcase
     tests.core_cycles(20);
