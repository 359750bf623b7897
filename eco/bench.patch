diff -ruN a/tb/asansol_epi_tb.sv b/tb/asansol_epi_tb.sv
--- a/tb/asansol_epi_tb.sv
+++ b/tb/asansol_epi_tb.sv
@@ -19,7 +19,7 @@
   } out_word_t;
 
   typedef enum int {ITEM_ROW, ITEM_DISCARD, ITEM_RESET} item_kind_t;
-  typedef enum int {SINK_READY, SINK_RANDOM, SINK_BURST, SINK_PATTERN, SINK_EVERY} sink_mode_t;
+  typedef enum int {SINK_READY, SINK_RANDOM, SINK_BURST, SINK_PATTERN, SINK_EVERY, SINK_HOLD_510} sink_mode_t;
 
   // Register map
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -265,6 +265,7 @@
   int sink_high_max = 8;
   int sink_period = 5;
   int sink_run = 0;
+  int holds_at_510 = 0;
   bit sink_level = 0;
   bit sink_pattern [$];
 
@@ -335,6 +336,7 @@
   logic [9:0] reg_frame_rows = 0;
   logic [2:0] reg_recursion_shift = 0;
   logic [3:0] reg_cost_shift = 0;
+  logic [7:0] reg_confidence_floor = 0;
   bit reg_run_previous = 0;
   longint reg_exit_cycle = 0;
   longint reg_exit_clk_cycle = 0;
@@ -343,11 +345,16 @@
   reg_request reg_active;
   int reg_state = 0;
 
+  // reg_clk cycles that the host keeps reg_req high after an acknowledge
+  int reg_hold_cycles = 0;
+  int reg_hold_left = 0;
+
   function automatic epi_config_t register_config();
     epi_config_t value;
     value.frame_rows = reg_frame_rows;
     value.recursion_shift = reg_recursion_shift;
     value.cost_shift = reg_cost_shift;
+    value.confidence_floor = reg_confidence_floor;
     return value;
   endfunction
 
@@ -462,6 +469,11 @@
   int longest_burst = 0;
   longint last_transfer = -10;
 
+  // Words of every row by serial number, {out_last, out_data}, for the confidence floor tests
+  bit capture_rows = 0;
+  logic [16:0] row_words [int][$];
+  int zero_words_held = 0;
+
   function automatic void output_taken(logic [15:0] data, logic last);
     out_word_t w;
     int serial;
@@ -478,6 +490,8 @@
       longest_burst = burst;
     serial = epoch_row_base + epoch_words / WIDTH;
     position = epoch_words % WIDTH;
+    if (capture_rows)
+      row_words[serial].push_back({last, data});
     if (position == 0) begin
       row_first_transfer[serial] = cycle;
       // A held row starts back to back, or exactly prime_slots slots after the last column when a
@@ -623,6 +637,15 @@
         out_ready = (sink_pattern.size() > 0) ? sink_pattern.pop_front() : 1'b1;
       SINK_EVERY:
         out_ready = (cycle % sink_period == 0);
+      SINK_HOLD_510: begin
+        if (valid_now === 1'b1 && !offer_open && epoch_words % WIDTH == WIDTH - 2) begin
+          sink_run = sink_low_max;
+          holds_at_510++;
+        end
+        out_ready = (sink_run <= 0);
+        if (sink_run > 0)
+          sink_run--;
+      end
     endcase
     if (!out_ready)
       sink_low_last = cycle;
@@ -650,6 +673,8 @@
         offer_open = 1;
         held_data = data_now;
         held_last = last_now;
+        if (data_now === 16'h0)
+          zero_words_held++;
       end
     end
 
@@ -715,6 +740,7 @@
       reg_frame_rows = CONFIG_RESET.frame_rows;
       reg_recursion_shift = CONFIG_RESET.recursion_shift;
       reg_cost_shift = CONFIG_RESET.cost_shift;
+      reg_confidence_floor = CONFIG_RESET.confidence_floor;
     end
     if (reg_checks_on && run && !run_before) begin
       reg_exit_cycle = reg_cycle;
@@ -765,8 +791,12 @@
         end
       end
       2: begin
-        reg_req = 0;
-        reg_state = 3;
+        if (reg_hold_left > 0)
+          reg_hold_left--;
+        else begin
+          reg_req = 0;
+          reg_state = 3;
+        end
       end
       3:
         reg_state = 0;
@@ -808,6 +838,7 @@
         ADDRESS_TUNING: begin
           reg_recursion_shift = reg_active.wdata[2:0];
           reg_cost_shift = reg_active.wdata[11:8];
+          reg_confidence_floor = reg_active.wdata[23:16];
           add_event(register_config(), 0, cycle - 3);
           last_config_activity = cycle;
         end
@@ -830,11 +861,11 @@
       known = 1;
       case ({reg_active.address[7:2], 2'b00})
         ADDRESS_ID:
-          expected = {24'h455049, 4'd1, (shear == 0) ? rdata_now[3:0] : 4'(shear)};
+          expected = id_word((shear == 0) ? int'(rdata_now[3:0]) : shear);
         ADDRESS_FRAME_ROWS:
           expected = {22'd0, reg_frame_rows};
         ADDRESS_TUNING:
-          expected = {20'd0, reg_cost_shift, 5'd0, reg_recursion_shift};
+          expected = {8'd0, reg_confidence_floor, 4'd0, reg_cost_shift, 5'd0, reg_recursion_shift};
         ADDRESS_COMMAND:
           expected = 0;
         ADDRESS_STATUS, ADDRESS_COUNTS: begin
@@ -843,7 +874,8 @@
         end
         ADDRESS_APPLIED_FRAME_ROWS, ADDRESS_APPLIED_TUNING: begin
           known = 0;
-          if (rdata_now[31:12] != 0 || (reg_active.address[3:2] == 2'b01 && rdata_now[11:10] != 0) ||
+          if (rdata_now[31:24] != 0 || rdata_now[15:12] != 0 ||
+              (reg_active.address[3:2] == 2'b01 && rdata_now[23:10] != 0) ||
               (reg_active.address[3:2] == 2'b10 && rdata_now[7:3] != 0))
             fail($sformatf("APPLIED register %h reads %h with bits outside its fields", reg_active.address, rdata_now));
           if (cycle - status_age > core_exit_cycle && cycle - status_age > reg_exit_clk_cycle &&
@@ -863,6 +895,7 @@
         fail($sformatf("register %h reads %h, expected %h", reg_active.address, rdata_now, expected));
     end
     reg_active.done = 1;
+    reg_hold_left = reg_hold_cycles;
     reg_state = 2;
   endfunction
 
@@ -1001,7 +1034,7 @@
         model.compute_costs(it.set, int'(state.applied.cost_shift));
         shift_cached = int'(state.applied.cost_shift);
       end
-      model.finish_row(state, first, int'(state.applied.recursion_shift));
+      model.finish_row(state, first, int'(state.applied.recursion_shift), int'(state.applied.confidence_floor));
       state.history_known = 1;
       mismatches = 0;
       first_bad = -1;
@@ -1014,9 +1047,10 @@
       if (mismatches == 0)
         kept.push_back(state);
       else if (report == "")
-        report = $sformatf("row %0d (set complete at cycle %0d, row index %0d, FRAME_ROWS %0d K %0d COST_SHIFT %0d): %0d of %0d words differ; first at pixel %0d, cycle %0d: expected %h got %h",
+        report = $sformatf("row %0d (set complete at cycle %0d, row index %0d, FRAME_ROWS %0d K %0d COST_SHIFT %0d floor %0d): %0d of %0d words differ; first at pixel %0d, cycle %0d: expected %h got %h",
                            it.row, it.event_cycle, state.row_index, state.applied.frame_rows,
-                           state.applied.recursion_shift, state.applied.cost_shift, mismatches, n, first_bad,
+                           state.applied.recursion_shift, state.applied.cost_shift, state.applied.confidence_floor,
+                           mismatches, n, first_bad,
                            received[first_bad].transfer, model.words[first_bad], received[first_bad].data);
     end
 
@@ -2492,6 +2526,874 @@
     read_all_registers();
   endtask
 
+  // Confidence floor
+  // A floor test sets up rows whose configuration it knows, predicts their words before the floor,
+  // and checks each word of the row against the floor that the row must take.
+  class floor_row;
+    epi_row_set set;
+    logic [15:0] words [WIDTH];
+    int floor = 0;
+    int serial = 0;
+    int at_floor = 0;
+    int just_below = 0;
+    int below_floor = 0;
+  endclass
+
+  epi_model predictor;
+  epi_core_state prediction;
+
+  function automatic logic [31:0] tuning_with_floor(int k, int cost_shift, int floor);
+    epi_config_t value;
+    value = CONFIG_RESET;
+    value.recursion_shift = 3'(k);
+    value.cost_shift = 4'(cost_shift);
+    value.confidence_floor = 8'(floor);
+    return tuning_word(value);
+  endfunction
+
+  function automatic void start_prediction();
+    if (predictor == null)
+      predictor = new(shear);
+    prediction = new();
+  endfunction
+
+  // Words of the next row before the floor, with the recursion carried from the last predicted row
+  function automatic floor_row predict_row(epi_row_set set, bit first, int k, int cost_shift);
+    floor_row row;
+    row = new();
+    row.set = set;
+    predictor.compute_costs(set, cost_shift);
+    predictor.finish_row(prediction, first, k);
+    for (int x = 0; x < WIDTH; x++)
+      row.words[x] = predictor.words[x];
+    return row;
+  endfunction
+
+  function automatic int confidence_of(floor_row row, int x);
+    return int'(row.words[x][7:0]);
+  endfunction
+
+  // Lowest confidence that at least the given share of the rows' words reach
+  function automatic int confidence_rank(floor_row rows [$], int percent);
+    int count [256];
+    int total;
+    int below;
+    foreach (count[c])
+      count[c] = 0;
+    total = 0;
+    foreach (rows[r])
+      for (int x = 0; x < WIDTH; x++) begin
+        count[confidence_of(rows[r], x)]++;
+        total++;
+      end
+    below = 0;
+    for (int c = 0; c < 256; c++) begin
+      below += count[c];
+      if (below * 100 >= total * percent)
+        return c;
+    end
+    return 255;
+  endfunction
+
+  // Words of each row below every floor from 0 to 256
+  function automatic void count_below(floor_row rows [$], ref int below [$][257]);
+    int count [256];
+    int row_below [257];
+    below.delete();
+    foreach (rows[r]) begin
+      foreach (count[c])
+        count[c] = 0;
+      for (int x = 0; x < WIDTH; x++)
+        count[confidence_of(rows[r], x)]++;
+      row_below[0] = 0;
+      for (int c = 0; c < 256; c++)
+        row_below[c + 1] = row_below[c] + count[c];
+      below.push_back(row_below);
+    end
+  endfunction
+
+  // Floor that zeroes as many words of the emptiest row as it leaves in the fullest, near half
+  function automatic int splitting_floor(floor_row rows [$]);
+    int below [$][257];
+    int best;
+    int best_score;
+    count_below(rows, below);
+    best = 1;
+    best_score = -1;
+    for (int f = 1; f < 256; f++) begin
+      int score;
+      score = WIDTH;
+      foreach (below[r]) begin
+        if (below[r][f] < score)
+          score = below[r][f];
+        if (WIDTH - below[r][f] < score)
+          score = WIDTH - below[r][f];
+      end
+      if (score > best_score) begin
+        best = f;
+        best_score = score;
+      end
+    end
+    return best;
+  endfunction
+
+  // Two floors above 0, the second higher, that tell apart as many words of every row as can be
+  function automatic void separating_floors(floor_row rows [$], output int low, output int high);
+    int below [$][257];
+    int best_score;
+    count_below(rows, below);
+    low = 1;
+    high = 2;
+    best_score = -1;
+    for (int a = 1; a < 255; a++)
+      for (int b = a + 1; b < 256; b++) begin
+        int score;
+        score = WIDTH;
+        foreach (below[r])
+          if (below[r][b] - below[r][a] < score)
+            score = below[r][b] - below[r][a];
+        if (score > best_score) begin
+          low = a;
+          high = b;
+          best_score = score;
+        end
+      end
+  endfunction
+
+  function automatic int row_confidence_rank(floor_row row, int percent);
+    floor_row one [$];
+    one.push_back(row);
+    return confidence_rank(one, percent);
+  endfunction
+
+  // Floor at which the row has words of exactly that confidence and of one less, as many as can be
+  function automatic int boundary_floor(floor_row row);
+    int count [256];
+    int best;
+    int best_count;
+    foreach (count[c])
+      count[c] = 0;
+    for (int x = 0; x < WIDTH; x++)
+      count[confidence_of(row, x)]++;
+    best = -1;
+    best_count = 0;
+    for (int c = 1; c < 256; c++)
+      if (count[c] > best_count && count[c - 1] > best_count) begin
+        best = c;
+        best_count = (count[c] < count[c - 1]) ? count[c] : count[c - 1];
+      end
+    return best;
+  endfunction
+
+  // Words whose outcome differs between two floors
+  function automatic int floor_differences(floor_row row, int floor_a, int floor_b, int from_x);
+    int n;
+    n = 0;
+    for (int x = from_x; x < WIDTH; x++)
+      if ((confidence_of(row, x) < floor_a) != (confidence_of(row, x) < floor_b))
+        n++;
+    return n;
+  endfunction
+
+  // Every word of a captured row against the row's floor, with out_last on pixel 511 alone
+  function automatic void check_floor_row(floor_row row, string label);
+    int mismatches;
+    int first_bad;
+    logic [15:0] expected;
+    logic [16:0] got;
+    row.at_floor = 0;
+    row.just_below = 0;
+    row.below_floor = 0;
+    for (int x = 0; x < WIDTH; x++)
+      if (confidence_of(row, x) == row.floor)
+        row.at_floor++;
+      else if (confidence_of(row, x) < row.floor) begin
+        row.below_floor++;
+        if (confidence_of(row, x) == row.floor - 1)
+          row.just_below++;
+      end
+    if (!row_words.exists(row.serial) || row_words[row.serial].size() != WIDTH) begin
+      fail($sformatf("%s: row %0d gave %0d words, expected %0d", label, row.serial,
+                     row_words.exists(row.serial) ? row_words[row.serial].size() : 0, WIDTH));
+      return;
+    end
+    mismatches = 0;
+    first_bad = -1;
+    for (int x = 0; x < WIDTH; x++) begin
+      expected = floor_word(row.words[x], row.floor);
+      got = row_words[row.serial][x];
+      if (got[15:0] !== expected || got[16] !== (x == WIDTH - 1)) begin
+        if (first_bad < 0)
+          first_bad = x;
+        mismatches++;
+      end
+    end
+    if (mismatches > 0)
+      fail($sformatf("%s: row %0d with floor %0d: %0d words differ; first at pixel %0d: got %h last %b, expected %h (confidence %0d)",
+                     label, row.serial, row.floor, mismatches, first_bad, row_words[row.serial][first_bad][15:0],
+                     row_words[row.serial][first_bad][16], floor_word(row.words[first_bad], row.floor),
+                     confidence_of(row, first_bad)));
+  endfunction
+
+  task automatic wait_row_word(int serial, int count);
+    while (!row_words.exists(serial) || row_words[serial].size() < count)
+      @(posedge clk);
+  endtask
+
+  task automatic expect_applied_tuning(logic [31:0] expected, string label);
+    logic [31:0] value;
+    reg_read_word(ADDRESS_APPLIED_TUNING, value);
+    if (value !== expected)
+      fail($sformatf("%s: APPLIED_TUNING reads %h, expected %h", label, value, expected));
+  endtask
+
+  // Back-to-back reads of APPLIED_TUNING while a test runs
+  // Each read must give one whole configuration of tuning_sequence, never one before the last seen.
+  bit tuning_reader_on = 0;
+  bit tuning_reader_running = 0;
+  logic [31:0] tuning_sequence [$];
+  int tuning_reads = 0;
+  int tuning_changes = 0;
+
+  task automatic read_applied_tuning();
+    logic [31:0] value;
+    int position;
+    int found;
+    tuning_reader_on = 1;
+    tuning_reader_running = 1;
+    tuning_reads = 0;
+    tuning_changes = 0;
+    position = 0;
+    while (tuning_reader_on) begin
+      reg_read_word(ADDRESS_APPLIED_TUNING, value);
+      tuning_reads++;
+      found = -1;
+      for (int i = tuning_sequence.size() - 1; i >= position; i--)
+        if (value === tuning_sequence[i])
+          found = i;
+      if (found < 0)
+        fail($sformatf("APPLIED_TUNING reads %h, which is no configuration applied from %h on", value,
+                       tuning_sequence[position]));
+      else begin
+        tuning_changes += found - position;
+        position = found;
+      end
+    end
+    tuning_reader_running = 0;
+  endtask
+
+  task automatic stop_tuning_reader();
+    tuning_reader_on = 0;
+    while (tuning_reader_running)
+      @(posedge reg_clk);
+  endtask
+
+  // A late set's view has its head words written as the row before sends this pixel.
+  localparam int LATE_HEAD_PIXEL = 498;
+  localparam int HEAD_WORDS = 4;
+
+  // Floor 0 on the workload: every word as release 1.1 gives it, at the same rate and latency
+  task automatic test_floor_zero();
+    int rows;
+    int base;
+    int held_rows;
+    longint per_kpixel;
+    epi_row_set sets [$];
+    floor_row row;
+    rows = 10;
+    source_reread = 1;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+    base = rows_total;
+
+    // the workload's sets, drawn as the workload run draws them
+    for (int r = 0; r < rows; r++) begin
+      sets.push_back((r % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
+      push_set(sets[r]);
+    end
+
+    // a floor of 200 written and then 0 again, both long before the first set completes
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 200));
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 0));
+    wait_rows_done();
+
+    start_prediction();
+    for (int r = 0; r < rows; r++) begin
+      row = predict_row(sets[r], r == 0, 2, 4);
+      row.serial = base + r;
+      row.floor = 0;
+      check_floor_row(row, "floor_zero");
+    end
+
+    for (int r = 1; r < rows; r++)
+      if (row_first_transfer[base + r] - row_first_transfer[base + r - 1] != ROW_CYCLES)
+        fail($sformatf("floor_zero: row %0d starts %0d cycles after the row before, expected %0d", r,
+                       row_first_transfer[base + r] - row_first_transfer[base + r - 1], ROW_CYCLES));
+    held_rows = 0;
+    for (int r = 1; r < rows; r++)
+      if (hold_seen.exists(base + r))
+        held_rows++;
+    if (held_rows != rows - 1)
+      fail("floor_zero: the source was not held on the completing word of every row after the first");
+    per_kpixel = ((row_last_transfer[base + rows - 1] - row_first_transfer[base]) * 1000 + rows * WIDTH - 2) /
+                 (rows * WIDTH - 1);
+    $display("INFO floor_zero: %0d cycles a kilopixel, row latency %0d cycles over %0d rows", per_kpixel,
+             max_latency, latency_rows);
+    if (per_kpixel != 4000)
+      fail($sformatf("floor_zero: %0d cycles a kilopixel, release 1.1 gives 4000", per_kpixel));
+    if (max_latency != 33)
+      fail($sformatf("floor_zero: row latency %0d cycles, release 1.1 gives 33", max_latency));
+    if (latency_rows != rows)
+      fail($sformatf("floor_zero: latency measured on %0d of %0d rows", latency_rows, rows));
+    wait_cycles(2 * status_age);
+    expect_applied_tuning(32'h00000402, "floor_zero");
+
+    // sets that start late, one for each view
+    // Each set starts so that the head words of one view, in turn, are written while the row before
+    // issues its last columns, after that view's window has run out of pixels and before the engine
+    // goes idle. The window then primes once the engine is idle, and the row must still meet the
+    // latency bound, because out_ready stays high.
+    wait_rows_done();
+    source_reread = 0;
+    base = rows_total;
+    push_set(scenes.make_mixed_scene(2));
+    for (int v = 0; v < VIEWS; v++) begin
+      longint start;
+      while (!row_first_transfer.exists(base + v))
+        @(posedge clk);
+      start = row_first_transfer[base + v] + 4 * LATE_HEAD_PIXEL - (v * WORDS + HEAD_WORDS);
+      while (cycle < start)
+        @(posedge clk);
+      push_set((v % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
+    end
+    wait_rows_done();
+    for (int v = 0; v < VIEWS; v++) begin
+      longint latency;
+      latency = row_first_transfer[base + v + 1] - row_complete[base + v + 1];
+      if (latency > LATENCY_LIMIT)
+        fail($sformatf("floor_zero: the set late on view %0d gave its first result %0d cycles after its last word",
+                       v, latency));
+    end
+  endtask
+
+  // Floor changes at frame starts and at row boundaries
+  localparam int SWEEP_ROWS = 14;
+
+  task automatic test_floor_frames();
+    floor_row rows [$];
+    floor_row row;
+    int base;
+    int old_floor;
+    int new_floor;
+    int floors [5];
+    int shifts [5];
+    int differences;
+    int sweep_floor;
+    logic [31:0] sweep_tuning [2];
+    string sweep_offsets;
+    logic [31:0] value;
+    source_reread = 1;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+
+    // two frames of three rows, the new floor written in row 1 of the first
+    start_prediction();
+    for (int r = 0; r < 6; r++) begin
+      row = predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 3 == 0, 2, 4);
+      rows.push_back(row);
+    end
+    separating_floors(rows, old_floor, new_floor);
+    $display("INFO floor_frames: floor %0d, then %0d from the second frame", old_floor, new_floor);
+
+    reg_write_word(ADDRESS_FRAME_ROWS, 3);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, old_floor));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+    base = rows_total;
+    for (int r = 0; r < 6; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = (r < 3) ? old_floor : new_floor;
+      push_frame_row(rows[r].set, r % 3);
+    end
+
+    wait_row_word(base + 1, 100);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, new_floor));
+    wait_config_taken();
+
+    // APPLIED_TUNING just before the frame start and just after it
+    wait_row_word(base + 2, 440);
+    expect_applied_tuning(tuning_with_floor(2, 4, old_floor), "floor_frames, last row of the frame");
+    if (row_words[base + 2].size() >= 496 || row_words.exists(base + 3))
+      fail("floor_frames: the read before the frame start was acknowledged too late to test it");
+    wait_row_word(base + 3, 1);
+    wait_cycles(status_age);
+    expect_applied_tuning(tuning_with_floor(2, 4, new_floor), "floor_frames, first row of the next frame");
+    wait_rows_done();
+
+    for (int r = 0; r < 6; r++) begin
+      check_floor_row(rows[r], "floor_frames");
+      differences = floor_differences(rows[r], old_floor, new_floor, 0);
+      if (differences < 16)
+        fail($sformatf("floor_frames: only %0d words of row %0d tell floor %0d from %0d", differences, r,
+                       old_floor, new_floor));
+    end
+
+    // every row a frame start, each with another floor than the row before
+    // Each floor is written in the row before its own, and rows follow back to back, so a row's last
+    // words leave after the next row has started with its new floor. From row 1 on, pixel 510 of each
+    // row is held in the output register for 12 cycles, so pixel 511 waits behind it with the next
+    // row's floor applied. Across rows 3 and 4 the output also stops near the end of row 3, so the
+    // FIFO holds its last words over the row start.
+    wait_rows_done();
+    reg_write_word(ADDRESS_FRAME_ROWS, 1);
+    start_prediction();
+    rows.delete();
+    for (int r = 0; r < 5; r++)
+      rows.push_back(predict_row((r % 3 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4));
+    shifts = '{1, 5, 3, 7, 6};
+    floors[0] = 0;
+    floors[1] = 255;
+    floors[2] = 0;
+    floors[3] = boundary_floor(rows[3]);
+    if (confidence_of(rows[3], WIDTH - 1) >= floors[3])
+      floors[4] = (confidence_of(rows[3], WIDTH - 1) < 255) ? confidence_of(rows[3], WIDTH - 1) + 1 : 0;
+    else
+      floors[4] = confidence_of(rows[3], WIDTH - 1);
+    // K changes with the floor, though a frame's first row does not use it, so that a status copy
+    // that mixes two configurations shows in APPLIED_TUNING, which is read without pause meanwhile.
+    tuning_sequence.delete();
+    tuning_sequence.push_back(tuning_with_floor(2, 4, new_floor));
+    for (int r = 0; r < 5; r++)
+      tuning_sequence.push_back(tuning_with_floor(shifts[r], 4, floors[r]));
+    reg_write_word(ADDRESS_TUNING, tuning_sequence[1]);
+    wait_config_taken();
+    fork
+      read_applied_tuning();
+    join_none
+    base = rows_total;
+    for (int r = 0; r < 5; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = floors[r];
+      push_set(rows[r].set);
+    end
+    for (int r = 0; r < 4; r++) begin
+      wait_row_word(base + r, 64);
+      reg_write_word(ADDRESS_TUNING, tuning_sequence[r + 2]);
+      wait_config_taken();
+      if (r == 1) begin
+        sink_mode = SINK_HOLD_510;
+        sink_low_max = 12;
+        sink_run = 0;
+      end
+      if (r == 3) begin
+        wait_row_word(base + r, 500);
+        sink_mode = SINK_PATTERN;
+        for (int i = 0; i < 200; i++)
+          sink_pattern.push_back(0);
+        while (sink_pattern.size() > 0)
+          @(posedge clk);
+        sink_mode = SINK_READY;
+      end
+    end
+    wait_rows_done();
+
+    wait_cycles(2 * status_age);
+    stop_tuning_reader();
+    $display("INFO floor_frames: APPLIED_TUNING read %0d times over the five frame starts, %0d changes seen",
+             tuning_reads, tuning_changes);
+    if (tuning_changes != 5)
+      fail($sformatf("floor_frames: APPLIED_TUNING showed %0d of the 5 changes", tuning_changes));
+
+    for (int r = 0; r < 5; r++)
+      check_floor_row(rows[r], "floor_frames, floor changed every row");
+    for (int r = 0; r < 4; r++) begin
+      differences = floor_differences(rows[r], floors[r], floors[r + 1], (r == 3) ? WIDTH - 16 : WIDTH - 2);
+      $display("INFO floor_frames: row %0d (floor %0d) before a row with floor %0d: %0d of its last words tell them apart, next row's first word %0d cycles after its last",
+               r, floors[r], floors[r + 1], differences, row_first_transfer[base + r + 1] - row_last_transfer[base + r]);
+      if (differences == 0)
+        fail($sformatf("floor_frames: no last word of row %0d tells floor %0d from %0d", r, floors[r], floors[r + 1]));
+      if (r == 0 && row_first_transfer[base + r + 1] - row_last_transfer[base + r] != 4)
+        fail($sformatf("floor_frames: row %0d did not start back to back after row %0d", r + 1, r));
+    end
+    if (holds_at_510 != 2)
+      fail($sformatf("floor_frames: pixel 510 was held in %0d rows, expected 2", holds_at_510));
+    if (rows[3].at_floor == 0 || rows[3].just_below == 0)
+      fail("floor_frames: row 3 has no word at its floor or none just below it");
+
+    // a TUNING write that crosses at a frame start
+    // Every row is a frame start, and held rows start 2048 cycles apart, so the set of each row
+    // completes 2048 cycles after the one before. The write for row r is timed so that the bus is
+    // loaded at a swept offset from that completion, which moves the core's take across the row
+    // start. The row may take either configuration, but never part of one and part of the other.
+    // The two differ in every field, and the floor is chosen to zero words under both cost shifts.
+    wait_rows_done();
+    start_prediction();
+    rows.delete();
+    for (int r = 0; r < 2; r++) begin
+      epi_row_set set;
+      set = scenes.make_mixed_scene(2);
+      rows.push_back(predict_row(set, 1, 2, 4));
+      rows.push_back(predict_row(set, 1, 2, 2));
+    end
+    sweep_floor = splitting_floor(rows);
+    sweep_tuning[0] = tuning_with_floor(1, 4, 0);
+    sweep_tuning[1] = tuning_with_floor(6, 2, sweep_floor);
+    reg_write_word(ADDRESS_TUNING, sweep_tuning[0]);
+    wait_config_taken();
+    base = rows_total;
+    for (int r = 0; r < SWEEP_ROWS; r++)
+      push_set(scenes.make_mixed_scene(2));
+    sweep_offsets = "";
+    for (int r = 2; r < SWEEP_ROWS; r++) begin
+      longint complete_ps;
+      longint load_ps;
+      while (!row_complete.exists(base + r - 1))
+        @(posedge clk);
+      complete_ps = (row_complete[base + r - 1] + ROW_CYCLES) * clk_period_ps;
+      load_ps = complete_ps + (r - 6) * clk_period_ps;
+      load_ps = REG_FIRST_EDGE_PS + (load_ps - REG_FIRST_EDGE_PS + 2 * REG_HALF_PS - 1) / (2 * REG_HALF_PS) * 2 * REG_HALF_PS;
+      // reg_req rises on the falling edge 1.5 reg_clk cycles before the load, so the request is
+      // queued half a cycle before that edge
+      #(real'(load_ps - 4 * REG_HALF_PS - longint'($realtime * 1000.0)) / 1000.0);
+      reg_write_word(ADDRESS_TUNING, sweep_tuning[r % 2]);
+      sweep_offsets = {sweep_offsets, $sformatf(" %.1f", real'(load_ps - complete_ps) / real'(clk_period_ps))};
+      wait_row_word(base + r, 200);
+      reg_read_word(ADDRESS_APPLIED_TUNING, value);
+      if (value !== sweep_tuning[0] && value !== sweep_tuning[1])
+        fail($sformatf("floor_frames: APPLIED_TUNING reads %h in a row of the sweep, expected %h or %h", value,
+                       sweep_tuning[0], sweep_tuning[1]));
+    end
+    wait_rows_done();
+    $display("INFO floor_frames: floor %0d in the sweep, bus loads at cycles%s from the set's completion",
+             sweep_floor, sweep_offsets);
+  endtask
+
+  // ID, the floor's boundary, a floor of 255, and back-pressure on zeroed words
+  task automatic test_floor_values();
+    logic [31:0] value;
+    floor_row rows [$];
+    floor_row row;
+    int base;
+    int slopes [8];
+    int zeroed_last;
+    int passed_last;
+    int tries;
+    int last_confidence;
+
+    // ID of release 1.2, which a write leaves alone
+    reg_read_word(ADDRESS_ID, value);
+    if (value !== id_word(shear) || value[7:4] !== 4'd2)
+      fail($sformatf("floor_values: ID reads %h, expected %h", value, id_word(shear)));
+    if (shear == 10 && value !== 32'h4550492A)
+      fail($sformatf("floor_values: ID reads %h, expected 4550492a", value));
+    reg_write_word(ADDRESS_ID, 32'h0);
+    reg_read_word(8'h03, value);
+    if (value !== id_word(shear))
+      fail($sformatf("floor_values: ID reads %h after a write, expected %h", value, id_word(shear)));
+
+    // requests held high after their acknowledge, which must not be taken again
+    reg_hold_cycles = 4;
+    reg_read_word(ADDRESS_ID, value);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(3, 5, 77));
+    reg_read_word(ADDRESS_TUNING, value);
+    reg_hold_cycles = 0;
+
+    // a word at the floor passes and one just below it leaves as 0, every row a frame start
+    source_reread = 0;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+    reg_write_word(ADDRESS_FRAME_ROWS, 1);
+    start_prediction();
+    // Without cost compression the regions at slope 8, where every view is the same, give confidence 255.
+    for (int trial = 0; trial < 4; trial++) begin
+      if (trial < 3)
+        row = predict_row((trial == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4);
+      else begin
+        slopes = '{8, 8, 3, 8, 12, 8, 8, 0};
+        row = predict_row(scenes.make_scene(slopes, 0), 1, 2, 0);
+      end
+      row.floor = (trial < 3) ? boundary_floor(row) : 255;
+      reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, (trial < 3) ? 4 : 0, row.floor));
+      wait_config_taken();
+      row.serial = rows_total;
+      push_set(row.set);
+      wait_rows_done();
+      check_floor_row(row, "floor_values");
+      $display("INFO floor_values: floor %0d, %0d words at it, %0d one below, %0d below in all", row.floor,
+               row.at_floor, row.just_below, row.below_floor);
+      if (row.at_floor == 0 || (trial < 3 && row.just_below == 0) || row.below_floor == 0)
+        fail($sformatf("floor_values: the row for floor %0d has no word at it or none below it", row.floor));
+    end
+
+    // back-pressure on rows back to back, pixel 511 zeroed in rows 0, 2 and 4 and passing in 1 and 3
+    start_prediction();
+    for (int r = 0; r < 5; r++) begin
+      tries = 0;
+      do begin
+        row = predict_row((r == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4);
+        last_confidence = confidence_of(row, WIDTH - 1);
+        if (r % 2 == 0)
+          row.floor = last_confidence + 1;
+        else
+          row.floor = (last_confidence < row_confidence_rank(row, 50)) ? last_confidence : row_confidence_rank(row, 50);
+        tries++;
+      end while (tries < 20 && (last_confidence > 240 || floor_differences(row, 0, row.floor, 0) < 64 ||
+                                floor_differences(row, 0, row.floor, 0) > WIDTH - 64));
+      rows.push_back(row);
+    end
+    source_reread = 1;
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, rows[0].floor));
+    wait_config_taken();
+    base = rows_total;
+    for (int r = 0; r < 5; r++) begin
+      rows[r].serial = base + r;
+      push_set(rows[r].set);
+    end
+    sink_mode = SINK_EVERY;
+    sink_period = 6;
+    for (int r = 0; r < 4; r++) begin
+      wait_row_word(base + r, 64);
+      reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, rows[r + 1].floor));
+      wait_config_taken();
+      case (r)
+        0: begin
+          sink_mode = SINK_BURST;
+          sink_low_max = 40;
+          sink_high_max = 12;
+        end
+        1: begin
+          sink_mode = SINK_RANDOM;
+          sink_percent = 22;
+        end
+        2: begin
+          sink_mode = SINK_EVERY;
+          sink_period = 7;
+        end
+        default: begin
+          sink_mode = SINK_BURST;
+          sink_low_max = 60;
+          sink_high_max = 8;
+        end
+      endcase
+    end
+    // No row follows the last one, which ends on a slow drip. Its column 511 then takes the last
+    // credit, and the two flush slots that carry pixels 510 and 511 must each wait for a credit.
+    wait_row_word(base + 4, 480);
+    sink_mode = SINK_EVERY;
+    sink_period = 40;
+    wait_rows_done();
+    sink_mode = SINK_READY;
+
+    zeroed_last = 0;
+    passed_last = 0;
+    for (int r = 0; r < 5; r++) begin
+      check_floor_row(rows[r], "floor_values, back-pressure");
+      if (row_words.exists(base + r) && row_words[base + r].size() == WIDTH) begin
+        if (row_words[base + r][WIDTH - 1] === {1'b1, 16'h0})
+          zeroed_last++;
+        else if (row_words[base + r][WIDTH - 1][16] === 1'b1)
+          passed_last++;
+      end
+    end
+    $display("INFO floor_values: under back-pressure pixel 511 zeroed in %0d rows and passed in %0d, zeroed words held %0d cycles",
+             zeroed_last, passed_last, zero_words_held);
+    if (zeroed_last != 3 || passed_last != 2)
+      fail($sformatf("floor_values: pixel 511 with out_last zeroed in %0d rows and passed in %0d, expected 3 and 2",
+                     zeroed_last, passed_last));
+    if (zero_words_held < 100)
+      fail($sformatf("floor_values: zeroed words were held by back-pressure for only %0d cycles", zero_words_held));
+
+    // every applied field at its widest, read back through the status copy
+    reg_write_word(ADDRESS_FRAME_ROWS, 32'h3FF);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(7, 15, 255));
+    wait_config_taken();
+    push_set(scenes.make_mixed_scene(2));
+    wait_rows_done();
+    wait_cycles(2 * status_age);
+    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
+    if (value !== 32'h3FF)
+      fail($sformatf("floor_values: APPLIED_FRAME_ROWS reads %h, expected 000003ff", value));
+    expect_applied_tuning(32'h00FF0F07, "floor_values, every field at its widest");
+  endtask
+
+  // Each reset alone in mid-traffic with a floor set, and a register access in the first cycle after it
+  task automatic test_floor_resets();
+    floor_row rows [$];
+    floor_row row;
+    int base;
+    int floors [3];
+    logic [31:0] value;
+    source_reread = 0;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+
+    // core reset alone while row 1 of a frame leaves and row 2 comes in, in frames of 2 rows
+    // The source starts a new frame, offering its first word in the first cycle after the reset, and
+    // the host writes another floor in the first register cycle after the reset.
+    start_prediction();
+    for (int r = 0; r < 3; r++)
+      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2 == 0, 2, 4));
+    floors[0] = 255;
+    floors[1] = splitting_floor(rows);
+    $display("INFO floor_resets: floor %0d before the core reset, %0d written after it", floors[0], floors[1]);
+    reg_write_word(ADDRESS_FRAME_ROWS, 2);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[0]));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+    base = rows_total;
+    for (int r = 0; r < 3; r++)
+      push_set((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
+    wait_row_word(base + 1, 200);
+    fork
+      core_reset(5, 2300);
+      begin
+        while (core_sync2)
+          @(negedge clk);
+        source_queue.delete();
+        base = rows_total;
+        for (int r = 0; r < 3; r++) begin
+          rows[r].serial = base + r;
+          rows[r].floor = floors[1];
+          push_set(rows[r].set);
+        end
+        while (!core_sync2)
+          @(posedge clk);
+        reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[1]));
+      end
+    join
+    reg_read_word(ADDRESS_TUNING, value);
+    wait_cycles(2 * status_age);
+    if (rows_total != base)
+      fail("floor_resets: a set completed before the applied floor could be read after the core reset");
+    expect_applied_tuning(32'h00000402, "floor_resets, after a core reset and before a frame start");
+    wait_row_word(base, 1);
+    wait_cycles(status_age);
+    expect_applied_tuning(tuning_with_floor(2, 4, floors[1]), "floor_resets, first frame after the core reset");
+    wait_rows_done();
+    for (int r = 0; r < 3; r++) begin
+      check_floor_row(rows[r], "floor_resets, after a core reset");
+      if (floor_differences(rows[r], floors[0], floors[1], 0) < 16)
+        fail($sformatf("floor_resets: row %0d hardly tells floor %0d from %0d", r, floors[0], floors[1]));
+    end
+
+    // register reset alone in row 0 of a frame of 2 rows: the frame keeps its floor, the next one
+    // applies 0, and TUNING reads its reset value in the first cycle after the reset. The reset also
+    // returns FRAME_ROWS to 384, so it is written again for the next frame. A second register reset
+    // in the next frame has a floor written in its first cycle, which the third frame takes.
+    start_prediction();
+    rows.delete();
+    for (int r = 0; r < 6; r++)
+      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2 == 0, 2, 4));
+    floors[0] = splitting_floor(rows);
+    floors[2] = (floors[0] < 128) ? floors[0] + (256 - floors[0]) / 2 : floors[0] / 2;
+    $display("INFO floor_resets: floor %0d before the register resets, %0d written after the second", floors[0], floors[2]);
+    reg_write_word(ADDRESS_FRAME_ROWS, 2);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[0]));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+    wait_rows_done();
+    base = rows_total;
+    for (int r = 0; r < 6; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = (r < 2) ? floors[0] : (r < 4) ? 0 : floors[2];
+      push_set(rows[r].set);
+    end
+    wait_row_word(base, 150);
+    fork
+      reg_reset(3);
+      begin
+        @(negedge reg_clk);
+        reg_access(0, ADDRESS_TUNING, 0, value, 1);
+        if (value !== 32'h00000402)
+          fail($sformatf("floor_resets: TUNING reads %h in the first cycle after a register reset", value));
+      end
+    join
+    reg_write_word(ADDRESS_FRAME_ROWS, 2);
+    wait_cycles(2 * status_age + config_window);
+    expect_applied_tuning(tuning_with_floor(2, 4, floors[0]), "floor_resets, same frame after a register reset");
+    if (row_words.exists(base + 2) || (row_words.exists(base + 1) && row_words[base + 1].size() >= 496))
+      fail("floor_resets: the read after the register reset came too late to see the running frame");
+    wait_row_word(base + 2, 1);
+    wait_cycles(status_age);
+    expect_applied_tuning(32'h00000402, "floor_resets, next frame after a register reset");
+    wait_row_word(base + 2, 100);
+    fork
+      reg_reset(2);
+      begin
+        logic [31:0] unused;
+        @(negedge reg_clk);
+        reg_access(1, ADDRESS_TUNING, tuning_with_floor(2, 4, floors[2]), unused, 1);
+      end
+    join
+    reg_read_word(ADDRESS_TUNING, value);
+    wait_rows_done();
+    wait_cycles(2 * status_age);
+    expect_applied_tuning(tuning_with_floor(2, 4, floors[2]), "floor_resets, floor written in the first cycle after a register reset");
+    for (int r = 0; r < 6; r++) begin
+      check_floor_row(rows[r], "floor_resets, register resets");
+      if (rows[r].floor != 0 && rows[r].below_floor < 16)
+        fail($sformatf("floor_resets: row %0d has only %0d words below floor %0d", r, rows[r].below_floor, rows[r].floor));
+    end
+
+    // a TUNING write whose bus is loaded just after the core enters reset, then a RESTART that a
+    // register reset clears before it crosses
+    // The core takes the write only after its reset, so CONFIG_BUSY stays 1 through the reset. The
+    // RESTART waits behind that handshake, and the register reset sends only reset values, so after
+    // both resets the rows run on as one frame of 384 rows.
+    wait_rows_done();
+    wait_config_taken();
+    start_prediction();
+    rows.delete();
+    for (int r = 0; r < 4; r++)
+      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r == 0, 2, 4));
+    fork
+      reg_write_word(ADDRESS_TUNING, tuning_with_floor(5, 3, 100));
+      begin
+        @(posedge reg_req);
+        @(posedge clk);
+        #3.1;
+        rst_n = 0;
+      end
+    join
+    while (core_sync2)
+      @(posedge clk);
+    reg_read_word(ADDRESS_STATUS, value);
+    if (value[1] !== 1'b1)
+      fail("floor_resets: STATUS.CONFIG_BUSY reads 0 in a core reset that holds back a TUNING write");
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    @(posedge reg_clk);
+    #7.3;
+    reg_rst_n = 0;
+    while (reg_sync2)
+      @(posedge reg_clk);
+    @(posedge clk);
+    #3.1;
+    rst_n = 1;
+    wait_core_running();
+    base = rows_total;
+    for (int r = 0; r < 4; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = 0;
+      push_set(rows[r].set);
+    end
+    wait_row_word(base + 1, 100);
+    @(posedge reg_clk);
+    #7.3;
+    reg_rst_n = 1;
+    wait_rows_done();
+    for (int r = 0; r < 4; r++)
+      check_floor_row(rows[r], "floor_resets, RESTART before a register reset");
+    reg_read_word(ADDRESS_TUNING, value);
+  endtask
+
   // Watchdog
   longint cycle_limit = 400000;
 
@@ -2522,6 +3424,7 @@
     reg_frame_rows = CONFIG_RESET.frame_rows;
     reg_recursion_shift = CONFIG_RESET.recursion_shift;
     reg_cost_shift = CONFIG_RESET.cost_shift;
+    reg_confidence_floor = CONFIG_RESET.confidence_floor;
     core_exit_cycle = -1;
     core_entry_cycle = -2;
     reg_exit_cycle = -1;
@@ -2567,7 +3470,7 @@
 
     reg_read_word(ADDRESS_ID, id);
     shear = int'(id[3:0]);
-    if (id[31:4] !== 28'h4550491 || shear < 6 || shear > 10) begin
+    if (id !== id_word(shear) || shear < 6 || shear > 10) begin
       fail($sformatf("ID reads %h", id));
       shear = 8;
     end
@@ -2598,6 +3501,14 @@
         test_edges();
       "random":
         test_random();
+      "floor_zero":
+        test_floor_zero();
+      "floor_frames":
+        test_floor_frames();
+      "floor_values":
+        test_floor_values();
+      "floor_resets":
+        test_floor_resets();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
