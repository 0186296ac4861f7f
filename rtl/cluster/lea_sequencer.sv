module lea_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // control and status
  input  logic         start,
  input  logic         stop,
  input  logic [8:0]   prog_len,
  input  logic [3:0]   in_count,
  input  logic [3:0]   out_count,
  input  logic [15:0]  steps,
  output logic         running,
  output logic         run_done,
  output logic         count_error,
  output logic         collision,
  output logic [15:0]  step_count,
  output logic [15:0]  step_flags,

  // exchange fifos
  input  logic [4:0]   in_level,
  input  logic         in_arriving,
  input  logic [4:0]   out_level,
  input  logic         take_row0,
  input  logic         take_row1,
  input  logic         push_row0,
  input  logic         push_row1,

  // program srams and tiles' south ports
  output logic         imem_ce,
  output logic [7:0]   imem_addr,
  output logic         bundle_valid,
  input  logic [79:0]  vs_field,

  // value stores
  output logic [3:0]   vs_ce,
  output logic [3:0]   vs_we,
  output logic [31:0]  vs_addr,
  output logic [255:0] vs_wdata,
  output logic [3:0]   vs_hit,

  // tiles' east ports, cycle 6
  input  logic [7:0]   exp_write,
  input  logic [63:0]  exp_addr,
  input  logic [511:0] exp_word,
  input  logic [31:0]  flag_unknown,
  input  logic [31:0]  flag_changed
);

  logic       run_active;
  logic       read_active;
  logic       admit;
  logic       bundle_valid_next;
  logic       bundle_odd_next;
  logic       in_ready;
  logic       out_ready;
  logic       bundle_first;
  logic       bundle_last;
  logic       bundle_odd;
  logic       pop_valid;
  logic       pop_first;
  logic       pop_last;
  logic       pop_mismatch;
  logic       export_valid_next;
  logic       export_odd_next;
  logic       export_valid;
  logic       export_first;
  logic       export_last;
  logic       push_mismatch;
  logic [4:0] in_space;
  logic [4:0] out_space;
  logic [1:0] pops;
  logic [1:0] pushes;
  logic [1:0] read_owner_next;
  logic [1:0] write_owner_next;

  // issue
  lea_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .stop              (stop),
    .prog_len          (prog_len),
    .steps             (steps),
    .in_ready          (in_ready),
    .out_ready         (out_ready),
    .run_active        (run_active),
    .imem_ce           (imem_ce),
    .imem_addr         (imem_addr),
    .read_active       (read_active),
    .admit             (admit),
    .bundle_valid_next (bundle_valid_next),
    .bundle_odd_next   (bundle_odd_next),
    .bundle_valid      (bundle_valid),
    .bundle_first      (bundle_first),
    .bundle_last       (bundle_last),
    .bundle_odd        (bundle_odd)
  );

  // exchange words owed and reserved
  assign in_space = in_level + {4'd0, in_arriving};
  assign out_space = 5'd16 - out_level;
  assign pops = {1'b0, take_row0} + {1'b0, take_row1};
  assign pushes = {1'b0, push_row0} + {1'b0, push_row1};

  lea_step_words u_in_words (
    .clk         (clk),
    .rst_n       (rst_n),
    .space       (in_space),
    .budget      (in_count),
    .admit       (admit),
    .ready       (in_ready),
    .stage_valid (pop_valid),
    .stage_first (pop_first),
    .stage_last  (pop_last),
    .words       (pops),
    .mismatch    (pop_mismatch)
  );

  lea_step_words u_out_words (
    .clk         (clk),
    .rst_n       (rst_n),
    .space       (out_space),
    .budget      (out_count),
    .admit       (admit),
    .ready       (out_ready),
    .stage_valid (export_valid),
    .stage_first (export_first),
    .stage_last  (export_last),
    .words       (pushes),
    .mismatch    (push_mismatch)
  );

  // steps and flags
  lea_step_status u_step_status (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .run_active        (run_active),
    .read_active       (read_active),
    .running           (running),
    .run_done          (run_done),
    .bundle_valid      (bundle_valid),
    .bundle_first      (bundle_first),
    .bundle_last       (bundle_last),
    .bundle_odd        (bundle_odd),
    .pop_valid         (pop_valid),
    .pop_first         (pop_first),
    .pop_last          (pop_last),
    .pop_mismatch      (pop_mismatch),
    .export_valid_next (export_valid_next),
    .export_odd_next   (export_odd_next),
    .export_valid      (export_valid),
    .export_first      (export_first),
    .export_last       (export_last),
    .push_mismatch     (push_mismatch),
    .flag_unknown      (flag_unknown),
    .flag_changed      (flag_changed),
    .count_error       (count_error),
    .step_count        (step_count),
    .step_flags        (step_flags)
  );

  // value store owners, a cycle ahead
  assign read_owner_next = {bundle_valid_next && bundle_odd_next, bundle_valid_next && !bundle_odd_next};
  assign write_owner_next = {export_valid_next && export_odd_next, export_valid_next && !export_odd_next};

  lea_vs_access u_vs_access (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_owner_next  (read_owner_next),
    .write_owner_next (write_owner_next),
    .vs_field         (vs_field),
    .exp_write        (exp_write),
    .exp_addr         (exp_addr),
    .exp_word         (exp_word),
    .vs_ce            (vs_ce),
    .vs_we            (vs_we),
    .vs_addr          (vs_addr),
    .vs_wdata         (vs_wdata),
    .vs_hit           (vs_hit),
    .collision        (collision)
  );

endmodule
