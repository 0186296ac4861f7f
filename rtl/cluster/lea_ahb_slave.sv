module lea_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n_in_fabric,

  // ahb-lite
  input  logic        ahb_hsel,
  // idle and busy get the same answer, so htrans[0] is never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // bridge, fabric side
  output logic        fabric_req_valid,
  output logic        fabric_req_write,
  output logic [15:0] fabric_req_addr,
  output logic [31:0] fabric_req_wdata,
  input  logic        fabric_resp_valid,
  input  logic        fabric_resp_error,
  input  logic [31:0] fabric_resp_rdata,
  input  logic        fabric_irq
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    ERROR,
    ERROR_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_ready;
  logic        write;
  logic [15:0] address;
  logic        transfer;
  logic        refused;
  logic        read_done;

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign refused = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !core_ready;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_END: begin
        if (!transfer)
          state_next = IDLE;
        else if (refused)
          state_next = ERROR;
        else
          state_next = REQUEST;
      end
      REQUEST: begin
        if (core_ready)
          state_next = WAIT;
        else
          state_next = ERROR;
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR;
        else if (fabric_resp_valid && fabric_resp_error)
          state_next = ERROR;
        else if (fabric_resp_valid)
          state_next = IDLE;
      end
      ERROR: begin
        state_next = ERROR_END;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // request to the bridge
  assign fabric_req_valid = (state == REQUEST) && core_ready;
  assign fabric_req_write = write;
  assign fabric_req_addr = address;
  assign fabric_req_wdata = ahb_hwdata;

  assign read_done = (state == WAIT) && core_ready && fabric_resp_valid && !fabric_resp_error && !write;

  // core reset seen from the fabric
  // the synchronizer's output is used as every synchronized reset is, so the
  // slave refuses transfers from the same edge at which its own side leaves
  // reset when both resets rise together
  assign core_ready = core_rst_n_in_fabric;

  // transfer attributes
  always_ff @(posedge fabric_clk) begin
    if ((state == IDLE || state == ERROR_END) && transfer) begin
      write <= ahb_hwrite;
      address <= ahb_haddr;
    end
  end

  // state and response
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      irq <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_END);
      ahb_hresp <= (state_next == ERROR) || (state_next == ERROR_END);
      ahb_hrdata <= read_done ? fabric_resp_rdata : '0;
      irq <= fabric_irq;
    end
  end

endmodule
