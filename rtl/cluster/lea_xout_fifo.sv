module lea_xout_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // column 3 exports, cycle 6
  input  logic        push_row0,
  input  logic [63:0] row0_word,
  input  logic        push_row1,
  input  logic [63:0] row1_word,

  // stream pins
  output logic        xout_valid,
  output logic [63:0] xout_data,
  input  logic        xout_ready,

  // status
  output logic [4:0]  level,
  output logic        overflow
);

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;

  logic [63:0] first_word;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        full;
  logic        two_free;
  logic        accept_first;
  logic        accept_second;
  logic [15:0] first_slot;
  logic [15:0] entry_write;
  logic [15:0] entry_clk;
  logic [63:0] entry [16];

  logic        nonempty;
  logic        load;
  logic        pop;
  logic [3:0]  write_ptr_next;
  logic [4:0]  count_pushed;
  logic [4:0]  count_next;

  // pushes, row 0 first
  // the two words of a cycle land in entries of opposite parity, so each bank
  // takes one of two buses
  assign first_word = push_row0 ? row0_word : row1_word;
  assign even_data = write_ptr[0] ? row1_word : first_word;
  assign odd_data = write_ptr[0] ? first_word : row1_word;

  assign full = count[4];
  assign two_free = !full && (count[3:0] != 4'd15);
  assign accept_first = (push_row0 || push_row1) && !full;
  assign accept_second = push_row0 && push_row1 && two_free;
  assign overflow = ((push_row0 || push_row1) && !accept_first) || (push_row0 && push_row1 && !accept_second);

  // storage
  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign first_slot[e] = (write_ptr == 4'(e));
    assign entry_write[e] = (accept_first && first_slot[e]) || (accept_second && first_slot[(e + 15) % 16]);

    lea_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= (e % 2 == 0) ? even_data : odd_data;
    end

    assign entry[e] = stored;
  end

  // output register
  // xout_ready goes straight to the load and the pop, so a word follows every
  // transfer and the stream runs at one word per cycle
  assign nonempty = (count != 5'd0);
  assign load = !xout_valid || xout_ready;
  assign pop = load && nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      xout_valid <= 1'b0;
    else if (load)
      xout_valid <= nonempty;
  end

  always_ff @(posedge clk) begin
    if (pop)
      xout_data <= entry[read_ptr];
  end

  // pointers and level
  // the pop is applied last because it arrives late from the pin
  assign write_ptr_next = write_ptr + {3'd0, accept_first} + {3'd0, accept_second};
  assign count_pushed = count + {4'd0, accept_first} + {4'd0, accept_second};
  assign count_next = pop ? count_pushed - 5'd1 : count_pushed;

  // level copies the count for the sequencer and the registers at the spine's
  // middle, so that the count itself can stay beside the pop logic at the
  // east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
      level <= 5'd0;
    end else begin
      write_ptr <= write_ptr_next;
      read_ptr <= pop ? read_ptr + 4'd1 : read_ptr;
      count <= count_next;
      level <= count_next;
    end
  end

endmodule
