module lea_resolve
  import lea_tile_pkg::*;
#(
  parameter int RF_DEPTH = 20
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [LANE_PAIRS-1:0]            lane_joined,
  input  logic [LANES-1:0]                 result_issue,
  input  logic [LANES-1:0][INSTANCES-1:0]  result_drive_zero,
  input  logic [LANES-1:0][INSTANCES-1:0]  result_drive_one,
  input  logic [LANES-1:0][RF_DEPTH-1:0]   result_write,
  input  logic [RF_DEPTH-1:0]              entry_differs,
  output logic [LANES-1:0][WORD_WIDTH-1:0] merged_word,
  output logic [LANES-1:0]                 flag_unknown,
  output logic [LANES-1:0]                 flag_changed
);

  // groups follow their lanes through operand and evaluate
  logic [LANE_PAIRS-1:0] joined_operand_q;
  logic [LANE_PAIRS-1:0] joined_result_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined_operand_q <= '0;
      joined_result_q <= '0;
    end else begin
      joined_operand_q <= lane_joined;
      joined_result_q <= joined_operand_q;
    end
  end

  // drivers of each lane's net
  logic [LANES-1:0][LANES-1:0] member;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) begin
          member[lane][other] = result_issue[lane];
        end else if (other < lane) begin
          member[lane][other] = joined_result_q[pair_index(other, lane)];
        end else begin
          member[lane][other] = joined_result_q[pair_index(lane, other)];
        end
      end
    end
  end

  // wired merge, x where both values are driven and z where none is
  logic [LANES-1:0][INSTANCES-1:0] merged_drive_zero;
  logic [LANES-1:0][INSTANCES-1:0] merged_drive_one;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged_drive_zero[lane] = '0;
      merged_drive_one[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        merged_drive_zero[lane] = merged_drive_zero[lane] | ({INSTANCES{member[lane][other]}} & result_drive_zero[other]);
        merged_drive_one[lane] = merged_drive_one[lane] | ({INSTANCES{member[lane][other]}} & result_drive_one[other]);
      end
      merged_word[lane] = {~(merged_drive_zero[lane] ^ merged_drive_one[lane]), merged_drive_one[lane]};
    end
  end

  // lane flags
  // entry compares are registered, then reduced to the lanes in the export cycle
  logic [LANES-1:0]               unknown;
  logic [LANES-1:0][RF_DEPTH-1:0] write_q;
  logic [RF_DEPTH-1:0]            differs_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      unknown[lane] = result_issue[lane] & (|merged_word[lane][WORD_WIDTH-1:INSTANCES]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_unknown <= '0;
      write_q <= '0;
    end else begin
      flag_unknown <= unknown;
      write_q <= result_write;
    end
  end

  always_ff @(posedge clk) begin
    differs_q <= entry_differs;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      flag_changed[lane] = |(write_q[lane] & differs_q);
    end
  end

endmodule
