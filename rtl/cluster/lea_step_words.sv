module lea_step_words (
  input  logic       clk,
  input  logic       rst_n,

  // admission
  input  logic [4:0] space,
  input  logic [3:0] budget,
  input  logic       admit,
  output logic       ready,

  // words of the step at this stage
  input  logic       stage_valid,
  input  logic       stage_first,
  input  logic       stage_last,
  input  logic [1:0] words,
  output logic       mismatch
);

  logic [4:0] outstanding;
  logic [3:0] taken;

  logic [3:0] taken_before;
  logic [3:0] remaining;
  logic [2:0][3:0] taken_total;
  logic [2:0][4:0] kept;
  logic [2:0][4:0] grown;
  logic [2:0] differs;
  logic [3:0] taken_chosen;
  logic [4:0] kept_chosen;
  logic [4:0] grown_chosen;
  logic [5:0] needed;

  // words of the current step
  // a step's outstanding words are its budget less those it has taken. its
  // last bundle releases whatever is left, so a step with a count error
  // holds nothing back from the next one.
  assign taken_before = stage_first ? 4'd0 : taken;
  assign remaining = (budget > taken_before) ? budget - taken_before : 4'd0;

  // one outcome for each number of words, selected last because the words
  // arrive late from the tiles' east ports
  for (genvar n = 0; n < 3; n++) begin : g_outcome
    logic [4:0] sum;
    logic [3:0] counted;
    logic [3:0] released;

    assign sum = {1'b0, taken_before} + 5'(n);
    assign taken_total[n] = sum[4] ? 4'd15 : sum[3:0];
    assign counted = (4'(n) < remaining) ? 4'(n) : remaining;
    assign released = stage_last ? remaining : (stage_valid ? counted : 4'd0);
    assign kept[n] = outstanding - {1'b0, released};
    assign grown[n] = kept[n] + {1'b0, budget};
    assign differs[n] = stage_last && (taken_total[n] != budget);
  end

  // words is 0, 1 or 2
  assign taken_chosen = words[1] ? taken_total[2] : (words[0] ? taken_total[1] : taken_total[0]);
  assign kept_chosen = words[1] ? kept[2] : (words[0] ? kept[1] : kept[0]);
  assign grown_chosen = words[1] ? grown[2] : (words[0] ? grown[1] : grown[0]);
  assign mismatch = words[1] ? differs[2] : (words[0] ? differs[1] : differs[0]);

  always_ff @(posedge clk) begin
    if (stage_valid)
      taken <= taken_chosen;
  end

  // outstanding words of admitted steps
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 5'd0;
    else
      outstanding <= admit ? grown_chosen : kept_chosen;
  end

  assign needed = {1'b0, outstanding} + {2'd0, budget};
  assign ready = ({1'b0, space} >= needed);

endmodule
