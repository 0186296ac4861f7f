module stage_first_miter #(
  parameter int RESET_CYCLES = 21
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         stop,
`ifdef DEEP_PROGRAM
  input  logic [9:0]   prog_len,
`else
  input  logic [8:0]   prog_len,
`endif
  input  logic [3:0]   in_count,
  input  logic [3:0]   out_count,
  input  logic [15:0]  steps,
`ifdef STEP_BREAK
  input  logic         break_mode,
`endif
`ifdef KNOWN_BREAK
  input  logic         known_break,
`endif
  input  logic [4:0]   in_level,
  input  logic         in_arriving,
  input  logic [4:0]   out_level,
  input  logic         take_row0,
  input  logic         take_row1,
  input  logic         push_row0,
  input  logic         push_row1,
  input  logic [79:0]  vs_field,
  input  logic [7:0]   exp_write,
  input  logic [63:0]  exp_addr,
  input  logic [511:0] exp_word,
  input  logic [31:0]  flag_unknown,
  input  logic [31:0]  flag_changed
);

  // outputs of both copies
  typedef struct packed {
    logic         running;
    logic         run_done;
    logic         count_error;
    logic         collision;
    logic [15:0]  step_count;
    logic [15:0]  step_flags;
`ifdef STEP_BREAK
    logic         step_break;
`endif
`ifdef KNOWN_BREAK
    logic         step_known_break;
`endif
    logic         imem_ce;
    logic [7:0]   imem_addr;
`ifdef DEEP_PROGRAM
    logic         imem_half_next;
`endif
    logic         bundle_valid;
    logic [3:0]   vs_ce;
    logic [3:0]   vs_we;
    logic [31:0]  vs_addr;
    logic [255:0] vs_wdata;
    logic [3:0]   vs_hit;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  original_sequencer u_original (
    .clk (clk), .rst_n (rst_n), .start (start), .stop (stop), .prog_len (prog_len),
    .in_count (in_count), .out_count (out_count), .steps (steps),
`ifdef STEP_BREAK
    .break_mode (break_mode), .step_break (original.step_break),
`endif
`ifdef KNOWN_BREAK
    .known_break (known_break), .step_known_break (original.step_known_break),
`endif
    .in_level (in_level), .in_arriving (in_arriving), .out_level (out_level),
    .take_row0 (take_row0), .take_row1 (take_row1), .push_row0 (push_row0), .push_row1 (push_row1),
    .vs_field (vs_field), .exp_write (exp_write), .exp_addr (exp_addr), .exp_word (exp_word),
    .flag_unknown (flag_unknown), .flag_changed (flag_changed),
    .running (original.running), .run_done (original.run_done), .count_error (original.count_error),
    .collision (original.collision), .step_count (original.step_count), .step_flags (original.step_flags),
    .imem_ce (original.imem_ce), .imem_addr (original.imem_addr),
`ifdef DEEP_PROGRAM
    .imem_half_next (original.imem_half_next),
`endif
    .bundle_valid (original.bundle_valid), .vs_ce (original.vs_ce), .vs_we (original.vs_we),
    .vs_addr (original.vs_addr), .vs_wdata (original.vs_wdata), .vs_hit (original.vs_hit)
  );

  mutant_sequencer u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .stop (stop), .prog_len (prog_len),
    .in_count (in_count), .out_count (out_count), .steps (steps),
`ifdef STEP_BREAK
    .break_mode (break_mode), .step_break (mutant.step_break),
`endif
`ifdef KNOWN_BREAK
    .known_break (known_break), .step_known_break (mutant.step_known_break),
`endif
    .in_level (in_level), .in_arriving (in_arriving), .out_level (out_level),
    .take_row0 (take_row0), .take_row1 (take_row1), .push_row0 (push_row0), .push_row1 (push_row1),
    .vs_field (vs_field), .exp_write (exp_write), .exp_addr (exp_addr), .exp_word (exp_word),
    .flag_unknown (flag_unknown), .flag_changed (flag_changed),
    .running (mutant.running), .run_done (mutant.run_done), .count_error (mutant.count_error),
    .collision (mutant.collision), .step_count (mutant.step_count), .step_flags (mutant.step_flags),
    .imem_ce (mutant.imem_ce), .imem_addr (mutant.imem_addr),
`ifdef DEEP_PROGRAM
    .imem_half_next (mutant.imem_half_next),
`endif
    .bundle_valid (mutant.bundle_valid), .vs_ce (mutant.vs_ce), .vs_we (mutant.vs_we),
    .vs_addr (mutant.vs_addr), .vs_wdata (mutant.vs_wdata), .vs_hit (mutant.vs_hit)
  );

  // reset pulses
  // low_cycles counts the edges of the current low pulse before this cycle,
  // saturating at RESET_CYCLES. every pulse, the first included, must reach it
  // before rst_n rises.
  logic       started = 1'b0;
  logic [7:0] low_cycles = 8'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n)
      low_cycles <= 8'd0;
    else if (low_cycles < 8'(RESET_CYCLES))
      low_cycles <= low_cycles + 8'd1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (rst_n && low_cycles != 8'd0)
      assume (low_cycles == 8'(RESET_CYCLES));
  end

  // status outputs
  // with STATUS_OUT_OF_RESET running and count_error are compared only while
  // rst_n is high. lea_regs alone reads them, and every register there that
  // they reach is cleared by the same reset as the sequencer, except
  // core_resp_rdata, which is loaded at every edge and taken by the bridge
  // only with core_resp_valid.
  logic status_compared;

`ifdef STATUS_OUT_OF_RESET
  assign status_compared = rst_n;
`else
  assign status_compared = 1'b1;
`endif

  // outputs, in every cycle after the first
  // the copies start from unrelated states, so they may differ before the
  // first edge. the SRAMs are never reset, so the cycles in reset count too.
  always_comb begin
    if (started) begin
      if (status_compared)
        running_equal: assert (original.running == mutant.running);
      run_done_equal: assert (original.run_done == mutant.run_done);
      if (status_compared)
        count_error_equal: assert (original.count_error == mutant.count_error);
      collision_equal: assert (original.collision == mutant.collision);
      step_count_equal: assert (original.step_count == mutant.step_count);
      step_flags_equal: assert (original.step_flags == mutant.step_flags);
`ifdef STEP_BREAK
      step_break_equal: assert (original.step_break == mutant.step_break);
`endif
`ifdef KNOWN_BREAK
      step_known_break_equal: assert (original.step_known_break == mutant.step_known_break);
`endif
      imem_ce_equal: assert (original.imem_ce == mutant.imem_ce);
      imem_addr_equal: assert (original.imem_addr == mutant.imem_addr);
`ifdef DEEP_PROGRAM
      imem_half_next_equal: assert (original.imem_half_next == mutant.imem_half_next);
`endif
      bundle_valid_equal: assert (original.bundle_valid == mutant.bundle_valid);
      vs_ce_equal: assert (original.vs_ce == mutant.vs_ce);
      vs_we_equal: assert (original.vs_we == mutant.vs_we);
      vs_addr_equal: assert (original.vs_addr == mutant.vs_addr);
      vs_wdata_equal: assert (original.vs_wdata == mutant.vs_wdata);
      vs_hit_equal: assert (original.vs_hit == mutant.vs_hit);
    end
  end

endmodule
