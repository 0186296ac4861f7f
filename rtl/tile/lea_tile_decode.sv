module lea_tile_decode
  import lea_tile_pkg::*;
#(
  parameter int RF_DEPTH = 20
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                bundle_valid,
  input  logic [SLOTS_WIDTH-1:0]              slots,
  output logic [LANES-1:0]                    lane_issue,
  output gate_function_t [LANES-1:0]          lane_function,
  output logic [LANES-1:0][ADDRESS_WIDTH-1:0] lane_dst,
  output logic [READ_PORTS-1:0][RF_DEPTH-1:0] read_select,
  output logic [READ_PORTS-1:0]               read_boundary,
  output logic [LANE_PAIRS-1:0]               lane_joined
);

  logic [LANES-1:0]                        issue;
  logic [LANES-1:0][OPCODE_WIDTH-1:0]      opcode;
  gate_function_t [LANES-1:0]              gate_function;
  logic [LANES-1:0][ADDRESS_WIDTH-1:0]     dst;
  logic [READ_PORTS-1:0][SOURCE_WIDTH-1:0] source;
  logic [READ_PORTS-1:0][RF_DEPTH-1:0]     select;
  logic [READ_PORTS-1:0]                   boundary;
  logic [LANE_PAIRS-1:0]                   joined;

  // slot fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue[lane] = bundle_valid & slots[lane*SLOT_WIDTH + SLOT_VALID];
      dst[lane] = slots[lane*SLOT_WIDTH + SLOT_DST +: ADDRESS_WIDTH];
      source[lane*OPERANDS + 0] = slots[lane*SLOT_WIDTH + SLOT_SRC_A +: SOURCE_WIDTH];
      source[lane*OPERANDS + 1] = slots[lane*SLOT_WIDTH + SLOT_SRC_B +: SOURCE_WIDTH];
      source[lane*OPERANDS + 2] = slots[lane*SLOT_WIDTH + SLOT_SRC_C +: SOURCE_WIDTH];
    end
  end

  // gate functions
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      opcode[lane] = slots[lane*SLOT_WIDTH + SLOT_OPCODE +: OPCODE_WIDTH];
      gate_function[lane].buffer = (opcode[lane] == OP_BUF) || (opcode[lane] == OP_NOT) || (opcode[lane] == OP_PASS);
      gate_function[lane].and3 = (opcode[lane] == OP_AND3) || (opcode[lane] == OP_NAND3);
      gate_function[lane].or3 = (opcode[lane] == OP_OR3) || (opcode[lane] == OP_NOR3);
      gate_function[lane].xor2 = (opcode[lane] == OP_XOR2) || (opcode[lane] == OP_XNOR2);
      gate_function[lane].xor3 = opcode[lane] == OP_XOR3;
      gate_function[lane].majority = opcode[lane] == OP_MAJ3;
      gate_function[lane].mux2 = opcode[lane] == OP_MUX2;
      gate_function[lane].enable_high = (opcode[lane] == OP_BUFIF1) || (opcode[lane] == OP_NOTIF1);
      gate_function[lane].enable_low = (opcode[lane] == OP_BUFIF0) || (opcode[lane] == OP_NOTIF0);
      gate_function[lane].invert = (opcode[lane] == OP_NOT) || (opcode[lane] == OP_NAND3) || (opcode[lane] == OP_NOR3)
                                 || (opcode[lane] == OP_XNOR2) || (opcode[lane] == OP_NOTIF0) || (opcode[lane] == OP_NOTIF1);
      gate_function[lane].keep_z = opcode[lane] == OP_PASS;
    end
  end

  // one-hot register selects
  // an address at or above RF_DEPTH selects nothing and reads as all x
  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      boundary[port] = source[port][SOURCE_WIDTH-1];
      for (int entry = 0; entry < RF_DEPTH; entry++) begin
        select[port][entry] = !source[port][SOURCE_WIDTH-1] && (source[port][ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry));
      end
    end
  end

  // issuing lanes that share a destination
  always_comb begin
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        joined[pair_index(low, high)] = issue[low] & issue[high] & (dst[low] == dst[high]);
      end
    end
  end

  // decode registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_issue <= '0;
      lane_joined <= '0;
    end else begin
      lane_issue <= issue;
      lane_joined <= joined;
    end
  end

  always_ff @(posedge clk) begin
    lane_function <= gate_function;
    lane_dst <= dst;
    read_select <= select;
    read_boundary <= boundary;
  end

endmodule
