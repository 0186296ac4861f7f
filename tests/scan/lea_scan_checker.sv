`timescale 1ns/1ps

// shifts a pseudo-random stream into every chain and expects it back after
// the chain's length, inverted once for each stage, since every scan flop
// passes its scan input to QN
module lea_scan_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  int unsigned longest = 0;
  logic [CHAINS-1:0] history [$];
  logic [31:0] lfsr [CHAINS];
  int errors = 0;
  int compared = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("len%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1 + chain * 32'h9e3779b9;
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
    end
  end

  // a bit taken by the first flop at edge n leaves the last at edge n + length - 1
  always @(posedge clk) begin
    #1;
    history.push_front(scan_in);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (history.size() >= length[chain]) begin
        logic expected;
        expected = history[length[chain] - 1][chain] ^ length[chain][0];
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10)
            $display("SCAN FAIL: chain %0d after %0d edges: scan_out %b, expected %b", chain, history.size(), scan_out[chain], expected);
        end
      end
    end
    if (history.size() > longest + 64) history.pop_back();
  end

  initial begin
    wait (longest > 0);
    repeat (2 * longest + 64) @(posedge clk);
    #2;
    if (errors == 0 && compared > 0) begin
      $display("SCAN PASS: %0d chains, lengths %p, %0d bits compared", CHAINS, length, compared);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d bits wrong", errors, compared);
    $fatal(1);
  end

endmodule
