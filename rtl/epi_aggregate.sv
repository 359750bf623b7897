// Vertical recursion and five-column box for slopes 4*LANE to 4*LANE+3. The smoothed costs of the
// previous row sit in the cost slice, one word a column with one byte a slope. During column x we
// read word x+1, so its bytes are decoded two cycles ahead of their costs, and the new word x goes
// back one slot later. A four-deep history per slope feeds the box, and the two tail pixels of a row
// are summed right after its last column so that the next row can overwrite the history.
module epi_aggregate #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  epi_pkg::slot_t  slot_in,
  input  logic [2:0]      ahead_recursion_shift,
  input  logic [7:0]      cost_in,
  output logic            box_valid,
  output logic [1:0]      box_phase,
  output logic [8:0]      box_x,
  output logic [10:0]     box_out
);

  // phase
  // Every slot carries its phase, valid or not, so the aggregate takes it from the slot. A count of
  // its own would reset out of step with the slots, which reach it seven cycles after the
  // sequencer, and the first row after a core reset would decode bytes 0 and 1 of column 0 from
  // the wrong phase.
  logic [1:0] phase_here;
  logic       slot_present;

  assign slot_present = slot_in.valid || slot_in.flush;
  assign phase_here = slot_in.phase;

  // recursion shift K of each column
  // The old values of a column are decoded two cycles ahead of its costs, before its slot arrives
  // here, so the decode takes K from the slot that is two cycles ahead of slot_in in the lane. Every
  // byte is then decoded and computed with the K of the row that its column belongs to, also for the
  // first row after a core reset and for a row that applies a new configuration.
  logic [7:0] ahead_mask;
  logic [7:0] column_mask;

  assign ahead_mask  = 8'((9'd1 << ahead_recursion_shift) - 9'd1);
  assign column_mask = 8'((9'd1 << slot_in.recursion_shift) - 9'd1);

  // cost slice port 0, read in phase 0 and written in phase 1 of the next slot
  logic        read_now;
  logic [8:0]  read_address;
  logic        read_capture;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [31:0] slice_read_data;
  logic [31:0] slice_read_port1;

  assign read_now = slot_in.valid && (phase_here == 2'd0);
  assign read_address = slot_in.x + 9'd1;

  epi_sram_512x32 u_slice (
    .clk              (clk),
    .port0_enable     (read_now || write_pending),
    .port0_write      (write_pending),
    .port0_mask       (4'hF),
    .port0_address    (write_pending ? write_address : read_address),
    .port0_write_data (write_word),
    .port0_read_data  (slice_read_data),
    .port1_enable     (1'b0),
    .port1_address    (9'd0),
    .port1_read_data  (slice_read_port1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_capture <= 1'b0;
    else
      read_capture <= read_now;
  end

  // prefetched word
  logic        clk_prefetch;
  logic [31:0] prefetch_word;

  epi_clock_gate u_gate_prefetch (.clk(clk), .enable(read_capture), .test_enable(scan_en), .gated_clk(clk_prefetch));

  always_ff @(posedge clk_prefetch) begin
    prefetch_word <= slice_read_data;
  end

  // old value decode, two cycles ahead of its cost
  // Byte p+2 is taken in phase p, so word x+1 is only needed from phase 2 of column x onwards.
  logic [1:0] early_byte;
  logic [7:0] early_old;
  logic [7:0] early_high;
  logic [7:0] early_mask;
  logic [7:0] old_value;
  logic [7:0] old_low;
  logic [7:0] old_rest;

  assign early_byte = phase_here + 2'd2;

  always_ff @(posedge clk) begin
    early_old  <= prefetch_word[8 * early_byte +: 8];
    early_high <= prefetch_word[8 * early_byte +: 8] >> ahead_recursion_shift;
    early_mask <= ahead_mask;
    old_value  <= early_old;
    old_low    <= early_old & early_mask;
    old_rest   <= early_old - early_high;
  end

  // recursion, first half
  // A_new = (A - (A >> K)) + (C >> K) + step, where the step of -1, 0 or +1 comes from comparing the
  // K low bits of C and A. This is the rounding toward C of the recursion without a wide adder.
  logic [7:0] cost_high;
  logic [7:0] cost_low;
  logic       cost_above;
  logic       low_above;
  logic       low_below;
  logic       step_up;
  logic       step_down;
  logic [7:0] base_next;

  assign cost_high  = cost_in >> slot_in.recursion_shift;
  assign cost_low   = cost_in & column_mask;
  assign cost_above = cost_in > old_value;
  assign low_above  = cost_low > old_low;
  assign low_below  = cost_low < old_low;
  assign step_up    = !slot_in.first_row && cost_above && low_above;
  assign step_down  = !slot_in.first_row && !cost_above && low_below;
  assign base_next  = slot_in.first_row ? cost_in : old_rest + cost_high;

  // history of the four columns before, one set a slope
  logic [7:0] history [4][4];
  logic [9:0] history_sum_next;

  assign history_sum_next = 10'(history[phase_here][0]) + 10'(history[phase_here][1])
                          + 10'(history[phase_here][2]) + 10'(history[phase_here][3]);

  // output of the slot
  logic [1:0] tail_count;
  logic       emit_column;
  logic       emit_tail;

  assign emit_column = slot_in.valid && (slot_in.x >= 9'd2);
  assign emit_tail   = (slot_in.flush || (slot_in.valid && slot_in.x < 9'd2)) && (tail_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tail_count <= '0;
    else if (slot_present && phase_here == 2'd3) begin
      if (slot_in.valid && slot_in.x == 9'd511)
        tail_count <= 2'd2;
      else if (emit_tail)
        tail_count <= tail_count - 2'd1;
    end
  end

  // update stage registers
  logic        clk_update;
  logic [7:0]  update_base;
  logic        update_up;
  logic        update_down;
  logic [9:0]  update_history_sum;
  logic        update_valid;
  logic [1:0]  update_phase;
  logic [8:0]  update_x;
  logic [3:0]  update_load;
  logic        update_last_column;
  logic        update_emit;
  logic        update_emit_tail;
  logic        update_tail_pixel;
  logic [8:0]  update_box_x;

  epi_clock_gate u_gate_update (.clk(clk), .enable(slot_in.valid), .test_enable(scan_en), .gated_clk(clk_update));

  always_ff @(posedge clk_update) begin
    update_base        <= base_next;
    update_up          <= step_up;
    update_down        <= step_down;
    update_history_sum <= history_sum_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid       <= 1'b0;
      update_phase       <= '0;
      update_x           <= '0;
      update_load        <= '0;
      update_last_column <= 1'b0;
      update_emit        <= 1'b0;
      update_emit_tail   <= 1'b0;
      update_tail_pixel  <= 1'b0;
      update_box_x       <= '0;
    end else begin
      update_valid       <= slot_in.valid;
      update_phase       <= phase_here;
      update_x           <= slot_in.x;
      update_load        <= slot_in.valid ? 4'(1 << phase_here) : 4'd0;
      update_last_column <= slot_in.valid && slot_in.x == 9'd511;
      update_emit        <= emit_column || emit_tail;
      update_emit_tail   <= emit_tail;
      update_tail_pixel  <= (tail_count == 2'd1);
      update_box_x       <= emit_tail ? {8'hFF, tail_count == 2'd1} : slot_in.x - 9'd2;
    end
  end

  // recursion, second half, and the box
  logic [7:0]  new_average;
  logic [10:0] column_box;
  logic [10:0] tail_box [4][2];

  assign new_average = update_base + {8{update_down}} + 8'(update_up);
  assign column_box  = 11'(update_history_sum) + 11'(update_base) + {11{update_down}} + 11'(update_up);

  for (genvar p = 0; p < 4; p++) begin : g_phase
    logic       clk_history;
    logic [7:0] past [4];

    // history of slope 4*LANE+p, whose newest entry is also its byte of the write word
    // Column 0 fills the whole history, which is the clamp of the box at the left edge.
    epi_clock_gate u_gate_history (.clk(clk), .enable(update_load[p]), .test_enable(scan_en), .gated_clk(clk_history));

    always_ff @(posedge clk_history) begin
      past[0] <= new_average;
      if (update_x == 9'd0) begin
        past[1] <= new_average;
        past[2] <= new_average;
        past[3] <= new_average;
      end else begin
        past[1] <= past[0];
        past[2] <= past[1];
        past[3] <= past[2];
      end
    end

    assign history[p] = past;
    assign write_word[8 * p +: 8] = past[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      write_pending <= update_valid && update_phase == 2'd3;
      if (update_valid && update_phase == 2'd3)
        write_address <= update_x;
    end
  end

  // tail sums of pixels 510 and 511, taken from the history just after column 511
  logic [3:0]  tail_load;
  logic [1:0]  tail_phase;
  logic [7:0]  tail_history [4];
  logic [10:0] tail_510;
  logic [10:0] tail_511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_load  <= '0;
      tail_phase <= '0;
    end else begin
      tail_load  <= update_last_column ? update_load : 4'd0;
      tail_phase <= update_phase;
    end
  end

  assign tail_history = history[tail_phase];
  assign tail_510 = {2'b00, tail_history[0], 1'b0} + 11'(tail_history[1]) + 11'(tail_history[2])
                  + 11'(tail_history[3]);
  assign tail_511 = {2'b00, tail_history[0], 1'b0} + 11'(tail_history[0]) + 11'(tail_history[1])
                  + 11'(tail_history[2]);

  for (genvar p = 0; p < 4; p++) begin : g_tail
    logic        clk_tail;
    logic [10:0] pair [2];

    epi_clock_gate u_gate_tail (.clk(clk), .enable(tail_load[p]), .test_enable(scan_en), .gated_clk(clk_tail));

    always_ff @(posedge clk_tail) begin
      pair[0] <= tail_510;
      pair[1] <= tail_511;
    end

    assign tail_box[p] = pair;
  end

  // box output
  logic clk_box;

  epi_clock_gate u_gate_box (.clk(clk), .enable(update_emit), .test_enable(scan_en), .gated_clk(clk_box));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      box_valid <= 1'b0;
    else
      box_valid <= update_emit;
  end

  always_ff @(posedge clk_box or negedge rst_n) begin
    if (!rst_n) begin
      box_phase <= '0;
      box_x     <= '0;
      box_out   <= '0;
    end else begin
      box_phase <= update_phase;
      box_x     <= update_box_x;
      box_out   <= update_emit_tail ? tail_box[update_phase][update_tail_pixel] : column_box;
    end
  end

  // port 0 carries one access a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_now && write_pending));

endmodule
