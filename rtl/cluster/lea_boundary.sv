module lea_boundary #(
  parameter bit FROM_FIFO = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // header, cycle 0
  input  logic        bundle_valid,
  input  logic [1:0]  bnd_src,

  // select, cycle 1
  input  logic        store_hit,
  input  logic [63:0] store_word,
  input  logic [63:0] fifo_word,
  output logic        take_west,
  output logic [63:0] bnd_word,

  // west tile export, cycle 6
  input  logic        fwd_load,
  input  logic [63:0] fwd_word
);

  logic        select_none;
  logic        select_store;
  logic        select_reserved;
  logic [63:0] west_word;
  logic        west_known;
  logic        take_store;
  logic        force_x;
  logic        force_unknown;

  // source select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_none <= 1'b0;
      select_store <= 1'b0;
      take_west <= 1'b0;
      select_reserved <= 1'b0;
    end else begin
      select_none <= bundle_valid && (bnd_src == 2'd0);
      select_store <= bundle_valid && (bnd_src == 2'd1);
      take_west <= bundle_valid && (bnd_src == 2'd2);
      select_reserved <= bundle_valid && (bnd_src == 2'd3);
    end
  end

  // west neighbour
  if (FROM_FIFO) begin : g_fifo
    logic unused_forward;

    assign unused_forward = ^{scan_en, fwd_load, fwd_word};
    assign west_word = fifo_word;
    assign west_known = 1'b1;
  end else begin : g_forward
    logic unused_fifo;
    logic        forward_clk;
    logic [63:0] forward_word;
    logic        forward_loaded;

    lea_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (fwd_load),
      .test_enable (scan_en),
      .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      forward_word <= fwd_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        forward_loaded <= 1'b0;
      else if (fwd_load)
        forward_loaded <= 1'b1;
    end

    assign unused_fifo = ^fifo_word;
    assign west_word = forward_word;
    assign west_known = forward_loaded;
  end

  // boundary word
  // the constant words are or-ed in last, so the sram word passes two gates
  assign take_store = select_store && store_hit;
  assign force_x = select_reserved || (select_store && !store_hit) || (take_west && !west_known);
  assign force_unknown = force_x || select_none;

  assign bnd_word[31:0] = ({32{take_store}} & store_word[31:0]) | ({32{take_west}} & west_word[31:0]) | {32{force_x}};
  assign bnd_word[63:32] = ({32{take_store}} & store_word[63:32]) | ({32{take_west}} & west_word[63:32]) | {32{force_unknown}};

endmodule
