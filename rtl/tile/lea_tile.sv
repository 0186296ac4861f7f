module lea_tile
  import lea_tile_pkg::*;
#(
  parameter int RF_DEPTH = 20
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         bundle_valid,
  input  logic [127:0] bundle_data,
  input  logic [63:0]  bnd_word,
  output logic         exp_valid,
  output logic         exp_fwd,
  output logic         exp_write,
  output logic [7:0]   exp_addr,
  output logic [63:0]  exp_word,
  output logic [3:0]   flag_unknown,
  output logic [3:0]   flag_changed
);

  // scan chains are stitched in layout
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // the cluster's boundary select applies bnd_src, so the tile never reads it
  logic [1:0] unused_bnd_src;

  assign unused_bnd_src = bundle_data[HEADER_BND_SRC +: 2];

  // south port
  logic                     port_valid_q;
  logic [SLOTS_WIDTH-1:0]   port_slots_q;
  logic [1:0]               port_vs_op_q;
  logic [VS_ADDR_WIDTH-1:0] port_vs_addr_q;
  logic [1:0]               port_exp_lane_q;
  logic                     port_exp_en_q;
  logic                     port_exp_fwd_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= bundle_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_slots_q <= bundle_data[SLOTS_WIDTH-1:0];
    port_vs_op_q <= bundle_data[HEADER_VS_OP +: 2];
    port_vs_addr_q <= bundle_data[HEADER_VS_ADDR +: VS_ADDR_WIDTH];
    port_exp_lane_q <= bundle_data[HEADER_EXP_LANE +: 2];
    port_exp_en_q <= bundle_data[HEADER_EXP_EN];
    port_exp_fwd_q <= bundle_data[HEADER_EXP_FWD];
  end

  // west port, one cycle behind the bundle
  logic [WORD_WIDTH-1:0] boundary_q;

  always_ff @(posedge core_clk) begin
    boundary_q <= bnd_word;
  end

  // decode
  logic [LANES-1:0]                         lane_issue;
  gate_function_t [LANES-1:0]               lane_function;
  logic [LANES-1:0][ADDRESS_WIDTH-1:0]      lane_dst;
  logic [READ_PORTS-1:0][RF_DEPTH-1:0]      read_select;
  logic [READ_PORTS-1:0]                    read_boundary;
  logic [LANE_PAIRS-1:0]                    lane_joined;

  lea_tile_decode #(
    .RF_DEPTH (RF_DEPTH)
  ) u_decode (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bundle_valid  (port_valid_q),
    .slots         (port_slots_q),
    .lane_issue    (lane_issue),
    .lane_function (lane_function),
    .lane_dst      (lane_dst),
    .read_select   (read_select),
    .read_boundary (read_boundary),
    .lane_joined   (lane_joined)
  );

  // register file
  logic [READ_PORTS-1:0][WORD_WIDTH-1:0]    read_word;
  logic [LANES-1:0][RF_DEPTH-1:0]           result_write;
  logic [LANES-1:0][WORD_WIDTH-1:0]         merged_word;
  logic [RF_DEPTH-1:0]                      entry_differs;

  lea_regfile #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regfile (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .read_select   (read_select),
    .read_boundary (read_boundary),
    .boundary_word (boundary_q),
    .read_word     (read_word),
    .write_hit     (result_write),
    .write_word    (merged_word),
    .entry_differs (entry_differs)
  );

  // lanes
  logic [LANES-1:0]                         result_issue;
  logic [LANES-1:0][INSTANCES-1:0]          result_drive_zero;
  logic [LANES-1:0][INSTANCES-1:0]          result_drive_one;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lea_lane #(
      .RF_DEPTH (RF_DEPTH)
    ) u_lane (
      .clk                 (core_clk),
      .rst_n               (core_rst_n),
      .issue               (lane_issue[lane]),
      .gate_function       (lane_function[lane]),
      .dst                 (lane_dst[lane]),
      .operand_a           (read_word[lane*OPERANDS + 0]),
      .operand_b           (read_word[lane*OPERANDS + 1]),
      .operand_c           (read_word[lane*OPERANDS + 2]),
      .result_issue        (result_issue[lane]),
      .result_drive_zero   (result_drive_zero[lane]),
      .result_drive_one    (result_drive_one[lane]),
      .result_write        (result_write[lane])
    );
  end

  // resolve
  logic [LANES-1:0]                         lane_unknown;
  logic [LANES-1:0]                         lane_changed;

  lea_resolve #(
    .RF_DEPTH (RF_DEPTH)
  ) u_resolve (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .lane_joined         (lane_joined),
    .result_issue        (result_issue),
    .result_drive_zero   (result_drive_zero),
    .result_drive_one    (result_drive_one),
    .result_write        (result_write),
    .entry_differs       (entry_differs),
    .merged_word         (merged_word),
    .flag_unknown        (lane_unknown),
    .flag_changed        (lane_changed)
  );

  // export and east port
  lea_tile_export u_export (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bundle_valid  (port_valid_q),
    .vs_op         (port_vs_op_q),
    .vs_addr       (port_vs_addr_q),
    .exp_lane      (port_exp_lane_q),
    .exp_en        (port_exp_en_q),
    .exp_fwd       (port_exp_fwd_q),
    .merged_word   (merged_word),
    .lane_unknown  (lane_unknown),
    .lane_changed  (lane_changed),
    .east_valid    (exp_valid),
    .east_forward  (exp_fwd),
    .east_write    (exp_write),
    .east_address  (exp_addr),
    .east_word     (exp_word),
    .east_unknown  (flag_unknown),
    .east_changed  (flag_changed)
  );

endmodule
