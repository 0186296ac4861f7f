module lea_step_status (
  input  logic        clk,
  input  logic        rst_n,

  // run
  input  logic        start,
  input  logic        run_active,
  input  logic        read_active,
  output logic        running,
  output logic        run_done,

  // bundle marker, cycle 0
  input  logic        bundle_valid,
  input  logic        bundle_first,
  input  logic        bundle_last,
  input  logic        bundle_odd,

  // marker at the pops, cycle 1
  output logic        pop_valid,
  output logic        pop_first,
  output logic        pop_last,
  input  logic        pop_mismatch,

  // marker at the exports, cycle 6
  output logic        export_valid_next,
  output logic        export_odd_next,
  output logic        export_valid,
  output logic        export_first,
  output logic        export_last,
  input  logic        push_mismatch,
  input  logic [31:0] flag_unknown,
  input  logic [31:0] flag_changed,

  // step results
  output logic        count_error,
  output logic [15:0] step_count,
  output logic [15:0] step_flags
);

  logic [6:1] stage_valid;
  logic [6:1] stage_first;
  logic [6:1] stage_last;
  logic [5:1] stage_odd;
  logic [6:2] pop_error;
  logic       running_before;

  logic [15:0] flags_now;
  logic [15:0] flags_step;
  logic [15:0] flags_sum;

  // marker, delayed by the tile latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], bundle_valid};
      stage_first <= {stage_first[5:1], bundle_first};
      stage_last <= {stage_last[5:1], bundle_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_odd <= {stage_odd[4:1], bundle_odd};
    pop_error <= {pop_error[5:2], pop_mismatch};
  end

  assign pop_valid = stage_valid[1];
  assign pop_first = stage_first[1];
  assign pop_last = stage_last[1];
  assign export_valid_next = stage_valid[5];
  assign export_odd_next = stage_odd[5];
  assign export_valid = stage_valid[6];
  assign export_first = stage_first[6];
  assign export_last = stage_last[6];

  // running until the last exports land
  assign running = run_active || read_active || bundle_valid || (stage_valid != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      running_before <= 1'b0;
    else
      running_before <= running;
  end

  assign run_done = running_before && !running;

  // step completion
  assign count_error = export_last && (pop_error[6] || push_mismatch);

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_count <= 16'd0;
    else if (start)
      step_count <= 16'd0;
    else if (export_last)
      step_count <= step_count + 16'd1;
  end

  // step flags
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      flags_now[t] = |flag_unknown[4*t +: 4];
      flags_now[8+t] = |flag_changed[4*t +: 4];
    end
  end

  assign flags_sum = export_first ? flags_now : (flags_step | flags_now);

  always_ff @(posedge clk) begin
    flags_step <= flags_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_flags <= 16'd0;
    else if (export_last)
      step_flags <= flags_sum;
  end

endmodule
