module lea_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1_q;
  logic reset_stage2_q;
  logic bypass_clear_n;

  // both edges of the pin pass through the two stages, so the output falls
  // and rises only just after a rising edge of clk, and every register of the
  // domain takes the reset at the same edge. the output is 0 from the second
  // edge after the fall and 1 from the second edge after the rise, one edge
  // later where the pin changes inside the first stage's setup and hold
  // window.
  //
  // in test mode the pin also clears the stages at once and drives the output
  // directly, so scan controls the reset. the bypass is a gated clear and an
  // OR rather than a select: with test_mode at 0 the pin then reaches nothing
  // but the first stage's D, where a select leaves synthesis a redundant term
  // from the pin to the output.
  assign bypass_clear_n = rst_n_in | !test_mode;

  always_ff @(posedge clk or negedge bypass_clear_n) begin
    if (!bypass_clear_n) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= rst_n_in;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  assign rst_n_out = reset_stage2_q | (test_mode & rst_n_in);

endmodule
