module lea_regfile
  import lea_tile_pkg::*;
#(
  parameter int RF_DEPTH = 20
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic [READ_PORTS-1:0][RF_DEPTH-1:0]   read_select,
  input  logic [READ_PORTS-1:0]                 read_boundary,
  input  logic [WORD_WIDTH-1:0]                 boundary_word,
  output logic [READ_PORTS-1:0][WORD_WIDTH-1:0] read_word,
  input  logic [LANES-1:0][RF_DEPTH-1:0]        write_hit,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]      write_word,
  output logic [RF_DEPTH-1:0]                   entry_differs
);

  logic [RF_DEPTH-1:0][WORD_WIDTH-1:0] entry_q;
  logic [RF_DEPTH-1:0][WORD_WIDTH-1:0] entry_next;
  logic [RF_DEPTH-1:0]                 entry_write;
  logic [RF_DEPTH-1:0]                 entry_clk;
  logic [RF_DEPTH-1:0]                 written_q;

  // write ports
  always_comb begin
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      entry_next[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_write[entry] = entry_write[entry] | write_hit[lane][entry];
        entry_next[entry] = entry_next[entry] | ({WORD_WIDTH{write_hit[lane][entry]}} & write_word[lane]);
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < RF_DEPTH; entry++) begin : g_entry
    lea_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WORD_WIDTH-1:0] content_q;

    always_ff @(posedge entry_clk[entry]) begin
      content_q <= entry_next[entry];
    end

    assign entry_q[entry] = content_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else begin
      written_q <= written_q | entry_write;
    end
  end

  // changed against the entry's own flops
  always_comb begin
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      entry_differs[entry] = !written_q[entry] || (entry_next[entry] != entry_q[entry]);
    end
  end

  // read ports as and-or trees
  // a port that selects neither the boundary nor a written entry reads as all x
  logic [READ_PORTS-1:0] read_unknown;

  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_unknown[port] = !read_boundary[port] && !(|(read_select[port] & written_q));
      read_word[port] = {WORD_WIDTH{read_boundary[port]}} & boundary_word;
      for (int entry = 0; entry < RF_DEPTH; entry++) begin
        read_word[port] = read_word[port] | ({WORD_WIDTH{read_select[port][entry]}} & entry_q[entry]);
      end
      if (read_unknown[port]) begin
        read_word[port] = ALL_X_WORD;
      end
    end
  end

endmodule
