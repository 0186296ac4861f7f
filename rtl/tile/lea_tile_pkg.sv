package lea_tile_pkg;

  // signal word
  localparam int INSTANCES = 32;
  localparam int WORD_WIDTH = 2 * INSTANCES;
  localparam logic [WORD_WIDTH-1:0] ALL_X_WORD = 64'hFFFF_FFFF_FFFF_FFFF;

  // bundle slots
  localparam int LANES = 4;
  localparam int OPERANDS = 3;
  localparam int READ_PORTS = LANES * OPERANDS;
  localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;
  localparam int SLOT_WIDTH = 28;
  localparam int SLOTS_WIDTH = LANES * SLOT_WIDTH;
  localparam int OPCODE_WIDTH = 4;
  localparam int SOURCE_WIDTH = 6;
  localparam int ADDRESS_WIDTH = 5;

  localparam int SLOT_VALID = 0;
  localparam int SLOT_OPCODE = 1;
  localparam int SLOT_SRC_A = 5;
  localparam int SLOT_SRC_B = 11;
  localparam int SLOT_SRC_C = 17;
  localparam int SLOT_DST = 23;

  // bundle header
  localparam int HEADER_BND_SRC = 112;
  localparam int HEADER_VS_OP = 114;
  localparam int HEADER_VS_ADDR = 116;
  localparam int HEADER_EXP_LANE = 124;
  localparam int HEADER_EXP_EN = 126;
  localparam int HEADER_EXP_FWD = 127;
  localparam int VS_ADDR_WIDTH = 8;
  localparam logic [1:0] VS_OP_WRITE = 2'd2;

  // opcodes
  localparam logic [OPCODE_WIDTH-1:0] OP_BUF = 4'd0;
  localparam logic [OPCODE_WIDTH-1:0] OP_NOT = 4'd1;
  localparam logic [OPCODE_WIDTH-1:0] OP_AND3 = 4'd2;
  localparam logic [OPCODE_WIDTH-1:0] OP_NAND3 = 4'd3;
  localparam logic [OPCODE_WIDTH-1:0] OP_OR3 = 4'd4;
  localparam logic [OPCODE_WIDTH-1:0] OP_NOR3 = 4'd5;
  localparam logic [OPCODE_WIDTH-1:0] OP_XOR2 = 4'd6;
  localparam logic [OPCODE_WIDTH-1:0] OP_XNOR2 = 4'd7;
  localparam logic [OPCODE_WIDTH-1:0] OP_XOR3 = 4'd8;
  localparam logic [OPCODE_WIDTH-1:0] OP_MAJ3 = 4'd9;
  localparam logic [OPCODE_WIDTH-1:0] OP_MUX2 = 4'd10;
  localparam logic [OPCODE_WIDTH-1:0] OP_BUFIF0 = 4'd11;
  localparam logic [OPCODE_WIDTH-1:0] OP_BUFIF1 = 4'd12;
  localparam logic [OPCODE_WIDTH-1:0] OP_NOTIF0 = 4'd13;
  localparam logic [OPCODE_WIDTH-1:0] OP_NOTIF1 = 4'd14;
  localparam logic [OPCODE_WIDTH-1:0] OP_PASS = 4'd15;

  // decoded gate function, an inverting opcode shares the select of its pair
  typedef struct packed {
    logic buffer;
    logic and3;
    logic or3;
    logic xor2;
    logic xor3;
    logic majority;
    logic mux2;
    logic enable_high;
    logic enable_low;
    logic invert;
    logic keep_z;
  } gate_function_t;

  // export fields carried with a bundle
  typedef struct packed {
    logic [LANES-1:0]         lane;
    logic                     export_valid;
    logic                     export_forward;
    logic                     store_write;
    logic [VS_ADDR_WIDTH-1:0] store_address;
  } export_header_t;

  // lane pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) in that order
  function automatic int pair_index(int low, int high);
    return low * (2 * LANES - low - 1) / 2 + high - low - 1;
  endfunction

endpackage
