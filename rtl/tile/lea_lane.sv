module lea_lane
  import lea_tile_pkg::*;
#(
  parameter int RF_DEPTH = 20
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     issue,
  input  gate_function_t           gate_function,
  input  logic [ADDRESS_WIDTH-1:0] dst,
  input  logic [WORD_WIDTH-1:0]    operand_a,
  input  logic [WORD_WIDTH-1:0]    operand_b,
  input  logic [WORD_WIDTH-1:0]    operand_c,
  output logic                     result_issue,
  output logic [INSTANCES-1:0]     result_drive_zero,
  output logic [INSTANCES-1:0]     result_drive_one,
  output logic [RF_DEPTH-1:0]      result_write
);

  logic                     operand_issue_q;
  gate_function_t           function_q;
  logic [ADDRESS_WIDTH-1:0] dst_q;
  logic [WORD_WIDTH-1:0]    a_q;
  logic [WORD_WIDTH-1:0]    b_q;
  logic [WORD_WIDTH-1:0]    c_q;

  // operand registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_issue_q <= 1'b0;
    end else begin
      operand_issue_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    function_q <= gate_function;
    dst_q <= dst;
    a_q <= operand_a;
    b_q <= operand_b;
    c_q <= operand_c;
  end

  // operand planes, z read as x
  logic [INSTANCES-1:0] a_unknown;
  logic [INSTANCES-1:0] b_unknown;
  logic [INSTANCES-1:0] c_unknown;
  logic [INSTANCES-1:0] a_value;
  logic [INSTANCES-1:0] b_value;
  logic [INSTANCES-1:0] c_value;
  logic [INSTANCES-1:0] a_one;
  logic [INSTANCES-1:0] a_zero;
  logic [INSTANCES-1:0] b_one;
  logic [INSTANCES-1:0] b_zero;
  logic [INSTANCES-1:0] c_one;
  logic [INSTANCES-1:0] c_zero;
  logic [INSTANCES-1:0] a_z;

  assign {a_unknown, a_value} = a_q;
  assign {b_unknown, b_value} = b_q;
  assign {c_unknown, c_value} = c_q;
  assign a_one = ~a_unknown & a_value;
  assign a_zero = ~a_unknown & ~a_value;
  assign b_one = ~b_unknown & b_value;
  assign b_zero = ~b_unknown & ~b_value;
  assign c_one = ~c_unknown & c_value;
  assign c_zero = ~c_unknown & ~c_value;
  assign a_z = a_unknown & ~a_value;

  // gate terms, each a pair of known one and known zero
  logic [INSTANCES-1:0] and3_one;
  logic [INSTANCES-1:0] and3_zero;
  logic [INSTANCES-1:0] or3_one;
  logic [INSTANCES-1:0] or3_zero;
  logic [INSTANCES-1:0] xor2_known;
  logic [INSTANCES-1:0] xor2_parity;
  logic [INSTANCES-1:0] xor3_known;
  logic [INSTANCES-1:0] xor3_parity;
  logic [INSTANCES-1:0] majority_one;
  logic [INSTANCES-1:0] majority_zero;
  logic [INSTANCES-1:0] mux2_one;
  logic [INSTANCES-1:0] mux2_zero;

  assign and3_one = a_one & b_one & c_one;
  assign and3_zero = a_zero | b_zero | c_zero;
  assign or3_one = a_one | b_one | c_one;
  assign or3_zero = a_zero & b_zero & c_zero;
  assign xor2_known = ~(a_unknown | b_unknown);
  assign xor2_parity = a_value ^ b_value;
  assign xor3_known = ~(a_unknown | b_unknown | c_unknown);
  assign xor3_parity = xor2_parity ^ c_value;
  assign majority_one = (a_one & b_one) | (a_one & c_one) | (b_one & c_one);
  assign majority_zero = (a_zero & b_zero) | (a_zero & c_zero) | (b_zero & c_zero);

  // an unknown select still gives a when a and b agree
  assign mux2_one = (c_one & b_one) | (c_zero & a_one) | (a_one & b_one);
  assign mux2_zero = (c_one & b_zero) | (c_zero & a_zero) | (a_zero & b_zero);

  // function select
  logic [INSTANCES-1:0] gate_one;
  logic [INSTANCES-1:0] gate_zero;
  logic [INSTANCES-1:0] result_one;
  logic [INSTANCES-1:0] result_zero;
  logic [INSTANCES-1:0] result_z;

  assign gate_one = ({INSTANCES{function_q.buffer}} & a_one)
                  | ({INSTANCES{function_q.and3}} & and3_one)
                  | ({INSTANCES{function_q.or3}} & or3_one)
                  | ({INSTANCES{function_q.xor2}} & xor2_known & xor2_parity)
                  | ({INSTANCES{function_q.xor3}} & xor3_known & xor3_parity)
                  | ({INSTANCES{function_q.majority}} & majority_one)
                  | ({INSTANCES{function_q.mux2}} & mux2_one)
                  | ({INSTANCES{function_q.enable_high}} & b_one & a_one)
                  | ({INSTANCES{function_q.enable_low}} & b_zero & a_one);

  assign gate_zero = ({INSTANCES{function_q.buffer}} & a_zero)
                   | ({INSTANCES{function_q.and3}} & and3_zero)
                   | ({INSTANCES{function_q.or3}} & or3_zero)
                   | ({INSTANCES{function_q.xor2}} & xor2_known & ~xor2_parity)
                   | ({INSTANCES{function_q.xor3}} & xor3_known & ~xor3_parity)
                   | ({INSTANCES{function_q.majority}} & majority_zero)
                   | ({INSTANCES{function_q.mux2}} & mux2_zero)
                   | ({INSTANCES{function_q.enable_high}} & b_one & a_zero)
                   | ({INSTANCES{function_q.enable_low}} & b_zero & a_zero);

  assign result_one = function_q.invert ? gate_zero : gate_one;
  assign result_zero = function_q.invert ? gate_one : gate_zero;

  // a disabled tristate and pass of z drive nothing
  assign result_z = ({INSTANCES{function_q.enable_high}} & b_zero)
                  | ({INSTANCES{function_q.enable_low}} & b_one)
                  | ({INSTANCES{function_q.keep_z}} & a_z);

  // register write, one-hot and only for an issuing lane
  logic [RF_DEPTH-1:0] write;

  always_comb begin
    for (int entry = 0; entry < RF_DEPTH; entry++) begin
      write[entry] = operand_issue_q && dst_q == ADDRESS_WIDTH'(entry);
    end
  end

  // results are held as the two drivers of a net, x driving both and z neither,
  // so that resolve merges lanes with an or
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_issue <= 1'b0;
      result_write <= '0;
    end else begin
      result_issue <= operand_issue_q;
      result_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    result_drive_zero <= ~(result_one | result_z);
    result_drive_one <= ~(result_zero | result_z);
  end

endmodule
