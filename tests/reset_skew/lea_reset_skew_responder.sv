module lea_reset_skew_responder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_req_valid,
  input  logic        core_req_write,
  input  logic [15:0] core_req_addr,
  input  logic [31:0] core_req_wdata,
  output logic        core_resp_valid,
  output logic        core_resp_error,
  output logic [31:0] core_resp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0008_0114;
  localparam logic [1:0] LATENCY = 2'd3;

  logic       pending;
  logic [1:0] count;
  logic       known;
  logic [31:0] unused_wdata;

  assign unused_wdata = core_req_wdata;
  assign known = !core_req_write && (core_req_addr == 16'h0024);

  // a one-cycle request and a one-cycle reply, as lea_regs has them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      count <= '0;
      core_resp_valid <= 1'b0;
      core_resp_error <= 1'b0;
    end else begin
      core_resp_valid <= pending && (count == 2'd1);
      core_resp_error <= pending && (count == 2'd1) && !known;
      if (core_req_valid) begin
        pending <= 1'b1;
        count <= LATENCY;
      end else if (pending) begin
        count <= count - 2'd1;
        if (count == 2'd1)
          pending <= 1'b0;
      end
    end
  end

  // read data is not reset, as in lea_regs
  always_ff @(posedge clk) begin
    if (core_req_valid)
      core_resp_rdata <= known ? ID_VALUE : 32'd0;
  end

endmodule
