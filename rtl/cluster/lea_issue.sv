module lea_issue (
  input  logic        clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic        stop,
  input  logic [8:0]  prog_len,
  input  logic [15:0] steps,
  input  logic        in_ready,
  input  logic        out_ready,
  output logic        run_active,

  // program sram read, cycle -1
  output logic        imem_ce,
  output logic [7:0]  imem_addr,
  output logic        read_active,

  // bundle, cycle 0
  output logic        admit,
  output logic        bundle_valid_next,
  output logic        bundle_odd_next,
  output logic        bundle_valid,
  output logic        bundle_first,
  output logic        bundle_last,
  output logic        bundle_odd
);

  logic        read_ahead;
  logic        read_last;
  logic [7:0]  read_pc;
  logic [15:0] steps_left;
  logic        endless;
  logic [2:0]  idle;

  logic        final_step;
  logic        run_active_next;
  logic        read_more;
  logic        read_active_next;
  logic [7:0]  read_pc_next;
  logic [8:0]  penultimate_pc;
  logic [2:0]  idle_next;
  logic        drained_next;

  // admission
  // pc 0 is read ahead in every cycle that may start a step, and the step is
  // admitted in the cycle of that read, so the words counted are those present
  // in the cycle after the predecessor's last bundle
  assign final_step = !endless && (steps_left == 16'd1);
  assign admit = read_ahead && !stop && in_ready && out_ready;
  assign run_active_next = start || (run_active && !stop && !(admit && final_step));

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      endless <= 1'b0;
    end else begin
      run_active <= run_active_next;
      if (start)
        endless <= (steps == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      steps_left <= steps;
    else if (admit)
      steps_left <= steps_left - 16'd1;
  end

  // read stage
  assign penultimate_pc = prog_len - 9'd2;
  assign read_more = read_active && !read_last;
  assign read_active_next = admit || read_more;
  assign read_pc_next = admit ? 8'd1 : (read_more ? read_pc + 8'd1 : 8'd0);

  // gap
  // a step that does not follow back to back waits until seven cycles at the
  // tiles have passed without a bundle, so that they have drained
  assign bundle_valid_next = admit || read_active;
  assign idle_next = bundle_valid ? 3'd0 : ((idle == 3'd6) ? 3'd6 : idle + 3'd1);
  assign drained_next = bundle_valid_next || (idle_next == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_ahead <= 1'b0;
      read_last <= 1'b0;
      read_pc <= 8'd0;
      idle <= 3'd6;
    end else begin
      read_active <= read_active_next;
      read_ahead <= run_active_next && !read_active_next && drained_next;
      read_last <= admit ? (prog_len == 9'd2) : (read_more && ({1'b0, read_pc} == penultimate_pc));
      read_pc <= read_pc_next;
      idle <= idle_next;
    end
  end

  assign imem_ce = read_active || read_ahead;
  assign imem_addr = read_pc;

  // bundle marker
  assign bundle_odd_next = read_active && read_pc[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid <= 1'b0;
      bundle_first <= 1'b0;
      bundle_last <= 1'b0;
      bundle_odd <= 1'b0;
    end else begin
      bundle_valid <= bundle_valid_next;
      bundle_first <= admit;
      bundle_last <= read_active && read_last;
      bundle_odd <= bundle_odd_next;
    end
  end

endmodule
