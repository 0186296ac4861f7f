diff -ruN a/rtl/cluster/lea_cluster.sv b/rtl/cluster/lea_cluster.sv
--- a/rtl/cluster/lea_cluster.sv	2026-12-24 11:02:43.292490472 +0000
+++ b/rtl/cluster/lea_cluster.sv	2026-12-24 11:08:10.391693571 +0000
@@ -63,12 +63,14 @@
   logic [3:0]  in_count;
   logic [3:0]  out_count;
   logic [15:0] steps;
+  logic        break_mode;
   logic        running;
   logic        run_done;
   logic        count_error;
   logic        collision;
   logic [15:0] step_count;
   logic [15:0] step_flags;
+  logic        step_break;
 
   // exchange fifos
   logic [4:0]  in_level;
@@ -233,12 +235,14 @@
     .in_count        (in_count),
     .out_count       (out_count),
     .steps           (steps),
+    .break_mode      (break_mode),
     .running         (running),
     .run_done        (run_done),
     .count_error     (count_error),
     .collision       (collision),
     .step_count      (step_count),
     .step_flags      (step_flags),
+    .step_break      (step_break),
     .in_level        (in_level),
     .out_level       (out_level),
     .underflow       (underflow),
@@ -268,12 +272,14 @@
     .in_count     (in_count),
     .out_count    (out_count),
     .steps        (steps),
+    .break_mode   (break_mode),
     .running      (running),
     .run_done     (run_done),
     .count_error  (count_error),
     .collision    (collision),
     .step_count   (step_count),
     .step_flags   (step_flags),
+    .step_break   (step_break),
     .in_level     (in_level),
     .in_arriving  (in_arriving),
     .out_level    (out_level),
diff -ruN a/rtl/cluster/lea_issue.sv b/rtl/cluster/lea_issue.sv
--- a/rtl/cluster/lea_issue.sv	2026-12-24 11:02:43.292603735 +0000
+++ b/rtl/cluster/lea_issue.sv	2026-12-24 11:08:00.807606660 +0000
@@ -9,6 +9,8 @@
   input  logic [15:0] steps,
   input  logic        in_ready,
   input  logic        out_ready,
+  input  logic        break_mode,
+  input  logic        step_break,
   output logic        run_active,
 
   // program sram read, cycle -1
@@ -41,6 +43,7 @@
   logic [8:0]  penultimate_pc;
   logic [2:0]  idle_next;
   logic        drained_next;
+  logic        settled;
 
   // admission
   // pc 0 is read ahead in every cycle that may start a step, and the step is
@@ -48,7 +51,7 @@
   // in the cycle after the predecessor's last bundle
   assign final_step = !endless && (steps_left == 16'd1);
   assign admit = read_ahead && !stop && in_ready && out_ready;
-  assign run_active_next = start || (run_active && !stop && !(admit && final_step));
+  assign run_active_next = start || (run_active && !stop && !(admit && final_step) && !step_break);
 
   // run control
   always_ff @(posedge clk) begin
@@ -82,6 +85,12 @@
   assign idle_next = bundle_valid ? 3'd0 : ((idle == 3'd6) ? 3'd6 : idle + 3'd1);
   assign drained_next = bundle_valid_next || (idle_next == 3'd6);
 
+  // break mode
+  // pc 0 is read ahead only when no bundle has been in the tiles for seven
+  // cycles, first true in the cycle after the predecessor completes, so that
+  // its registered flags can end the run before the next admission
+  assign settled = !bundle_valid && (idle == 3'd6);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_active <= 1'b0;
@@ -91,7 +100,7 @@
       idle <= 3'd6;
     end else begin
       read_active <= read_active_next;
-      read_ahead <= run_active_next && !read_active_next && drained_next;
+      read_ahead <= run_active_next && !read_active_next && drained_next && (settled || !break_mode);
       read_last <= admit ? (prog_len == 9'd2) : (read_more && ({1'b0, read_pc} == penultimate_pc));
       read_pc <= read_pc_next;
       idle <= idle_next;
diff -ruN a/rtl/cluster/lea_regs.sv b/rtl/cluster/lea_regs.sv
--- a/rtl/cluster/lea_regs.sv	2026-12-24 11:02:43.292707890 +0000
+++ b/rtl/cluster/lea_regs.sv	2026-12-24 11:08:10.391119585 +0000
@@ -19,12 +19,14 @@
   output logic [3:0]    in_count,
   output logic [3:0]    out_count,
   output logic [15:0]   steps,
+  output logic          break_mode,
   input  logic          running,
   input  logic          run_done,
   input  logic          count_error,
   input  logic          collision,
   input  logic [15:0]   step_count,
   input  logic [15:0]   step_flags,
+  input  logic          step_break,
 
   // exchange fifos
   input  logic [4:0]    in_level,
@@ -53,7 +55,8 @@
   // rf_depth must follow the tile's parameter
   localparam logic [7:0] RF_DEPTH = 8'd20;
   localparam logic [7:0] TILES = 8'd8;
-  localparam logic [31:0] ID_VALUE = {8'd0, TILES, 8'd0, RF_DEPTH};
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {8'd0, TILES, REVISION, RF_DEPTH};
 
   logic        done_bit;
   logic        mbist_done_bit;
@@ -61,7 +64,8 @@
   logic        overflow_bit;
   logic        count_error_bit;
   logic        collision_bit;
-  logic [2:0]  irq_en;
+  logic        break_bit;
+  logic [3:0]  irq_en;
 
   logic        control_space;
   logic        store_space;
@@ -156,17 +160,19 @@
       in_count <= 4'd0;
       out_count <= 4'd0;
       steps <= 16'd0;
-      irq_en <= 3'd0;
+      break_mode <= 1'b0;
+      irq_en <= 4'd0;
     end else begin
       if (write_prog && !prog_refused) begin
         prog_len <= new_len;
         in_count <= core_req_wdata[19:16];
         out_count <= core_req_wdata[27:24];
+        break_mode <= core_req_wdata[28];
       end
       if (write_steps && !running)
         steps <= core_req_wdata[15:0];
       if (write_irq_en)
-        irq_en <= core_req_wdata[2:0];
+        irq_en <= core_req_wdata[3:0];
     end
   end
 
@@ -179,6 +185,7 @@
       overflow_bit <= 1'b0;
       count_error_bit <= 1'b0;
       collision_bit <= 1'b0;
+      break_bit <= 1'b0;
     end else begin
       done_bit <= run_done || (done_bit && !(write_status && core_req_wdata[2]));
       mbist_done_bit <= mbist_done || (mbist_done_bit && !(write_status && core_req_wdata[3]));
@@ -186,22 +193,23 @@
       overflow_bit <= overflow || (overflow_bit && !(write_status && core_req_wdata[6]));
       count_error_bit <= count_error || (count_error_bit && !(write_status && core_req_wdata[7]));
       collision_bit <= collision || (collision_bit && !(write_status && core_req_wdata[8]));
+      break_bit <= step_break || (break_bit && !(write_status && core_req_wdata[9]));
     end
   end
 
-  assign core_irq = (irq_en[0] && done_bit) || (irq_en[1] && mbist_done_bit) || (irq_en[2] && (underflow_bit || overflow_bit || count_error_bit || collision_bit));
+  assign core_irq = (irq_en[0] && done_bit) || (irq_en[1] && mbist_done_bit) || (irq_en[2] && (underflow_bit || overflow_bit || count_error_bit || collision_bit)) || (irq_en[3] && break_bit);
 
   // register reads
-  assign status_word = {23'd0, collision_bit, count_error_bit, overflow_bit, underflow_bit, |mbist_result, mbist_done_bit, done_bit, mbist_busy, running};
+  assign status_word = {22'd0, break_bit, collision_bit, count_error_bit, overflow_bit, underflow_bit, |mbist_result, mbist_done_bit, done_bit, mbist_busy, running};
 
   always_comb begin
     case (offset)
-      4'd1: register_word = {4'd0, out_count, 4'd0, in_count, 7'd0, prog_len};
+      4'd1: register_word = {3'd0, break_mode, out_count, 4'd0, in_count, 7'd0, prog_len};
       4'd2: register_word = {16'd0, steps};
       4'd3: register_word = status_word;
       4'd4: register_word = {16'd0, step_count};
       4'd5: register_word = {16'd0, step_flags};
-      4'd6: register_word = {29'd0, irq_en};
+      4'd6: register_word = {28'd0, irq_en};
       4'd7: register_word = {16'd0, mbist_result};
       4'd8: register_word = {19'd0, out_level, 3'd0, in_level};
       4'd9: register_word = ID_VALUE;
diff -ruN a/rtl/cluster/lea_sequencer.sv b/rtl/cluster/lea_sequencer.sv
--- a/rtl/cluster/lea_sequencer.sv	2026-12-24 11:02:43.292763785 +0000
+++ b/rtl/cluster/lea_sequencer.sv	2026-12-24 11:08:00.808673120 +0000
@@ -9,12 +9,14 @@
   input  logic [3:0]   in_count,
   input  logic [3:0]   out_count,
   input  logic [15:0]  steps,
+  input  logic         break_mode,
   output logic         running,
   output logic         run_done,
   output logic         count_error,
   output logic         collision,
   output logic [15:0]  step_count,
   output logic [15:0]  step_flags,
+  output logic         step_break,
 
   // exchange fifos
   input  logic [4:0]   in_level,
@@ -72,6 +74,7 @@
   logic [1:0] pushes;
   logic [1:0] read_owner_next;
   logic [1:0] write_owner_next;
+  logic       step_unknown;
 
   // issue
   lea_issue u_issue (
@@ -83,6 +86,8 @@
     .steps             (steps),
     .in_ready          (in_ready),
     .out_ready         (out_ready),
+    .break_mode        (break_mode),
+    .step_break        (step_break),
     .run_active        (run_active),
     .imem_ce           (imem_ce),
     .imem_addr         (imem_addr),
@@ -157,9 +162,12 @@
     .flag_changed      (flag_changed),
     .count_error       (count_error),
     .step_count        (step_count),
-    .step_flags        (step_flags)
+    .step_flags        (step_flags),
+    .step_unknown      (step_unknown)
   );
 
+  assign step_break = break_mode && step_unknown;
+
   // value store owners, a cycle ahead
   assign read_owner_next = {bundle_valid_next && bundle_odd_next, bundle_valid_next && !bundle_odd_next};
   assign write_owner_next = {export_valid_next && export_odd_next, export_valid_next && !export_odd_next};
diff -ruN a/rtl/cluster/lea_step_status.sv b/rtl/cluster/lea_step_status.sv
--- a/rtl/cluster/lea_step_status.sv	2026-12-24 11:02:43.292864023 +0000
+++ b/rtl/cluster/lea_step_status.sv	2026-12-24 11:08:00.808254415 +0000
@@ -34,7 +34,8 @@
   // step results
   output logic        count_error,
   output logic [15:0] step_count,
-  output logic [15:0] step_flags
+  output logic [15:0] step_flags,
+  output logic        step_unknown
 );
 
   logic [6:1] stage_valid;
@@ -43,6 +44,7 @@
   logic [5:1] stage_odd;
   logic [6:2] pop_error;
   logic       running_before;
+  logic       step_done;
 
   logic [15:0] flags_now;
   logic [15:0] flags_step;
@@ -120,4 +122,14 @@
       step_flags <= flags_sum;
   end
 
+  // completed step with an unknown, a cycle after completion
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      step_done <= 1'b0;
+    else
+      step_done <= export_last;
+  end
+
+  assign step_unknown = step_done && (step_flags[7:0] != 8'd0);
+
 endmodule
