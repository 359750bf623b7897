// Unit testbench of the sequencer: row index, frame wrap, restart, discarded sets and configuration
`timescale 1ns/1ps

module sequencer_tb;
  import epi_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        set_complete = 1'b0;
  logic        set_skip = 1'b0;
  logic        issue_release;
  logic        column_valid;
  logic        column_shift;
  logic        engine_idle;
  logic [9:0]  clamp_low;
  logic [11:0] clamp_high;
  slot_t       slot_out;
  logic        credit_return;
  logic [9:0]  pending_frame_rows = 10'd3;
  logic [2:0]  pending_recursion_shift = 3'd5;
  logic [3:0]  pending_cost_shift = 4'd6;
  logic        restart_pulse = 1'b0;
  logic [9:0]  applied_frame_rows;
  logic [2:0]  applied_recursion_shift;
  logic [3:0]  applied_cost_shift;
  logic [15:0] rows_done;

  int errors = 0;
  int first_rows[$];
  int shifts_seen[$];

  always #6 clk = !clk;

  epi_sequencer #(.SHEAR(8)) dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .set_complete            (set_complete),
    .set_skip                (set_skip),
    .issue_release           (issue_release),
    .window_ready            (9'h1ff),
    .column_valid            (column_valid),
    .column_shift            (column_shift),
    .engine_idle             (engine_idle),
    .clamp_low               (clamp_low),
    .clamp_high              (clamp_high),
    .slot_out                (slot_out),
    .credit_return           (credit_return),
    .pending_frame_rows      (pending_frame_rows),
    .pending_recursion_shift (pending_recursion_shift),
    .pending_cost_shift      (pending_cost_shift),
    .restart_pulse           (restart_pulse),
    .applied_frame_rows      (applied_frame_rows),
    .applied_recursion_shift (applied_recursion_shift),
    .applied_cost_shift      (applied_cost_shift),
    .rows_done               (rows_done)
  );

  // every emitting slot returns its credit a few cycles later
  logic [7:0] emit_delay = 8'd0;
  always_ff @(posedge clk) begin
    emit_delay <= {emit_delay[6:0], dut.take_credit};
  end
  assign credit_return = emit_delay[7];

  always @(posedge clk) begin
    if (rst_n && slot_out.valid && slot_out.x == 0 && slot_out.phase == 0) begin
      first_rows.push_back(int'(slot_out.first_row));
      if (slot_out.recursion_shift != applied_recursion_shift) begin
        $display("ERROR: slot recursion shift %0d, applied %0d", slot_out.recursion_shift, applied_recursion_shift);
        errors++;
      end
    end
  end

  task automatic complete_set();
    while (!issue_release) @(posedge clk);
    @(negedge clk);
    set_complete = 1'b1;
    @(negedge clk);
    set_complete = 1'b0;
  endtask

  task automatic skip_set();
    @(negedge clk);
    set_skip = 1'b1;
    @(negedge clk);
    set_skip = 1'b0;
  endtask

  task automatic restart();
    @(negedge clk);
    restart_pulse = 1'b1;
    @(negedge clk);
    restart_pulse = 1'b0;
  endtask

  initial begin
    int expected[$];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    // rows 0 1 2 0, a skip takes 1, restart: rows 0 1, a skip takes 2, row 0
    complete_set();
    complete_set();
    complete_set();
    complete_set();
    skip_set();
    restart();
    complete_set();
    complete_set();
    skip_set();
    complete_set();
    while (dut.row_active || dut.slot_issue.valid) @(posedge clk);
    repeat (20) @(posedge clk);

    expected = '{1, 0, 0, 1, 1, 0, 1};
    if (first_rows.size() != expected.size()) begin
      $display("ERROR: %0d rows, expected %0d", first_rows.size(), expected.size());
      errors++;
    end
    for (int r = 0; r < first_rows.size() && r < expected.size(); r++) begin
      if (first_rows[r] != expected[r]) begin
        $display("ERROR: row %0d first_row %0d, expected %0d", r, first_rows[r], expected[r]);
        errors++;
      end
    end
    if (rows_done != 16'(expected.size()) || applied_frame_rows != 10'd3 || applied_cost_shift != 4'd6) begin
      $display("ERROR: rows_done %0d applied frame rows %0d cost shift %0d", rows_done, applied_frame_rows,
               applied_cost_shift);
      errors++;
    end
    $display("rows %0d, rows_done %0d, next index %0d, errors %0d", first_rows.size(), rows_done,
             dut.next_row_index, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
