module lea_reset_skew_dut
  import lea_tile_pkg::*;
(
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // ahb-lite
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        core_req_valid,

  // south ports of tiles (0, 0) and (1, 0), as their port registers drive them
  input  logic [1:0]                            bundle_valid,
  input  logic [1:0][1:0]                       vs_op,
  input  logic [1:0][VS_ADDR_WIDTH-1:0]         vs_addr,
  input  logic [1:0][1:0]                       exp_lane,
  input  logic [1:0][LANES-1:0][WORD_WIDTH-1:0] merged_word,

  // value store owners from the sequencer, a cycle ahead
  input  logic [1:0]                            write_owner_next,

  // east ports and column 0's store pins
  output logic [1:0]                            exp_write,
  output logic [1:0][VS_ADDR_WIDTH-1:0]         exp_addr,
  output logic [1:0][WORD_WIDTH-1:0]            exp_word,
  output logic                                  vs_ce,
  output logic                                  vs_we,
  output logic [7:0]                            vs_addr_out,
  output logic [63:0]                           vs_wdata
);

  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_n_in_fabric;

  logic        fabric_req_valid;
  logic        fabric_req_write;
  logic [15:0] fabric_req_addr;
  logic [31:0] fabric_req_wdata;
  logic        fabric_resp_valid;
  logic        fabric_resp_error;
  logic [31:0] fabric_resp_rdata;
  logic        fabric_irq;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic        core_resp_error;
  logic [31:0] core_resp_rdata;

  logic [7:0]       column_write;
  logic [7:0][7:0]  column_addr;
  logic [7:0][63:0] column_word;
  logic [3:0]       store_ce;
  logic [3:0]       store_we;
  logic [3:0][7:0]  store_addr;
  logic [3:0][63:0] store_wdata;

  // reset synchronizers, as in lea_cluster
  lea_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  lea_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_n_out (fabric_reset_n)
  );

  // ahb slave and bridge
  lea_ahb_slave u_ahb_slave (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_reset_n),
    .core_rst_n_in_fabric (core_reset_n_in_fabric),
    .ahb_hsel             (ahb_hsel),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_haddr            (ahb_haddr),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .fabric_req_valid     (fabric_req_valid),
    .fabric_req_write     (fabric_req_write),
    .fabric_req_addr      (fabric_req_addr),
    .fabric_req_wdata     (fabric_req_wdata),
    .fabric_resp_valid    (fabric_resp_valid),
    .fabric_resp_error    (fabric_resp_error),
    .fabric_resp_rdata    (fabric_resp_rdata),
    .fabric_irq           (fabric_irq)
  );

  lea_ahb_bridge u_ahb_bridge (
    .core_clk             (core_clk),
    .fabric_clk           (fabric_clk),
    .test_mode            (1'b0),
    .core_rst_n_pin       (core_rst_n),
    .fabric_rst_n_pin     (fabric_rst_n),
    .core_rst_n_sync      (core_reset_n),
    .fabric_rst_n_sync    (fabric_reset_n),
    .core_rst_n_in_fabric (core_reset_n_in_fabric),
    .fabric_req_valid     (fabric_req_valid),
    .fabric_req_write     (fabric_req_write),
    .fabric_req_addr      (fabric_req_addr),
    .fabric_req_wdata     (fabric_req_wdata),
    .fabric_resp_valid    (fabric_resp_valid),
    .fabric_resp_error    (fabric_resp_error),
    .fabric_resp_rdata    (fabric_resp_rdata),
    .fabric_irq           (fabric_irq),
    .core_req_valid       (core_req_valid),
    .core_req_write       (core_req_write),
    .core_req_addr        (core_req_addr),
    .core_req_wdata       (core_req_wdata),
    .core_resp_valid      (core_resp_valid),
    .core_resp_error      (core_resp_error),
    .core_resp_rdata      (core_resp_rdata),
    .core_irq             (1'b0)
  );

  // register block stand-in
  lea_reset_skew_responder u_responder (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_resp_valid (core_resp_valid),
    .core_resp_error (core_resp_error),
    .core_resp_rdata (core_resp_rdata)
  );

  // export stages of column 0's two tiles
  // each row has ports of its own, so that synthesis keeps the two stages
  // apart even though the bench drives them alike
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic [LANES-1:0] unused_unknown;
    logic [LANES-1:0] unused_changed;
    logic             unused_valid;
    logic             unused_forward;

    lea_tile_export u_export (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .bundle_valid (bundle_valid[r]),
      .vs_op        (vs_op[r]),
      .vs_addr      (vs_addr[r]),
      .exp_lane     (exp_lane[r]),
      .exp_en       (1'b0),
      .exp_fwd      (1'b0),
      .merged_word  (merged_word[r]),
      .lane_unknown ('0),
      .lane_changed ('0),
      .east_valid   (unused_valid),
      .east_forward (unused_forward),
      .east_write   (exp_write[r]),
      .east_address (exp_addr[r]),
      .east_word    (exp_word[r]),
      .east_unknown (unused_unknown),
      .east_changed (unused_changed)
    );
  end

  // column 0 holds tile 0 in row 0 and tile 4 in row 1, and the other tiles are idle
  always_comb begin
    column_write = '0;
    column_addr = '0;
    column_word = '0;
    for (int r = 0; r < 2; r++) begin
      column_write[4*r] = exp_write[r];
      column_addr[4*r] = exp_addr[r];
      column_word[4*r] = exp_word[r];
    end
  end

  lea_vs_access u_vs_access (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .read_owner_next  (2'b00),
    .write_owner_next (write_owner_next),
    .vs_field         ('0),
    .exp_write        (column_write),
    .exp_addr         (column_addr),
    .exp_word         (column_word),
    .vs_ce            (store_ce),
    .vs_we            (store_we),
    .vs_addr          (store_addr),
    .vs_wdata         (store_wdata),
    .vs_hit           (),
    .collision        ()
  );

  assign vs_ce = store_ce[0];
  assign vs_we = store_we[0];
  assign vs_addr_out = store_addr[0];
  assign vs_wdata = store_wdata[0];

endmodule
