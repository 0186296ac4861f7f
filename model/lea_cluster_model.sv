package lea_cluster_model;
  import lea_ref_pkg::*;

  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam int ENTRIES = 256;
  localparam int DRAIN_CYCLES = 7;

  function automatic int unsigned tile_index(int unsigned row, int unsigned column);
    return 4 * row + column;
  endfunction

  function automatic header_t header_of(logic [127:0] bundle);
    bundle_t b = bundle;
    return b.header;
  endfunction

  // bundles in the export stage, issued six cycles earlier
  typedef struct {
    bit          valid;
    int unsigned pc;
    int unsigned step;
    tile_result  result [TILES];
  } export_slot_t;

  class cluster_model;

    lea_tile_model tile [TILES];
    logic [127:0]  bundles [TILES][ENTRIES];

    // committed state
    word_t vstore [COLUMNS][ENTRIES];
    bit    vstore_known [COLUMNS][ENTRIES];
    word_t forward [TILES];

    // PROG
    int unsigned prog_len = 2;
    int unsigned in_count = 0;
    int unsigned out_count = 0;

    // every word taken at xin in order, and every word pushed to xout
    word_t       xin_words [$];
    int unsigned xin_popped = 0;
    word_t       xout_words [$];
    // nonzero for a sink held off through the whole run
    int unsigned xout_capacity = 0;
    int unsigned xout_dropped = 0;

    // status and step results
    bit          underflow = 1'b0;
    bit          overflow = 1'b0;
    bit          count_error = 1'b0;
    bit          collision = 1'b0;
    int unsigned step_count = 0;
    logic [15:0] step_flags = 16'h0;
    int unsigned collisions = 0;
    int unsigned unknown_reads = 0;

    export_slot_t pipe [$];
    int unsigned  step_serial = 0;
    int unsigned  step_pops [int unsigned];
    int unsigned  step_pushes [int unsigned];
    logic [15:0]  step_acc [int unsigned];
    longint unsigned cycle = 0;
    longint unsigned lane_evals = 0;

    function new();
      foreach (tile[t]) tile[t] = new();
      foreach (bundles[t, e]) bundles[t][e] = '0;
      foreach (vstore[c, e]) begin
        vstore[c][e] = WORD_X;
        vstore_known[c][e] = 1'b0;
      end
      reset();
    endfunction

    // a core reset; sram contents and programs survive
    function void reset();
      foreach (tile[t]) tile[t].reset();
      foreach (forward[t]) forward[t] = WORD_X;
      xin_words.delete();
      xin_popped = 0;
      xout_words.delete();
      xout_dropped = 0;
      underflow = 1'b0;
      overflow = 1'b0;
      count_error = 1'b0;
      collision = 1'b0;
      step_count = 0;
      step_flags = 16'h0;
      prog_len = 2;
      in_count = 0;
      out_count = 0;
      pipe.delete();
      repeat (SOUTH_LATENCY) pipe.push_back(empty_slot());
    endfunction

    // a deep copy, to run a program under another timing
    function cluster_model clone();
      cluster_model other = new this;
      foreach (tile[t]) other.tile[t] = new tile[t];
      return other;
    endfunction

    function export_slot_t empty_slot();
      export_slot_t s;
      s.valid = 1'b0;
      s.pc = 0;
      s.step = 0;
      foreach (s.result[t]) s.result[t] = '0;
      return s;
    endfunction

    function void set_prog(int unsigned length, int unsigned inputs, int unsigned outputs);
      prog_len = length;
      in_count = inputs;
      out_count = outputs;
    endfunction

    function void load(int unsigned t, int unsigned pc, logic [127:0] bundle);
      bundles[t][pc] = bundle;
    endfunction

    function void store(int unsigned column, int unsigned entry, word_t w);
      vstore[column][entry] = w;
      vstore_known[column][entry] = 1'b1;
    endfunction

    function void supply(word_t w);
      xin_words.push_back(w);
    endfunction

    function int unsigned xin_level();
      return xin_words.size() - xin_popped;
    endfunction

    function void clear_status();
      underflow = 1'b0;
      overflow = 1'b0;
      count_error = 1'b0;
      collision = 1'b0;
    endfunction

    function logic [8:0] status_errors();
      return {collision, count_error, overflow, underflow, 5'b0};
    endfunction

    function word_t pop(int unsigned step);
      step_pops[step]++;
      if (xin_popped < xin_words.size()) return xin_words[xin_popped++];
      underflow = 1'b1;
      return WORD_X;
    endfunction

    function void push(word_t w, int unsigned step);
      step_pushes[step]++;
      if (xout_capacity != 0 && xout_words.size() >= xout_capacity) begin
        overflow = 1'b1;
        xout_dropped++;
        return;
      end
      xout_words.push_back(w);
    endfunction

    function void complete(int unsigned step);
      step_count++;
      step_flags = step_acc[step];
      if (step_pops[step] != in_count || step_pushes[step] != out_count) count_error = 1'b1;
      step_pops.delete(step);
      step_pushes.delete(step);
      step_acc.delete(step);
    endfunction

    // one core cycle, with or without an issue
    function void clock(bit issuing, int unsigned pc, int unsigned step);
      export_slot_t done = pipe.pop_front();
      export_slot_t now = empty_slot();
      bit          write_now [COLUMNS];
      logic [7:0]  write_addr [COLUMNS];
      word_t       write_word [COLUMNS];
      word_t       read_word [COLUMNS];
      bit          read_now [COLUMNS];

      foreach (write_now[c]) write_now[c] = 1'b0;

      // cycle 6: value store writes, forward loads, pushes and flags
      if (done.valid) begin
        int unsigned owner = done.pc % 2;
        for (int c = 0; c < COLUMNS; c++) begin
          tile_result r = done.result[tile_index(owner, c)];
          if (r.exp_write) begin
            write_now[c] = 1'b1;
            write_addr[c] = r.exp_addr;
            write_word[c] = r.exp_word;
          end
        end
        for (int row = 0; row < 2; row++)
          for (int c = 0; c < COLUMNS; c++) begin
            tile_result r = done.result[tile_index(row, c)];
            if (r.exp_fwd) begin
              if (c < COLUMNS - 1) forward[tile_index(row, c + 1)] = r.exp_word;
              else push(r.exp_word, done.step);
            end
          end
        if (!step_acc.exists(done.step)) step_acc[done.step] = 16'h0;
        for (int t = 0; t < TILES; t++) begin
          step_acc[done.step][t] |= |done.result[t].flag_unknown;
          step_acc[done.step][8 + t] |= |done.result[t].flag_changed;
        end
        if (done.pc == prog_len - 1) complete(done.step);
      end

      // value store reads of the owner in cycle 0, boundary words in cycle 1
      now.valid = issuing;
      now.pc = pc;
      now.step = step;
      if (issuing) begin
        int unsigned owner = pc % 2;
        if (!step_pops.exists(step)) step_pops[step] = 0;
        if (!step_pushes.exists(step)) step_pushes[step] = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          header_t h = header_of(bundles[tile_index(owner, c)][pc]);
          read_now[c] = h.vs_op == VS_READ;
          read_word[c] = WORD_X;
          if (read_now[c]) begin
            if (write_now[c]) begin
              collision = 1'b1;
              collisions++;
            end else begin
              if (!vstore_known[c][h.vs_addr]) unknown_reads++;
              read_word[c] = vstore[c][h.vs_addr];
            end
          end
        end
        for (int row = 0; row < 2; row++)
          for (int c = 0; c < COLUMNS; c++) begin
            int unsigned t = tile_index(row, c);
            header_t h = header_of(bundles[t][pc]);
            bundle_t b = bundles[t][pc];
            word_t bnd;
            case (h.bnd_src)
              BND_NONE:   bnd = WORD_Z;
              BND_VSTORE: bnd = read_word[c];
              BND_WEST:   bnd = (c == 0) ? pop(step) : forward[t];
              default:    bnd = WORD_X;
            endcase
            tile[t].issue(1'b1, bundles[t][pc], bnd, now.result[t]);
            for (int k = 0; k < LANES; k++) lane_evals += b.slot[k].valid;
          end
      end else begin
        foreach (tile[t]) tile[t].issue(1'b0, '0, WORD_X, now.result[t]);
      end

      // writes land at the end of the cycle
      for (int c = 0; c < COLUMNS; c++)
        if (write_now[c]) store(c, write_addr[c], write_word[c]);

      pipe.push_back(now);
      cycle++;
    endfunction

    function void idle(int unsigned cycles);
      repeat (cycles) clock(1'b0, 0, 0);
    endfunction

    // steps in issue order; gap_mask bit k puts a drained gap before step k
    function void run(int unsigned steps, longint unsigned gap_mask = 0);
      for (int unsigned s = 0; s < steps; s++) begin
        if (s < 64 && gap_mask[s]) idle(DRAIN_CYCLES);
        for (int unsigned pc = 0; pc < prog_len; pc++) clock(1'b1, pc, step_serial);
        step_serial++;
      end
      idle(DRAIN_CYCLES + 1);
    endfunction

    function word_t read_store(int unsigned column, int unsigned entry);
      return vstore[column][entry];
    endfunction

    // the results that the ports and registers show
    function bit same_results(cluster_model other, output string why);
      why = "";
      if (xout_words.size() != other.xout_words.size()) begin
        why = $sformatf("%0d output words against %0d", xout_words.size(), other.xout_words.size());
        return 1'b0;
      end
      foreach (xout_words[i])
        if (xout_words[i] !== other.xout_words[i]) begin
          why = $sformatf("output word %0d %h against %h", i, xout_words[i], other.xout_words[i]);
          return 1'b0;
        end
      foreach (vstore[c, e])
        if (vstore[c][e] !== other.vstore[c][e]) begin
          why = $sformatf("value store %0d entry %0d %h against %h", c, e, vstore[c][e], other.vstore[c][e]);
          return 1'b0;
        end
      if (step_flags !== other.step_flags || status_errors() !== other.status_errors() ||
          step_count != other.step_count) begin
        why = $sformatf("flags %h status %h against flags %h status %h", step_flags, status_errors(),
                        other.step_flags, other.status_errors());
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // step boundary rules of the specification, applied to every pair of bundles that a
    // boundary separates at back-to-back distance d, since a short program spans several steps
    function int unsigned rule_violations(int unsigned length, output string first);
      int unsigned count = 0;
      first = "";
      for (int unsigned j = 0; j < length; j++)
        for (int unsigned d = 1; d <= 6; d++) begin
          int unsigned i = (j + d) % length;
          if (j + d < length) continue;
          for (int t = 0; t < TILES; t++) begin
            bundle_t early = bundles[t][j];
            int unsigned row = t / 4;
            int unsigned column = t % 4;
            header_t eh = early.header;

            // register reuse
            if (d <= 2) begin
              bundle_t late = bundles[t][i];
              for (int k = 0; k < LANES; k++) begin
                if (!early.slot[k].valid) continue;
                for (int m = 0; m < LANES; m++) begin
                  slot_t s = late.slot[m];
                  int unsigned uses = opcode_inputs(s.opcode);
                  if (!s.valid) continue;
                  if ((s.src_a == {1'b0, early.slot[k].dst}) ||
                      (uses > 1 && s.src_b == {1'b0, early.slot[k].dst}) ||
                      (uses > 2 && s.src_c == {1'b0, early.slot[k].dst})) begin
                    count++;
                    if (first == "") first = $sformatf("tile %0d reads r%0d at pc %0d, %0d after pc %0d", t, early.slot[k].dst, i, d, j);
                  end
                end
              end
            end

            // forwarding into the east neighbour
            if (d <= 5 && column < 3 && eh.exp_en && eh.exp_fwd) begin
              header_t lh = header_of(bundles[t + 1][i]);
              if (lh.bnd_src == BND_WEST) begin
                count++;
                if (first == "") first = $sformatf("tile %0d reads west at pc %0d, %0d after a forward at pc %0d", t + 1, i, d, j);
              end
            end

            // value store write then any read of the same store
            if (row == j % 2 && eh.vs_op == VS_WRITE) begin
              header_t lh = header_of(bundles[tile_index(i % 2, column)][i]);
              if (lh.vs_op == VS_READ) begin
                count++;
                if (first == "") first = $sformatf("column %0d reads at pc %0d, %0d after a write at pc %0d", column, i, d, j);
              end
            end
          end
        end
      return count;
    endfunction

  endclass

endpackage
