module lea_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_q <= RESET_VALUE;
      sync_stage2_q <= RESET_VALUE;
    end else begin
      sync_stage1_q <= d;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign q = sync_stage2_q;

endmodule
