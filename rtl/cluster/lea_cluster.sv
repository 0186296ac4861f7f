module lea_cluster (
  // clocks and resets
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

  // exchange streams
  input  logic        xin_valid,
  input  logic [63:0] xin_data,
  output logic        xin_ready,
  output logic        xout_valid,
  output logic [63:0] xout_data,
  input  logic        xout_ready,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_n_in_fabric;

  // bridge
  logic        fabric_req_valid;
  logic        fabric_req_write;
  logic [15:0] fabric_req_addr;
  logic [31:0] fabric_req_wdata;
  logic        fabric_resp_valid;
  logic        fabric_resp_error;
  logic [31:0] fabric_resp_rdata;
  logic        fabric_irq;
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic        core_resp_error;
  logic [31:0] core_resp_rdata;
  logic        core_irq;

  // registers and sequencer
  logic        start;
  logic        stop;
  logic [8:0]  prog_len;
  logic [3:0]  in_count;
  logic [3:0]  out_count;
  logic [15:0] steps;
  logic        running;
  logic        run_done;
  logic        count_error;
  logic        collision;
  logic [15:0] step_count;
  logic [15:0] step_flags;

  // exchange fifos
  logic [4:0]  in_level;
  logic        in_arriving;
  logic [4:0]  out_level;
  logic        underflow;
  logic        overflow;
  logic [1:0]  take_west;
  logic [1:0][63:0] fifo_word;

  // mbist
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [15:0] mbist_result;
  logic        mbist_active;
  logic        mbist_ce;
  logic        mbist_we;
  logic [7:0]  mbist_addr;
  logic        mbist_wbit;

  // program srams
  logic        issue_imem_ce;
  logic [7:0]  issue_imem_addr;
  logic [7:0]  window_imem_ce;
  logic        window_imem_we;
  logic [7:0]  window_addr;
  logic [127:0] window_wdata;
  logic [3:0]  window_word_select;
  logic [7:0]  imem_ce;
  logic        imem_we;
  logic [7:0]  imem_addr;
  logic [127:0] imem_word;
  logic [7:0][127:0] imem_wdata;
  logic [7:0][127:0] imem_rdata;
  logic [7:0][9:0] vs_field;

  // value stores
  logic [3:0]  issue_vs_ce;
  logic [3:0]  issue_vs_we;
  logic [3:0][7:0] issue_vs_addr;
  logic [3:0][63:0] issue_vs_wdata;
  logic [3:0]  vs_hit;
  logic [7:0]  window_vs_ce;
  logic        window_vs_we;
  logic [3:0][1:0] vs_ce;
  logic [3:0]  vs_we;
  logic [3:0]  window_column;
  logic [3:0][7:0] vs_addr;
  logic [3:0][63:0] vs_wdata;
  logic [3:0][63:0] vs_rdata;
  logic [3:0][31:0] vs_value_rdata;
  logic [3:0][31:0] vs_unknown_rdata;

  // tiles
  logic        bundle_valid;
  logic [7:0][63:0] bnd_word;
  logic [7:0]  exp_valid;
  logic [7:0]  exp_fwd;
  logic [7:0]  exp_write;
  logic [7:0][7:0] exp_addr;
  logic [7:0][63:0] exp_word;
  logic [7:0][3:0] flag_unknown;
  logic [7:0][3:0] flag_changed;
  logic [7:0]  boundary_take;
  logic [7:0][3:0] tile_scan_in;
  logic [7:0][3:0] tile_scan_out;

  // the fabric chain, the export strobes and the west selects of columns 1
  // to 3 have no user in the spine
  logic unused_fabric_scan;
  logic [7:0] unused_exp_valid;
  logic [5:0] unused_take;

  assign unused_fabric_scan = scan_in[16];
  assign unused_exp_valid = exp_valid;
  assign unused_take = {boundary_take[7:5], boundary_take[3:1]};

  // reset synchronizers
  lea_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lea_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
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
    .test_mode            (test_mode),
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
    .core_irq             (core_irq)
  );

  // registers
  lea_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_resp_valid (core_resp_valid),
    .core_resp_error (core_resp_error),
    .core_resp_rdata (core_resp_rdata),
    .core_irq        (core_irq),
    .start           (start),
    .stop            (stop),
    .prog_len        (prog_len),
    .in_count        (in_count),
    .out_count       (out_count),
    .steps           (steps),
    .running         (running),
    .run_done        (run_done),
    .count_error     (count_error),
    .collision       (collision),
    .step_count      (step_count),
    .step_flags      (step_flags),
    .in_level        (in_level),
    .out_level       (out_level),
    .underflow       (underflow),
    .overflow        (overflow),
    .mbist_start     (mbist_start),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_result    (mbist_result),
    .window_imem_ce     (window_imem_ce),
    .window_imem_we     (window_imem_we),
    .window_vs_ce       (window_vs_ce),
    .window_vs_we       (window_vs_we),
    .window_addr        (window_addr),
    .window_wdata       (window_wdata),
    .window_word_select (window_word_select),
    .imem_rdata      (imem_rdata),
    .vs_rdata        (vs_rdata)
  );

  // sequencer
  lea_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .start        (start),
    .stop         (stop),
    .prog_len     (prog_len),
    .in_count     (in_count),
    .out_count    (out_count),
    .steps        (steps),
    .running      (running),
    .run_done     (run_done),
    .count_error  (count_error),
    .collision    (collision),
    .step_count   (step_count),
    .step_flags   (step_flags),
    .in_level     (in_level),
    .in_arriving  (in_arriving),
    .out_level    (out_level),
    .take_row0    (take_west[0]),
    .take_row1    (take_west[1]),
    .push_row0    (exp_fwd[3]),
    .push_row1    (exp_fwd[7]),
    .imem_ce      (issue_imem_ce),
    .imem_addr    (issue_imem_addr),
    .bundle_valid (bundle_valid),
    .vs_field     (vs_field),
    .vs_ce        (issue_vs_ce),
    .vs_we        (issue_vs_we),
    .vs_addr      (issue_vs_addr),
    .vs_wdata     (issue_vs_wdata),
    .vs_hit       (vs_hit),
    .exp_write    (exp_write),
    .exp_addr     (exp_addr),
    .exp_word     (exp_word),
    .flag_unknown (flag_unknown),
    .flag_changed (flag_changed)
  );

  // mbist
  lea_mbist u_mbist (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .start            (mbist_start),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .result           (mbist_result),
    .mbist_active     (mbist_active),
    .mbist_ce         (mbist_ce),
    .mbist_we         (mbist_we),
    .mbist_addr       (mbist_addr),
    .mbist_wbit       (mbist_wbit),
    .imem_rdata       (imem_rdata),
    .vs_value_rdata   (vs_value_rdata),
    .vs_unknown_rdata (vs_unknown_rdata)
  );

  // exchange fifos
  lea_xin_fifo u_xin_fifo (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .xin_valid (xin_valid),
    .xin_data  (xin_data),
    .xin_ready (xin_ready),
    .take_row0 (take_west[0]),
    .take_row1 (take_west[1]),
    .row0_word (fifo_word[0]),
    .row1_word (fifo_word[1]),
    .level     (in_level),
    .arriving  (in_arriving),
    .underflow (underflow)
  );

  lea_xout_fifo u_xout_fifo (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_row0  (exp_fwd[3]),
    .row0_word  (exp_word[3]),
    .push_row1  (exp_fwd[7]),
    .row1_word  (exp_word[7]),
    .xout_valid (xout_valid),
    .xout_data  (xout_data),
    .xout_ready (xout_ready),
    .level      (out_level),
    .overflow   (overflow)
  );

  assign take_west = {boundary_take[4], boundary_take[0]};

  // program sram inputs: mbist, then issue reads, then the window
  assign imem_we = mbist_active ? mbist_we : (window_imem_we && !issue_imem_ce);
  assign imem_addr = mbist_active ? mbist_addr : (issue_imem_ce ? issue_imem_addr : window_addr);
  assign imem_word = mbist_active ? {128{mbist_wbit}} : window_wdata;

  // tiles, program srams and boundary selects
  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int ROW = t / 4;
    localparam int COLUMN = t % 4;

    assign imem_ce[t] = mbist_active ? mbist_ce : (issue_imem_ce || window_imem_ce[t]);
    assign vs_field[t] = imem_rdata[t][123:114];

    lea_imem u_imem (
      .clk   (core_clk),
      .ce    (imem_ce[t]),
      .we    (imem_we),
      .addr  (imem_addr),
      .wdata (imem_wdata[t]),
      .rdata (imem_rdata[t])
    );

    if (COLUMN == 0) begin : g_west_fifo
      lea_boundary #(
        .FROM_FIFO (1'b1)
      ) u_boundary (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bundle_valid (bundle_valid),
        .bnd_src      (imem_rdata[t][113:112]),
        .store_hit    (vs_hit[COLUMN]),
        .store_word   (vs_rdata[COLUMN]),
        .fifo_word    (fifo_word[ROW]),
        .take_west    (boundary_take[t]),
        .bnd_word     (bnd_word[t]),
        .fwd_load     (1'b0),
        .fwd_word     (64'd0)
      );
    end else begin : g_west_tile
      lea_boundary #(
        .FROM_FIFO (1'b0)
      ) u_boundary (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bundle_valid (bundle_valid),
        .bnd_src      (imem_rdata[t][113:112]),
        .store_hit    (vs_hit[COLUMN]),
        .store_word   (vs_rdata[COLUMN]),
        .fifo_word    (64'd0),
        .take_west    (boundary_take[t]),
        .bnd_word     (bnd_word[t]),
        .fwd_load     (exp_fwd[t-1]),
        .fwd_word     (exp_word[t-1])
      );
    end

    // scan: chain i runs through tile (0, c) and then tile (1, c)
    if (ROW == 0) begin : g_scan_north
      assign tile_scan_in[t] = scan_in[4*COLUMN +: 4];
    end else begin : g_scan_south
      assign tile_scan_in[t] = tile_scan_out[t-4];
      assign scan_out[4*COLUMN +: 4] = tile_scan_out[t];
    end

    lea_tile u_tile (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in[t]),
      .scan_out     (tile_scan_out[t]),
      .bundle_valid (bundle_valid),
      .bundle_data  (imem_rdata[t]),
      .bnd_word     (bnd_word[t]),
      .exp_valid    (exp_valid[t]),
      .exp_fwd      (exp_fwd[t]),
      .exp_write    (exp_write[t]),
      .exp_addr     (exp_addr[t]),
      .exp_word     (exp_word[t]),
      .flag_unknown (flag_unknown[t]),
      .flag_changed (flag_changed[t])
    );
  end

  assign scan_out[16] = 1'b0;

  // program sram write data and value store inputs
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [3:0] take;

    // a program word write puts the new word into the entry that the sram
    // has just read, so that no program sram output has to reach the
    // registers. take marks the words that come from the bus.
    assign take = {4{mbist_active}} | window_word_select;

    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar k = 0; k < 4; k++) begin : g_word
        assign imem_wdata[c+4*r][32*k +: 32] = take[k] ? imem_word[32*k +: 32] : imem_rdata[c+4*r][32*k +: 32];
      end
    end

    // mbist and the window reach a store only while the sequencer is stopped,
    // when all the sequencer's terms are 0, so the three sources are or-ed
    // and the header decode from the program srams meets no select.
    assign window_column[c] = |window_vs_ce[2*c +: 2];
    assign vs_ce[c] = {2{mbist_ce}} | window_vs_ce[2*c +: 2] | {2{issue_vs_ce[c]}};
    assign vs_we[c] = mbist_we || (window_column[c] && window_vs_we) || issue_vs_we[c];
    assign vs_addr[c] = ({8{mbist_active}} & mbist_addr) | ({8{window_column[c]}} & window_addr) | issue_vs_addr[c];
    assign vs_wdata[c] = {64{mbist_active && mbist_wbit}} | ({64{window_column[c]}} & window_wdata[63:0]) | issue_vs_wdata[c];
    assign vs_value_rdata[c] = vs_rdata[c][31:0];
    assign vs_unknown_rdata[c] = vs_rdata[c][63:32];

    lea_vstore u_vstore (
      .clk   (core_clk),
      .ce    (vs_ce[c]),
      .we    (vs_we[c]),
      .addr  (vs_addr[c]),
      .wdata (vs_wdata[c]),
      .rdata (vs_rdata[c])
    );
  end

endmodule
