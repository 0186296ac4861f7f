module lea_tile_export
  import lea_tile_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bundle_valid,
  input  logic [1:0]                       vs_op,
  input  logic [VS_ADDR_WIDTH-1:0]         vs_addr,
  input  logic [1:0]                       exp_lane,
  input  logic                             exp_en,
  input  logic                             exp_fwd,
  input  logic [LANES-1:0][WORD_WIDTH-1:0] merged_word,
  input  logic [LANES-1:0]                 lane_unknown,
  input  logic [LANES-1:0]                 lane_changed,
  output logic                             east_valid,
  output logic                             east_forward,
  output logic                             east_write,
  output logic [VS_ADDR_WIDTH-1:0]         east_address,
  output logic [WORD_WIDTH-1:0]            east_word,
  output logic [LANES-1:0]                 east_unknown,
  output logic [LANES-1:0]                 east_changed
);

  // header decode
  export_header_t header;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      header.lane[lane] = exp_lane == 2'(lane);
    end
    header.export_valid = exp_en;
    header.export_forward = exp_en & exp_fwd;
    header.store_write = vs_op == VS_OP_WRITE;
    header.store_address = vs_addr;
  end

  // header pipeline, index 0 loaded at the end of decode and 3 at the end of resolve
  logic [3:0]           valid_q;
  export_header_t [3:0] header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], bundle_valid};
    end
  end

  always_ff @(posedge clk) begin
    header_q <= {header_q[2:0], header};
  end

  // the export lane is chosen in the resolve cycle, so that one word is registered rather than four
  // a lane that does not issue gives the all z word
  logic [WORD_WIDTH-1:0] export_word;
  logic [WORD_WIDTH-1:0] export_word_q;

  always_comb begin
    export_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      export_word = export_word | ({WORD_WIDTH{header_q[2].lane[lane]}} & merged_word[lane]);
    end
  end

  always_ff @(posedge clk) begin
    export_word_q <= export_word;
  end

  // east port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_forward <= 1'b0;
      east_write <= 1'b0;
      east_unknown <= '0;
      east_changed <= '0;
    end else begin
      east_valid <= valid_q[3] & header_q[3].export_valid;
      east_forward <= valid_q[3] & header_q[3].export_forward;
      east_write <= valid_q[3] & header_q[3].store_write;
      east_unknown <= lane_unknown;
      east_changed <= lane_changed;
    end
  end

  // word and address hold through bubbles and reset
  always_ff @(posedge clk) begin
    if (rst_n && valid_q[3]) begin
      east_address <= header_q[3].store_address;
      east_word <= export_word_q;
    end
  end

endmodule
