module lea_vs_access (
  input  logic         clk,
  input  logic         rst_n,

  // owner by pc parity, bit r for row r, a cycle ahead of the access
  input  logic [1:0]   read_owner_next,
  input  logic [1:0]   write_owner_next,

  // bundle bits 123:114 (vs_addr, vs_op), cycle 0, tile t at bits 10t+9:10t
  input  logic [79:0]  vs_field,

  // tile exports, cycle 6
  input  logic [7:0]   exp_write,
  input  logic [63:0]  exp_addr,
  input  logic [511:0] exp_word,

  // value store pins
  output logic [3:0]   vs_ce,
  output logic [3:0]   vs_we,
  output logic [31:0]  vs_addr,
  output logic [255:0] vs_wdata,

  // read outcome, cycle 1
  output logic [3:0]   vs_hit,
  output logic         collision
);

  logic [3:0] read;
  logic [3:0] write;
  logic [3:0] column_meet;

  // per column, row 0 is tile c and row 1 is tile c+4
  // each column registers its own copy of the owners, so that its decode can
  // be placed between its program srams and its value store
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]  read_owner;
    logic [1:0]  write_owner;
    logic        hit;
    logic        meet;
    logic [9:0]  field_row0;
    logic [9:0]  field_row1;
    logic [7:0]  read_addr;
    logic [7:0]  write_addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_owner <= 2'd0;
        write_owner <= 2'd0;
      end else begin
        read_owner <= read_owner_next;
        write_owner <= write_owner_next;
      end
    end

    // read launch, cycle 0
    assign field_row0 = vs_field[10*c +: 10];
    assign field_row1 = vs_field[10*(c+4) +: 10];
    assign read[c] = (read_owner[0] && (field_row0[1:0] == 2'd1)) || (read_owner[1] && (field_row1[1:0] == 2'd1));
    assign read_addr = ({8{read_owner[0]}} & field_row0[9:2]) | ({8{read_owner[1]}} & field_row1[9:2]);

    // write landing, cycle 6
    assign write[c] = (write_owner[0] && exp_write[c]) || (write_owner[1] && exp_write[c+4]);
    assign write_addr = ({8{write_owner[0]}} & exp_addr[8*c +: 8]) | ({8{write_owner[1]}} & exp_addr[8*(c+4) +: 8]);
    assign vs_wdata[64*c +: 64] = ({64{write_owner[0]}} & exp_word[64*c +: 64]) | ({64{write_owner[1]}} & exp_word[64*(c+4) +: 64]);

    // the write takes the store when both meet
    assign vs_ce[c] = read[c] || write[c];
    assign vs_we[c] = write[c];
    assign vs_addr[8*c +: 8] = write[c] ? write_addr : read_addr;

    // read outcome
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit <= 1'b0;
        meet <= 1'b0;
      end else begin
        hit <= read[c] && !write[c];
        meet <= read[c] && write[c];
      end
    end

    assign vs_hit[c] = hit;
    assign column_meet[c] = meet;
  end

  assign collision = |column_meet;

endmodule
