module lea_regs (
  input  logic          clk,
  input  logic          rst_n,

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
  output logic [3:0]    window_word_select,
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
  logic        window_reply;
  logic        read_next;
  logic        store_write_next;
  logic        program_write_next;
  logic [2:0]  tile;
  logic [1:0]  word;
  logic [1:0]  column;
  logic        plane;
  logic        program_enable_next;
  logic        store_enable_next;
  logic [3:0]  word_select;
  logic [3:0][31:0] column_word;
  logic [31:0] window_word;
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
  // a read takes a read cycle, a data cycle and a reply cycle. a program word
  // write reads the entry and writes it back in the data cycle, and each
  // program sram merges the new word into its own output on the way back. a
  // value store write has no read, as each plane is its own sram.
  assign read_next = window_go && (program_space || !core_req_write);
  assign store_write_next = window_go && store_space && core_req_write;
  assign program_write_next = window_read && program_space && core_req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_read <= 1'b0;
      window_data <= 1'b0;
      window_write <= 1'b0;
      window_reply <= 1'b0;
    end else begin
      window_read <= read_next;
      window_data <= window_read;
      window_write <= store_write_next || program_write_next;
      window_reply <= window_data && !core_req_write;
    end
  end

  assign tile = core_req_addr[14:12];
  assign word = core_req_addr[3:2];
  assign column = core_req_addr[12:11];
  assign plane = core_req_addr[2];

  assign window_imem_we = window_write;
  assign window_vs_we = window_write;
  assign window_addr = program_space ? core_req_addr[11:4] : core_req_addr[10:3];
  assign window_word_select = word_select;

  // write data
  // a copy for each word of an entry, so that each bit drives a quarter of
  // the srams' inputs. the bridge holds the data through the access, so it is
  // taken a cycle early.
  always_ff @(posedge clk) begin
    window_wdata <= {4{core_req_wdata}};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      word_select[k] <= (word == 2'(k));
    end
  end

  // per column: sram enables, read selects and read-back
  // the enables are registered a cycle ahead, so that no decode lies on the
  // paths into the srams' pins. the selects are set for the data cycle only,
  // decoded in the read cycle from the address that the bridge holds. each
  // column reduces its own srams to the selected word in a register, and the
  // reply takes that word a cycle later, so that no sram output crosses the
  // spine within the data cycle. row r is tile c+4r, and plane p is bit 2c+p
  // of window_vs_ce as of vs_rdata.
  assign program_enable_next = (read_next || program_write_next) && program_space;
  assign store_enable_next = (read_next || store_write_next) && store_space;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]  program_enable;
    logic [1:0]  store_enable;
    logic [1:0]  program_select;
    logic [1:0]  store_select;
    logic [31:0] found;
    logic [31:0] read_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        program_enable <= 2'd0;
        store_enable <= 2'd0;
      end else begin
        for (int r = 0; r < 2; r++) begin
          program_enable[r] <= program_enable_next && (tile == 3'(c + 4 * r));
        end
        for (int p = 0; p < 2; p++) begin
          store_enable[p] <= store_enable_next && ({column, plane} == 3'(2 * c + p));
        end
      end
    end

    assign window_imem_ce[c] = program_enable[0];
    assign window_imem_ce[c+4] = program_enable[1];
    assign window_vs_ce[2*c +: 2] = store_enable;

    always_ff @(posedge clk) begin
      for (int r = 0; r < 2; r++) begin
        program_select[r] <= window_read && program_space && (tile == 3'(c + 4 * r));
      end
      for (int p = 0; p < 2; p++) begin
        store_select[p] <= window_read && store_space && ({column, plane} == 3'(2 * c + p));
      end
    end

    always_comb begin
      found = '0;
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < 4; k++) begin
          found = found | ({32{program_select[r] && word_select[k]}} & imem_rdata[128*(c+4*r)+32*k +: 32]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        found = found | ({32{store_select[p]}} & vs_rdata[32*(2*c+p) +: 32]);
      end
    end

    always_ff @(posedge clk) begin
      read_word <= found;
    end

    assign column_word[c] = read_word;
  end

  assign window_word = column_word[0] | column_word[1] | column_word[2] | column_word[3];

  // response
  assign reply_now = core_req_valid && !window_go;
  assign error_now = !control_space || write_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_resp_valid <= 1'b0;
      core_resp_error <= 1'b0;
    end else begin
      core_resp_valid <= reply_now || window_reply || window_write;
      core_resp_error <= reply_now && error_now;
    end
  end

  always_ff @(posedge clk) begin
    core_resp_rdata <= window_reply ? window_word : register_word;
  end

endmodule
