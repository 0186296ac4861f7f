module lea_ahb_bridge (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        test_mode,

  // resets
  // the pins feed the two cross-domain reset synchronizers placed here,
  // and core_rst_n_in_fabric is given out for the slave
  input  logic        core_rst_n_pin,
  input  logic        fabric_rst_n_pin,
  input  logic        core_rst_n_sync,
  input  logic        fabric_rst_n_sync,
  output logic        core_rst_n_in_fabric,

  // fabric side
  input  logic        fabric_req_valid,
  input  logic        fabric_req_write,
  input  logic [15:0] fabric_req_addr,
  input  logic [31:0] fabric_req_wdata,
  output logic        fabric_resp_valid,
  output logic        fabric_resp_error,
  output logic [31:0] fabric_resp_rdata,
  output logic        fabric_irq,

  // core side
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_resp_valid,
  input  logic        core_resp_error,
  input  logic [31:0] core_resp_rdata,
  input  logic        core_irq
);

  logic        fabric_rst_n_in_core;
  logic        fabric_side_rst_n;
  logic        core_side_rst_n;

  logic        request_load;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_sync;
  logic        request_seen;
  logic        request_issue;

  logic        core_busy;
  logic        response_discard;
  logic        response_accept;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        response_sync;
  logic        response_seen;
  logic        response_arrive;

  logic        irq_core;

  // cross-domain resets
  lea_reset_sync u_core_rst_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_in_fabric)
  );

  lea_reset_sync u_fabric_rst_core (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_in_core)
  );

  assign fabric_side_rst_n = fabric_rst_n_sync && core_rst_n_in_fabric;
  assign core_side_rst_n = core_rst_n_sync && fabric_rst_n_in_core;

  // request, fabric side
  assign request_load = fabric_req_valid && fabric_side_rst_n;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_side_rst_n)
      request_toggle <= 1'b0;
    else if (request_load)
      request_toggle <= ~request_toggle;
  end

  always_ff @(posedge fabric_clk) begin
    if (request_load) begin
      request_write <= fabric_req_write;
      request_addr <= fabric_req_addr;
      request_wdata <= fabric_req_wdata;
    end
  end

  // request, core side
  lea_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_issue = core_side_rst_n && (request_sync != request_seen) && !core_busy;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      request_seen <= 1'b0;
      core_req_valid <= 1'b0;
    end else begin
      core_req_valid <= request_issue;
      if (request_issue)
        request_seen <= request_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_issue) begin
      core_req_write <= request_write;
      core_req_addr <= request_addr;
      core_req_wdata <= request_wdata;
    end
  end

  // access in progress
  // only the core reset clears these. an access begun before a fabric reset
  // still ends with its response, which is discarded so that it cannot
  // answer a later request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_busy <= 1'b0;
      response_discard <= 1'b0;
    end else begin
      if (request_issue)
        core_busy <= 1'b1;
      else if (core_resp_valid)
        core_busy <= 1'b0;
      if (core_resp_valid)
        response_discard <= 1'b0;
      else if (core_busy && !fabric_rst_n_in_core)
        response_discard <= 1'b1;
    end
  end

  // response, core side
  assign response_accept = core_busy && core_resp_valid && !response_discard;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n)
      response_toggle <= 1'b0;
    else if (response_accept)
      response_toggle <= ~response_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (response_accept) begin
      response_error <= core_resp_error;
      response_rdata <= core_resp_rdata;
    end
  end

  // response, fabric side
  lea_sync #(
    .RESET_VALUE (1'b0)
  ) u_response_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_side_rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  assign response_arrive = response_sync != response_seen;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_side_rst_n) begin
      response_seen <= 1'b0;
      fabric_resp_valid <= 1'b0;
    end else begin
      response_seen <= response_sync;
      fabric_resp_valid <= response_arrive;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (response_arrive) begin
      fabric_resp_error <= response_error;
      fabric_resp_rdata <= response_rdata;
    end
  end

  // interrupt level
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync)
      irq_core <= 1'b0;
    else
      irq_core <= core_irq;
  end

  lea_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_side_rst_n),
    .d     (irq_core),
    .q     (fabric_irq)
  );

endmodule
