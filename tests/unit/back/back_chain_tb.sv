// Unit testbench of the back half: four lanes, four aggregates and the select against a model
module back_chain_tb;
  import epi_pkg::*;

  parameter int SHEAR = 8;
  parameter int ROWS = 40;

  localparam int LANE_LATENCY = 6;
  localparam int BOX_LATENCY = 8;
  localparam int MAX_CYCLES = ROWS * 4000 + 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus to the lanes
  slot_t        slot_issue;
  logic [215:0] taps_issue [4];

  // chain
  slot_t        lane_slot [4];
  logic [2:0]   lane_ahead_shift [4];
  logic [7:0]   lane_cost [4];
  logic         box_valid [4];
  logic [1:0]   box_phase [4];
  logic [8:0]   box_x [4];
  logic [10:0]  box_value [4];
  logic [43:0]  box_bus;
  logic         out_valid;
  logic [15:0]  out_data;
  logic         out_last;
  logic         out_ready;
  logic         credit_return;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    epi_lane #(.SHEAR(SHEAR), .LANE(lane)) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (1'b0),
      .slot_in  (slot_issue),
      .taps_in  (taps_issue[lane]),
      .slot_out (lane_slot[lane]),
      .ahead_recursion_shift (lane_ahead_shift[lane]),
      .cost_out (lane_cost[lane])
    );

    epi_aggregate #(.LANE(lane)) u_aggregate (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .slot_in   (lane_slot[lane]),
      .ahead_recursion_shift (lane_ahead_shift[lane]),
      .cost_in   (lane_cost[lane]),
      .box_valid (box_valid[lane]),
      .box_phase (box_phase[lane]),
      .box_x     (box_x[lane]),
      .box_out   (box_value[lane])
    );

    assign box_bus[lane * 11 +: 11] = box_value[lane];
  end

  epi_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .box_valid     (box_valid[0]),
    .box_phase     (box_phase[0]),
    .box_x         (box_x[0]),
    .box_in        (box_bus),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .credit_return (credit_return),
    .confidence_floor (8'd0)
  );

  // rows and their configuration
  int pixel [ROWS][9][512];
  bit first_row [ROWS];
  int recursion_shift [ROWS];
  int cost_shift [ROWS];
  int start_gap [ROWS];

  int seed;

  // corner cases seen, printed at the end
  int seen_tail_flush = 0;
  int seen_tail_column = 0;
  int seen_fit_up = 0;
  int seen_fit_down = 0;
  int seen_fit_eight = 0;
  int seen_flat = 0;
  int seen_edge_slope = 0;
  int seen_tie = 0;
  int seen_neighbour_second = 0;

  // model results
  int cost_model [ROWS][16][512];
  int box_model [ROWS][16][512];
  int word_model [ROWS][512];
  int average [16][512];

  function automatic int clamp_x(int x);
    return (x < 0) ? 0 : (x > 511) ? 511 : x;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic model_row(int row);
    int box_sum;
    int best;
    int best_cost;
    int second_cost;
    int below;
    int above;
    int number;
    int divisor;
    int offset;
    int depth;
    int confidence;

    // cost
    for (int s = 0; s < 16; s++) begin
      for (int x = 0; x < 512; x++) begin
        int total;
        int ic;
        int gc;
        total = 0;
        ic = 4 * pixel[row][4][x];
        gc = 4 * (pixel[row][4][clamp_x(x + 1)] - pixel[row][4][x]);
        for (int v = 0; v < 9; v++) begin
          int q;
          int i;
          int f;
          int a;
          int b;
          int c;
          int intensity;
          int gradient;
          if (v == 4)
            continue;
          q = shear_quarters(v - 4, s, SHEAR);
          i = q >>> 2;
          f = q & 3;
          a = pixel[row][v][clamp_x(x + i)];
          b = pixel[row][v][clamp_x(x + i + 1)];
          c = pixel[row][v][clamp_x(x + i + 2)];
          intensity = (4 - f) * a + f * b;
          gradient = (4 - f) * (b - a) + f * (c - b);
          total += absolute(intensity - ic) + absolute(gradient - gc);
        end
        total = total >> cost_shift[row];
        cost_model[row][s][x] = (total > 255) ? 255 : total;
      end
    end

    // recursion
    for (int s = 0; s < 16; s++) begin
      for (int x = 0; x < 512; x++) begin
        int c;
        int k;
        int r;
        c = cost_model[row][s][x];
        k = recursion_shift[row];
        if (first_row[row])
          average[s][x] = c;
        else begin
          r = (c > average[s][x]) ? (1 << k) - 1 : 0;
          average[s][x] = average[s][x] + ((c - average[s][x] + r) >>> k);
        end
      end
    end

    // box
    for (int s = 0; s < 16; s++) begin
      for (int x = 0; x < 512; x++) begin
        box_sum = 0;
        for (int d = -2; d <= 2; d++)
          box_sum += average[s][clamp_x(x + d)];
        box_model[row][s][x] = box_sum;
      end
    end

    // selection
    for (int x = 0; x < 512; x++) begin
      best = 0;
      for (int s = 1; s < 16; s++)
        if (box_model[row][s][x] < box_model[row][best][x])
          best = s;
      best_cost = box_model[row][best][x];
      second_cost = 1 << 30;
      for (int s = 0; s < 16; s++)
        if ((s < best - 1 || s > best + 1) && box_model[row][s][x] < second_cost)
          second_cost = box_model[row][s][x];
      depth = 16 * best;
      for (int s = best + 1; s < 16; s++)
        if (box_model[row][s][x] == best_cost)
          seen_tie++;
      if ((best > 0 && box_model[row][best - 1][x] < second_cost)
          || (best < 15 && box_model[row][best + 1][x] < second_cost))
        seen_neighbour_second++;
      if (best == 0 || best == 15)
        seen_edge_slope++;
      if (best > 0 && best < 15) begin
        below = box_model[row][best - 1][x];
        above = box_model[row][best + 1][x];
        number = below - above;
        divisor = below + above - 2 * best_cost;
        if (divisor == 0)
          offset = 0;
        else begin
          offset = (16 * absolute(number) + divisor) / (2 * divisor);
          if (number < 0)
            offset = -offset;
        end
        if (divisor == 0)
          seen_flat++;
        else if (absolute(offset) == 8)
          seen_fit_eight++;
        else if (offset > 0)
          seen_fit_up++;
        else if (offset < 0)
          seen_fit_down++;
        depth = 16 * best + offset;
      end
      confidence = (256 * (second_cost - best_cost)) / (second_cost + 1);
      word_model[row][x] = ((depth & 255) << 8) | (confidence & 255);
    end
  endtask

  // row contents
  task automatic make_row(int row, int mode);
    int base [512];
    int disparity;
    for (int x = 0; x < 512; x++)
      base[x] = $urandom_range(255);
    disparity = $urandom_range(60) - 30;
    for (int v = 0; v < 9; v++) begin
      for (int x = 0; x < 512; x++) begin
        case (mode)
          0: pixel[row][v][x] = $urandom_range(255);
          1: pixel[row][v][x] = $urandom_range(3);
          2: pixel[row][v][x] = 77;
          3: pixel[row][v][x] = (v % 2 == 0) ? 255 : 0;
          default: begin
            // a surface of constant slope, disparity in quarters per view step, on a smooth base
            int position;
            position = (4 * x + (v - 4) * disparity);
            position = (position < 0) ? 0 : (position > 4 * 511) ? 4 * 511 : position;
            pixel[row][v][x] = (base[(position / 4) / 8 * 8] + base[clamp_x(position / 4 / 8 * 8 + 8)]) / 2;
          end
        endcase
      end
    end
  endtask

  initial begin
    int frame_left;
    int shift_now;
    int cost_now;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    frame_left = 0;
    shift_now = 2;
    cost_now = 4;
    for (int row = 0; row < ROWS; row++) begin
      int mode;
      int pick;
      pick = $urandom_range(99);
      mode = (pick < 30) ? 0 : (pick < 40) ? 1 : (pick < 45) ? 2 : (pick < 48) ? 3 : 4;
      make_row(row, mode);
      if (frame_left == 0) begin
        first_row[row] = 1'b1;
        frame_left = $urandom_range(1, 6);
        shift_now = $urandom_range(7);
        pick = $urandom_range(99);
        cost_now = (pick < 10) ? 0 : (pick < 20) ? $urandom_range(15) : $urandom_range(2, 5);
      end else
        first_row[row] = 1'b0;
      frame_left--;
      recursion_shift[row] = shift_now;
      cost_shift[row] = cost_now;
      pick = $urandom_range(99);
      start_gap[row] = (row < 4) ? ((row == 0) ? 3 : (row == 1) ? 0 : 9) :
                       (pick < 55) ? 0 : (pick < 70) ? 1 : (pick < 80) ? 2 : (pick < 95) ? 3 : $urandom_range(4, 40);
    end
  end

  // issue log, indexed by cycle
  int issue_row [MAX_CYCLES];
  int issue_kind [MAX_CYCLES];    // 0 empty, 1 data, 2 flush
  int issue_x [MAX_CYCLES];
  int emit_row [MAX_CYCLES];      // -1 when the slot emits nothing
  int emit_pixel [MAX_CYCLES];

  // expected words, in order
  int expected_row [$];
  int expected_pixel [$];

  // scheduler
  int cycle = 0;
  int credits = OUT_FIFO_DEPTH;
  int row_now = -1;
  int column = 512;
  int gap_left = 0;
  int tail = 0;
  int tail_row = -1;
  int slot_kind = 0;
  int slot_x = 0;
  int slot_emit_row = -1;
  int slot_emit_pixel = 0;
  int rows_started = 0;
  int column_chance = 92;
  bit finished = 1'b0;

  // latency probe
  int row_col2_cycle [ROWS];
  int row_first_out [ROWS];
  bit row_clean [ROWS];

  int errors = 0;
  int words_taken = 0;
  int credit_pulses = 0;

  function automatic void require_seen(int count, string name);
    if (count == 0) begin
      $display("corner case never reached: %s", name);
      errors++;
    end
  endfunction

  function automatic slot_t junk_slot(int phase);
    slot_t junk;
    logic [31:0] noise;
    noise = $urandom;
    junk = noise[$bits(slot_t) - 1:0];
    junk.valid = 1'b0;
    junk.flush = 1'b0;
    junk.phase = 2'(phase);
    return junk;
  endfunction

  always @(posedge clk) begin
    int phase;
    phase = cycle % 4;

    if (rst_n && credit_return)
      credits++;

    // choose the next slot at its phase 0
    if (phase == 0 && rst_n) begin
      slot_kind = 0;
      slot_emit_row = -1;
      if (column == 512 && row_now + 1 < ROWS && !finished) begin
        if (gap_left > 0)
          gap_left--;
        else begin
          row_now++;
          column = 0;
          rows_started++;
        end
      end
      if (column < 512) begin
        bit emits;
        bit chance;
        emits = (column >= 2) || (tail > 0);
        chance = ($urandom_range(99) < column_chance);
        if (chance && (!emits || credits > 0)) begin
          slot_kind = 1;
          slot_x = column;
          if (column >= 2) begin
            slot_emit_row = row_now;
            slot_emit_pixel = column - 2;
          end else if (tail > 0) begin
            seen_tail_column++;
            slot_emit_row = tail_row;
            slot_emit_pixel = 512 - tail;
            tail--;
          end
          if (column == 511) begin
            tail = 2;
            tail_row = row_now;
            if (row_now + 1 < ROWS)
              gap_left = start_gap[row_now + 1];
          end
          column++;
        end
      end else if (tail > 0 && credits > 0 && $urandom_range(99) < 80) begin
        slot_kind = 2;
        seen_tail_flush++;
        slot_emit_row = tail_row;
        slot_emit_pixel = 512 - tail;
        tail--;
      end
      if (slot_emit_row >= 0) begin
        credits--;
        expected_row.push_back(slot_emit_row);
        expected_pixel.push_back(slot_emit_pixel);
      end
      if (row_now == ROWS - 1 && column == 512 && tail == 0)
        finished = 1'b1;
    end

    // drive the slot and the taps for this cycle
    if (slot_kind == 1) begin
      slot_t slot;
      slot.valid = 1'b1;
      slot.flush = 1'b0;
      slot.phase = 2'(phase);
      slot.x = 9'(slot_x);
      slot.first_row = first_row[row_now];
      slot.recursion_shift = 3'(recursion_shift[row_now]);
      slot.cost_shift = 4'(cost_shift[row_now]);
      slot_issue <= slot;
      for (int lane = 0; lane < 4; lane++) begin
        logic [215:0] taps;
        for (int v = 0; v < 9; v++) begin
          int i;
          i = shear_quarters(v - 4, 4 * lane + phase, SHEAR) >>> 2;
          for (int t = 0; t < 3; t++)
            taps[(v * 3 + t) * 8 +: 8] = 8'(pixel[row_now][v][clamp_x(slot_x + i + t)]);
        end
        taps_issue[lane] <= taps;
      end
      if (slot_x == 2 && phase == 3)
        row_col2_cycle[row_now] = cycle;
    end else begin
      slot_t slot;
      slot = junk_slot(phase);
      if (slot_kind == 2) begin
        slot.flush = 1'b1;
        slot.recursion_shift = 3'(recursion_shift[tail_row]);
        slot.cost_shift = 4'(cost_shift[tail_row]);
      end
      slot_issue <= slot;
      for (int lane = 0; lane < 4; lane++)
        taps_issue[lane] <= 216'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end

    if (cycle < MAX_CYCLES) begin
      issue_row[cycle] = row_now;
      issue_kind[cycle] = slot_kind;
      issue_x[cycle] = slot_x;
      emit_row[cycle] = slot_emit_row;
      emit_pixel[cycle] = slot_emit_pixel;
    end
    cycle++;
  end

  // model rows as they start
  int modelled = 0;

  always @(posedge clk) begin
    while (modelled < rows_started) begin
      model_row(modelled);
      modelled++;
    end
  end

  // east receiver
  int stall_left = 0;

  always @(posedge clk) begin
    if (!rst_n)
      out_ready <= 1'b0;
    else if (rows_started <= 4)
      out_ready <= 1'b1;
    else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else if ($urandom_range(999) < 4) begin
      stall_left = $urandom_range(10, 120);
      out_ready <= 1'b0;
    end else
      out_ready <= ($urandom_range(99) < 85);
  end

  // checks
  logic [15:0] last_data = '0;
  logic        last_flag = 1'b0;

  // a check at edge n sees the values of cycle n - 1
  int check_edge = 0;

  always @(posedge clk) begin
    int t;
    t = check_edge - 1;
    check_edge++;
    if (rst_n) begin
      // lane outputs
      if (t >= LANE_LATENCY && issue_kind[t - LANE_LATENCY] == 1) begin
        for (int lane = 0; lane < 4; lane++) begin
          int s;
          int expected;
          s = 4 * lane + int'(lane_slot[lane].phase);
          expected = cost_model[issue_row[t - LANE_LATENCY]][s][issue_x[t - LANE_LATENCY]];
          if (!lane_slot[lane].valid || lane_slot[lane].x != 9'(issue_x[t - LANE_LATENCY])
              || int'(lane_cost[lane]) != expected) begin
            if (errors < 20)
              $display("cost miss at %0d lane %0d row %0d x %0d s %0d: got %0d want %0d", t, lane,
                       issue_row[t - LANE_LATENCY], issue_x[t - LANE_LATENCY], s, lane_cost[lane], expected);
            errors++;
          end
        end
      end

      // box outputs
      for (int lane = 0; lane < 4; lane++) begin
        bit want;
        want = (t >= BOX_LATENCY) && (emit_row[t - BOX_LATENCY] >= 0);
        if (box_valid[lane] != want) begin
          if (errors < 20)
            $display("box valid miss at %0d lane %0d: got %0b want %0b", t, lane, box_valid[lane], want);
          errors++;
        end else if (want) begin
          int s;
          int expected;
          s = 4 * lane + int'(box_phase[lane]);
          expected = box_model[emit_row[t - BOX_LATENCY]][s][emit_pixel[t - BOX_LATENCY]];
          if (int'(box_x[lane]) != emit_pixel[t - BOX_LATENCY] || int'(box_phase[lane]) != (t - BOX_LATENCY) % 4
              || int'(box_value[lane]) != expected) begin
            if (errors < 20)
              $display("box miss at %0d lane %0d row %0d pixel %0d s %0d: got x %0d value %0d want %0d", t, lane,
                       emit_row[t - BOX_LATENCY], emit_pixel[t - BOX_LATENCY], s, box_x[lane], box_value[lane],
                       expected);
            errors++;
          end
        end
      end

      // east port
      if (credit_return)
        credit_pulses++;
      if (!out_valid && (out_data != last_data || out_last != last_flag)) begin
        if (errors < 20)
          $display("idle output changed at %0d", t);
        errors++;
      end
      if (out_valid) begin
        int row;
        int pixel_index;
        if (expected_row.size() == 0) begin
          if (errors < 20)
            $display("unexpected word at %0d", t);
          errors++;
        end else begin
          row = expected_row[0];
          pixel_index = expected_pixel[0];
          if (pixel_index == 0 && row_first_out[row] == 0) begin
            row_first_out[row] = t;
            row_clean[row] = (rows_started <= 4);
          end
          if (int'(out_data) != word_model[row][pixel_index] || out_last != (pixel_index == 511)) begin
            if (errors < 20)
              $display("word miss at %0d row %0d pixel %0d: got %04h last %0b want %04h", t, row, pixel_index,
                       out_data, out_last, 16'(word_model[row][pixel_index]));
            errors++;
          end
          if (out_ready) begin
            void'(expected_row.pop_front());
            void'(expected_pixel.pop_front());
            words_taken++;
            last_data = out_data;
            last_flag = out_last;
          end
        end
      end
    end
  end

  // run
  initial begin
    int latency_worst;
    for (int row = 0; row < ROWS; row++)
      row_first_out[row] = 0;
    for (int k = 0; k < MAX_CYCLES; k++)
      emit_row[k] = -1;
    slot_issue = '0;
    for (int lane = 0; lane < 4; lane++)
      taps_issue[lane] = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (finished);
    wait (expected_row.size() == 0);
    repeat (40) @(posedge clk);

    latency_worst = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_clean[row]) begin
        int latency;
        latency = row_first_out[row] - row_col2_cycle[row];
        $display("row %0d latency %0d cycles from column 2 phase 3 at the lanes", row, latency);
        if (latency > latency_worst)
          latency_worst = latency;
      end
    end
    if (latency_worst > 17 || latency_worst == 0) begin
      $display("latency bound missed: %0d", latency_worst);
      errors++;
    end
    if (credit_pulses != words_taken) begin
      $display("credit pulses %0d for %0d words", credit_pulses, words_taken);
      errors++;
    end
    if (words_taken != ROWS * 512) begin
      $display("words taken %0d, expected %0d", words_taken, ROWS * 512);
      errors++;
    end
    $display("pixels: %0d ties, %0d with a neighbour below the second best, %0d at slope 0 or 15", seen_tie,
             seen_neighbour_second, seen_edge_slope);
    $display("fits: %0d up, %0d down, %0d at 8, %0d flat; tails: %0d in flush slots, %0d in columns 0 and 1",
             seen_fit_up, seen_fit_down, seen_fit_eight, seen_flat, seen_tail_flush, seen_tail_column);

    // corner cases the stimulus must reach
    // A zero fit divisor is not asked for. It cannot occur, because a tie goes to the lower slope,
    // so B(s* - 1) lies above the minimum for any s* inside the range.
    require_seen(seen_tie, "tie for the minimum");
    require_seen(seen_neighbour_second, "neighbour of the best below the second best");
    require_seen(seen_edge_slope, "best at slope 0 or 15");
    require_seen(seen_fit_up, "fit offset above 0");
    require_seen(seen_fit_down, "fit offset below 0");
    require_seen(seen_fit_eight, "fit offset of 8");
    require_seen(seen_tail_flush, "row tail in a flush slot");
    require_seen(seen_tail_column, "row tail in columns 0 and 1");
    $display("SHEAR %0d seed %0d: %0d rows, %0d words, %0d cycles, worst latency %0d, %0d errors", SHEAR, seed,
             ROWS, words_taken, cycle, latency_worst, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #(MAX_CYCLES * 10);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
