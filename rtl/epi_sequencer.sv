// Issue sequencer: phase slot, row start and column issue
// The phase counter runs freely from reset, and a slot is the four cycles of phases 0 to 3. In
// phase 3 we decide what the next slot carries: the next column of the running row, column 0 of a
// new row once its set is complete and every window is ready, a flush slot for the last row's tail,
// or nothing. Slots that will emit an output word wait for an output credit.
module epi_sequencer #(
  parameter int SHEAR = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              set_complete,
  input  logic              set_skip,
  output logic              issue_release,
  input  logic [8:0]        window_ready,
  output logic              column_valid,
  output logic              column_shift,
  output logic              engine_idle,
  output logic [SHEAR+1:0]  clamp_low,
  output logic [SHEAR+3:0]  clamp_high,
  output epi_pkg::slot_t    slot_out,
  input  logic              credit_return,
  input  logic [9:0]        pending_frame_rows,
  input  logic [2:0]        pending_recursion_shift,
  input  logic [3:0]        pending_cost_shift,
  input  logic [7:0]        pending_confidence_floor,
  input  logic              restart_pulse,
  output logic [9:0]        applied_frame_rows,
  output logic [2:0]        applied_recursion_shift,
  output logic [3:0]        applied_cost_shift,
  output logic [7:0]        applied_confidence_floor,
  output logic [15:0]       rows_done
);

  // row index that follows index, in a frame of frame_rows rows
  function automatic logic [9:0] advance_row(logic [9:0] index, logic [9:0] frame_rows);
    if ({1'b0, index} + 11'd1 >= {1'b0, frame_rows}) begin
      return 10'd0;
    end
    return index + 10'd1;
  endfunction

  logic [1:0]     phase;
  logic           boundary;
  epi_pkg::slot_t slot_issue;

  logic        row_active;
  logic [8:0]  next_column;
  logic        set_pending;
  logic [1:0]  tail_count;
  logic [4:0]  credits;
  logic [9:0]  next_row_index;
  logic        restart_flag;
  logic        frame_due;
  logic        row_first;
  logic [3:0]  skip_count;
  logic        windows_ready;

  logic [8:0]  candidate_column;
  logic        start_row;
  logic        column_wanted;
  logic        column_emits;
  logic        credit_available;
  logic        issue_column;
  logic        issue_flush;
  logic        take_credit;
  logic        last_column;
  logic        tail_emits;
  logic        row_active_next;
  logic        valid_next;

  logic        restart_any;
  logic [9:0]  index_after;
  logic        frame_start;
  logic        apply_config;
  logic [9:0]  frame_rows_now;
  logic        apply_skip;

  logic [8:0]  bound_column;
  logic        bound_offset;
  logic [SHEAR+1:0] low_next;
  logic [SHEAR+3:0] high_next;

  // phase slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign boundary = (phase == 2'd3);

  // issue decision for the next slot
  assign candidate_column = row_active ? next_column : 9'd0;
  assign start_row = boundary & (set_pending | set_complete) & windows_ready & !row_active;
  assign column_wanted = row_active | start_row;
  assign column_emits = (candidate_column >= 9'd2) | (tail_count != 2'd0);
  assign credit_available = (credits != 5'd0);
  assign issue_column = boundary & column_wanted & (!column_emits | credit_available);
  assign issue_flush = boundary & !column_wanted & (tail_count != 2'd0) & credit_available;
  assign take_credit = (issue_column & column_emits) | issue_flush;
  assign last_column = (candidate_column == 9'd511);
  assign tail_emits = ((issue_column & (candidate_column < 9'd2)) | issue_flush) & (tail_count != 2'd0);

  always_comb begin
    row_active_next = row_active;
    if (issue_column) begin
      row_active_next = !last_column;
    end else if (start_row) begin
      row_active_next = 1'b1;
    end
  end

  assign valid_next = boundary ? issue_column : slot_issue.valid;

  // row index and frame start
  // A discarded set that takes index 0 begins a frame that no row has started yet (frame_due). The
  // indices after it follow the pending FRAME_ROWS, and the next row to start applies the pending
  // configuration, as a row with index 0 does, but keeps its index and is not a frame's first row.
  assign restart_any = restart_flag | restart_pulse;
  assign frame_start = restart_any | (next_row_index == 10'd0);
  assign apply_config = frame_start | frame_due;
  assign frame_rows_now = frame_due ? pending_frame_rows : applied_frame_rows;
  assign index_after = advance_row(next_row_index, frame_rows_now);

  // A discarded set takes its row index after any complete set still waiting to start.
  assign apply_skip = ((skip_count != 4'd0) | set_skip) & !set_pending & !set_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue <= '0;
      slot_out <= '0;
      column_shift <= 1'b0;
      engine_idle <= 1'b1;
      row_active <= 1'b0;
      next_column <= 9'd0;
      set_pending <= 1'b0;
      tail_count <= 2'd0;
      credits <= 5'(epi_pkg::OUT_FIFO_DEPTH);
      next_row_index <= 10'd0;
      restart_flag <= 1'b0;
      frame_due <= 1'b0;
      row_first <= 1'b0;
      skip_count <= 4'd0;
      windows_ready <= 1'b0;
      applied_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
      applied_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
      applied_cost_shift <= epi_pkg::COST_SHIFT_RESET;
      applied_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
      rows_done <= 16'd0;
    end else begin
      windows_ready <= &window_ready;

      // issue slot
      slot_issue.phase <= phase + 2'd1;
      if (boundary) begin
        slot_issue.valid <= issue_column;
        slot_issue.flush <= issue_flush;
        slot_issue.x <= candidate_column;
        if (start_row) begin
          slot_issue.first_row <= frame_start;
        end else begin
          slot_issue.first_row <= row_first;
        end
        if (start_row & apply_config) begin
          slot_issue.recursion_shift <= pending_recursion_shift;
          slot_issue.cost_shift <= pending_cost_shift;
        end else begin
          slot_issue.recursion_shift <= applied_recursion_shift;
          slot_issue.cost_shift <= applied_cost_shift;
        end
      end
      slot_out <= slot_issue;
      column_shift <= issue_column;
      engine_idle <= !row_active_next & !valid_next;

      // row progress
      row_active <= row_active_next;
      if (issue_column) begin
        next_column <= candidate_column + 9'd1;
      end else if (start_row) begin
        next_column <= 9'd0;
      end
      if (issue_column & last_column) begin
        rows_done <= rows_done + 16'd1;
      end

      if (start_row) begin
        set_pending <= 1'b0;
      end else if (set_complete) begin
        set_pending <= 1'b1;
      end

      // box tail of the last row
      if (issue_column & last_column) begin
        tail_count <= 2'd2;
      end else if (tail_emits) begin
        tail_count <= tail_count - 2'd1;
      end

      // output credits
      credits <= credits - 5'(take_credit) + 5'(credit_return);

      // row index, frame restart and the configuration of a frame
      if (start_row) begin
        row_first <= frame_start;
        if (frame_start) begin
          next_row_index <= advance_row(10'd0, pending_frame_rows);
        end else begin
          next_row_index <= index_after;
        end
        if (apply_config) begin
          applied_frame_rows <= pending_frame_rows;
          applied_recursion_shift <= pending_recursion_shift;
          applied_cost_shift <= pending_cost_shift;
          applied_confidence_floor <= pending_confidence_floor;
        end
        restart_flag <= 1'b0;
        frame_due <= 1'b0;
      end else if (apply_skip) begin
        if (frame_start) begin
          next_row_index <= advance_row(10'd0, pending_frame_rows);
          frame_due <= 1'b1;
        end else begin
          next_row_index <= index_after;
        end
        restart_flag <= 1'b0;
      end else if (restart_pulse) begin
        restart_flag <= 1'b1;
      end

      // Discarded sets that arrive while a complete set waits to start are counted, so that row
      // indices follow the input order. Each needs two words or more, and a set waits for the
      // windows at most about 30 cycles, so the count stays below its limit of 15.
      if (apply_skip) begin
        skip_count <= skip_count + 4'(set_skip) - 4'd1;
      end else if (set_skip & (skip_count != 4'd15)) begin
        skip_count <= skip_count + 4'd1;
      end
    end
  end

  assign column_valid = slot_issue.valid;
  assign issue_release = !row_active & !set_pending;

  // Edge bounds for the cycle after next, which the windows register once more. When that cycle
  // is in phase 0 or 1 it belongs to the slot decided in the coming phase 3.
  assign bound_column = phase[1] ? candidate_column : slot_issue.x;
  assign bound_offset = (phase == 2'd2);

  // Bound one-hots as comparisons of the column with constants. In phase 0 the window has not
  // shifted yet, so both bounds lie one position higher.
  always_comb begin
    for (int j = 0; j <= SHEAR + 1; j++) begin
      if (bound_offset) begin
        if (j == 0) begin
          low_next[j] = 1'b0;
        end else if (j == 1) begin
          low_next[j] = (int'(bound_column) >= SHEAR);
        end else begin
          low_next[j] = (int'(bound_column) == SHEAR + 1 - j);
        end
      end else begin
        if (j == 0) begin
          low_next[j] = (int'(bound_column) >= SHEAR);
        end else begin
          low_next[j] = (int'(bound_column) == SHEAR - j);
        end
      end
    end
    for (int j = 0; j <= SHEAR + 3; j++) begin
      if (bound_offset) begin
        if (j == SHEAR + 3) begin
          high_next[j] = (int'(bound_column) <= 509 - SHEAR);
        end else begin
          high_next[j] = (int'(bound_column) == 512 - j);
        end
      end else begin
        if (j == SHEAR + 3) begin
          high_next[j] = (int'(bound_column) <= 508 - SHEAR);
        end else begin
          high_next[j] = (int'(bound_column) == 511 - j);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_low <= (SHEAR+2)'(1);
      clamp_high <= (SHEAR+4)'(1) << (SHEAR + 3);
    end else begin
      clamp_low <= low_next;
      clamp_high <= high_next;
    end
  end

endmodule
