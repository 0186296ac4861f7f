module lea_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  // the pin drives the reset directly in test mode, so scan controls it.
  // written as an OR rather than a select, because the pin already clears
  // the stages: with test_mode at 0 the raw reset then reaches the output
  // only through the stages, with no redundant term for synthesis to keep
  assign rst_n_out = reset_stage2_q | (test_mode & rst_n_in);

endmodule
