diff -ruN a/model/lea_cluster_model.sv b/model/lea_cluster_model.sv
--- a/model/lea_cluster_model.sv	2026-12-24 11:00:40.571225333 +0000
+++ b/model/lea_cluster_model.sv	2026-12-24 11:16:37.171211889 +0000
@@ -5,6 +5,9 @@
   localparam int COLUMNS = 4;
   localparam int ENTRIES = 256;
   localparam int DRAIN_CYCLES = 7;
+  localparam int BREAK_GAP = 8;
+  localparam int STEP_COUNT_RANGE = 65536;
+  localparam logic [31:0] REGISTER_ID = 32'h0008_0114;
 
   function automatic int unsigned tile_index(int unsigned row, int unsigned column);
     return 4 * row + column;
@@ -37,6 +40,7 @@
     int unsigned prog_len = 2;
     int unsigned in_count = 0;
     int unsigned out_count = 0;
+    bit          break_mode = 1'b0;
 
     // every word taken at xin in order, and every word pushed to xout
     word_t       xin_words [$];
@@ -51,6 +55,9 @@
     bit          overflow = 1'b0;
     bit          count_error = 1'b0;
     bit          collision = 1'b0;
+    bit          break_status = 1'b0;
+    bit          done = 1'b0;
+    logic [3:0]  irq_en = 4'h0;
     int unsigned step_count = 0;
     logic [15:0] step_flags = 16'h0;
     int unsigned collisions = 0;
@@ -64,6 +71,10 @@
     longint unsigned cycle = 0;
     longint unsigned lane_evals = 0;
 
+    // the latest run: cycle of each step's first bundle, and whether a step broke it
+    longint unsigned step_issue [$];
+    bit              run_broke = 1'b0;
+
     function new();
       foreach (tile[t]) tile[t] = new();
       foreach (bundles[t, e]) bundles[t][e] = '0;
@@ -86,11 +97,17 @@
       overflow = 1'b0;
       count_error = 1'b0;
       collision = 1'b0;
+      break_status = 1'b0;
+      done = 1'b0;
+      irq_en = 4'h0;
       step_count = 0;
       step_flags = 16'h0;
       prog_len = 2;
       in_count = 0;
       out_count = 0;
+      break_mode = 1'b0;
+      run_broke = 1'b0;
+      step_issue.delete();
       pipe.delete();
       repeat (SOUTH_LATENCY) pipe.push_back(empty_slot());
     endfunction
@@ -111,10 +128,19 @@
       return s;
     endfunction
 
-    function void set_prog(int unsigned length, int unsigned inputs, int unsigned outputs);
+    function void set_prog(int unsigned length, int unsigned inputs, int unsigned outputs, bit stop_on_unknown = 1'b0);
       prog_len = length;
       in_count = inputs;
       out_count = outputs;
+      break_mode = stop_on_unknown;
+    endfunction
+
+    function logic [31:0] prog_word();
+      return 32'(prog_len) | 32'(in_count << 16) | 32'(out_count << 24) | {3'b0, break_mode, 28'h0};
+    endfunction
+
+    function void set_irq_en(logic [31:0] value);
+      irq_en = value[3:0];
     endfunction
 
     function void load(int unsigned t, int unsigned pc, logic [127:0] bundle);
@@ -145,6 +171,26 @@
       return {collision, count_error, overflow, underflow, 5'b0};
     endfunction
 
+    // STATUS bits 9 to 2 that the model keeps; MBIST is not modelled
+    function logic [9:0] status_sticky();
+      return {break_status, collision, count_error, overflow, underflow, 4'b0, done, 1'b0};
+    endfunction
+
+    // a write of ones to STATUS; an event in the cycle of the write wins
+    function void write_status(logic [31:0] ones, bit break_event = 1'b0);
+      if (ones[2]) done = 1'b0;
+      if (ones[5]) underflow = 1'b0;
+      if (ones[6]) overflow = 1'b0;
+      if (ones[7]) count_error = 1'b0;
+      if (ones[8]) collision = 1'b0;
+      if (ones[9] && !break_event) break_status = 1'b0;
+    endfunction
+
+    function bit irq(bit mbist_done = 1'b0);
+      return (irq_en[0] && done) || (irq_en[1] && mbist_done) ||
+             (irq_en[2] && (underflow || overflow || count_error || collision)) || (irq_en[3] && break_status);
+    endfunction
+
     function word_t pop(int unsigned step);
       step_pops[step]++;
       if (xin_popped < xin_words.size()) return xin_words[xin_popped++];
@@ -163,8 +209,12 @@
     endfunction
 
     function void complete(int unsigned step);
-      step_count++;
+      step_count = (step_count + 1) % STEP_COUNT_RANGE;
       step_flags = step_acc[step];
+      if (break_mode && step_flags[7:0] != 8'h0) begin
+        run_broke = 1'b1;
+        break_status = 1'b1;
+      end
       if (step_pops[step] != in_count || step_pushes[step] != out_count) count_error = 1'b1;
       step_pops.delete(step);
       step_pushes.delete(step);
@@ -264,13 +314,20 @@
     endfunction
 
     // steps in issue order; gap_mask bit k puts a drained gap before step k
+    // in break mode every step waits for its predecessor's flags, and a step with an unknown ends the run
     function void run(int unsigned steps, longint unsigned gap_mask = 0);
+      run_broke = 1'b0;
+      step_issue.delete();
       for (int unsigned s = 0; s < steps; s++) begin
-        if (s < 64 && gap_mask[s]) idle(DRAIN_CYCLES);
+        if (break_mode && s > 0) idle(BREAK_GAP);
+        else if (s < 64 && gap_mask[s]) idle(DRAIN_CYCLES);
+        if (run_broke) break;
+        step_issue.push_back(cycle);
         for (int unsigned pc = 0; pc < prog_len; pc++) clock(1'b1, pc, step_serial);
         step_serial++;
       end
       idle(DRAIN_CYCLES + 1);
+      done = 1'b1;
     endfunction
 
     function word_t read_store(int unsigned column, int unsigned entry);
@@ -294,10 +351,10 @@
           why = $sformatf("value store %0d entry %0d %h against %h", c, e, vstore[c][e], other.vstore[c][e]);
           return 1'b0;
         end
-      if (step_flags !== other.step_flags || status_errors() !== other.status_errors() ||
+      if (step_flags !== other.step_flags || status_sticky() !== other.status_sticky() ||
           step_count != other.step_count) begin
-        why = $sformatf("flags %h status %h against flags %h status %h", step_flags, status_errors(),
-                        other.step_flags, other.status_errors());
+        why = $sformatf("flags %h status %h against flags %h status %h", step_flags, status_sticky(),
+                        other.step_flags, other.status_sticky());
         return 1'b0;
       end
       return 1'b1;
