module lea_mbist (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // control
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic [15:0]   result,

  // sram port
  output logic          mbist_active,
  output logic          mbist_ce,
  output logic          mbist_we,
  output logic [7:0]    mbist_addr,
  output logic          mbist_wbit,
  input  logic [1023:0] imem_rdata,
  input  logic [127:0]  vs_value_rdata,
  input  logic [127:0]  vs_unknown_rdata
);

  localparam int GROUPS = 40;

  logic [2:0]                 element;
  logic                       second;
  logic [2:0]                 element_next;
  logic                       second_next;
  logic [7:0]                 address_next;
  logic                       ce_next;
  logic                       we_next;

  logic                       element_down;
  logic                       element_pair;
  logic                       next_down;
  logic                       address_last;
  logic                       address_done;
  logic                       element_done;
  logic                       march_done;
  logic                       finish;

  logic                       check;
  logic                       expect_bit;
  logic [32*GROUPS-1:0]       read_word;
  logic [GROUPS-1:0]          group_mismatch;
  logic [GROUPS-1:0]          mismatch;
  logic [15:0]                fail;

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  // a write stores element[0] and a read expects its inverse
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != 3'd5);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign address_last = element_down ? (mbist_addr == 8'h00) : (mbist_addr == 8'hff);
  assign address_done = !element_pair || second;
  assign element_done = address_done && address_last;
  assign march_done = element_done && (element == 3'd5);

  always_comb begin
    element_next = element;
    second_next = second;
    address_next = mbist_addr;
    ce_next = mbist_ce;
    if (start) begin
      element_next = 3'd0;
      second_next = 1'b0;
      address_next = 8'h00;
      ce_next = 1'b1;
    end else if (mbist_ce) begin
      if (march_done) begin
        ce_next = 1'b0;
      end else if (!address_done) begin
        second_next = 1'b1;
      end else if (element_done) begin
        element_next = element + 3'd1;
        second_next = 1'b0;
        address_next = next_down ? 8'hff : 8'h00;
      end else begin
        second_next = 1'b0;
        address_next = element_down ? mbist_addr - 8'd1 : mbist_addr + 8'd1;
      end
    end
  end

  assign we_next = ce_next && ((element_next == 3'd0) || second_next);

  // sequencer
  assign finish = busy && !mbist_ce && !check;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
      mbist_addr <= 8'h00;
      mbist_wbit <= 1'b0;
    end else begin
      busy <= start || (busy && !finish);
      done <= !start && finish;
      element <= element_next;
      second <= second_next;
      mbist_ce <= ce_next;
      mbist_we <= we_next;
      mbist_addr <= address_next;
      mbist_wbit <= element_next[0] ^ !we_next;
    end
  end

  assign mbist_active = busy;

  // compare
  // the sram registers its word at the read edge and the word is checked in
  // the next cycle. each 32-bit group is reduced to one registered bit there
  // to keep the 128-bit compare inside the cycle, and the groups of one sram
  // are joined a cycle later.
  assign read_word = {vs_unknown_rdata, vs_value_rdata, imem_rdata};

  // the expected bit selects between the two reductions instead of entering
  // every bit, which would give it a fanout of 1280
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] = expect_bit ? !(&read_word[32*g +: 32]) : |read_word[32*g +: 32];
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fail[t] = |mismatch[4*t +: 4];
    end
    for (int c = 0; c < 8; c++) begin
      fail[8+c] = mismatch[32+c];
    end
  end

  always_ff @(posedge core_clk) begin
    expect_bit <= mbist_wbit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check <= 1'b0;
      mismatch <= '0;
      result <= '0;
    end else begin
      check <= mbist_ce && !mbist_we;
      mismatch <= check ? group_mismatch : '0;
      if (start)
        result <= '0;
      else
        result <= result | fail;
    end
  end

endmodule
