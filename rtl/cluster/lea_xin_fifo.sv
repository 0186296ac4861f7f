module lea_xin_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stream pins
  input  logic        xin_valid,
  input  logic [63:0] xin_data,
  output logic        xin_ready,

  // column 0 pops, cycle 1
  input  logic        take_row0,
  input  logic        take_row1,
  output logic [63:0] row0_word,
  output logic [63:0] row1_word,

  // status
  output logic [4:0]  level,
  output logic        arriving,
  output logic        underflow
);

  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [2:0]  even_index;
  logic [4:0]  count;

  logic [15:0] entry_write;
  logic [15:0] entry_clk;
  logic [63:0] entry [16];

  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [63:0] head_word;
  logic [63:0] next_word;
  logic        has_one;
  logic        has_two;
  logic        row0_known;
  logic        row1_known;
  logic        pop_one;
  logic        pop_two;
  logic [3:0]  read_ptr_next;
  logic [4:0]  count_next;
  logic [4:0]  room_next;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= xin_valid && xin_ready;
  end

  always_ff @(posedge clk) begin
    in_data <= xin_data;
  end

  // storage
  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_write[e] = in_valid && (write_ptr == 4'(e));

    lea_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= in_data;
    end

    assign entry[e] = stored;
  end

  // head and next
  // even and odd entries are read through separate muxes, so the head and the
  // word behind it come out together for a double pop
  assign even_word = entry[{even_index, 1'b0}];
  assign odd_word = entry[{read_ptr[3:1], 1'b1}];
  assign head_word = read_ptr[0] ? odd_word : even_word;
  assign next_word = read_ptr[0] ? even_word : odd_word;

  // pops
  assign has_one = (count != 5'd0);
  assign has_two = (count[4:1] != 4'd0);
  assign row0_known = has_one;
  assign row1_known = take_row0 ? has_two : has_one;
  assign row0_word = head_word | {64{!row0_known}};
  assign row1_word = (take_row0 ? next_word : head_word) | {64{!row1_known}};

  assign pop_one = (take_row0 || take_row1) && has_one;
  assign pop_two = take_row0 && take_row1 && has_two;
  assign underflow = (take_row0 && !row0_known) || (take_row1 && !row1_known);

  // pointers and level
  assign read_ptr_next = read_ptr + {3'd0, pop_one} + {3'd0, pop_two};
  assign count_next = count + {4'd0, in_valid} - {4'd0, pop_one} - {4'd0, pop_two};

  // ready covers the word that may be in flight at the pins and the one that
  // may be taken while this value is out
  assign room_next = 5'd16 - count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      even_index <= 3'd0;
      count <= 5'd0;
      xin_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {3'd0, in_valid};
      read_ptr <= read_ptr_next;
      even_index <= read_ptr_next[3:1] + {2'd0, read_ptr_next[0]};
      count <= count_next;
      xin_ready <= (room_next > {4'd0, xin_ready});
    end
  end

  assign level = count;
  assign arriving = in_valid;

endmodule
