module lea_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // both edges of the pin pass through the two stages, and neither stage has
  // an asynchronous clear: the output falls and rises only just after a
  // rising edge of clk, so every register of the domain that reads it takes
  // the reset at the same edge. the first stage alone samples the pin; the
  // output is 0 from the second edge after the fall and 1 from the second
  // edge after the rise, one edge later where the pin changes inside the
  // first stage's setup and hold window.
  always_ff @(posedge clk) begin
    reset_stage1_q <= rst_n_in;
    reset_stage2_q <= reset_stage1_q;
  end

  // the pin drives the reset directly in test mode, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : reset_stage2_q;

endmodule
