// Cost slice 2 with and without the reset of write_pending, in lockstep on free slots and costs
module slice_reset_lockstep (
  (* gclk *) input logic step,
  input  logic            clk,
  input  logic            rst_n,
  input  epi_pkg::slot_t  slot,
  input  logic [2:0]      ahead_shift,
  input  logic [7:0]      cost
);

  localparam int LANE = 2;

  logic        box_valid;
  logic [1:0]  box_phase;
  logic [8:0]  box_x;
  logic [10:0] box_out;
  logic        mutant_box_valid;
  logic [1:0]  mutant_box_phase;
  logic [8:0]  mutant_box_x;
  logic [10:0] mutant_box_out;

  epi_aggregate #(
    .LANE (LANE)
  ) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .slot_in   (slot),
    .ahead_recursion_shift (ahead_shift),
    .cost_in   (cost),
    .box_valid (box_valid),
    .box_phase (box_phase),
    .box_x     (box_x),
    .box_out   (box_out)
  );

  epi_aggregate_lost_reset #(
    .LANE (LANE)
  ) u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .slot_in   (slot),
    .ahead_recursion_shift (ahead_shift),
    .cost_in   (cost),
    .box_valid (mutant_box_valid),
    .box_phase (mutant_box_phase),
    .box_x     (mutant_box_x),
    .box_out   (mutant_box_out)
  );

  // clock and reset, inputs changing with a rising clk edge only
  logic        started = 1'b0;
  logic        clk_before;
  logic        rst_n_before;
  logic [31:0] inputs_before;
  logic [31:0] inputs_now;
  logic        rising;

  assign inputs_now = {slot, ahead_shift, cost};
  assign rising = started && clk && !clk_before;

  always_ff @(posedge step) begin
    started <= 1'b1;
    clk_before <= clk;
    rst_n_before <= rst_n;
    inputs_before <= inputs_now;
  end

  always_comb begin
    if (!started) begin
      assume (!clk);
      assume (!rst_n);
    end else begin
      assume (clk != clk_before);
      if (!rising) begin
        assume (rst_n == rst_n_before);
        assume (inputs_now == inputs_before);
      end
    end
  end

  // same power-up state, apart from write_pending
  always_comb begin
    if (!started) begin
      assume (u_slice.prefetch_word == u_mutant.prefetch_word);
      assume (u_slice.early_old == u_mutant.early_old);
      assume (u_slice.early_high == u_mutant.early_high);
      assume (u_slice.early_mask == u_mutant.early_mask);
      assume (u_slice.old_value == u_mutant.old_value);
      assume (u_slice.old_low == u_mutant.old_low);
      assume (u_slice.old_rest == u_mutant.old_rest);
      assume (u_slice.update_base == u_mutant.update_base);
      assume (u_slice.update_up == u_mutant.update_up);
      assume (u_slice.update_down == u_mutant.update_down);
      assume (u_slice.update_history_sum == u_mutant.update_history_sum);
      assume (u_slice.g_phase[0].past == u_mutant.g_phase[0].past);
      assume (u_slice.g_phase[1].past == u_mutant.g_phase[1].past);
      assume (u_slice.g_phase[2].past == u_mutant.g_phase[2].past);
      assume (u_slice.g_phase[3].past == u_mutant.g_phase[3].past);
      assume (u_slice.g_tail[0].pair == u_mutant.g_tail[0].pair);
      assume (u_slice.g_tail[1].pair == u_mutant.g_tail[1].pair);
      assume (u_slice.g_tail[2].pair == u_mutant.g_tail[2].pair);
      assume (u_slice.g_tail[3].pair == u_mutant.g_tail[3].pair);
    end
  end

  // the same word read back, which the other proof shows for every read
  always_comb
    if (u_slice.read_capture)
      assume (u_slice.slice_read_data == u_mutant.slice_read_data);

  // every register but write_pending, and the outputs
  logic same_state;

  always_comb begin
    same_state = u_slice.read_capture == u_mutant.read_capture
              && u_slice.prefetch_word == u_mutant.prefetch_word
              && u_slice.early_old == u_mutant.early_old
              && u_slice.early_high == u_mutant.early_high
              && u_slice.early_mask == u_mutant.early_mask
              && u_slice.old_value == u_mutant.old_value
              && u_slice.old_low == u_mutant.old_low
              && u_slice.old_rest == u_mutant.old_rest
              && u_slice.tail_count == u_mutant.tail_count
              && u_slice.update_base == u_mutant.update_base
              && u_slice.update_up == u_mutant.update_up
              && u_slice.update_down == u_mutant.update_down
              && u_slice.update_history_sum == u_mutant.update_history_sum
              && u_slice.update_valid == u_mutant.update_valid
              && u_slice.update_phase == u_mutant.update_phase
              && u_slice.update_x == u_mutant.update_x
              && u_slice.update_load == u_mutant.update_load
              && u_slice.update_last_column == u_mutant.update_last_column
              && u_slice.update_emit == u_mutant.update_emit
              && u_slice.update_emit_tail == u_mutant.update_emit_tail
              && u_slice.update_tail_pixel == u_mutant.update_tail_pixel
              && u_slice.update_box_x == u_mutant.update_box_x
              && u_slice.write_address == u_mutant.write_address
              && u_slice.tail_load == u_mutant.tail_load
              && u_slice.tail_phase == u_mutant.tail_phase
              && u_slice.g_phase[0].past == u_mutant.g_phase[0].past
              && u_slice.g_phase[1].past == u_mutant.g_phase[1].past
              && u_slice.g_phase[2].past == u_mutant.g_phase[2].past
              && u_slice.g_phase[3].past == u_mutant.g_phase[3].past
              && u_slice.g_tail[0].pair == u_mutant.g_tail[0].pair
              && u_slice.g_tail[1].pair == u_mutant.g_tail[1].pair
              && u_slice.g_tail[2].pair == u_mutant.g_tail[2].pair
              && u_slice.g_tail[3].pair == u_mutant.g_tail[3].pair;
  end

  always_comb begin
    if (started) begin
      assert (same_state);
      assert (mutant_box_valid == box_valid);
      assert (mutant_box_phase == box_phase);
      assert (mutant_box_x == box_x);
      assert (mutant_box_out == box_out);
    end
  end

endmodule
