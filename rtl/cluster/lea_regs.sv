module lea_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bridge, core side
  input  logic          core_req_valid,
  input  logic          core_req_write,
  input  logic [15:0]   core_req_addr,
  input  logic [31:0]   core_req_wdata,
  output logic          core_resp_valid,
  output logic          core_resp_error,
  output logic [31:0]   core_resp_rdata,
  output logic          core_irq,

  // sequencer
  output logic          start,
  output logic          stop,
  output logic [8:0]    prog_len,
  output logic [3:0]    in_count,
  output logic [3:0]    out_count,
  output logic [15:0]   steps,
  input  logic          running,
  input  logic          run_done,
  input  logic          count_error,
  input  logic          collision,
  input  logic [15:0]   step_count,
  input  logic [15:0]   step_flags,

  // exchange fifos
  input  logic [4:0]    in_level,
  input  logic [4:0]    out_level,
  input  logic          underflow,
  input  logic          overflow,

  // mbist
  output logic          mbist_start,
  input  logic          mbist_busy,
  input  logic          mbist_done,
  input  logic [15:0]   mbist_result,

  // sram windows
  output logic [7:0]    window_imem_ce,
  output logic          window_imem_we,
  output logic [7:0]    window_vs_ce,
  output logic          window_vs_we,
  output logic [7:0]    window_addr,
  output logic [127:0]  window_wdata,
  input  logic [1023:0] imem_rdata,
  input  logic [255:0]  vs_rdata
);

  // rf_depth must follow the tile's parameter
  localparam logic [7:0] RF_DEPTH = 8'd20;
  localparam logic [7:0] TILES = 8'd8;
  localparam logic [31:0] ID_VALUE = {8'd0, TILES, 8'd0, RF_DEPTH};

  logic        done_bit;
  logic        mbist_done_bit;
  logic        underflow_bit;
  logic        overflow_bit;
  logic        count_error_bit;
  logic        collision_bit;
  logic [2:0]  irq_en;

  logic        control_space;
  logic        store_space;
  logic        program_space;
  logic [3:0]  offset;
  logic        control_req;
  logic        window_req;
  logic        window_go;
  logic        reply_now;
  logic        error_now;
  logic        write_ctrl;
  logic        write_prog;
  logic        write_steps;
  logic        write_status;
  logic        write_irq_en;
  logic        command_refused;
  logic        prog_refused;
  logic        write_refused;
  logic [8:0]  new_len;
  logic        len_bad;
  logic        count_bad;
  logic [31:0] status_word;
  logic [31:0] register_word;

  logic        window_read;
  logic        window_data;
  logic        window_write;
  logic        sram_enable;
  logic [2:0]  tile;
  logic [1:0]  word;
  logic [1:0]  column;
  logic        plane;
  logic [127:0] entry;
  logic [31:0] program_word;
  logic [31:0] store_word;
  logic [31:0] window_word;
  logic        merge_load;
  logic        merge_clk;
  logic [127:0] merged;
  logic [1:0]  unused_byte_offset;

  // the slave refuses unaligned transfers
  assign unused_byte_offset = core_req_addr[1:0];

  // address decode
  // the bridge holds a request until it has been answered, so its address
  // and data are read for the whole access
  assign control_space = (core_req_addr[15:6] == 10'd0) && (core_req_addr[5:2] <= 4'd9);
  assign store_space = (core_req_addr[15:13] == 3'b010);
  assign program_space = core_req_addr[15];
  assign offset = core_req_addr[5:2];

  assign control_req = core_req_valid && control_space;
  assign window_req = core_req_valid && (store_space || program_space);
  assign window_go = window_req && !running && !mbist_busy;

  // register writes
  assign write_ctrl = control_req && core_req_write && (offset == 4'd0);
  assign write_prog = control_req && core_req_write && (offset == 4'd1);
  assign write_steps = control_req && core_req_write && (offset == 4'd2);
  assign write_status = control_req && core_req_write && (offset == 4'd3);
  assign write_irq_en = control_req && core_req_write && (offset == 4'd6);

  assign command_refused = (core_req_wdata[0] || core_req_wdata[2]) && (running || mbist_busy || (core_req_wdata[0] && core_req_wdata[2]));
  assign new_len = core_req_wdata[8:0];
  assign len_bad = new_len[0] || (new_len == 9'd0) || (new_len[8] && (new_len[7:0] != 8'd0));
  assign count_bad = (core_req_wdata[19] && (core_req_wdata[18:16] != 3'd0)) || (core_req_wdata[27] && (core_req_wdata[26:24] != 3'd0));
  assign prog_refused = running || len_bad || count_bad;
  assign write_refused = (write_ctrl && command_refused) || (write_prog && prog_refused) || (write_steps && running);

  // commands
  // registered, so the decode and refusal stay off the sequencer's admission
  // path. a command acts in the cycle after its request, well before the
  // bridge can bring the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      start <= write_ctrl && core_req_wdata[0] && !command_refused;
      stop <= write_ctrl && core_req_wdata[1] && !command_refused;
      mbist_start <= write_ctrl && core_req_wdata[2] && !command_refused;
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_len <= 9'd2;
      in_count <= 4'd0;
      out_count <= 4'd0;
      steps <= 16'd0;
      irq_en <= 3'd0;
    end else begin
      if (write_prog && !prog_refused) begin
        prog_len <= new_len;
        in_count <= core_req_wdata[19:16];
        out_count <= core_req_wdata[27:24];
      end
      if (write_steps && !running)
        steps <= core_req_wdata[15:0];
      if (write_irq_en)
        irq_en <= core_req_wdata[2:0];
    end
  end

  // sticky status, an event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_bit <= 1'b0;
      mbist_done_bit <= 1'b0;
      underflow_bit <= 1'b0;
      overflow_bit <= 1'b0;
      count_error_bit <= 1'b0;
      collision_bit <= 1'b0;
    end else begin
      done_bit <= run_done || (done_bit && !(write_status && core_req_wdata[2]));
      mbist_done_bit <= mbist_done || (mbist_done_bit && !(write_status && core_req_wdata[3]));
      underflow_bit <= underflow || (underflow_bit && !(write_status && core_req_wdata[5]));
      overflow_bit <= overflow || (overflow_bit && !(write_status && core_req_wdata[6]));
      count_error_bit <= count_error || (count_error_bit && !(write_status && core_req_wdata[7]));
      collision_bit <= collision || (collision_bit && !(write_status && core_req_wdata[8]));
    end
  end

  assign core_irq = (irq_en[0] && done_bit) || (irq_en[1] && mbist_done_bit) || (irq_en[2] && (underflow_bit || overflow_bit || count_error_bit || collision_bit));

  // register reads
  assign status_word = {23'd0, collision_bit, count_error_bit, overflow_bit, underflow_bit, |mbist_result, mbist_done_bit, done_bit, mbist_busy, running};

  always_comb begin
    case (offset)
      4'd1: register_word = {4'd0, out_count, 4'd0, in_count, 7'd0, prog_len};
      4'd2: register_word = {16'd0, steps};
      4'd3: register_word = status_word;
      4'd4: register_word = {16'd0, step_count};
      4'd5: register_word = {16'd0, step_flags};
      4'd6: register_word = {29'd0, irq_en};
      4'd7: register_word = {16'd0, mbist_result};
      4'd8: register_word = {19'd0, out_level, 3'd0, in_level};
      4'd9: register_word = ID_VALUE;
      default: register_word = 32'd0;
    endcase
  end

  // window access
  // reads take a read cycle and a data cycle. a program word write reads the
  // entry, merges the word in the data cycle and writes the entry back. a
  // value store write has no read, as each plane is its own sram.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_data <= 1'b0;
      window_write <= 1'b0;
    end else begin
      window_read <= window_go && (program_space || !core_req_write);
      window_data <= window_read || (window_go && store_space && core_req_write);
      window_write <= window_data && core_req_write;
    end
  end

  assign tile = core_req_addr[14:12];
  assign word = core_req_addr[3:2];
  assign column = core_req_addr[12:11];
  assign plane = core_req_addr[2];
  assign sram_enable = window_read || window_write;

  for (genvar t = 0; t < 8; t++) begin : g_imem_ce
    assign window_imem_ce[t] = sram_enable && program_space && (tile == 3'(t));
  end

  for (genvar s = 0; s < 8; s++) begin : g_vs_ce
    assign window_vs_ce[s] = sram_enable && store_space && ({column, plane} == 3'(s));
  end

  assign window_imem_we = window_write;
  assign window_vs_we = window_write;
  assign window_addr = program_space ? core_req_addr[11:4] : core_req_addr[10:3];

  // read data, merge and write data
  // window_vs_ce bit 2c+p enables plane p of column c, matching vs_rdata
  assign entry = imem_rdata[128*tile +: 128];
  assign program_word = entry[32*word +: 32];
  assign store_word = vs_rdata[32*{column, plane} +: 32];
  assign window_word = program_space ? program_word : store_word;

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign merged[32*k +: 32] = (store_space || (word == 2'(k))) ? core_req_wdata : entry[32*k +: 32];
  end

  assign merge_load = window_data && core_req_write;

  lea_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    window_wdata <= merged;
  end

  // response
  assign reply_now = core_req_valid && !window_go;
  assign error_now = !control_space || write_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resp_valid <= 1'b0;
      core_resp_error <= 1'b0;
    end else begin
      core_resp_valid <= reply_now || (window_data && !core_req_write) || window_write;
      core_resp_error <= reply_now && error_now;
    end
  end

  always_ff @(posedge clk) begin
    core_resp_rdata <= window_data ? window_word : register_word;
  end

endmodule
