package lea_ref_pkg;

  localparam int RF_DEPTH_DEFAULT = 20;
  localparam int LANES = 4;
  localparam int INSTANCES = 32;
  localparam int SOUTH_LATENCY = 6;
  localparam int WEST_LATENCY = 5;
  localparam int REUSE_DISTANCE = 3;

  // signal words, unknown plane in 63:32
  typedef logic [63:0] word_t;

  localparam word_t WORD_0 = 64'h0000_0000_0000_0000;
  localparam word_t WORD_1 = 64'h0000_0000_FFFF_FFFF;
  localparam word_t WORD_Z = 64'hFFFF_FFFF_0000_0000;
  localparam word_t WORD_X = 64'hFFFF_FFFF_FFFF_FFFF;

  // instance states as {unknown, value}
  typedef logic [1:0] state_t;

  localparam state_t S0 = 2'b00;
  localparam state_t S1 = 2'b01;
  localparam state_t SZ = 2'b10;
  localparam state_t SX = 2'b11;

  typedef enum logic [3:0] {
    OP_BUF    = 4'd0,
    OP_NOT    = 4'd1,
    OP_AND3   = 4'd2,
    OP_NAND3  = 4'd3,
    OP_OR3    = 4'd4,
    OP_NOR3   = 4'd5,
    OP_XOR2   = 4'd6,
    OP_XNOR2  = 4'd7,
    OP_XOR3   = 4'd8,
    OP_MAJ3   = 4'd9,
    OP_MUX2   = 4'd10,
    OP_BUFIF0 = 4'd11,
    OP_BUFIF1 = 4'd12,
    OP_NOTIF0 = 4'd13,
    OP_NOTIF1 = 4'd14,
    OP_PASS   = 4'd15
  } opcode_t;

  localparam logic [1:0] BND_NONE = 2'd0;
  localparam logic [1:0] BND_VSTORE = 2'd1;
  localparam logic [1:0] BND_WEST = 2'd2;
  localparam logic [1:0] BND_RESERVED = 2'd3;

  localparam logic [1:0] VS_NONE = 2'd0;
  localparam logic [1:0] VS_READ = 2'd1;
  localparam logic [1:0] VS_WRITE = 2'd2;
  localparam logic [1:0] VS_RESERVED = 2'd3;

  // operand field 6'b1xxxxx selects the boundary word
  localparam logic [5:0] SRC_BOUNDARY = 6'b10_0000;

  typedef struct packed {
    logic [4:0] dst;
    logic [5:0] src_c;
    logic [5:0] src_b;
    logic [5:0] src_a;
    logic [3:0] opcode;
    logic       valid;
  } slot_t;

  typedef struct packed {
    logic       exp_fwd;
    logic       exp_en;
    logic [1:0] exp_lane;
    logic [7:0] vs_addr;
    logic [1:0] vs_op;
    logic [1:0] bnd_src;
  } header_t;

  typedef struct packed {
    header_t         header;
    slot_t [3:0]     slot;
  } bundle_t;

  // east port in cycle 6 of a bundle
  typedef struct packed {
    logic       exp_valid;
    logic       exp_fwd;
    logic       exp_write;
    logic [7:0] exp_addr;
    word_t      exp_word;
    logic [3:0] flag_unknown;
    logic [3:0] flag_changed;
    // not ports: exp_word and exp_addr loaded since power-up, lanes issued
    logic       loaded;
    logic [3:0] issued;
  } tile_result;

  function automatic slot_t make_slot(opcode_t opcode, logic [5:0] src_a, logic [5:0] src_b,
                                      logic [5:0] src_c, logic [4:0] dst);
    slot_t s;
    s.valid = 1'b1;
    s.opcode = opcode;
    s.src_a = src_a;
    s.src_b = src_b;
    s.src_c = src_c;
    s.dst = dst;
    return s;
  endfunction

  function automatic logic [5:0] src_reg(int unsigned entry);
    return {1'b0, entry[4:0]};
  endfunction

  function automatic int unsigned opcode_inputs(logic [3:0] opcode);
    case (opcode)
      OP_BUF, OP_NOT, OP_PASS: return 1;
      OP_XOR2, OP_XNOR2, OP_BUFIF0, OP_BUFIF1, OP_NOTIF0, OP_NOTIF1: return 2;
      default: return 3;
    endcase
  endfunction

  // instance access

  function automatic state_t get_state(word_t w, int unsigned i);
    return {w[32 + i], w[i]};
  endfunction

  function automatic word_t set_state(word_t w, int unsigned i, state_t s);
    word_t r = w;
    r[32 + i] = s[1];
    r[i] = s[0];
    return r;
  endfunction

  function automatic string state_char(state_t s);
    case (s)
      S0: return "0";
      S1: return "1";
      SZ: return "z";
      default: return "x";
    endcase
  endfunction

  // instance 31 first
  function automatic string word_image(word_t w);
    string text = "";
    for (int i = INSTANCES - 1; i >= 0; i--) text = {text, state_char(get_state(w, i))};
    return text;
  endfunction

  // four-state logic on one instance

  function automatic bit is_known(state_t s);
    return s == S0 || s == S1;
  endfunction

  function automatic state_t logic_in(state_t s);
    return is_known(s) ? s : SX;
  endfunction

  function automatic state_t invert(state_t s);
    case (s)
      S0: return S1;
      S1: return S0;
      default: return SX;
    endcase
  endfunction

  function automatic state_t and3(state_t a, state_t b, state_t c);
    if (a == S0 || b == S0 || c == S0) return S0;
    if (a == S1 && b == S1 && c == S1) return S1;
    return SX;
  endfunction

  function automatic state_t or3(state_t a, state_t b, state_t c);
    if (a == S1 || b == S1 || c == S1) return S1;
    if (a == S0 && b == S0 && c == S0) return S0;
    return SX;
  endfunction

  function automatic state_t xor3(state_t a, state_t b, state_t c);
    if (!is_known(a) || !is_known(b) || !is_known(c)) return SX;
    return {1'b0, a[0] ^ b[0] ^ c[0]};
  endfunction

  function automatic state_t maj3(state_t a, state_t b, state_t c);
    int ones = int'(a == S1) + int'(b == S1) + int'(c == S1);
    int zeros = int'(a == S0) + int'(b == S0) + int'(c == S0);
    if (ones >= 2) return S1;
    if (zeros >= 2) return S0;
    return SX;
  endfunction

  function automatic state_t mux2(state_t a, state_t b, state_t c);
    if (c == S0) return logic_in(a);
    if (c == S1) return logic_in(b);
    if (is_known(a) && a == b) return a;
    return SX;
  endfunction

  function automatic state_t tristate(state_t data, state_t enable, bit active, bit inverting);
    if (!is_known(enable)) return SX;
    if (enable[0] != active) return SZ;
    return inverting ? invert(data) : logic_in(data);
  endfunction

  function automatic state_t eval_state(logic [3:0] opcode, state_t a, state_t b, state_t c);
    case (opcode)
      OP_BUF:    return logic_in(a);
      OP_NOT:    return invert(a);
      OP_AND3:   return and3(a, b, c);
      OP_NAND3:  return invert(and3(a, b, c));
      OP_OR3:    return or3(a, b, c);
      OP_NOR3:   return invert(or3(a, b, c));
      OP_XOR2:   return xor3(a, b, S0);
      OP_XNOR2:  return invert(xor3(a, b, S0));
      OP_XOR3:   return xor3(a, b, c);
      OP_MAJ3:   return maj3(a, b, c);
      OP_MUX2:   return mux2(a, b, c);
      OP_BUFIF0: return tristate(a, b, 1'b0, 1'b0);
      OP_BUFIF1: return tristate(a, b, 1'b1, 1'b0);
      OP_NOTIF0: return tristate(a, b, 1'b0, 1'b1);
      OP_NOTIF1: return tristate(a, b, 1'b1, 1'b1);
      default:   return a;
    endcase
  endfunction

  // wire resolution of two drivers
  function automatic state_t resolve_state(state_t a, state_t b);
    if (a == SZ) return b;
    if (b == SZ) return a;
    if (a == b) return a;
    return SX;
  endfunction

  // whole words

  function automatic word_t eval_word(logic [3:0] opcode, word_t a, word_t b, word_t c);
    word_t r = WORD_0;
    for (int i = 0; i < INSTANCES; i++)
      r = set_state(r, i, eval_state(opcode, get_state(a, i), get_state(b, i), get_state(c, i)));
    return r;
  endfunction

  function automatic word_t resolve_word(word_t a, word_t b);
    word_t r = WORD_0;
    for (int i = 0; i < INSTANCES; i++)
      r = set_state(r, i, resolve_state(get_state(a, i), get_state(b, i)));
    return r;
  endfunction

  function automatic bit has_unknown(word_t w);
    return w[63:32] != 32'h0;
  endfunction

  // value plane inverted, unknown plane kept
  function automatic word_t invert_values(word_t w);
    return w ^ WORD_1;
  endfunction

  typedef struct packed {
    logic [3:0]        en;
    logic [3:0][4:0]   entry;
    logic [3:0][63:0]  value;
  } write_set_t;

  class lea_tile_model;

    int unsigned rf_depth;

    // content after every write made so far, as the entry's own flops see it
    word_t rf_word[];
    bit    rf_written[];

    // content as the operand stage reads it: writes of the two latest bundles held back
    word_t view_word[];
    bit    view_written[];
    write_set_t pending[$];

    tile_result inflight[$];
    tile_result east;
    word_t hold_word;
    logic [7:0] hold_addr;
    bit hold_loaded;

    // lanes of the latest bundle
    word_t merged[LANES];
    logic [3:0] issued;

    function new(int unsigned rf_depth = RF_DEPTH_DEFAULT);
      this.rf_depth = rf_depth;
      rf_word = new[rf_depth];
      rf_written = new[rf_depth];
      view_word = new[rf_depth];
      view_written = new[rf_depth];
      foreach (rf_word[e]) begin
        rf_word[e] = WORD_X;
        view_word[e] = WORD_X;
      end
      hold_word = WORD_X;
      hold_addr = 8'h00;
      hold_loaded = 1'b0;
      east = power_up_port();
      repeat (SOUTH_LATENCY) inflight.push_back(power_up_port());
      clear_lanes();
    endfunction

    // ports before the first reset edge are not defined
    function tile_result power_up_port();
      tile_result r;
      r = '0;
      r.exp_word = hold_word;
      r.exp_addr = hold_addr;
      r.loaded = 1'b0;
      r.exp_valid = 1'bx;
      r.exp_fwd = 1'bx;
      r.exp_write = 1'bx;
      r.flag_unknown = 'x;
      r.flag_changed = 'x;
      return r;
    endfunction

    function tile_result bubble_port();
      tile_result r;
      r = '0;
      r.exp_word = hold_word;
      r.exp_addr = hold_addr;
      r.loaded = hold_loaded;
      return r;
    endfunction

    function void clear_lanes();
      foreach (merged[k]) merged[k] = WORD_Z;
      issued = 4'b0000;
    endfunction

    // east port in the current cycle
    function tile_result port();
      return east;
    endfunction

    function word_t read(logic [5:0] field, word_t bnd_word);
      int unsigned entry = 32'(field[4:0]);
      if (field[5]) return bnd_word;
      if (entry >= rf_depth) return WORD_X;
      if (!view_written[entry]) return WORD_X;
      return view_word[entry];
    endfunction

    // reads of the register file, for a scoreboard that wants the stored words
    function word_t entry_word(int unsigned entry);
      if (entry >= rf_depth || !rf_written[entry]) return WORD_X;
      return rf_word[entry];
    endfunction

    function void commit(write_set_t w);
      for (int k = 0; k < LANES; k++)
        if (w.en[k]) begin
          view_word[w.entry[k]] = w.value[k];
          view_written[w.entry[k]] = 1'b1;
        end
    endfunction

    // one cycle: the bundle presented now and the boundary word that follows it
    function void issue(bit valid, logic [127:0] bundle, word_t bnd_word, output tile_result r);
      bundle_t b = bundle;
      word_t result[LANES];
      write_set_t writes = '0;

      east = inflight.pop_front();
      while (pending.size() >= REUSE_DISTANCE) commit(pending.pop_front());

      // evaluate
      for (int k = 0; k < LANES; k++) begin
        issued[k] = valid && b.slot[k].valid;
        if (issued[k])
          result[k] = eval_word(b.slot[k].opcode, read(b.slot[k].src_a, bnd_word),
                                read(b.slot[k].src_b, bnd_word), read(b.slot[k].src_c, bnd_word));
        else
          result[k] = WORD_Z;
      end

      // resolve
      for (int k = 0; k < LANES; k++) begin
        merged[k] = WORD_Z;
        if (issued[k])
          for (int j = 0; j < LANES; j++)
            if (issued[j] && b.slot[j].dst == b.slot[k].dst) merged[k] = resolve_word(merged[k], result[j]);
      end

      // flags against the entries before this bundle writes
      r = '0;
      for (int k = 0; k < LANES; k++) begin
        int unsigned entry = 32'(b.slot[k].dst);
        r.flag_unknown[k] = issued[k] && has_unknown(merged[k]);
        r.flag_changed[k] = issued[k] && entry < rf_depth &&
                            (!rf_written[entry] || rf_word[entry] !== merged[k]);
      end

      // register file write, once a group
      for (int k = 0; k < LANES; k++) begin
        int unsigned entry = 32'(b.slot[k].dst);
        bit first = 1'b1;
        for (int j = 0; j < k; j++) if (issued[j] && b.slot[j].dst == b.slot[k].dst) first = 1'b0;
        if (issued[k] && first && entry < rf_depth) begin
          rf_word[entry] = merged[k];
          rf_written[entry] = 1'b1;
          writes.en[k] = 1'b1;
          writes.entry[k] = entry[4:0];
          writes.value[k] = merged[k];
        end
      end
      pending.push_back(writes);

      // export
      if (valid) begin
        hold_word = merged[b.header.exp_lane];
        hold_addr = b.header.vs_addr;
        hold_loaded = 1'b1;
        r.exp_valid = b.header.exp_en;
        r.exp_fwd = b.header.exp_en && b.header.exp_fwd;
        r.exp_write = b.header.vs_op == VS_WRITE;
      end
      r.exp_word = hold_word;
      r.exp_addr = hold_addr;
      r.loaded = hold_loaded;
      r.issued = issued;
      inflight.push_back(r);
    endfunction

    // one cycle with core_rst_n at 0; the bundle presented in it is discarded
    function void reset();
      east = inflight.pop_front();
      foreach (rf_written[e]) begin
        rf_written[e] = 1'b0;
        view_written[e] = 1'b0;
      end
      pending.delete();
      clear_lanes();

      // exp_word and exp_addr keep what the port shows in the reset cycle
      hold_word = east.exp_word;
      hold_addr = east.exp_addr;
      hold_loaded = east.loaded;
      inflight.delete();
      repeat (SOUTH_LATENCY) inflight.push_back(bubble_port());
    endfunction

    // cycles with no bundle, such as a drained gap between steps
    function void idle(int unsigned cycles);
      tile_result r;
      repeat (cycles) issue(1'b0, '0, WORD_X, r);
    endfunction

  endclass

endpackage
