diff -ru a/tb/asansol_epi_tb.sv b/tb/asansol_epi_tb.sv
--- a/tb/asansol_epi_tb.sv
+++ b/tb/asansol_epi_tb.sv
@@ -137,6 +137,13 @@
   longint clk_high_ps = 0;
   localparam longint REG_HALF_PS = 20000;
   localparam longint REG_FIRST_EDGE_PS = 23700;
+  localparam longint REG_PERIOD_PS = 2 * REG_HALF_PS;
+
+  // Bounds of a hit's report in time, and the time after which both clocks repeat their phase
+  longint hit_early_ps = 0;
+  longint hit_late_ps = 0;
+  longint phase_period_ps = 0;
+
   longint config_window = 0;
   longint status_age = 0;
   bit checks_on = 0;
@@ -200,6 +207,11 @@
     clk_high_ps = clk_period_ps / 2;
     config_window = (1500000 + clk_period_ps - 1) / clk_period_ps;
     status_age = config_window;
+    hit_early_ps = clk_period_ps + 3 * REG_PERIOD_PS;
+    hit_late_ps = 6 * clk_period_ps + 9 * REG_PERIOD_PS;
+    phase_period_ps = clk_period_ps / common_divisor(clk_period_ps, REG_PERIOD_PS) * REG_PERIOD_PS;
+    if (phase_period_ps > 2000 * clk_period_ps)
+      phase_period_ps = clk_period_ps;
     forever begin
       #(real'(clk_period_ps - clk_high_ps) / 1000.0);
       clk = 1;
@@ -349,6 +361,46 @@
   int reg_hold_cycles = 0;
   int reg_hold_left = 0;
 
+  // FLOOR_HIT bookkeeping
+  // Every word that first shows as 0 is kept with the clk edge that loaded it, and is judged as a hit
+  // at the end of the run, once the floor of its row is known. STATUS reads and both resets are kept
+  // with the edges on which they happen.
+  longint zero_edge_ps [$];
+  int zero_serial [$];
+  longint status_read_ps [$];
+  longint status_read_cycle [$];
+  bit status_read_hit [$];
+  longint core_reset_from_ps [$];
+  longint core_reset_to_ps [$];
+  longint reg_reset_from_ps [$];
+  longint reg_reset_to_ps [$];
+  int row_floor [int];
+  bit floor_written = 0;
+
+  // Edge times from the edge counts, because a task or function cannot read $realtime to the picosecond
+  // in every simulator. Rising edge n of clk follows falling edge n, which the count cycle has reached.
+  function automatic longint rise_ps(longint n);
+    return n * clk_period_ps + clk_period_ps - clk_high_ps;
+  endfunction
+
+  function automatic longint reg_rise_ps(longint n);
+    return REG_FIRST_EDGE_PS + n * REG_PERIOD_PS;
+  endfunction
+
+  function automatic longint common_divisor(longint a, longint b);
+    longint rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  function automatic void expect_floor(int serial, int floor);
+    row_floor[serial] = floor;
+  endfunction
+
   function automatic epi_config_t register_config();
     epi_config_t value;
     value.frame_rows = reg_frame_rows;
@@ -399,12 +451,16 @@
     order_error_ambiguous = 0;
     order_error_stable = 64'h7FFFFFFFFFFFFFFF;
     core_entry_cycle = cycle;
+    core_reset_from_ps.push_back(rise_ps(cycle - 1));
   endfunction
 
   function automatic void core_reset_left();
     check_item it;
     core_exit_cycle = cycle;
     order_error_stable = cycle;
+    if (core_reset_from_ps.size() == core_reset_to_ps.size())
+      core_reset_from_ps.push_back(0);
+    core_reset_to_ps.push_back(rise_ps(cycle - 1));
     last_config_activity = cycle;
     foreach (items[i])
       if (items[i].kind == ITEM_RESET && items[i].exit_cycle < 0) begin
@@ -664,8 +720,13 @@
       end else if (in_valid && input_model.completing_next())
         hold_seen[rows_total] = 1;
 
-      if (valid_now === 1'b1 && !offer_open)
+      if (valid_now === 1'b1 && !offer_open) begin
         offer_start = cycle;
+        if (data_now === 16'h0) begin
+          zero_edge_ps.push_back(rise_ps(cycle - 1));
+          zero_serial.push_back(epoch_row_base + epoch_words / WIDTH);
+        end
+      end
       if (valid_now === 1'b1 && out_ready) begin
         output_taken(data_now, last_now);
         offer_open = 0;
@@ -692,8 +753,8 @@
     if (copy_from <= core_exit_cycle || copy_from <= reg_exit_clk_cycle || core_entry_cycle > core_exit_cycle)
       return;
     if (address == ADDRESS_STATUS) begin
-      if (value[31:2] != 0)
-        fail($sformatf("STATUS reads %h, bits 31:2 must be 0", value));
+      if (value[31:3] != 0)
+        fail($sformatf("STATUS reads %h, bits 31:3 must be 0", value));
       if (!order_error_ambiguous && copy_from >= order_error_stable && value[0] !== order_error_value)
         fail($sformatf("STATUS.ORDER_ERROR reads %b, expected %b", value[0], order_error_value));
       if (copy_from - config_window > last_config_activity && value[1] !== 1'b0)
@@ -741,10 +802,14 @@
       reg_recursion_shift = CONFIG_RESET.recursion_shift;
       reg_cost_shift = CONFIG_RESET.cost_shift;
       reg_confidence_floor = CONFIG_RESET.confidence_floor;
+      reg_reset_from_ps.push_back(reg_rise_ps(reg_cycle - 1));
     end
     if (reg_checks_on && run && !run_before) begin
       reg_exit_cycle = reg_cycle;
       reg_exit_clk_cycle = cycle;
+      if (reg_reset_from_ps.size() == reg_reset_to_ps.size())
+        reg_reset_from_ps.push_back(0);
+      reg_reset_to_ps.push_back(reg_rise_ps(reg_cycle - 1));
       last_config_activity = cycle;
       add_event(CONFIG_RESET, 0, cycle - 3);
     end
@@ -839,6 +904,8 @@
           reg_recursion_shift = reg_active.wdata[2:0];
           reg_cost_shift = reg_active.wdata[11:8];
           reg_confidence_floor = reg_active.wdata[23:16];
+          if (reg_active.wdata[23:16] != 0)
+            floor_written = 1;
           add_event(register_config(), 0, cycle - 3);
           last_config_activity = cycle;
         end
@@ -871,6 +938,13 @@
         ADDRESS_STATUS, ADDRESS_COUNTS: begin
           known = 0;
           check_status_read({reg_active.address[7:2], 2'b00}, rdata_now, cycle);
+          if (reg_active.address[7:2] == ADDRESS_STATUS[7:2]) begin
+            status_read_ps.push_back(reg_rise_ps(reg_cycle - 1));
+            status_read_cycle.push_back(cycle);
+            status_read_hit.push_back(rdata_now[2] === 1'b1);
+            if ($isunknown(rdata_now[2]))
+              fail("STATUS.FLOOR_HIT is unknown");
+          end
         end
         ADDRESS_APPLIED_FRAME_ROWS, ADDRESS_APPLIED_TUNING: begin
           known = 0;
@@ -1057,6 +1131,14 @@
     if (kept.size() == 0) begin
       fail({report, $sformatf(" (%0d hypotheses)", hypotheses.size())});
       kept.push_back(hypotheses[0]);
+    end else if (!row_floor.exists(it.row)) begin
+      bit agreed;
+      agreed = 1;
+      foreach (kept[h])
+        if (!kept[h].history_known || kept[h].applied.confidence_floor != kept[0].applied.confidence_floor)
+          agreed = 0;
+      if (agreed)
+        row_floor[it.row] = int'(kept[0].applied.confidence_floor);
     end
     if (expected_index.exists(it.row))
       foreach (kept[h])
@@ -1163,6 +1245,191 @@
     end
   endfunction
 
+  // FLOOR_HIT against every STATUS read of the run
+  // Each hit gets the window of reads that may report it, from the bounds of the status handshake and
+  // the resets around it. The hits of a run are reported in order, each by exactly one read, so the
+  // reads split the hits into runs: reach[k] holds when the first k hits can all be settled by the
+  // reads so far. A hit of a row whose floor is not known for certain, or one that a core reset may
+  // drop, need not be reported, but a read may report it only inside its window.
+  function automatic void check_floor_hits();
+    longint never;
+    longint hit_time [$];
+    longint earliest [$];
+    longint due [$];
+    longint held [$];
+    longint dropped [$];
+    bit certain [$];
+    bit reach [];
+    bit next_reach [];
+    int total;
+    int certain_count;
+    int low;
+    int pending;
+    int ones;
+    int unchecked;
+    longint previous_ps;
+
+    never = 64'h3FFFFFFFFFFFFFFF;
+    foreach (zero_edge_ps[i]) begin
+      bit sure;
+      longint hit;
+      longint hit_earliest;
+      longint hit_due;
+      longint hit_held;
+      longint hit_dropped;
+      longint from_ps;
+      longint to_ps;
+      if (row_floor.exists(zero_serial[i])) begin
+        if (row_floor[zero_serial[i]] == 0)
+          continue;
+        sure = 1;
+      end else if (floor_written)
+        sure = 0;
+      else
+        continue;
+      hit = zero_edge_ps[i];
+      hit_earliest = hit + hit_early_ps;
+      hit_due = hit + hit_late_ps;
+      hit_held = never;
+      hit_dropped = never;
+
+      // A register reset drops the hits that its side has taken, and holds back the rest until it ends.
+      foreach (reg_reset_from_ps[j]) begin
+        from_ps = reg_reset_from_ps[j];
+        to_ps = (j < reg_reset_to_ps.size()) ? reg_reset_to_ps[j] : never / 4;
+        if (hit + hit_late_ps <= from_ps) begin
+          if (from_ps < hit_held)
+            hit_held = from_ps;
+        end else if (hit + clk_period_ps + 2 * REG_PERIOD_PS >= from_ps) begin
+          if (to_ps + 3 * REG_PERIOD_PS > hit_earliest)
+            hit_earliest = to_ps + 3 * REG_PERIOD_PS;
+          if (to_ps + hit_late_ps > hit_due)
+            hit_due = to_ps + hit_late_ps;
+        end else
+          sure = 0;
+      end
+
+      // A core reset drops the hits that have not crossed, and the bus in flight may be taken or not.
+      foreach (core_reset_from_ps[j]) begin
+        from_ps = core_reset_from_ps[j];
+        if (hit < from_ps && hit + hit_late_ps >= from_ps) begin
+          sure = 0;
+          if (from_ps + 3 * REG_PERIOD_PS + 2 * clk_period_ps < hit_dropped)
+            hit_dropped = from_ps + 3 * REG_PERIOD_PS + 2 * clk_period_ps;
+        end
+      end
+      hit_time.push_back(hit);
+      earliest.push_back(hit_earliest);
+      due.push_back(hit_due);
+      held.push_back(hit_held);
+      dropped.push_back(hit_dropped);
+      certain.push_back(sure);
+    end
+
+    total = hit_time.size();
+    certain_count = 0;
+    foreach (certain[i])
+      if (certain[i])
+        certain_count++;
+    reach = new[total + 1];
+    next_reach = new[total + 1];
+    reach[0] = 1;
+    low = 0;
+    pending = 0;
+    ones = 0;
+    previous_ps = -never;
+    foreach (status_read_ps[r]) begin
+      longint read_ps;
+      bit value;
+      bit blackout;
+      bit run_plain;
+      bit run_reported;
+      bit any_reported;
+      bit any_left;
+      int overdue_to;
+      int first_overdue;
+      read_ps = status_read_ps[r];
+      value = status_read_hit[r];
+      if (value)
+        ones++;
+
+      // no bus is taken before the third reg_clk edge after a register reset ends
+      blackout = 0;
+      foreach (reg_reset_from_ps[j])
+        if (read_ps > reg_reset_from_ps[j] &&
+            (j >= reg_reset_to_ps.size() || read_ps <= reg_reset_to_ps[j] + 3 * REG_PERIOD_PS))
+          blackout = 1;
+      if (blackout && value) begin
+        fail($sformatf("STATUS read at cycle %0d (%0d ns) returns FLOOR_HIT 1 within three reg_clk cycles of a register reset's end",
+                       status_read_cycle[r], read_ps / 1000));
+        value = 0;
+      end
+
+      while (pending < total && hit_time[pending] < read_ps)
+        pending++;
+      run_plain = 0;
+      run_reported = 0;
+      any_reported = 0;
+      overdue_to = 0;
+      first_overdue = -1;
+      for (int k = low; k <= pending; k++) begin
+        if (k == low) begin
+          run_plain = reach[k];
+          run_reported = 0;
+        end else begin
+          int j;
+          bit reportable;
+          bit skippable;
+          bit plain_before;
+          j = k - 1;
+          reportable = !blackout && read_ps > earliest[j] && read_ps <= held[j] && previous_ps <= dropped[j];
+          skippable = !certain[j] || read_ps > held[j];
+          plain_before = run_plain;
+          run_plain = reach[k] || (plain_before && skippable);
+          run_reported = (run_reported && (reportable || skippable)) || (plain_before && reportable);
+          if (certain[j] && read_ps > due[j] && read_ps <= held[j]) begin
+            overdue_to = k;
+            if (first_overdue < 0)
+              first_overdue = j;
+          end
+        end
+        next_reach[k] = value ? run_reported : run_plain;
+        if (run_reported)
+          any_reported = 1;
+      end
+      any_left = 0;
+      for (int k = low; k <= pending; k++) begin
+        if (k < overdue_to)
+          next_reach[k] = 0;
+        if (next_reach[k])
+          any_left = 1;
+      end
+
+      if (!any_left) begin
+        if (value && !any_reported)
+          fail($sformatf("STATUS read at cycle %0d (%0d ns) returns FLOOR_HIT 1, but no hit is waiting for it",
+                         status_read_cycle[r], read_ps / 1000));
+        else
+          fail($sformatf("hit at %0d ns is not reported by the STATUS read at cycle %0d (%0d ns), which returns FLOOR_HIT %b",
+                         hit_time[first_overdue] / 1000, status_read_cycle[r], read_ps / 1000, value));
+        for (int k = low; k <= pending; k++)
+          next_reach[k] = (k >= overdue_to);
+      end
+      for (int k = low; k <= pending; k++)
+        reach[k] = next_reach[k];
+      while (low < pending && !reach[low])
+        low++;
+      previous_ps = read_ps;
+    end
+
+    unchecked = 0;
+    foreach (hit_time[i])
+      if (certain[i] && (status_read_ps.size() == 0 || status_read_ps[$] <= due[i]))
+        unchecked++;
+    $display("INFO %s: FLOOR_HIT over %0d zeroed words, %0d of them certain hits (%0d left unchecked by the last read); %0d STATUS reads, %0d returned 1",
+             test_name, total, certain_count, unchecked, status_read_ps.size(), ones);
+  endfunction
+
   // Stimulus: row sets
   function automatic void push_set(epi_row_set set);
     in_word_t w;
@@ -2704,6 +2971,7 @@
     row.at_floor = 0;
     row.just_below = 0;
     row.below_floor = 0;
+    expect_floor(row.serial, row.floor);
     for (int x = 0; x < WIDTH; x++)
       if (confidence_of(row, x) == row.floor)
         row.at_floor++;
@@ -3084,12 +3352,12 @@
     int tries;
     int last_confidence;
 
-    // ID of release 1.2, which a write leaves alone
+    // ID of release 2.1, which a write leaves alone
     reg_read_word(ADDRESS_ID, value);
-    if (value !== id_word(shear) || value[7:4] !== 4'd2)
+    if (value !== id_word(shear) || value[7:4] !== 4'd3)
       fail($sformatf("floor_values: ID reads %h, expected %h", value, id_word(shear)));
-    if (shear == 10 && value !== 32'h4550492A)
-      fail($sformatf("floor_values: ID reads %h, expected 4550492a", value));
+    if (shear == 10 && value !== 32'h4550493A)
+      fail($sformatf("floor_values: ID reads %h, expected 4550493a", value));
     reg_write_word(ADDRESS_ID, 32'h0);
     reg_read_word(8'h03, value);
     if (value !== id_word(shear))
@@ -3394,6 +3662,595 @@
     reg_read_word(ADDRESS_TUNING, value);
   endtask
 
+  // FLOOR_HIT
+  // Host traffic at random times: mostly STATUS reads, with accesses that must leave FLOOR_HIT alone
+  bit host_on = 0;
+  bit host_running = 0;
+  int host_status_reads = 0;
+
+  task automatic random_host();
+    logic [31:0] value;
+    host_running = 1;
+    host_status_reads = 0;
+    while (host_on) begin
+      repeat (random_range(0, 14))
+        @(posedge reg_clk);
+      case (random_range(0, 19))
+        15:
+          reg_read_word(8'(4 * random_range(0, 7)), value);
+        16:
+          reg_write_word(8'(ADDRESS_STATUS + random_range(0, 3)), random32());
+        17:
+          reg_write_word(ADDRESS_COMMAND, COMMAND_CLEAR_ERROR);
+        18:
+          reg_read_word(8'(random_range(32, 255)), value);
+        19:
+          reg_read_word(ADDRESS_COUNTS, value);
+        default: begin
+          reg_read_word(8'(ADDRESS_STATUS + random_range(0, 3)), value);
+          host_status_reads++;
+        end
+      endcase
+    end
+    host_running = 0;
+  endtask
+
+  task automatic stop_random_host();
+    host_on = 0;
+    while (host_running)
+      @(posedge reg_clk);
+  endtask
+
+  // Long core reset whose release keeps one phase to both clocks
+  // The register side finishes any transfer during the reset, so the status transfers after the
+  // release run the same in every trial that starts this way.
+  task automatic phase_core_reset(int cycles);
+    longint target;
+    longint first_edge;
+    @(posedge clk);
+    #3.1;
+    rst_n = 0;
+    first_edge = rise_ps(0);
+    target = rise_ps(cycle) + cycles * clk_period_ps;
+    target = first_edge + (target - first_edge + phase_period_ps - 1) / phase_period_ps * phase_period_ps;
+    while (rise_ps(cycle) < target)
+      @(posedge clk);
+    #3.1;
+    rst_n = 1;
+    wait_core_running();
+  endtask
+
+  function automatic int zeroed_words(floor_row row, int floor, int from_x, int to_x);
+    int n;
+    n = 0;
+    for (int x = from_x; x < to_x; x++)
+      if (confidence_of(row, x) < floor)
+        n++;
+    return n;
+  endfunction
+
+  // Longest run of words that a floor passes
+  function automatic int passing_run(floor_row row, int floor, int from_x, int to_x);
+    int run;
+    int longest;
+    run = 0;
+    longest = 0;
+    for (int x = from_x; x < to_x; x++) begin
+      run = (confidence_of(row, x) < floor) ? 0 : run + 1;
+      if (run > longest)
+        longest = run;
+    end
+    return longest;
+  endfunction
+
+  // A floor that zeroes about one word in ten, with STATUS reads at random times
+  task automatic test_floor_hits_random();
+    floor_row rows [$];
+    int floor;
+    int base;
+    int zeroed;
+    int zeroes_before;
+    int reads_before;
+    int ones;
+    int zeros;
+    int reads;
+    logic [31:0] value;
+    source_reread = 1;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+
+    wait_rows_done();
+    start_prediction();
+    for (int r = 0; r < 8; r++)
+      rows.push_back(predict_row(scenes.make_mixed_scene(random_range(1, 4)), r == 0, 2, 4));
+    floor = confidence_rank(rows, 10);
+    zeroed = 0;
+    foreach (rows[r])
+      zeroed += zeroed_words(rows[r], floor, 0, WIDTH);
+    $display("INFO floor_hits: floor %0d zeroes %0d of %0d words", floor, zeroed, 8 * WIDTH);
+    if (zeroed < 8 * WIDTH / 25 || zeroed > 8 * WIDTH / 5)
+      fail($sformatf("floor_hits: floor %0d zeroes %0d of %0d words, not about one in ten", floor, zeroed, 8 * WIDTH));
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floor));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+    base = rows_total;
+    zeroes_before = zero_edge_ps.size();
+    reads_before = status_read_ps.size();
+    host_on = 1;
+    fork
+      random_host();
+    join_none
+    for (int r = 0; r < 8; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = floor;
+      expect_floor(rows[r].serial, floor);
+      push_set(rows[r].set);
+    end
+
+    // the sink changes from row to row, so that hits come at the engine's rate and in bursts
+    for (int r = 0; r < 8; r++) begin
+      wait_row_word(base + r, 1);
+      case (r % 4)
+        0:
+          sink_mode = SINK_READY;
+        1: begin
+          sink_mode = SINK_RANDOM;
+          sink_percent = 40;
+        end
+        2: begin
+          sink_mode = SINK_BURST;
+          sink_low_max = 30;
+          sink_high_max = 10;
+        end
+        default: begin
+          sink_mode = SINK_EVERY;
+          sink_period = 6;
+        end
+      endcase
+    end
+    wait_rows_done();
+    sink_mode = SINK_READY;
+    wait_cycles(100);
+    stop_random_host();
+    for (int r = 0; r < 8; r++)
+      check_floor_row(rows[r], "floor_hits");
+    ones = 0;
+    for (int i = reads_before; i < status_read_ps.size(); i++)
+      if (status_read_hit[i])
+        ones++;
+    $display("INFO floor_hits: %0d zeroed words on the port, %0d STATUS reads, %0d returned FLOOR_HIT 1",
+             zero_edge_ps.size() - zeroes_before, status_read_ps.size() - reads_before, ones);
+    if (zero_edge_ps.size() - zeroes_before != zeroed)
+      fail($sformatf("floor_hits: %0d zeroed words on the port, expected %0d", zero_edge_ps.size() - zeroes_before, zeroed));
+    if (host_status_reads < 100 || ones < 20)
+      fail($sformatf("floor_hits: only %0d STATUS reads, %0d of them with FLOOR_HIT 1", host_status_reads, ones));
+
+    // a floor of 100, then 0: the hits under 100 are reported, and the bit then stays 0
+    wait_rows_done();
+    reg_write_word(ADDRESS_FRAME_ROWS, 1);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 100));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+    start_prediction();
+    rows.delete();
+    for (int r = 0; r < 4; r++)
+      rows.push_back(predict_row(scenes.make_mixed_scene(2), 1, 2, 4));
+    base = rows_total;
+    for (int r = 0; r < 4; r++) begin
+      rows[r].serial = base + r;
+      rows[r].floor = (r < 2) ? 100 : 0;
+      expect_floor(rows[r].serial, rows[r].floor);
+      push_set(rows[r].set);
+    end
+    if (zeroed_words(rows[1], 100, WIDTH / 2, WIDTH) == 0)
+      fail("floor_hits: floor 100 zeroes none of the second half of its last row");
+    wait_row_word(base + 1, 64);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 0));
+    wait_config_taken();
+    ones = 0;
+    zeros = 0;
+    reads = 0;
+    while (zeros < 8 && reads < 400) begin
+      reg_read_word(ADDRESS_STATUS, value);
+      reads++;
+      if (value[2] === 1'b1) begin
+        zeros = 0;
+        ones++;
+      end else if (row_last_transfer.exists(base + 1) && cycle > row_last_transfer[base + 1] + hit_late_ps / clk_period_ps)
+        zeros++;
+      repeat (random_range(0, 10))
+        @(posedge reg_clk);
+    end
+    $display("INFO floor_hits: after the floor returned to 0, %0d STATUS reads, %0d reported hits under floor 100", reads, ones);
+    if (zeros < 8)
+      fail("floor_hits: FLOOR_HIT does not stay 0 after the floor returned to 0");
+    if (ones == 0)
+      fail("floor_hits: no STATUS read after the floor returned to 0 reported the last hits under floor 100");
+    wait_rows_done();
+    for (int r = 0; r < 4; r++)
+      check_floor_row(rows[r], "floor_hits, floor 100 then 0");
+  endtask
+
+  // Accesses that leave FLOOR_HIT alone, and FLOOR_HIT's clear that leaves ORDER_ERROR alone
+  task automatic test_floor_hit_accesses();
+    logic [31:0] value;
+    floor_row row;
+    in_word_t list [$];
+    int floor;
+    source_reread = 1;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+
+    wait_rows_done();
+    reg_write_word(ADDRESS_FRAME_ROWS, 1);
+    start_prediction();
+    row = predict_row(scenes.make_mixed_scene(2), 1, 2, 4);
+    floor = row_confidence_rank(row, 30);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floor));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+
+    // an order error from the first word, which takes no row index, then a row with zeroed words
+    set_words(scenes.make_random_set(), list);
+    list[0].view = 4'd7;
+    push_words(list);
+    row.serial = rows_total;
+    row.floor = floor;
+    push_set(row.set);
+    wait_rows_done();
+    wait_cycles(2 * status_age);
+    reg_read_word(ADDRESS_STATUS, value);
+    if (value !== 32'h5)
+      fail($sformatf("floor_accesses: STATUS reads %h after an order error and zeroed words, expected 00000005", value));
+    reg_read_word(ADDRESS_STATUS, value);
+    if (value !== 32'h1)
+      fail($sformatf("floor_accesses: STATUS reads %h on the next read, expected 00000001", value));
+    check_floor_row(row, "floor_accesses");
+
+    // reads of every other register, writes to STATUS and CLEAR_ERROR
+    row = predict_row(scenes.make_mixed_scene(2), 1, 2, 4);
+    row.serial = rows_total;
+    row.floor = floor;
+    push_set(row.set);
+    wait_rows_done();
+    wait_cycles(status_age);
+    for (int a = 0; a < 8; a++)
+      if (a != 4)
+        reg_read_word(8'(4 * a + a % 4), value);
+    reg_read_word(8'h20, value);
+    reg_read_word(8'hFC, value);
+    reg_write_word(ADDRESS_STATUS, 32'hFFFFFFFF);
+    reg_write_word(8'h13, 32'h4);
+    reg_write_word(ADDRESS_COMMAND, COMMAND_CLEAR_ERROR);
+    wait_cycles(2 * status_age + config_window);
+    reg_read_word(ADDRESS_STATUS, value);
+    if (value !== 32'h4)
+      fail($sformatf("floor_accesses: STATUS reads %h after CLEAR_ERROR, STATUS writes and reads of other registers, expected 00000004",
+                     value));
+    reg_read_word(ADDRESS_STATUS, value);
+    if (value !== 32'h0)
+      fail($sformatf("floor_accesses: STATUS reads %h on the next read, expected 00000000", value));
+    check_floor_row(row, "floor_accesses");
+  endtask
+
+  // One zeroed word at every phase of the status transfers
+  // Each trial starts from the same phase of both clocks. Columns issue on a fixed grid of four
+  // cycles, so the zeroed word is moved by back-pressure instead: the word before it is held one clk
+  // cycle longer in each trial, and the output register takes the zeroed word on the edge that sends
+  // it. Over 30 trials the word is loaded at every cycle of a transfer. The same STATUS reads run in
+  // every trial, and exactly one of them must report the word.
+  localparam int PHASE_TRIALS = 30;
+  localparam int PHASE_READS = 16;
+  localparam int PHASE_HOLD = 20;
+  localparam int ALONE_PIXELS = 64;
+
+  task automatic test_floor_hit_phases();
+    floor_row row;
+    floor_row candidate;
+    int position;
+    int floor;
+    longint first_offset;
+    longint shortest;
+    longint longest;
+    string offsets;
+    logic [31:0] value;
+
+    // a row whose first zeroed word has no other below the floor for 64 pixels
+    position = -1;
+    floor = 0;
+    start_prediction();
+    for (int tries = 0; tries < 60 && position < 0; tries++) begin
+      candidate = predict_row((tries % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4);
+      for (int x = 2; x < 160 && position < 0; x++) begin
+        bit alone;
+        alone = confidence_of(candidate, x) < 255;
+        for (int y = 0; y < x + ALONE_PIXELS && alone; y++)
+          if (y != x && confidence_of(candidate, y) <= confidence_of(candidate, x))
+            alone = 0;
+        if (alone) begin
+          position = x;
+          row = candidate;
+          floor = confidence_of(candidate, x) + 1;
+        end
+      end
+    end
+    if (position < 0) begin
+      fail("floor_phases: no row has a zeroed word that stands alone");
+      return;
+    end
+    $display("INFO floor_phases: floor %0d zeroes pixel %0d alone", floor, position);
+
+    source_reread = 0;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    wait_rows_done();
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floor));
+    wait_config_taken();
+    wait_cycles(100);
+    reg_read_word(ADDRESS_STATUS, value);
+
+    first_offset = 0;
+    shortest = 64'h7FFFFFFFFFFFFFFF;
+    longest = 0;
+    for (int trial = 0; trial < PHASE_TRIALS; trial++) begin
+      longint start_cycle;
+      longint start_ps;
+      longint hit_ps;
+      longint offset;
+      int zeroes_before;
+      int reads_before;
+      int ones;
+      int reporting;
+      phase_core_reset(40);
+      source_queue.delete();
+      start_cycle = cycle;
+      start_ps = rise_ps(cycle);
+      zeroes_before = zero_edge_ps.size();
+      reads_before = status_read_ps.size();
+      expect_floor(rows_total, floor);
+      push_set(row.set);
+      fork
+        begin
+          while (epoch_words < position - 1)
+            @(posedge clk);
+          sink_mode = SINK_PATTERN;
+          for (int i = 0; i < PHASE_HOLD + trial; i++)
+            sink_pattern.push_back(0);
+        end
+        begin
+          while (cycle < start_cycle + WORDS * VIEWS + 4 * position)
+            @(posedge clk);
+          for (int n = 0; n < PHASE_READS; n++)
+            reg_read_word(ADDRESS_STATUS, value);
+        end
+      join
+      sink_mode = SINK_READY;
+
+      if (zero_edge_ps.size() != zeroes_before + 1) begin
+        fail($sformatf("floor_phases: trial %0d shows %0d zeroed words, expected 1", trial, zero_edge_ps.size() - zeroes_before));
+        continue;
+      end
+      hit_ps = zero_edge_ps[zeroes_before];
+      ones = 0;
+      reporting = -1;
+      for (int i = reads_before; i < status_read_ps.size(); i++)
+        if (status_read_hit[i]) begin
+          ones++;
+          reporting = i;
+        end
+      if (ones != 1)
+        fail($sformatf("floor_phases: trial %0d, %0d STATUS reads report the hit at %0d ns, expected exactly 1",
+                       trial, ones, hit_ps / 1000));
+      if (status_read_ps[reads_before] > hit_ps + hit_early_ps || status_read_ps[$] <= hit_ps + hit_late_ps)
+        fail($sformatf("floor_phases: trial %0d, the reads from %0d to %0d ns do not span the hit at %0d ns", trial,
+                       status_read_ps[reads_before] / 1000, status_read_ps[$] / 1000, hit_ps / 1000));
+
+      // the hit must move by exactly one clk cycle from trial to trial
+      offset = (hit_ps - start_ps) / clk_period_ps;
+      offsets = {offsets, $sformatf(" %0d", offset)};
+      if (trial == 0)
+        first_offset = offset;
+      else if (offset != first_offset + trial)
+        fail($sformatf("floor_phases: trial %0d loads the zeroed word %0d clk cycles after the start, expected %0d", trial,
+                       offset, first_offset + trial));
+      if (reporting >= 0) begin
+        if (status_read_ps[reporting] - hit_ps < shortest)
+          shortest = status_read_ps[reporting] - hit_ps;
+        if (status_read_ps[reporting] - hit_ps > longest)
+          longest = status_read_ps[reporting] - hit_ps;
+      end
+    end
+    $display("INFO floor_phases: zeroed word loaded at clk cycles%s after each trial's start, reported %0d to %0d ps after it",
+             offsets, shortest, longest);
+    phase_core_reset(40);
+  endtask
+
+  // Each reset alone in mid-traffic while the floor zeroes words, with a STATUS read in the first cycle after it
+  task automatic test_floor_hit_resets();
+    floor_row rows [$];
+    int floor;
+    int base;
+    int ones;
+    logic [31:0] value;
+    source_reread = 0;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    capture_rows = 1;
+
+    wait_rows_done();
+    reg_write_word(ADDRESS_FRAME_ROWS, 384);
+    start_prediction();
+    for (int r = 0; r < 4; r++)
+      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2 == 0, 2, 4));
+    floor = confidence_rank(rows, 30);
+    $display("INFO floor_hit_resets: floor %0d", floor);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floor));
+    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
+    wait_config_taken();
+
+    // core reset in mid-row: the register side keeps the hits that it took, and the source starts a new frame
+    base = rows_total;
+    for (int r = 0; r < 2; r++) begin
+      expect_floor(base + r, floor);
+      push_set(rows[r].set);
+    end
+    wait_row_word(base, 300);
+    fork
+      core_reset(5, 2300);
+      begin
+        while (core_sync2)
+          @(negedge clk);
+        source_queue.delete();
+        base = rows_total;
+        for (int r = 0; r < 2; r++) begin
+          rows[r + 2].serial = base + r;
+          rows[r + 2].floor = floor;
+          push_set(rows[r + 2].set);
+        end
+        while (!core_sync2)
+          @(posedge clk);
+        reg_read_word(ADDRESS_STATUS, value);
+        if (value[2] !== 1'b1)
+          fail($sformatf("floor_hit_resets: STATUS reads %h in the first cycle after a core reset, FLOOR_HIT must report the hits taken before it",
+                         value));
+      end
+    join
+    wait_rows_done();
+
+    // Hits held by the register side are dropped by a register reset, and those after it are reported.
+    // The core keeps its floor through the register reset, so the rows after it still zero words.
+    base = rows_total;
+    for (int r = 0; r < 2; r++) begin
+      expect_floor(base + r, floor);
+      push_set(rows[r + 2].set);
+    end
+    wait_row_word(base, 200);
+    fork
+      reg_reset(3);
+      begin
+        @(negedge reg_clk);
+        reg_access(0, ADDRESS_STATUS, 0, value, 1);
+        if (value[2] !== 1'b0)
+          fail($sformatf("floor_hit_resets: STATUS reads %h in the first cycle after a register reset, FLOOR_HIT must be 0",
+                         value));
+      end
+    join
+    reg_read_word(ADDRESS_TUNING, value);
+    if (value !== 32'h00000402)
+      fail($sformatf("floor_hit_resets: TUNING reads %h after a register reset", value));
+    ones = 0;
+    for (int n = 0; n < 8; n++) begin
+      wait_cycles(60);
+      reg_read_word(ADDRESS_STATUS, value);
+      if (value[2] === 1'b1)
+        ones++;
+    end
+    if (ones == 0)
+      fail("floor_hit_resets: no STATUS read reports the hits of the floor that the core keeps through a register reset");
+    wait_rows_done();
+    for (int r = 2; r < 4; r++)
+      check_floor_row(rows[r], "floor_hit_resets, after a core reset");
+  endtask
+
+  // A core reset in every clk cycle of a status transfer
+  // Each trial starts from the same phase of both clocks, with ORDER_ERROR 0 and a floor of 255 that
+  // zeroes every word. An out-of-order word sets ORDER_ERROR 10 cycles before the core reset, and both
+  // move one clk cycle later each trial. Every status bus loaded between the two carries ORDER_ERROR 1
+  // and FLOOR_HIT 1, so the first STATUS read whose copy shows ORDER_ERROR must report FLOOR_HIT.
+  // Every third trial then sends a row after the reset, whose hits must be reported as any others.
+  localparam int SWEEP_TRIALS = 30;
+  localparam int SWEEP_READS = 24;
+
+  task automatic test_floor_hit_reset_sweep();
+    floor_row first_row;
+    floor_row second_row;
+    in_word_t wrong;
+    logic [31:0] values [SWEEP_READS];
+    int tries;
+    int copies_seen;
+    logic [31:0] value;
+
+    // random sets whose words leave no long gap under a floor of 255
+    start_prediction();
+    tries = 0;
+    do begin
+      first_row = predict_row(scenes.make_random_set(), 1, 2, 4);
+      second_row = predict_row(scenes.make_random_set(), 1, 2, 4);
+      tries++;
+    end while (tries < 10 && (passing_run(first_row, 255, 0, 200) > 2 || passing_run(second_row, 255, 0, 200) > 2));
+    if (passing_run(first_row, 255, 0, 200) > 2 || passing_run(second_row, 255, 0, 200) > 2)
+      fail("floor_reset_sweep: no random set has a zeroed word in every three");
+
+    source_reread = 0;
+    source_percent = 100;
+    source_garbage = 0;
+    sink_mode = SINK_READY;
+    wait_rows_done();
+    reg_write_word(ADDRESS_FRAME_ROWS, 384);
+    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 255));
+    wait_config_taken();
+    wrong.data = 32'h0;
+    wrong.view = 4'd3;
+    wrong.last = 0;
+    copies_seen = 0;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      int first_error;
+      phase_core_reset(40);
+      source_queue.delete();
+      expect_floor(rows_total, 255);
+      push_set(first_row.set);
+      wait_output_word(1);
+      fork
+        begin
+          wait_cycles(40);
+          for (int n = 0; n < SWEEP_READS; n++)
+            reg_read_word(ADDRESS_STATUS, values[n]);
+        end
+        begin
+          wait_cycles(100 + trial);
+          source_queue.push_back(wrong);
+          wait_cycles(10);
+          core_reset(3, 3100);
+          wait_core_running();
+          source_queue.delete();
+          if (trial % 3 == 0) begin
+            expect_floor(rows_total, 255);
+            push_set(second_row.set);
+          end
+        end
+      join
+
+      first_error = -1;
+      for (int n = 1; n < SWEEP_READS && first_error < 0; n++)
+        if (values[n][0] === 1'b1 && values[n - 1][0] === 1'b0)
+          first_error = n;
+      if (values[0][0] !== 1'b0)
+        fail($sformatf("floor_reset_sweep: trial %0d, STATUS reads %h before the order error", trial, values[0]));
+      if (first_error >= 0) begin
+        copies_seen++;
+        if (values[first_error][2] !== 1'b1)
+          fail($sformatf("floor_reset_sweep: trial %0d, the first copy with ORDER_ERROR reads STATUS %h, without FLOOR_HIT",
+                         trial, values[first_error]));
+      end
+      if (trial % 3 == 0)
+        wait_output_word(60);
+    end
+    $display("INFO floor_reset_sweep: the copy with ORDER_ERROR reached the register side in %0d of %0d trials",
+             copies_seen, SWEEP_TRIALS);
+    if (copies_seen == 0 || copies_seen == SWEEP_TRIALS)
+      fail($sformatf("floor_reset_sweep: the copy with ORDER_ERROR crossed in %0d of %0d trials, so the reset never met the transfer that carries it",
+                     copies_seen, SWEEP_TRIALS));
+    phase_core_reset(40);
+    wait_cycles(100);
+    reg_read_word(ADDRESS_STATUS, value);
+  endtask
+
   // Watchdog
   longint cycle_limit = 400000;
 
@@ -3501,21 +4358,31 @@
         test_edges();
       "random":
         test_random();
-      "floor_zero":
+      "floor_zero": begin
         test_floor_zero();
+        test_floor_hits_random();
+      end
       "floor_frames":
         test_floor_frames();
-      "floor_values":
+      "floor_values": begin
         test_floor_values();
-      "floor_resets":
+        test_floor_hit_accesses();
+        test_floor_hit_phases();
+      end
+      "floor_resets": begin
         test_floor_resets();
+        test_floor_hit_resets();
+        test_floor_hit_reset_sweep();
+      end
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_rows_done();
     wait_cycles(4 * status_age);
+    reg_read_word(ADDRESS_STATUS, id);
     check_step(1);
+    check_floor_hits();
     $display("INFO %s: %0d rows checked, %0d rows not checked, %0d register reads of applied values checked, %0d skipped, %0d cycles",
              test_name, rows_checked, rows_unchecked, observations_checked, observations_skipped, cycle);
     $display("INFO %s: longest run of output words on consecutive cycles %0d", test_name, longest_burst);
