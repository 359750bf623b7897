// Cost slice 2 reads no word that a lost reset of write_pending can leave changed
module slice_reset_reads #(
  // 0 models a mutant that loses the reset of write_address as well, which must fail
  parameter bit ADDRESS_RESET = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_complete,
  input  logic        set_skip,
  input  logic [8:0]  window_ready,
  input  logic        credit_return,
  input  logic [9:0]  pending_frame_rows,
  input  logic [2:0]  pending_recursion_shift,
  input  logic [3:0]  pending_cost_shift,
  input  logic        restart_pulse,
  input  logic [7:0]  cost
);

  localparam int SHEAR = 10;
  localparam int LANE = 2;

  // issue path, with every input of the sequencer free
  logic                issue_release;
  logic                column_valid;
  logic                column_shift;
  logic                engine_idle;
  logic [SHEAR+1:0]    clamp_low;
  logic [SHEAR+3:0]    clamp_high;
  epi_pkg::slot_t      issue_slot;
  epi_pkg::slot_t      lane_slot;
  logic [2:0]          lane_ahead_shift;
  logic [7:0]          lane_cost;
  logic [9:0]          applied_frame_rows;
  logic [2:0]          applied_recursion_shift;
  logic [3:0]          applied_cost_shift;
  logic [15:0]         rows_done;

  epi_sequencer #(
    .SHEAR (SHEAR)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .set_complete            (set_complete),
    .set_skip                (set_skip),
    .issue_release           (issue_release),
    .window_ready            (window_ready),
    .column_valid            (column_valid),
    .column_shift            (column_shift),
    .engine_idle             (engine_idle),
    .clamp_low               (clamp_low),
    .clamp_high              (clamp_high),
    .slot_out                (issue_slot),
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

  epi_lane #(
    .SHEAR (SHEAR),
    .LANE  (LANE)
  ) u_lane (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .slot_in  (issue_slot),
    .taps_in  ('0),
    .slot_out (lane_slot),
    .ahead_recursion_shift (lane_ahead_shift),
    .cost_out (lane_cost)
  );

  logic        box_valid;
  logic [1:0]  box_phase;
  logic [8:0]  box_x;
  logic [10:0] box_out;

  epi_aggregate #(
    .LANE (LANE)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .slot_in   (lane_slot),
    .ahead_recursion_shift (lane_ahead_shift),
    .cost_in   (cost),
    .box_valid (box_valid),
    .box_phase (box_phase),
    .box_x     (box_x),
    .box_out   (box_out)
  );

  // The proof runs on clk alone. Every flop that the assertions below depend on is clocked by clk
  // itself, and the flops behind the clock gates only carry costs, which nothing here reads.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // write_pending as the mutant has it, a flop without reset on the same D input
  logic       mutant_write_pending;
  logic [8:0] held_address;
  logic [8:0] mutant_write_address;

  always_ff @(posedge clk)
    mutant_write_pending <= u_slice.update_valid && u_slice.update_phase == 2'd3;

  always_ff @(posedge clk)
    if (u_slice.update_valid && u_slice.update_phase == 2'd3)
      held_address <= u_slice.update_x;

  assign mutant_write_address = ADDRESS_RESET ? u_slice.write_address : held_address;

  // Address whose word the mutant's slice may hold differently. A write that only one of the two
  // makes sets it, and a write of that address by both clears it.
  logic       differ = 1'b0;
  logic [8:0] differ_address;
  logic       overflow = 1'b0;
  logic       odd_write;

  assign odd_write = mutant_write_pending != u_slice.write_pending
                  || (mutant_write_pending && mutant_write_address != u_slice.write_address);

  always_ff @(posedge clk) begin
    if (odd_write) begin
      if (differ && mutant_write_address != differ_address)
        overflow <= 1'b1;
      differ <= 1'b1;
      differ_address <= mutant_write_address;
    end else if (u_slice.write_pending && differ && u_slice.write_address == differ_address)
      differ <= 1'b0;
  end

  always_comb begin
    if (started) begin
      assert (!overflow);
      assert (!(odd_write && u_slice.read_now));
      assert (!(u_slice.read_now && differ && u_slice.read_address == differ_address));
    end
  end

  // Invariants that make the proof inductive
  // After a reset the sequencer issues columns 0, 1, 2 and so on, one a slot at most. Column 0
  // writes word 0 of the slice a fixed number of cycles after its issue, and the odd write can only
  // have gone to word 0, so until then only the first few columns are in flight, none of which
  // reads word 0.
  logic [3:0] issued;
  logic [4:0] age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      age <= '0;
    end else begin
      if (u_sequencer.issue_column && issued != 4'd15)
        issued <= issued + 4'd1;
      if (u_sequencer.issue_column && issued == 4'd0)
        age <= 5'd1;
      else if (age != 5'd0 && age != 5'd31)
        age <= age + 5'd1;
    end
  end

  function automatic bit column_below(epi_pkg::slot_t slot);
    return !slot.valid || slot.x < 9'(issued);
  endfunction

  always_comb begin
    if (started && ADDRESS_RESET) begin
      assert (!differ || differ_address == 9'd0);
      assert (!differ || issued == 4'd0 || (age != 5'd0 && age <= 5'd13));
      assert (age == 5'd0 || age > 5'd13 || issued <= 4'd4);
      assert (age != 5'd0 || issued == 4'd0);
      if (issued != 4'd15) begin
        assert (u_sequencer.row_active ? u_sequencer.next_column == 9'(issued) : issued == 4'd0);
        assert (column_below(u_sequencer.slot_issue));
        assert (column_below(issue_slot));
        assert (column_below(u_lane.slot_transit));
        assert (column_below(u_lane.slot_interp));
        assert (column_below(u_lane.slot_diff));
        assert (column_below(u_lane.slot_partial));
        assert (column_below(u_lane.slot_total));
        assert (column_below(lane_slot));
        assert (!u_slice.update_valid || u_slice.update_x < 9'(issued));
      end
    end
  end

endmodule
