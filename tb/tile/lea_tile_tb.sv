`timescale 1ns/1ps

module lea_tile_tb;
  import lea_ref_pkg::*;

  localparam int RF_DEPTH = RF_DEPTH_DEFAULT;

  // destination beyond RF_DEPTH
  function automatic logic [4:0] beyond(int unsigned offset);
    return 5'(RF_DEPTH + offset % (32 - RF_DEPTH));
  endfunction
  localparam int MAX_CYCLES = 12000;
  localparam int MAX_ERRORS = 10;
  localparam int WORKLOAD_BUNDLES = 3000;
  localparam int RANDOM_BUNDLES = 3000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'h0;
  wire  [3:0]   scan_out;
  logic         bundle_valid = 1'b0;
  logic [127:0] bundle_data = '0;
  logic [63:0]  bnd_word = '0;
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

  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.943;

  lea_tile_model model;
  int unsigned cycle = 0;
  bit checking = 1'b0;
  int errors = 0;
  word_t bnd_next = WORD_0;

  // dut exports and checked evaluations, by cycle
  word_t seen_word[int unsigned];
  int unsigned checked_evals[int unsigned];

  // clock and watchdog
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    fork
      forever begin
        #(high_ps / 1000.0) core_clk = 1'b1;
        #((period_ps - high_ps) / 1000.0) core_clk = 1'b0;
      end
      begin
        #((MAX_CYCLES + 100) * period_ps / 1000.0);
        $display("BENCH FAIL watchdog expired in cycle %0d of test %s", cycle, test_name);
        $fatal(1, "watchdog");
      end
    join_none
  end

  // random source

  bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int unsigned pick(int unsigned n);
    return rand32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return pick(100) < percent;
  endfunction

  function automatic word_t known_word();
    return {32'h0, rand32()};
  endfunction

  // one call a statement, so that every simulator draws the same sequence
  function automatic word_t random_word();
    word_t w = known_word();
    case (pick(10))
      0: w = WORD_X;
      1: w = WORD_Z;
      2, 3, 4, 5: ;
      6, 7: begin
        w[63:32] = rand32();
        w[63:32] &= rand32();
        w[63:32] &= rand32();
      end
      default: w[63:32] = rand32();
    endcase
    return w;
  endfunction

  // result checks

  function automatic void finish();
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("error in cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish();
  endfunction

  function automatic void check(tile_result e);
    string diff = "";
    if (!checking) return;
    if (exp_valid !== e.exp_valid) diff = {diff, $sformatf(" exp_valid %b/%b", exp_valid, e.exp_valid)};
    if (exp_fwd !== e.exp_fwd) diff = {diff, $sformatf(" exp_fwd %b/%b", exp_fwd, e.exp_fwd)};
    if (exp_write !== e.exp_write) diff = {diff, $sformatf(" exp_write %b/%b", exp_write, e.exp_write)};
    if (flag_unknown !== e.flag_unknown)
      diff = {diff, $sformatf(" flag_unknown %b/%b", flag_unknown, e.flag_unknown)};
    if (flag_changed !== e.flag_changed)
      diff = {diff, $sformatf(" flag_changed %b/%b", flag_changed, e.flag_changed)};
    if (e.loaded && exp_addr !== e.exp_addr) diff = {diff, $sformatf(" exp_addr %h/%h", exp_addr, e.exp_addr)};
    if (e.loaded && exp_word !== e.exp_word)
      diff = {diff, $sformatf(" exp_word %h/%h (%s/%s)", exp_word, e.exp_word,
                              word_image(exp_word), word_image(e.exp_word))};
    if (diff != "") fail({"dut/model", diff});
    else checked_evals[cycle] = INSTANCES * $countones(e.issued);
  endfunction

  // stimulus of the coming cycle, applied at the falling edge
  bit next_rst_n = 1'b0;
  bit next_valid = 1'b0;
  logic [127:0] next_bundle = '0;
  word_t next_bnd = WORD_0;
  bit next_ready = 1'b0;
  event applied;

  always @(negedge core_clk) begin
    tile_result r;
    cycle++;
    if (!next_ready) fail("no stimulus for this cycle");
    if (cycle > MAX_CYCLES) begin
      fail("cycle limit reached");
      finish();
    end
    core_rst_n = next_rst_n;
    bundle_valid = next_valid;
    bundle_data = next_bundle;
    bnd_word = bnd_next;
    bnd_next = next_bnd;
    next_ready = 1'b0;
    if (next_rst_n) model.issue(next_valid, next_bundle, next_bnd, r);
    else model.reset();
    seen_word[cycle] = exp_word;
    check(model.port());
    if (!next_rst_n) checking = 1'b1;
    -> applied;
  end

  // outputs are registers, so nothing may move while the inputs change
  always @(exp_valid, exp_fwd, exp_write, exp_addr, exp_word, flag_unknown, flag_changed)
    if (checking && core_clk === 1'b0) fail("an output changed while core_clk was low");

  // one cycle: the bundle presented now, and the boundary word driven in the next cycle
  task automatic tick(bit rst_n, bit valid, logic [127:0] bundle, word_t bnd);
    next_rst_n = rst_n;
    next_valid = valid;
    next_bundle = bundle;
    next_bnd = bnd;
    next_ready = 1'b1;
    @(applied);
  endtask

  // stimulus

  function automatic logic [127:0] noise();
    logic [127:0] bits;
    for (int i = 0; i < 4; i++) bits[32 * i +: 32] = rand32();
    return bits;
  endfunction

  function automatic logic [5:0] boundary();
    return SRC_BOUNDARY | 6'(pick(32));
  endfunction

  function automatic logic [5:0] random_operand();
    if (chance(25)) return boundary();
    if (chance(85)) return src_reg(pick(RF_DEPTH));
    return src_reg(RF_DEPTH + pick(32 - RF_DEPTH));
  endfunction

  function automatic logic [4:0] random_dst();
    if (chance(40)) return 5'(pick(4));
    if (chance(80)) return 5'(pick(RF_DEPTH));
    return beyond(pick(32 - RF_DEPTH));
  endfunction

  // unused operand fields get noise
  function automatic slot_t gate(opcode_t opcode, logic [5:0] src_a, logic [5:0] src_b,
                                 logic [5:0] src_c, logic [4:0] dst);
    int unsigned inputs = opcode_inputs(opcode);
    if (inputs < 2) src_b = 6'(rand32());
    if (inputs < 3) src_c = 6'(rand32());
    return make_slot(opcode, src_a, src_b, src_c, dst);
  endfunction

  function automatic slot_t idle_slot();
    slot_t s = 28'(rand32());
    s.valid = 1'b0;
    return s;
  endfunction

  // every slot idle, random header exporting one lane
  function automatic bundle_t new_bundle(int unsigned lane);
    bundle_t b = noise();
    for (int k = 0; k < LANES; k++) b.slot[k] = idle_slot();
    b.header.exp_lane = 2'(lane);
    b.header.exp_en = chance(75);
    return b;
  endfunction

  function automatic bundle_t random_bundle();
    bundle_t b = noise();
    for (int k = 0; k < LANES; k++) begin
      b.slot[k].valid = chance(80);
      b.slot[k].src_a = random_operand();
      b.slot[k].src_b = random_operand();
      b.slot[k].src_c = random_operand();
      b.slot[k].dst = random_dst();
    end
    return b;
  endfunction

  task automatic send(bundle_t b, word_t bnd);
    tick(1'b1, 1'b1, b, bnd);
  endtask

  task automatic send_random();
    bundle_t b = random_bundle();
    word_t bnd = random_word();
    send(b, bnd);
  endtask

  task automatic bubble(int unsigned count);
    repeat (count) begin
      logic [127:0] bits = noise();
      word_t bnd = random_word();
      tick(1'b1, 1'b0, bits, bnd);
    end
  endtask

  task automatic hold_reset(int unsigned count);
    repeat (count) begin
      bit valid = chance(50);
      logic [127:0] bits = noise();
      word_t bnd = random_word();
      tick(1'b0, valid, bits, bnd);
    end
  endtask

  task automatic load(int unsigned entry, word_t value);
    int unsigned lane = pick(LANES);
    bundle_t b = new_bundle(lane);
    b.slot[lane] = gate(OP_PASS, boundary(), '0, '0, 5'(entry));
    send(b, value);
  endtask

  // instance i of word w takes enumeration index 32w+i, two bits per operand
  function automatic word_t enumeration(int unsigned w, int unsigned operand);
    word_t r = WORD_0;
    for (int i = 0; i < INSTANCES; i++) r = set_state(r, i, state_t'(((32 * w + i) >> (2 * operand)) & 3));
    return r;
  endfunction

  // opcodes

  task automatic test_opcodes();
    logic [5:0] src[3];
    word_t bnd;
    int unsigned index = 0;

    hold_reset(3);

    // power-up reads, in range and beyond RF_DEPTH
    for (int a = 0; a < 32; a++) begin
      int unsigned lane = a % LANES;
      bundle_t b = new_bundle(lane);
      b.slot[lane] = gate(OP_BUF, src_reg(a), '0, '0, beyond((4 * a) % 16));
      b.slot[(lane + 1) % LANES] = gate(OP_PASS, src_reg((a + 7) % 32), '0, '0, beyond((4 * a + 1) % 16));
      b.slot[(lane + 2) % LANES] = gate(OP_AND3, src_reg(a), src_reg((a + 13) % 32), src_reg((a + 21) % 32),
                                        beyond((4 * a + 2) % 16));
      b.slot[(lane + 3) % LANES] = gate(OP_NOT, src_reg((a + 3) % 32), '0, '0, beyond((4 * a + 3) % 16));
      send(b, random_word());
    end

    // operand patterns into entries 0 to 5
    for (int operand = 0; operand < 3; operand++)
      for (int w = 0; w < 2; w++) load(2 * operand + w, enumeration(w, operand));
    bubble(2);

    // every opcode, all 64 operand states, from entries and from the boundary word
    for (int op = 0; op < 16; op++)
      for (int w = 0; w < 2; w++)
        for (int from_boundary = 0; from_boundary < 4; from_boundary++) begin
          int unsigned lane = (op + w + from_boundary) % LANES;
          bundle_t b = new_bundle(lane);
          for (int operand = 0; operand < 3; operand++)
            src[operand] = from_boundary == operand + 1 ? boundary() : src_reg(2 * operand + w);
          bnd = from_boundary > 0 ? enumeration(w, from_boundary - 1) : random_word();
          b.slot[lane] = gate(opcode_t'(op), src[0], src[1], src[2], 5'(8 + index % 8));
          b.slot[(lane + 1) % LANES] = gate(opcode_t'(op), src[1], src[2], src[0], beyond(index % 4));
          b.slot[(lane + 2) % LANES] = gate(opcode_t'(op), src[2], src[0], src[1], beyond(4 + index % 4));
          b.slot[(lane + 3) % LANES] = gate(opcode_t'(op), src[0], src[0], src[1], beyond(8 + index % 4));
          send(b, bnd);
          index++;
        end

    // one operand beyond RF_DEPTH or never written (entries 6 and 7)
    for (int op = 0; op < 16; op++)
      for (int unknown = 0; unknown < 3; unknown++) begin
        int unsigned lane = (op + unknown) % LANES;
        bundle_t b = new_bundle(lane);
        for (int operand = 0; operand < 3; operand++)
          src[operand] = src_reg(2 * operand + op % 2);
        src[unknown] = op % 2 == 1 ? src_reg(RF_DEPTH + pick(32 - RF_DEPTH)) : src_reg(6 + pick(2));
        b.slot[lane] = gate(opcode_t'(op), src[0], src[1], src[2], beyond(lane));
        send(b, random_word());
      end

    bubble(8);
  endtask

  // merge

  task automatic test_merge();
    word_t pattern[LANES];

    hold_reset(2);
    for (int w = 0; w < 8; w++) begin
      int unsigned base = 4 * (w % 2);
      int unsigned variant = 0;
      bundle_t b;

      for (int k = 0; k < LANES; k++) begin
        pattern[k] = enumeration(w, k);
        load(base + k, pattern[k]);
      end
      bubble(2);

      // four lanes, written and beyond RF_DEPTH
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, 5'd8);
      send(b, random_word());
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, beyond(2 * w));
      send(b, random_word());

      // three and one
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, k < 3 ? 5'd13 : 5'd31);
      send(b, random_word());

      // two and two
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++)
        b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, (k == 0 || k == 3) ? 5'd10 : 5'd11);
      send(b, random_word());

      // two, one and one
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++)
        b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, k % 2 == 1 ? 5'd12 : 5'(14 + k / 2));
      send(b, random_word());

      // a lane that does not issue joins no group
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, 5'd15);
      b.slot[(w + 2) % LANES].valid = 1'b0;
      send(b, random_word());

      // no two lanes alike
      b = new_bundle((w + variant++) % LANES);
      for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_PASS, src_reg(base + k), '0, '0, beyond(8 + k));
      send(b, random_word());

      // tristate buses, one below and one beyond RF_DEPTH
      b = new_bundle((w + variant++) % LANES);
      b.slot[0] = gate(OP_BUFIF1, src_reg(base), src_reg(base + 1), '0, 5'd9);
      b.slot[1] = gate(OP_BUFIF0, src_reg(base + 2), src_reg(base + 1), '0, 5'd9);
      b.slot[2] = gate(OP_NOTIF1, src_reg(base + 3), src_reg(base), '0, beyond(3));
      b.slot[3] = gate(OP_NOTIF0, src_reg(base + 1), src_reg(base), '0, beyond(3));
      send(b, random_word());

      // gate outputs on one net with the boundary word
      b = new_bundle((w + variant++) % LANES);
      b.slot[0] = gate(OP_NOT, src_reg(base), '0, '0, 5'd12);
      b.slot[1] = gate(OP_PASS, boundary(), '0, '0, 5'd12);
      b.slot[2] = gate(OP_BUFIF1, src_reg(base + 2), boundary(), '0, 5'd12);
      b.slot[3] = gate(OP_PASS, src_reg(base + 3), '0, '0, 5'd12);
      send(b, pattern[1]);
      bubble(2);

      // read the merged entries back
      for (int entry = 8; entry < 16; entry++) begin
        b = new_bundle((entry + w) % LANES);
        for (int k = 0; k < LANES; k++)
          b.slot[k] = gate(OP_PASS, src_reg(8 + (entry + k) % 8), '0, '0, beyond(4 + k));
        send(b, random_word());
      end
    end
    bubble(8);
  endtask

  // reuse distance

  task automatic read_entry(int unsigned entry, int unsigned lane, output int unsigned issued_in);
    bundle_t b = new_bundle(lane);
    b.slot[lane] = gate(OP_PASS, src_reg(entry), '0, '0, beyond(lane));
    send(b, random_word());
    issued_in = cycle;
  endtask

  function automatic int unsigned first_new(word_t old_word, word_t new_word, int unsigned reader[5]);
    int unsigned distance = 0;
    for (int d = 1; d <= 5; d++) begin
      word_t seen = seen_word[reader[d - 1] + SOUTH_LATENCY];
      if (seen === new_word) begin
        if (distance == 0) distance = d;
      end else if (seen !== old_word || distance != 0)
        fail($sformatf("read at distance %0d saw %h, neither old %h nor new %h in order", d, seen,
                       old_word, new_word));
    end
    return distance;
  endfunction

  task automatic test_reuse();
    int unsigned entry;
    int unsigned reader[5];
    int unsigned back_to_back;
    int unsigned separate;
    word_t old_word;
    word_t new_word;
    bundle_t b;

    hold_reset(2);

    // reads in the five bundles after a write
    entry = 5;
    old_word = known_word();
    new_word = invert_values(old_word);
    load(entry, old_word);
    bubble(3);
    b = new_bundle(0);
    b.slot[2] = gate(OP_PASS, boundary(), '0, '0, 5'(entry));
    send(b, new_word);
    for (int d = 1; d <= 5; d++) read_entry(entry, d % LANES, reader[d - 1]);
    bubble(8);
    back_to_back = first_new(old_word, new_word, reader);

    // one read at each distance, bubbles between
    separate = 0;
    for (int d = 1; d <= 5; d++) begin
      bit seen_new;
      entry = 2 + d;
      old_word = random_word();
      new_word = invert_values(old_word) ^ 64'h0000_0001_0000_0000;
      load(entry, old_word);
      bubble(3);
      b = new_bundle(1);
      b.slot[3] = gate(OP_PASS, boundary(), '0, '0, 5'(entry));
      send(b, new_word);
      bubble(d - 1);
      read_entry(entry, d % LANES, reader[0]);
      bubble(8);
      seen_new = seen_word[reader[0] + SOUTH_LATENCY] === new_word;
      if (seen_new && separate == 0) separate = d;
      if (!seen_new && separate != 0) fail($sformatf("read at distance %0d lost the write", d));
    end

    if (back_to_back != separate)
      fail($sformatf("reuse distance %0d back to back, %0d with bubbles", back_to_back, separate));
    if (back_to_back != REUSE_DISTANCE)
      fail($sformatf("reuse distance %0d, specified %0d", back_to_back, REUSE_DISTANCE));
    $display("FIGURE reuse_distance_cycles %0d", back_to_back);
  endtask

  // port latency

  task automatic test_latency();
    int unsigned worst = 0;

    hold_reset(2);
    for (int lane = 0; lane < LANES; lane++) begin
      int unsigned south = 0;
      int unsigned west = 0;
      int unsigned presented;
      word_t marker;
      bundle_t b;

      bubble(8);
      do marker = known_word(); while (marker === exp_word);
      b = new_bundle(lane);
      b.header.exp_en = 1'b1;
      b.slot[lane] = gate(OP_BUF, boundary(), '0, '0, beyond(lane));
      send(b, marker);
      presented = cycle;
      for (int n = 1; n <= 12; n++) begin
        bubble(1);
        if (south == 0 && exp_valid === 1'b1) south = cycle - presented;
        if (west == 0 && exp_word === marker) west = cycle - (presented + 1);
      end
      if (south != SOUTH_LATENCY || west != WEST_LATENCY)
        fail($sformatf("latency %0d from the south port and %0d from the west port", south, west));
      if (south > worst) worst = south;
      if (west > worst) worst = west;
    end
    $display("FIGURE port_latency_cycles %0d", worst);
  endtask

  // first writes after reset

  task automatic write_entry(int unsigned entry, word_t value, bit twice);
    int unsigned lane = entry % LANES;
    bundle_t b = new_bundle(lane);
    bundle_t other = random_bundle();
    for (int k = 0; k < LANES; k++) begin
      b.slot[k] = other.slot[k];
      b.slot[k].dst = 5'(entry);
      b.slot[k].valid = 1'b0;
    end
    b.slot[lane] = gate(OP_PASS, boundary(), '0, '0, 5'(entry));
    if (twice) begin
      b.slot[(lane + 1) % LANES] = gate(OP_PASS, boundary(), '0, '0, 5'(entry));
      b.slot[(lane + 2) % LANES] = gate(OP_PASS, boundary(), '0, '0, beyond(entry));
    end
    send(b, value);
  endtask

  task automatic test_first_write();
    word_t value;

    hold_reset(2);

    // zeros match a cleared power-up, all-X matches the unwritten read
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      case (entry % 4)
        0: value = WORD_0;
        1: value = WORD_X;
        2: value = WORD_Z;
        default: value = random_word();
      endcase
      write_entry(entry, value, 1'b0);
    end
    bubble(3);

    // same value from two lanes, then one instance changed
    for (int entry = 0; entry < RF_DEPTH; entry++) write_entry(entry, model.entry_word(entry), 1'b1);
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      int unsigned position = (7 * entry) % INSTANCES;
      value = model.entry_word(entry);
      value = set_state(value, position, get_state(value, position) + 2'd1);
      write_entry(entry, value, entry % 2 == 1);
    end
    bubble(3);

    // back to back on one entry, against its own flops
    for (int entry = 0; entry < 4; entry++) begin
      value = random_word();
      write_entry(entry, value, 1'b0);
      write_entry(entry, value, 1'b1);
      write_entry(entry, invert_values(value), 1'b0);
      write_entry(entry, invert_values(value), 1'b0);
    end

    // bubbles whose slots are marked valid
    repeat (4) begin
      bundle_t b = random_bundle();
      for (int k = 0; k < LANES; k++) b.slot[k].valid = 1'b1;
      tick(1'b1, 1'b0, b, random_word());
    end

    // reset in traffic, then the same values again
    for (int round = 0; round < 2; round++) begin
      word_t previous[RF_DEPTH];
      for (int entry = 0; entry < RF_DEPTH; entry++) previous[entry] = model.entry_word(entry);
      repeat (3) send_random();
      hold_reset(round + 1);
      for (int entry = 0; entry < RF_DEPTH; entry++) write_entry(entry, previous[entry], entry % 3 == 0);
      bubble(3);
      for (int entry = 0; entry < RF_DEPTH; entry++) write_entry(entry, previous[entry], 1'b0);
    end
    bubble(8);
  endtask

  // reset in traffic

  task automatic test_reset();
    hold_reset(2);
    for (int round = 0; round < 9; round++) begin
      repeat (6 + round) begin
        bundle_t b = random_bundle();
        if (chance(10)) tick(1'b1, 1'b0, b, random_word());
        else send(b, random_word());
      end
      hold_reset(round % 3 == 0 ? 1 : round % 3 == 1 ? 2 : 5);

      // first cycle after reset: every entry reads all-X
      for (int q = 0; q < 4; q++) begin
        bundle_t b = new_bundle((q + round) % LANES);
        for (int k = 0; k < LANES; k++) b.slot[k] = gate(OP_BUF, src_reg(4 * q + k), '0, '0, beyond(4 * q + k));
        send(b, random_word());
      end
      repeat (4) send_random();
    end

    // a single bundle between two resets
    hold_reset(1);
    send_random();
    hold_reset(1);
    send_random();
    bubble(1);
    send_random();
    bubble(8);
  endtask

  // random traffic

  task automatic test_random();
    int unsigned bundles = 0;
    int unsigned bubbles = 0;
    int unsigned resets = 0;

    hold_reset(2 + pick(3));
    for (int n = 0; n < RANDOM_BUNDLES; n++) begin
      if (pick(600) == 0) begin
        hold_reset(1 + pick(3));
        resets++;
      end else if (chance(12)) begin
        int unsigned count = chance(20) ? 1 + pick(4) : 1;
        bubble(count);
        bubbles += count;
      end else begin
        send_random();
        bundles++;
      end
    end
    bubble(8);
    $display("random seed %0d: %0d bundles, %0d bubbles, %0d resets", seed, bundles, bubbles, resets);
  endtask

  // sustained peak workload

  task automatic test_workload();
    word_t lane_word[LANES];
    word_t base = known_word();
    int unsigned first;
    int unsigned last;
    int unsigned window;
    longint unsigned evals = 0;

    hold_reset(2);

    // entry 4p+k holds lane k's result of phase p, alternating, so that every step inverts
    for (int k = 0; k < LANES; k++) begin
      lane_word[k] = base ^ (64'h1 << (8 * k));
      load(k, invert_values(lane_word[k]));
      load(4 + k, lane_word[k]);
      load(8 + k, invert_values(lane_word[k]));
    end
    load(12, WORD_1);
    load(13, WORD_0);
    bubble(2);

    for (int n = 0; n < WORKLOAD_BUNDLES; n++) begin
      int unsigned phase = 4 * (n % 3);
      bundle_t b = '0;
      b.header.bnd_src = BND_VSTORE;
      b.header.vs_op = n % 2 == 1 ? VS_WRITE : VS_READ;
      b.header.vs_addr = 8'(n);
      b.header.exp_lane = 2'(n);
      b.header.exp_en = 1'b1;
      b.header.exp_fwd = n % 2 == 1;
      b.slot[0] = make_slot(OP_NOR3, src_reg(phase), src_reg(13), src_reg(13), 5'(phase));
      b.slot[1] = make_slot(OP_XOR2, src_reg(phase + 1), SRC_BOUNDARY, src_reg(12), 5'(phase + 1));
      b.slot[2] = make_slot(OP_NAND3, src_reg(phase + 2), src_reg(12), SRC_BOUNDARY, 5'(phase + 2));
      b.slot[3] = make_slot(OP_XNOR2, src_reg(phase + 3), src_reg(13), src_reg(12), 5'(phase + 3));
      send(b, WORD_1);
      if (n == 0) first = cycle;
      last = cycle;
    end
    bubble(8);

    for (int unsigned c = first; c <= last; c++)
      if (checked_evals.exists(c + SOUTH_LATENCY)) evals += 64'(checked_evals[c + SOUTH_LATENCY]);
    window = last - first + 1;
    $display("FIGURE tile_evals_per_cycle %0d", evals / 64'(window));
  endtask

  initial begin
    model = new(RF_DEPTH);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1);
    repeat (4) void'(rand32());

    case (test_name)
      "opcodes": test_opcodes();
      "merge": test_merge();
      "reuse": test_reuse();
      "latency": test_latency();
      "first_write": test_first_write();
      "random": test_random();
      "reset": test_reset();
      "workload": test_workload();
      default: begin
        $display("BENCH FAIL unknown test '%s'", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish();
  end

endmodule
