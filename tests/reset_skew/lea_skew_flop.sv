`timescale 1ps/1ps

package lea_skew_pkg;

  function automatic int unsigned mix(input string text, input int unsigned seed);
    int unsigned hash;

    hash = 32'h811c_9dc5 ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ text[i]) * 32'h0100_0193;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    return hash ^ (hash >> 12);
  endfunction

  // a flop's delay comes from its instance name and the run's seed. one part
  // is shared by sixteen neighbouring bits of its register, as one leaf of the
  // reset tree would serve them, and up to skew_spread is the flop's own.
  function automatic int draw(input string name);
    int unsigned seed;
    int unsigned most;
    int unsigned spread;
    string       slice;
    int          open;
    int          bit_index;

    if (!$value$plusargs("skew_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("skew_max=%d", most))
      most = 60;
    if (!$value$plusargs("skew_spread=%d", spread))
      spread = 10;

    // the netlist names each flop after the bit it drives, as in reg[5]$_DFF_P_
    slice = name;
    open = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == "[")
        open = i;
      else if (name[i] == ".")
        open = -1;
    if (open >= 0) begin
      bit_index = 0;
      for (int i = open + 1; i < name.len() && name[i] != "]"; i++)
        bit_index = 10 * bit_index + (name[i] - "0");
      slice = {name.substr(0, open), $sformatf("%0d", bit_index / 16)};
    end

    return 1 + int'(mix(slice, seed) % (most - spread)) + int'(mix(name, seed) % (spread + 1));
  endfunction

endpackage

// the synthesized netlist's flip-flops
// the skew is put on the data input alone, because with logic of zero delay a
// late clock pin would take the next cycle's data, a hold failure that the
// routed layout does not have
module lea_skew_flop (
  input  logic C,
  input  logic D,
  output logic Q
);

  int   skew;
  logic late;

  // a tied input never changes, so its value is taken once at the start
  initial begin
    skew = lea_skew_pkg::draw($sformatf("%m"));
    forever begin
      late <= #(skew) D;
      @(D);
    end
  end

  always @(posedge C)
    Q <= late;

endmodule

// the same with an asynchronous clear, which only the old synchronizer has
module lea_skew_flop_clear (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  int   skew;
  logic late;

  initial begin
    skew = lea_skew_pkg::draw($sformatf("%m"));
    forever begin
      late <= #(skew) D;
      @(D);
    end
  end

  always @(posedge C or negedge R)
    if (!R)
      Q <= 1'b0;
    else
      Q <= late;

endmodule
