// Self-checking testbench of asansol_epi
`timescale 1ns/1ps

module asansol_epi_tb;
  import epi_model_pkg::*;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] view;
    logic last;
  } in_word_t;

  typedef struct {
    logic [15:0] data;
    logic last;
    longint offer;
    longint transfer;
    int epoch;
  } out_word_t;

  typedef enum int {ITEM_ROW, ITEM_DISCARD, ITEM_RESET} item_kind_t;
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_BURST, SINK_PATTERN, SINK_EVERY, SINK_HOLD_510} sink_mode_t;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDRESS_TUNING = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_APPLIED_FRAME_ROWS = 8'h14;
  localparam logic [7:0] ADDRESS_APPLIED_TUNING = 8'h18;
  localparam logic [7:0] ADDRESS_COUNTS = 8'h1C;
  localparam logic [31:0] COMMAND_RESTART = 32'h1;
  localparam logic [31:0] COMMAND_CLEAR_ERROR = 32'h2;

  localparam int LATENCY_LIMIT = 36;
  localparam int ROW_CYCLES = 2048;
  localparam int MAX_HYPOTHESES = 16;
  localparam int MAX_REPORTS = 30;

  // Test items for the lazy output check
  class check_item;
    item_kind_t kind = ITEM_ROW;
    epi_row_set set;
    longint start_cycle = 0;
    longint event_cycle = 0;
    longint exit_cycle = 0;
    int epoch = 0;
    int row = 0;
    bit began_in_order = 0;
    int first_event = 0;
  endclass

  class config_event;
    epi_config_t snapshot = CONFIG_RESET;
    bit restart = 0;
    longint earliest = 0;
    longint latest = 0;
  endclass

  class reg_request;
    bit write = 0;
    logic [7:0] address = 0;
    logic [31:0] wdata = 0;
    logic [31:0] rdata = 0;
    bit at_reset_exit = 0;
    bit done = 0;
    longint raised = 0;
  endclass

  class observation;
    logic [7:0] address = 0;
    logic [31:0] value = 0;
    longint cycle = 0;
  endclass

  // Ports
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic in_valid = 0;
  logic in_ready;
  logic [31:0] in_data = 0;
  logic [3:0] in_view = 0;
  logic in_last = 0;
  logic out_valid;
  logic out_ready = 0;
  logic [15:0] out_data;
  logic out_last;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  asansol_epi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_view   (in_view),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Bench state
  longint trace_from = -1;
  longint trace_to = -2;
  string test_name;
  int errors = 0;
  int reports = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint clk_period_ps = 0;
  longint clk_high_ps = 0;
  localparam longint REG_HALF_PS = 20000;
  localparam longint REG_FIRST_EDGE_PS = 23700;
  longint config_window = 0;
  longint status_age = 0;
  bit checks_on = 0;
  bit reg_checks_on = 0;
  int shear = 0;
  epi_model model;
  epi_input_model input_model;


  // Random numbers from a bench generator rather than $urandom, to give the same stimulus on any simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ (seed * 64'h100000001B3);
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  bench_random rng;

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return int'(rng.next() % 100) < percent;
  endfunction

  // Reports
  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    else if (reports == MAX_REPORTS)
      $display("ERROR %s: further errors not printed", test_name);
    reports++;
  endfunction

  // Clocks: clk from +period_ns, reg_clk at 40 ns with an unrelated phase
  initial begin
    real period_ns;
    period_ns = 12.12;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    config_window = (1500000 + clk_period_ps - 1) / clk_period_ps;
    status_age = config_window;
    forever begin
      #(real'(clk_period_ps - clk_high_ps) / 1000.0);
      clk = 1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 0;
    end
  end

  initial begin
    #(real'(REG_FIRST_EDGE_PS - REG_HALF_PS) / 1000.0);
    forever begin
      #(real'(REG_HALF_PS) / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  function automatic bit at_clk_edge(real now_ns);
    longint offset;
    offset = longint'(now_ns * 1000.0) - (clk_period_ps - clk_high_ps);
    return offset >= 0 && offset % clk_period_ps == 0;
  endfunction

  function automatic bit at_reg_edge(real now_ns);
    longint offset;
    offset = longint'(now_ns * 1000.0) - REG_FIRST_EDGE_PS;
    return offset >= 0 && offset % (2 * REG_HALF_PS) == 0;
  endfunction

  // Bench copies of the two reset synchronizers
  bit core_sync1 = 0;
  bit core_sync2 = 0;
  bit reg_sync1 = 0;
  bit reg_sync2 = 0;

  always @(posedge clk) begin
    core_sync2 <= core_sync1;
    core_sync1 <= (rst_n === 1'b1);
  end

  always @(posedge reg_clk) begin
    reg_sync2 <= reg_sync1;
    reg_sync1 <= (reg_rst_n === 1'b1);
  end

  // Outputs change only after an edge of their own clock
  always @(in_ready or out_valid or out_data or out_last)
    if (checks_on && !at_clk_edge($realtime))
      fail($sformatf("east or west output changed between clk edges at %f ns", $realtime));

  always @(reg_ack or reg_rdata)
    if (reg_checks_on && !at_reg_edge($realtime))
      fail($sformatf("register port output changed between reg_clk edges at %f ns", $realtime));

  // Stimulus controls
  in_word_t source_queue [$];
  bit source_reread = 1;
  int source_percent = 100;
  bit source_garbage = 0;
  bit source_ready_seen = 0;
  sink_mode_t sink_mode = SINK_READY;
  int sink_percent = 100;
  int sink_low_max = 8;
  int sink_high_max = 8;
  int sink_period = 5;
  int sink_run = 0;
  int holds_at_510 = 0;
  bit sink_level = 0;
  bit sink_pattern [$];

  // Core-side bookkeeping
  bit core_run_previous = 0;
  int epoch = 0;
  longint epoch_end [$];
  longint core_exit_cycle = 0;
  longint core_entry_cycle = 0;
  int epoch_words = 0;
  int rows_total = 0;
  int epoch_row_base = 0;
  longint set_start_cycle = 0;
  logic [15:0] last_sent_data = 0;
  logic last_sent_last = 0;
  bit offer_open = 0;
  logic [15:0] held_data = 0;
  logic held_last = 0;
  longint offer_start = 0;
  longint sink_low_last = 0;
  longint last_row_finish = 0;
  longint complete_times [$];
  longint finish_times [$];
  longint discard_times [$];
  bit order_error_value = 0;
  longint order_error_stable = 0;
  bit order_error_ambiguous = 0;
  longint clear_latest = 0;
  int max_latency = 0;
  int held_rows_timed = 0;
  int held_latency_min = 1000;
  int held_latency_max = 0;
  int idle_rows_timed = 0;
  int idle_latency_min = 1000;
  int latency_rows = 0;
  bit hold_seen [int];
  int prime_slots = 0;
  int starts_back_to_back = 0;
  int starts_after_priming = 0;
  int primed_latency_max = 0;

  // What the block reports, and the row index that each marked set must get, by serial number
  epi_status_model reported;
  int frame_marks [$];
  int expected_index [int];

  // Per-row records, by serial number
  longint row_complete [int];
  longint row_first_transfer [int];
  longint row_last_transfer [int];
  longint row_release [int];

  // Check queues
  check_item items [$];
  out_word_t received [$];
  config_event events [$];
  observation observations [$];
  epi_core_state hypotheses [$];
  longint last_window = 0;
  int rows_checked = 0;
  int rows_unchecked = 0;
  int discards_taking_restart = 0;
  int discards_holding_config = 0;
  int observations_checked = 0;
  int observations_skipped = 0;

  // Register side bookkeeping
  logic [9:0] reg_frame_rows = 0;
  logic [2:0] reg_recursion_shift = 0;
  logic [3:0] reg_cost_shift = 0;
  logic [7:0] reg_confidence_floor = 0;
  bit reg_run_previous = 0;
  longint reg_exit_cycle = 0;
  longint reg_exit_clk_cycle = 0;
  longint last_config_activity = 0;
  reg_request reg_queue [$];
  reg_request reg_active;
  int reg_state = 0;

  // reg_clk cycles that the host keeps reg_req high after an acknowledge
  int reg_hold_cycles = 0;
  int reg_hold_left = 0;

  function automatic epi_config_t register_config();
    epi_config_t value;
    value.frame_rows = reg_frame_rows;
    value.recursion_shift = reg_recursion_shift;
    value.cost_shift = reg_cost_shift;
    value.confidence_floor = reg_confidence_floor;
    return value;
  endfunction

  function automatic void add_event(epi_config_t snapshot, bit restart, longint earliest);
    config_event e;
    e = new();
    e.snapshot = snapshot;
    e.restart = restart;
    e.earliest = earliest;
    e.latest = earliest + config_window;
    events.push_back(e);
  endfunction

  function automatic int rows_in_flight();
    return complete_times.size() - finish_times.size();
  endfunction

  // Core reset entry and exit, as the bench's synchronizer copy sees them
  function automatic void core_reset_entered();
    check_item it;
    it = new();
    it.kind = ITEM_RESET;
    it.event_cycle = cycle;
    it.exit_cycle = -1;
    it.epoch = epoch;
    items.push_back(it);
    epoch_end.push_back(cycle);
    epoch++;
    epoch_words = 0;
    epoch_row_base = rows_total;
    input_model.reset();
    reported.core_reset();
    last_sent_data = 0;
    last_sent_last = 0;
    offer_open = 0;
    hold_seen.delete(rows_total);
    row_release.delete(rows_total);
    complete_times.delete();
    finish_times.delete();
    discard_times.delete();
    order_error_value = 0;
    order_error_ambiguous = 0;
    order_error_stable = 64'h7FFFFFFFFFFFFFFF;
    core_entry_cycle = cycle;
  endfunction

  function automatic void core_reset_left();
    check_item it;
    core_exit_cycle = cycle;
    order_error_stable = cycle;
    last_config_activity = cycle;
    foreach (items[i])
      if (items[i].kind == ITEM_RESET && items[i].exit_cycle < 0) begin
        it = items[i];
        it.exit_cycle = cycle;
        it.first_event = events.size();
      end
    add_event(register_config(), 0, cycle);
  endfunction

  // Accepted input word
  function automatic void input_accepted(logic [31:0] data, logic [3:0] view, logic last);
    input_outcome_t outcome;
    check_item it;
    if (!input_model.dropping && input_model.expect_view == 0 && input_model.expect_word == 0)
      set_start_cycle = cycle;
    outcome = input_model.accept(data, view, last);
    if (row_release.exists(rows_total) && (outcome != INPUT_COMPLETE || cycle > row_release[rows_total] + 1))
      row_release.delete(rows_total);
    if (outcome == INPUT_COMPLETE) begin
      it = new();
      it.kind = ITEM_ROW;
      it.set = input_model.take_set();
      it.start_cycle = set_start_cycle;
      it.event_cycle = cycle;
      it.epoch = epoch;
      it.row = rows_total;
      items.push_back(it);
      if (frame_marks.size() > 0)
        expected_index[rows_total] = frame_marks.pop_front();
      row_complete[rows_total] = cycle;
      complete_times.push_back(cycle);
      rows_total++;
    end else if (outcome == INPUT_DISCARD) begin
      it = new();
      it.kind = ITEM_DISCARD;
      it.start_cycle = input_model.began_in_order ? set_start_cycle : cycle;
      it.event_cycle = cycle;
      it.epoch = epoch;
      it.began_in_order = input_model.began_in_order;
      items.push_back(it);
      discard_times.push_back(cycle);
      reported.set_discarded();
      if (frame_marks.size() > 0)
        void'(frame_marks.pop_front());
      if (!order_error_value) begin
        order_error_value = 1;
        if (cycle <= clear_latest)
          order_error_ambiguous = 1;
        else
          order_error_stable = cycle;
      end else if (order_error_ambiguous && cycle > clear_latest) begin
        order_error_ambiguous = 0;
        order_error_stable = cycle;
      end
    end
  endfunction

  // Output word taken
  // Back-to-back output words show that the output FIFO filled and column issue stopped
  int burst = 0;
  int longest_burst = 0;
  longint last_transfer = -10;

  // Words of every row by serial number, {out_last, out_data}, for the confidence floor tests
  bit capture_rows = 0;
  logic [16:0] row_words [int][$];
  int zero_words_held = 0;

  function automatic void output_taken(logic [15:0] data, logic last);
    out_word_t w;
    int serial;
    int position;
    w.data = data;
    w.last = last;
    w.offer = offer_start;
    w.transfer = cycle;
    w.epoch = epoch;
    received.push_back(w);
    burst = (cycle == last_transfer + 1) ? burst + 1 : 1;
    last_transfer = cycle;
    if (burst > longest_burst)
      longest_burst = burst;
    serial = epoch_row_base + epoch_words / WIDTH;
    position = epoch_words % WIDTH;
    if (capture_rows)
      row_words[serial].push_back({last, data});
    if (position == 0) begin
      row_first_transfer[serial] = cycle;
      // A held row starts back to back, or exactly prime_slots slots after the last column when a
      // window must prime, so its first result leaves 4 or 4 * prime_slots cycles after the last
      // result of the row before. Both leave as they are made once out_ready has been high for 40
      // cycles, which empties the output FIFO.
      if (row_release.exists(serial) && serial > epoch_row_base && row_last_transfer.exists(serial - 1) &&
          sink_low_last < row_last_transfer[serial - 1] - 40) begin
        longint gap;
        gap = cycle - row_last_transfer[serial - 1];
        if (gap == 4)
          starts_back_to_back++;
        else if (gap == 4 * prime_slots) begin
          starts_after_priming++;
          if (cycle - row_complete[serial] > primed_latency_max)
            primed_latency_max = int'(cycle - row_complete[serial]);
        end else
          fail($sformatf("row %0d: first result %0d cycles after the last result of the row before, expected 4, or %0d after priming",
                         serial, gap, 4 * prime_slots));
      end
      if (row_complete.exists(serial) && sink_low_last < row_complete[serial] - 64) begin
        int latency;
        latency = int'(cycle - row_complete[serial]);
        if (latency > max_latency)
          max_latency = latency;
        latency_rows++;
        if (row_release.exists(serial)) begin
          latency = int'(cycle - row_release[serial] - 1);
          held_rows_timed++;
          if (latency < held_latency_min)
            held_latency_min = latency;
          if (latency > held_latency_max)
            held_latency_max = latency;
        end else if (!hold_seen.exists(serial)) begin
          idle_rows_timed++;
          if (latency < idle_latency_min)
            idle_latency_min = latency;
        end
        if (latency > LATENCY_LIMIT)
          fail($sformatf("row %0d: first result %0d cycles after the set's last word (limit %0d)",
                         serial, latency, LATENCY_LIMIT));
      end
    end
    if (position == WIDTH - 1) begin
      row_last_transfer[serial] = cycle;
      reported.row_done();
      finish_times.push_back(offer_start);
      last_row_finish = cycle;
    end
    epoch_words++;
    last_sent_data = data;
    last_sent_last = last;
  endfunction

  // Every clk cycle: sample at the falling edge, check, drive, and count the transfers of the next rising edge
  always @(negedge clk) begin
    bit run;
    bit run_before;
    logic ready_now;
    logic valid_now;
    logic [15:0] data_now;
    logic last_now;

    cycle++;
    run = core_sync2;
    run_before = core_run_previous;
    ready_now = in_ready;
    valid_now = out_valid;
    data_now = out_data;
    last_now = out_last;

    if (checks_on && !run && run_before)
      core_reset_entered();
    if (checks_on && run && !run_before)
      core_reset_left();

    if (checks_on) begin
      if (!run || !run_before) begin
        if (ready_now !== 1'b0)
          fail($sformatf("in_ready is %b in or right after a core reset", ready_now));
        if (valid_now !== 1'b0)
          fail($sformatf("out_valid is %b in or right after a core reset", valid_now));
        if (data_now !== 16'h0 || last_now !== 1'b0)
          fail($sformatf("out_data/out_last %h/%b in or right after a core reset, expected 0", data_now, last_now));
      end else begin
        if (!input_model.completing_next() && ready_now !== 1'b1)
          fail($sformatf("in_ready is %b while view %0d word %0d is expected (dropping %0d)", ready_now,
                         input_model.expect_view, input_model.expect_word, input_model.dropping));
        if (input_model.completing_next() && rows_in_flight() == 0 && cycle > last_row_finish + 2 &&
            ready_now !== 1'b1)
          fail("in_ready is low for the completing word with no row in flight");
        if ($isunknown(valid_now))
          fail("out_valid is unknown");
        if (offer_open) begin
          if (valid_now !== 1'b1 || data_now !== held_data || last_now !== held_last)
            fail($sformatf("stalled output word changed: valid %b data %h last %b, held %h %b",
                           valid_now, data_now, last_now, held_data, held_last));
        end
        if (valid_now === 1'b0 && (data_now !== last_sent_data || last_now !== last_sent_last))
          fail($sformatf("out_data/out_last %h/%b while out_valid is low, last word sent %h/%b",
                         data_now, last_now, last_sent_data, last_sent_last));
        if (valid_now === 1'b1 && last_now !== (epoch_words % WIDTH == WIDTH - 1))
          fail($sformatf("out_last is %b on pixel %0d of a row", last_now, epoch_words % WIDTH));
      end
    end

    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE cycle %0d run %b in_ready %b expect %0d/%0d drop %b | out_valid %b out_data %h out_last %b",
               cycle, run, ready_now, input_model.expect_view, input_model.expect_word, input_model.dropping,
               valid_now, data_now, last_now);

    // source for this cycle
    if (source_queue.size() > 0 && (!source_reread || source_ready_seen) && random_percent(source_percent)) begin
      in_valid = 1;
      in_data = source_queue[0].data;
      in_view = source_queue[0].view;
      in_last = source_queue[0].last;
    end else begin
      in_valid = 0;
      if (source_garbage) begin
        in_data = random32();
        in_view = 4'(random32());
        in_last = 1'(random32());
      end
    end
    source_ready_seen = (ready_now === 1'b1);

    // sink for this cycle
    case (sink_mode)
      SINK_READY:
        out_ready = 1;
      SINK_RANDOM:
        out_ready = random_percent(sink_percent);
      SINK_BURST: begin
        if (sink_run <= 0) begin
          sink_level = !sink_level;
          sink_run = sink_level ? random_range(1, sink_high_max) : random_range(1, sink_low_max);
        end
        sink_run--;
        out_ready = sink_level;
      end
      SINK_PATTERN:
        out_ready = (sink_pattern.size() > 0) ? sink_pattern.pop_front() : 1'b1;
      SINK_EVERY:
        out_ready = (cycle % sink_period == 0);
      SINK_HOLD_510: begin
        if (valid_now === 1'b1 && !offer_open && epoch_words % WIDTH == WIDTH - 2) begin
          sink_run = sink_low_max;
          holds_at_510++;
        end
        out_ready = (sink_run <= 0);
        if (sink_run > 0)
          sink_run--;
      end
    endcase
    if (!out_ready)
      sink_low_last = cycle;

    if (cycle >= trace_from && cycle <= trace_to)
      $display("TRACE cycle %0d   in_valid %b view %0d last %b | out_ready %b", cycle, in_valid, in_view, in_last, out_ready);

    // transfers on the coming rising edge
    if (checks_on && run && run_before) begin
      if (input_model.completing_next() && ready_now === 1'b1 && hold_seen.exists(rows_total) &&
          !row_release.exists(rows_total))
        row_release[rows_total] = cycle;
      if (in_valid && ready_now === 1'b1) begin
        input_accepted(in_data, in_view, in_last);
        void'(source_queue.pop_front());
      end else if (in_valid && input_model.completing_next())
        hold_seen[rows_total] = 1;

      if (valid_now === 1'b1 && !offer_open)
        offer_start = cycle;
      if (valid_now === 1'b1 && out_ready) begin
        output_taken(data_now, last_now);
        offer_open = 0;
      end else if (valid_now === 1'b1) begin
        offer_open = 1;
        held_data = data_now;
        held_last = last_now;
        if (data_now === 16'h0)
          zero_words_held++;
      end
    end

    if (checks_on)
      check_step(0);
    core_run_previous = run;
  end

  // Status reads are checked at once where the bench knows the value over the copy's age
  function automatic void check_status_read(logic [7:0] address, logic [31:0] value, longint at);
    longint copy_from;
    int low;
    int high;
    copy_from = at - status_age;
    if (copy_from <= core_exit_cycle || copy_from <= reg_exit_clk_cycle || core_entry_cycle > core_exit_cycle)
      return;
    if (address == ADDRESS_STATUS) begin
      if (value[31:2] != 0)
        fail($sformatf("STATUS reads %h, bits 31:2 must be 0", value));
      if (!order_error_ambiguous && copy_from >= order_error_stable && value[0] !== order_error_value)
        fail($sformatf("STATUS.ORDER_ERROR reads %b, expected %b", value[0], order_error_value));
      if (copy_from - config_window > last_config_activity && value[1] !== 1'b0)
        fail("STATUS.CONFIG_BUSY reads 1 long after the last configuration change");
    end
    if (address == ADDRESS_COUNTS) begin
      low = 0;
      high = 0;
      foreach (finish_times[i])
        if (finish_times[i] <= copy_from)
          low++;
      foreach (complete_times[i])
        if (complete_times[i] <= at)
          high++;
      if (int'(value[15:0]) < low || int'(value[15:0]) > high)
        fail($sformatf("COUNTS.ROWS_DONE reads %0d, expected %0d to %0d", value[15:0], low, high));
      low = 0;
      high = 0;
      foreach (discard_times[i]) begin
        if (discard_times[i] <= copy_from)
          low++;
        if (discard_times[i] <= at)
          high++;
      end
      if (int'(value[31:16]) < low || int'(value[31:16]) > high)
        fail($sformatf("COUNTS.SETS_DROPPED reads %0d, expected %0d to %0d", value[31:16], low, high));
    end
  endfunction

  // Register port: sample at the falling edge of reg_clk, check, and drive the host side
  always @(negedge reg_clk) begin
    bit run;
    bit run_before;
    logic ack_now;
    logic [31:0] rdata_now;

    reg_cycle++;
    run = reg_sync2;
    run_before = reg_run_previous;
    ack_now = reg_ack;
    rdata_now = reg_rdata;

    if (reg_checks_on && !run && run_before) begin
      reg_frame_rows = CONFIG_RESET.frame_rows;
      reg_recursion_shift = CONFIG_RESET.recursion_shift;
      reg_cost_shift = CONFIG_RESET.cost_shift;
      reg_confidence_floor = CONFIG_RESET.confidence_floor;
    end
    if (reg_checks_on && run && !run_before) begin
      reg_exit_cycle = reg_cycle;
      reg_exit_clk_cycle = cycle;
      last_config_activity = cycle;
      add_event(CONFIG_RESET, 0, cycle - 3);
    end

    if (reg_checks_on) begin
      if ($isunknown(ack_now))
        fail("reg_ack is unknown");
      if (ack_now !== 1'b1 && rdata_now !== 32'h0)
        fail($sformatf("reg_rdata is %h without reg_ack", rdata_now));
      if (!run && ack_now === 1'b1)
        fail("reg_ack during a register reset");
      if (ack_now === 1'b1) begin
        if (reg_active == null || reg_state != 1)
          fail("reg_ack without an outstanding request");
        else
          register_acknowledged(rdata_now);
      end
    end

    // host side
    case (reg_state)
      0: begin
        if (reg_queue.size() > 0 && (!reg_queue[0].at_reset_exit || (run && !run_before))) begin
          reg_active = reg_queue.pop_front();
          reg_req = 1;
          reg_write = reg_active.write;
          reg_addr = reg_active.address;
          reg_wdata = reg_active.wdata;
          reg_active.raised = reg_cycle;
          reg_state = 1;
        end else if (reg_checks_on) begin
          reg_write = 1'(random32());
          reg_addr = 8'(random32());
          reg_wdata = random32();
        end
      end
      1: begin
        if (reg_cycle - reg_active.raised > 40) begin
          fail($sformatf("no reg_ack for the request to %h raised %0d reg_clk cycles ago",
                         reg_active.address, reg_cycle - reg_active.raised));
          reg_active.done = 1;
          reg_req = 0;
          reg_state = 3;
        end
      end
      2: begin
        if (reg_hold_left > 0)
          reg_hold_left--;
        else begin
          reg_req = 0;
          reg_state = 3;
        end
      end
      3:
        reg_state = 0;
      default:
        reg_state = 0;
    endcase
    reg_run_previous = run;
  end

  function automatic void register_acknowledged(logic [31:0] rdata_now);
    longint earliest;
    longint latest;
    logic [31:0] expected;
    bit known;
    observation o;

    // acknowledge timing
    earliest = reg_active.raised + 1;
    latest = earliest;
    if (reg_exit_cycle > reg_active.raised) begin
      earliest = reg_exit_cycle + 1;
      latest = reg_exit_cycle + 3;
    end
    if (reg_cycle < earliest || reg_cycle > latest)
      fail($sformatf("reg_ack %0d reg_clk cycles after the request to %h was raised, expected %0d to %0d",
                     reg_cycle - reg_active.raised, reg_active.address,
                     earliest - reg_active.raised, latest - reg_active.raised));
    reg_active.rdata = rdata_now;

    if (reg_active.write) begin
      if (rdata_now !== 32'h0)
        fail($sformatf("reg_rdata %h with the acknowledge of a write", rdata_now));
      case ({reg_active.address[7:2], 2'b00})
        ADDRESS_FRAME_ROWS: begin
          reg_frame_rows = reg_active.wdata[9:0];
          add_event(register_config(), 0, cycle - 3);
          last_config_activity = cycle;
        end
        ADDRESS_TUNING: begin
          reg_recursion_shift = reg_active.wdata[2:0];
          reg_cost_shift = reg_active.wdata[11:8];
          reg_confidence_floor = reg_active.wdata[23:16];
          add_event(register_config(), 0, cycle - 3);
          last_config_activity = cycle;
        end
        ADDRESS_COMMAND: begin
          add_event(register_config(), reg_active.wdata[0], cycle - 3);
          last_config_activity = cycle;
          if (reg_active.wdata[1]) begin
            reported.clear_error();
            clear_latest = cycle + config_window;
            if (order_error_value) begin
              order_error_value = 0;
              order_error_ambiguous = 0;
            end
            order_error_stable = clear_latest;
          end
        end
        default: ;
      endcase
    end else begin
      known = 1;
      case ({reg_active.address[7:2], 2'b00})
        ADDRESS_ID:
          expected = id_word((shear == 0) ? int'(rdata_now[3:0]) : shear);
        ADDRESS_FRAME_ROWS:
          expected = {22'd0, reg_frame_rows};
        ADDRESS_TUNING:
          expected = {8'd0, reg_confidence_floor, 4'd0, reg_cost_shift, 5'd0, reg_recursion_shift};
        ADDRESS_COMMAND:
          expected = 0;
        ADDRESS_STATUS, ADDRESS_COUNTS: begin
          known = 0;
          check_status_read({reg_active.address[7:2], 2'b00}, rdata_now, cycle);
        end
        ADDRESS_APPLIED_FRAME_ROWS, ADDRESS_APPLIED_TUNING: begin
          known = 0;
          if (rdata_now[31:24] != 0 || rdata_now[15:12] != 0 ||
              (reg_active.address[3:2] == 2'b01 && rdata_now[23:10] != 0) ||
              (reg_active.address[3:2] == 2'b10 && rdata_now[7:3] != 0))
            fail($sformatf("APPLIED register %h reads %h with bits outside its fields", reg_active.address, rdata_now));
          if (cycle - status_age > core_exit_cycle && cycle - status_age > reg_exit_clk_cycle &&
              core_entry_cycle < core_exit_cycle) begin
            o = new();
            o.address = {reg_active.address[7:2], 2'b00};
            o.value = rdata_now;
            o.cycle = cycle;
            observations.push_back(o);
          end else
            observations_skipped++;
        end
        default:
          expected = 0;
      endcase
      if (known && rdata_now !== expected)
        fail($sformatf("register %h reads %h, expected %h", reg_active.address, rdata_now, expected));
    end
    reg_active.done = 1;
    reg_hold_left = reg_hold_cycles;
    reg_state = 2;
  endfunction

  // Lazy output check against the model, with one hypothesis for every order in which configuration
  // crossings and row starts may have met
  function automatic void take_event(epi_core_state state, config_event e);
    state.pending = e.snapshot;
    if (e.restart)
      state.restart_pending = 1;
    state.next_event++;
  endfunction

  function automatic void branch_events(longint low, longint high);
    epi_core_state work [$];
    epi_core_state done [$];
    epi_core_state state;
    epi_core_state other;
    work = hypotheses;
    while (work.size() > 0) begin
      state = work.pop_front();
      while (state.next_event < events.size()) begin
        config_event e;
        e = events[state.next_event];
        if (e.latest < low)
          take_event(state, e);
        else if (e.earliest >= high)
          break;
        else begin
          other = state.copy();
          take_event(other, e);
          work.push_back(other);
          break;
        end
      end
      done.push_back(state);
    end
    hypotheses = done;
  endfunction

  function automatic void unique_hypotheses();
    epi_core_state kept [$];
    bit duplicate;
    foreach (hypotheses[i]) begin
      duplicate = 0;
      foreach (kept[j])
        if (kept[j].same(hypotheses[i]))
          duplicate = 1;
      if (!duplicate)
        kept.push_back(hypotheses[i]);
    end
    if (kept.size() > MAX_HYPOTHESES) begin
      fail($sformatf("%0d configuration hypotheses open; keeping %0d", kept.size(), MAX_HYPOTHESES));
      kept = kept[0:MAX_HYPOTHESES - 1];
    end
    hypotheses = kept;
  endfunction

  function automatic void flush_observations(longint limit);
    epi_core_state kept [$];
    observation o;
    logic [31:0] expected;
    while (observations.size() > 0 && observations[0].cycle < limit) begin
      o = observations.pop_front();
      if (o.cycle - status_age <= last_window) begin
        observations_skipped++;
        continue;
      end
      kept.delete();
      foreach (hypotheses[i]) begin
        if (o.address == ADDRESS_APPLIED_FRAME_ROWS)
          expected = {22'd0, hypotheses[i].applied.frame_rows};
        else
          expected = tuning_word(hypotheses[i].applied);
        if (o.value === expected)
          kept.push_back(hypotheses[i]);
      end
      observations_checked++;
      if (kept.size() == 0) begin
        if (o.address == ADDRESS_APPLIED_FRAME_ROWS)
          expected = {22'd0, hypotheses[0].applied.frame_rows};
        else
          expected = tuning_word(hypotheses[0].applied);
        fail($sformatf("register %h read at cycle %0d gives %h, expected %h (%0d hypotheses)",
                       o.address, o.cycle, o.value, expected, hypotheses.size()));
      end else
        hypotheses = kept;
    end
  endfunction

  function automatic int words_available(int item_epoch);
    int n;
    n = 0;
    while (n < received.size() && n < WIDTH && received[n].epoch == item_epoch)
      n++;
    return n;
  endfunction

  function automatic bit check_row(check_item it, bit final_pass);
    int n;
    bit ended;
    longint low;
    longint high;
    epi_core_state kept [$];
    int mismatches;
    int first_bad;
    int shift_cached;
    string report;

    n = words_available(it.epoch);
    ended = it.epoch < epoch || final_pass;
    if (n < WIDTH && !ended)
      return 0;
    if (n == 0)
      return 1;
    low = it.event_cycle;
    high = received[0].offer;
    if (cycle < high + 4 && !final_pass)
      return 0;

    flush_observations(low);
    branch_events(low, high);

    shift_cached = -1;
    report = "";
    foreach (hypotheses[h]) begin
      epi_core_state state;
      bit first;
      state = hypotheses[h];
      state.start_row(1);
      first = (state.row_index == 0);
      if (!first && !state.history_known) begin
        kept.push_back(state);
        continue;
      end
      if (int'(state.applied.cost_shift) != shift_cached) begin
        model.compute_costs(it.set, int'(state.applied.cost_shift));
        shift_cached = int'(state.applied.cost_shift);
      end
      model.finish_row(state, first, int'(state.applied.recursion_shift), int'(state.applied.confidence_floor));
      state.history_known = 1;
      mismatches = 0;
      first_bad = -1;
      for (int x = 0; x < n; x++)
        if (received[x].data !== model.words[x]) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = x;
        end
      if (mismatches == 0)
        kept.push_back(state);
      else if (report == "")
        report = $sformatf("row %0d (set complete at cycle %0d, row index %0d, FRAME_ROWS %0d K %0d COST_SHIFT %0d floor %0d): %0d of %0d words differ; first at pixel %0d, cycle %0d: expected %h got %h",
                           it.row, it.event_cycle, state.row_index, state.applied.frame_rows,
                           state.applied.recursion_shift, state.applied.cost_shift, state.applied.confidence_floor,
                           mismatches, n, first_bad,
                           received[first_bad].transfer, model.words[first_bad], received[first_bad].data);
    end

    if (kept.size() == 0) begin
      fail({report, $sformatf(" (%0d hypotheses)", hypotheses.size())});
      kept.push_back(hypotheses[0]);
    end
    if (expected_index.exists(it.row))
      foreach (kept[h])
        if (kept[h].row_index != expected_index[it.row]) begin
          fail($sformatf("row %0d takes row index %0d, expected %0d", it.row, kept[h].row_index,
                         expected_index[it.row]));
          break;
        end
    if (hypotheses.size() > 1 && kept.size() == 1 && kept[0].row_index == 0)
      $display("INFO row %0d starts a frame with FRAME_ROWS %0d K %0d COST_SHIFT %0d, one of %0d configurations open",
               it.row, kept[0].applied.frame_rows, kept[0].applied.recursion_shift, kept[0].applied.cost_shift,
               hypotheses.size());
    if (!kept[0].history_known)
      rows_unchecked++;
    else
      rows_checked++;
    hypotheses = kept;
    unique_hypotheses();
    last_window = high;
    for (int x = 0; x < n; x++)
      void'(received.pop_front());
    return 1;
  endfunction

  function automatic bit check_discard(check_item it, bit final_pass);
    longint high;
    bit restart_in_all;
    bit held_in_all;
    if (!it.began_in_order)
      return 1;
    if (received.size() > 0 && received[0].epoch == it.epoch)
      high = received[0].offer;
    else if (it.epoch < epoch)
      high = epoch_end[it.epoch];
    else if (final_pass)
      high = cycle;
    else
      return 0;
    if (cycle < high + 4 && !final_pass)
      return 0;

    flush_observations(it.start_cycle);
    branch_events(it.start_cycle, high);

    // The set uses up a pending restart and applies no configuration, even at row index 0.
    restart_in_all = 1;
    held_in_all = 1;
    foreach (hypotheses[h]) begin
      if (!hypotheses[h].restart_pending)
        restart_in_all = 0;
      if ((!hypotheses[h].restart_pending && hypotheses[h].next_index != 0) ||
          hypotheses[h].pending == hypotheses[h].applied)
        held_in_all = 0;
      hypotheses[h].start_row(0);
    end
    if (restart_in_all)
      discards_taking_restart++;
    if (held_in_all)
      discards_holding_config++;
    unique_hypotheses();
    last_window = high;
    return 1;
  endfunction

  function automatic bit check_reset(check_item it, bit final_pass);
    epi_core_state fresh;
    if (it.exit_cycle < 0 && !final_pass)
      return 0;
    flush_observations(it.event_cycle);
    while (received.size() > 0 && received[0].epoch == it.epoch) begin
      fail($sformatf("output word %h at cycle %0d belongs to no row", received[0].data, received[0].transfer));
      void'(received.pop_front());
    end
    fresh = new();
    fresh.history_known = 0;
    fresh.next_event = (it.exit_cycle < 0) ? events.size() : it.first_event;
    hypotheses.delete();
    hypotheses.push_back(fresh);
    last_window = (it.exit_cycle < 0) ? cycle : it.exit_cycle;
    return 1;
  endfunction

  function automatic void check_step(bit final_pass);
    bit done;
    while (items.size() > 0) begin
      case (items[0].kind)
        ITEM_ROW:
          done = check_row(items[0], final_pass);
        ITEM_DISCARD:
          done = check_discard(items[0], final_pass);
        default:
          done = check_reset(items[0], final_pass);
      endcase
      if (!done)
        break;
      void'(items.pop_front());
    end
    if (final_pass) begin
      flush_observations(64'h7FFFFFFFFFFFFFFF);
      while (received.size() > 0) begin
        fail($sformatf("output word %h at cycle %0d belongs to no row", received[0].data, received[0].transfer));
        void'(received.pop_front());
      end
    end
  endfunction

  // Stimulus: row sets
  function automatic void push_set(epi_row_set set);
    in_word_t w;
    for (int v = 0; v < VIEWS; v++)
      for (int k = 0; k < WORDS; k++) begin
        w.data = set.word(v, k);
        w.view = 4'(v);
        w.last = (k == WORDS - 1);
        source_queue.push_back(w);
      end
  endfunction

  function automatic void set_words(epi_row_set set, ref in_word_t list [$]);
    in_word_t w;
    list.delete();
    for (int v = 0; v < VIEWS; v++)
      for (int k = 0; k < WORDS; k++) begin
        w.data = set.word(v, k);
        w.view = 4'(v);
        w.last = (k == WORDS - 1);
        list.push_back(w);
      end
  endfunction

  function automatic void keep_words(ref in_word_t list [$], input int count);
    while (list.size() > count)
      void'(list.pop_back());
  endfunction

  function automatic void push_words(in_word_t list [$]);
    foreach (list[i])
      source_queue.push_back(list[i]);
  endfunction

  // Stimulus sets
  class bench_scenes;
    bench_random rng;
    int shear;
    int view_count;
    int slope_count;
    int steady_rows;

    // loop bounds kept in variables, so the simulator compiles these searches as loops
    function new(bench_random source, int shear_value);
      rng = source;
      shear = shear_value;
      view_count = VIEWS;
      slope_count = SLOPES;
      steady_rows = 6;
    endfunction

    function int random_range(int low, int high);
      return rng.range(low, high);
    endfunction

    function int unsigned random32();
      return rng.next();
    endfunction

    // Textured scene: eight regions of 64 columns, each at its own true slope
    function epi_row_set make_scene(int slopes [8], int noise);
      epi_row_set set;
      int texture [WIDTH + 64];
      int level;
      set = new();
      level = random_range(40, 215);
      for (int x = 0; x < WIDTH + 64; x++) begin
        level += random_range(-14, 14);
        if (level < 5)
          level = 5;
        if (level > 250)
          level = 250;
        texture[x] = level;
      end
      for (int v = 0; v < VIEWS; v++)
        for (int x = 0; x < WIDTH; x++) begin
          int q;
          int i;
          int f;
          int value;
          q = -shear_quarters(v - CENTER, slopes[x / 64], shear);
          i = q >>> 2;
          f = q & 3;
          value = ((4 - f) * texture[x + 32 + i] + f * texture[x + 33 + i] + 2) / 4;
          if (noise > 0)
            value += random_range(-noise, noise);
          set.pixel[v][x] = 8'((value < 0) ? 0 : (value > 255) ? 255 : value);
        end
      return set;
    endfunction

    function epi_row_set make_uniform_scene(int slope, int noise);
      int slopes [8];
      foreach (slopes[i])
        slopes[i] = slope;
      return make_scene(slopes, noise);
    endfunction

    function epi_row_set make_mixed_scene(int noise);
      int slopes [8];
      foreach (slopes[i])
        slopes[i] = random_range(0, 15);
      return make_scene(slopes, noise);
    endfunction

    function epi_row_set make_random_set();
      epi_row_set set;
      set = new();
      for (int v = 0; v < VIEWS; v++)
        for (int x = 0; x < WIDTH; x++)
          set.pixel[v][x] = 8'(random32());
      return set;
    endfunction

    // Ramps with per-view offsets: every interior column has the same costs
    function epi_row_set make_ramp(int offset [VIEWS]);
      epi_row_set set;
      set = new();
      for (int v = 0; v < VIEWS; v++)
        for (int x = 0; x < WIDTH; x++)
          set.pixel[v][x] = 8'(x + 64 + offset[v]);
      return set;
    endfunction

    // Bright and dark bars at both ends of the row exercise the edge clamps
    function epi_row_set make_edge_set();
      epi_row_set set;
      set = make_mixed_scene(1);
      for (int v = 0; v < VIEWS; v++)
        for (int x = 0; x < 12; x++) begin
          set.pixel[v][x] = 8'((x + v) % 3 == 0 ? 250 : 5 + 20 * v);
          set.pixel[v][WIDTH - 1 - x] = 8'((x + 2 * v) % 4 == 0 ? 3 : 240 - 20 * v);
        end
      return set;
    endfunction

    // Rounding case of the recursion: ramps whose steady costs make a hypothesis that rises from below
    // settle just above the best one; truncation would leave it below and let it win
    function bit find_rounding_case(output int start_offset [VIEWS], output int steady_offset [VIEWS],
                                              output int cost_shift, output int rising, output int best);
      int quarter [VIEWS][SLOPES];
      int digits [8];
      int steady [SLOPES];
      int initial_cost [SLOPES];
      int rounded [SLOPES];
      int truncated [SLOPES];
      for (int v = 0; v < view_count; v++)
        for (int s = 0; s < slope_count; s++)
          quarter[v][s] = shear_quarters(v - CENTER, s, shear);
      for (int shift = 0; shift < 3; shift++)
        for (int code = 0; code < 6561; code++) begin
          int rest;
          rest = code;
          for (int i = 0; i < view_count - 1; i++) begin
            digits[i] = rest % 3 - 1;
            rest = rest / 3;
          end
          for (int v = 0; v < view_count; v++)
            if (v != CENTER)
              steady_offset[v] = digits[(v < CENTER) ? v : v - 1];
          steady_offset[CENTER] = 0;
          for (int s = 0; s < slope_count; s++) begin
            int total;
            total = 0;
            for (int v = 0; v < view_count; v++)
              if (v != CENTER)
                total += absolute(quarter[v][s] + 4 * steady_offset[v]);
            steady[s] = compress(total, shift);
          end
          best = 0;
          for (int s = 1; s < slope_count; s++)
            if (steady[s] < steady[best])
              best = s;
          for (rising = 0; rising < slope_count; rising++) begin
            int winner_rounded;
            int winner_truncated;
            if (rising == best || steady[rising] <= steady[best] || steady[rising] > steady[best] + 2)
              continue;
            for (int v = 0; v < view_count; v++)
              start_offset[v] = (v == CENTER) ? 0 : -((quarter[v][rising] + 2) >>> 2);
            for (int s = 0; s < slope_count; s++) begin
              int total;
              total = 0;
              for (int v = 0; v < view_count; v++)
                if (v != CENTER)
                  total += absolute(quarter[v][s] + 4 * start_offset[v]);
              initial_cost[s] = compress(total, shift);
              rounded[s] = initial_cost[s];
              truncated[s] = initial_cost[s];
            end
            if (initial_cost[rising] >= steady[rising])
              continue;
            for (int row = 0; row < steady_rows; row++)
              for (int s = 0; s < slope_count; s++) begin
                rounded[s] = recurse(rounded[s], steady[s], 2);
                truncated[s] = truncated[s] + ((steady[s] - truncated[s]) >>> 2);
              end
            winner_rounded = 0;
            winner_truncated = 0;
            for (int s = 1; s < slope_count; s++) begin
              if (rounded[s] < rounded[winner_rounded])
                winner_rounded = s;
              if (truncated[s] < truncated[winner_truncated])
                winner_truncated = s;
            end
            if (winner_rounded == best && winner_truncated == rising) begin
              cost_shift = shift;
              return 1;
            end
          end
        end
      return 0;
    endfunction
  endclass

  bench_scenes scenes;

  // Host tasks
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit at_reset_exit = 0);
    reg_request r;
    r = new();
    r.write = write;
    r.address = address;
    r.wdata = wdata;
    r.at_reset_exit = at_reset_exit;
    reg_queue.push_back(r);
    while (!r.done)
      @(posedge reg_clk);
    rdata = r.rdata;
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] rdata);
    reg_access(0, address, 0, rdata);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int a = 0; a < 8; a++)
      reg_read_word(8'(4 * a), value);
  endtask

  task automatic set_tuning(int k, int cost_shift);
    reg_write_word(ADDRESS_TUNING, {20'd0, 4'(cost_shift), 5'd0, 3'(k)});
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait until the source is empty and every row has left
  task automatic wait_rows_done();
    while (source_queue.size() > 0 || rows_in_flight() > 0)
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic wait_position(int view, int word);
    while (!(input_model.expect_view == view && input_model.expect_word == word && !input_model.dropping))
      @(posedge clk);
  endtask

  task automatic wait_output_word(int count);
    while (epoch_words < count)
      @(posedge clk);
  endtask

  // Core reset: rst_n low for the given number of clk cycles, changed between edges
  task automatic core_reset(int cycles, int offset_ps);
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    rst_n = 1;
  endtask

  task automatic wait_core_running();
    while (!(core_sync2 && core_run_previous))
      @(posedge clk);
  endtask

  // Host: poll COUNTS until ROWS_DONE reads count
  task automatic wait_rows_done_count(int count);
    logic [31:0] value;
    longint limit;
    limit = cycle + 4 * ROW_CYCLES;
    do
      reg_read_word(ADDRESS_COUNTS, value);
    while (int'(value[15:0]) != count && cycle < limit);
    if (int'(value[15:0]) != count)
      fail($sformatf("COUNTS.ROWS_DONE reads %0d, not %0d, after %0d cycles", value[15:0], count, 4 * ROW_CYCLES));
  endtask

  // Host: poll STATUS until the core has taken the last configuration or command write
  task automatic wait_config_taken();
    logic [31:0] value;
    longint limit;
    limit = cycle + 2 * config_window;
    do
      reg_read_word(ADDRESS_STATUS, value);
    while (value[1] !== 1'b0 && cycle < limit);
    if (value[1] !== 1'b0)
      fail("STATUS.CONFIG_BUSY still reads 1");
  endtask

  // Source: a set that the block must take as row index
  function automatic void push_frame_row(epi_row_set set, int index);
    push_set(set);
    frame_marks.push_back(index);
  endfunction

  // Host: STATUS.ORDER_ERROR and COUNTS as the model has them, once the copy has caught up
  task automatic check_reported(string label);
    logic [31:0] value;
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_STATUS, value);
    if (value[0] !== reported.order_error)
      fail($sformatf("%s: STATUS.ORDER_ERROR reads %b, expected %b", label, value[0], reported.order_error));
    reg_read_word(ADDRESS_COUNTS, value);
    if (value !== reported.counts())
      fail($sformatf("%s: COUNTS reads %h, expected %h", label, value, reported.counts()));
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #7.3;
    reg_rst_n = 0;
    repeat (cycles) @(posedge reg_clk);
    #7.3;
    reg_rst_n = 1;
  endtask

  // Model self-check against the hand-worked cases and the generated rows in tests/cases
  task automatic model_self_check();
    int file;
    string line;
    string kind;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int checked;
    int box [SLOPES];
    int offsets [VIEWS];
    logic [15:0] word_expected;

    checked = 0;
    file = $fopen("tests/cases/model_hand.txt", "r");
    if (file == 0) begin
      fail("tests/cases/model_hand.txt cannot be read");
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 3 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", kind));
      case (kind)
        "quarters": begin
          void'($sscanf(line, "%s %d %d %d %d", kind, a, b, c, d));
          if (shear_quarters(a, b, c) != d)
            fail($sformatf("model: quarters(%0d, %0d, %0d) = %0d, hand-worked %0d", a, b, c, shear_quarters(a, b, c), d));
        end
        "split": begin
          void'($sscanf(line, "%s %d %d %d", kind, a, b, c));
          if ((a >>> 2) != b || (a & 3) != c)
            fail($sformatf("model: split of %0d gives %0d %0d, hand-worked %0d %0d", a, a >>> 2, a & 3, b, c));
        end
        "interp": begin
          void'($sscanf(line, "%s %d %d %d %d %d %d", kind, a, b, c, d, e, f));
          if (intensity(a, b, c) != e || gradient(a, b, c, d) != f)
            fail($sformatf("model: interpolation %s", line));
        end
        "compress": begin
          void'($sscanf(line, "%s %d %d %d", kind, a, b, c));
          if (compress(a, b) != c)
            fail($sformatf("model: compress %s", line));
        end
        "recurse": begin
          void'($sscanf(line, "%s %d %d %d %d", kind, a, b, c, d));
          if (recurse(a, b, c) != d)
            fail($sformatf("model: recurse(%0d, %0d, %0d) = %0d, hand-worked %0d", a, b, c, recurse(a, b, c), d));
        end
        "settle": begin
          int worst;
          void'($sscanf(line, "%s %d %d", kind, a, b));
          worst = 0;
          for (int start = 0; start < 256; start++)
            for (int target = 0; target < 256; target++) begin
              int value;
              int rows;
              value = start;
              rows = 0;
              while (value != target && rows < 1000) begin
                value = recurse(value, target, a);
                rows++;
              end
              if (rows > worst)
                worst = rows;
            end
          if (worst != b)
            fail($sformatf("model: K %0d settles within %0d rows, the plan says %0d", a, worst, b));
        end
        "fit": begin
          void'($sscanf(line, "%s %d %d %d %d", kind, a, b, c, d));
          if (fit_offset(a, b, c) != d)
            fail($sformatf("model: fit %s", line));
        end
        "confidence": begin
          void'($sscanf(line, "%s %d %d %d", kind, a, b, c));
          if (confidence(a, b) != c)
            fail($sformatf("model: confidence %s", line));
        end
        "select": begin
          void'($sscanf(line, "%s %h %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", kind, word_expected,
                        box[0], box[1], box[2], box[3], box[4], box[5], box[6], box[7], box[8], box[9],
                        box[10], box[11], box[12], box[13], box[14], box[15]));
          if (select_word(box) !== word_expected)
            fail($sformatf("model: select gives %h, hand-worked %h", select_word(box), word_expected));
        end
        "ramp": begin
          epi_model local_model;
          epi_row_set set;
          epi_core_state state;
          epi_config_t config_value;
          void'($sscanf(line, "%s %d %d %d %h %d %d %d %d %d %d %d %d %d", kind, a, b, c, word_expected,
                        offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], offsets[5], offsets[6],
                        offsets[7], offsets[8]));
          local_model = new(a);
          set = new();
          for (int v = 0; v < VIEWS; v++)
            for (int x = 0; x < WIDTH; x++) begin
              g = x - 100 + offsets[v];
              set.pixel[v][x] = 8'((g < 0) ? 0 : (g > 255) ? 255 : g);
            end
          state = new();
          config_value = CONFIG_RESET;
          config_value.cost_shift = 4'(b);
          state.applied = config_value;
          local_model.compute_row(set, state, 1);
          if (local_model.words[c] !== word_expected)
            fail($sformatf("model: ramp column %0d gives %h, hand-worked %h", c, local_model.words[c], word_expected));
        end
        default:
          fail($sformatf("model: unknown line in model_hand.txt: %s", line));
      endcase
      checked++;
    end
    $fclose(file);
    if (checked < 40)
      fail($sformatf("model: only %0d hand-worked cases read", checked));

    // generated rows at this SHEAR
    file = $fopen("tests/cases/model_rows.txt", "r");
    if (file == 0) begin
      fail("tests/cases/model_rows.txt cannot be read");
      return;
    end
    begin
      bit active;
      int block_rows;
      int view;
      bit first;
      int blocks_checked;
      epi_row_set set;
      epi_core_state state;
      epi_config_t config_value;
      active = 0;
      blocks_checked = 0;
      view = 0;
      while ($fgets(line, file) > 0) begin
        if (line.len() < 3 || line[0] == "#")
          continue;
        void'($sscanf(line, "%s", kind));
        if (kind == "block") begin
          void'($sscanf(line, "%s %d %d %d %d", kind, a, b, c, block_rows));
          active = (a == shear);
          if (active) begin
            blocks_checked++;
            state = new();
            config_value = CONFIG_RESET;
            config_value.recursion_shift = 3'(b);
            config_value.cost_shift = 4'(c);
            state.applied = config_value;
          end
        end else if (!active)
          continue;
        else if (kind == "row") begin
          void'($sscanf(line, "%s %d", kind, a));
          first = (a == 1);
          set = new();
          view = 0;
        end else if (kind == "pixels") begin
          for (int x = 0; x < WIDTH; x++)
            set.pixel[view][x] = 8'(line.substr(7 + 2 * x, 8 + 2 * x).atohex());
          view++;
        end else if (kind == "words") begin
          int differ;
          model.compute_row(set, state, first);
          differ = 0;
          for (int x = 0; x < WIDTH; x++)
            if (model.words[x] !== 16'(line.substr(6 + 4 * x, 9 + 4 * x).atohex()))
              differ++;
          if (differ > 0)
            fail($sformatf("model: %0d words of a generated row at SHEAR %0d differ", differ, shear));
        end
      end
      $fclose(file);
      if (blocks_checked == 0)
        $display("NOTE model_rows.txt has no rows at SHEAR %0d", shear);
    end
  endtask

  // True slope of a clean scene: the model must find it on most interior columns
  function automatic void check_true_slope(epi_row_set set, int slope, string label);
    epi_core_state state;
    int hits;
    state = new();
    model.compute_row(set, state, 1);
    hits = 0;
    for (int x = 40; x < WIDTH - 40; x++)
      if (((int'(model.words[x][15:8]) + 8) >>> 4) == slope)
        hits++;
    $display("INFO %s: model finds slope %0d on %0d of %0d interior columns", label, slope, hits, WIDTH - 80);
    if (hits < (WIDTH - 80) * 9 / 10)
      fail($sformatf("model misses the true slope %0d of a clean scene (%0d hits)", slope, hits));
  endfunction


  // Tests
  task automatic test_workload();
    int rows;
    longint first_word;
    longint last_word;
    longint per_kpixel;
    int held_rows;
    rows = 10;
    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;
    for (int r = 0; r < rows; r++)
      push_set((r % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_rows_done();

    for (int r = 1; r < rows; r++)
      if (row_first_transfer[r] - row_first_transfer[r - 1] != ROW_CYCLES)
        fail($sformatf("workload: row %0d starts %0d cycles after row %0d, expected %0d", r,
                       row_first_transfer[r] - row_first_transfer[r - 1], r - 1, ROW_CYCLES));
    held_rows = 0;
    for (int r = 1; r < rows; r++)
      if (hold_seen.exists(r) && hold_seen[r])
        held_rows++;
    $display("INFO workload: the completing word was held by in_ready in %0d of %0d rows", held_rows, rows - 1);
    if (held_rows != rows - 1)
      fail("workload: the source was not held on the completing word of every row after the first");
    first_word = row_first_transfer[0];
    last_word = row_last_transfer[rows - 1];
    per_kpixel = ((last_word - first_word) * 1000 + rows * WIDTH - 2) / (rows * WIDTH - 1);
    $display("FIGURE cycles_per_kpixel %0d", per_kpixel);
    $display("FIGURE row_latency_cycles %0d", max_latency);
    if (latency_rows != rows)
      fail($sformatf("workload: latency measured on %0d of %0d rows", latency_rows, rows));
    if (per_kpixel > 4000)
      fail($sformatf("workload: %0d cycles a kilopixel, target 4000", per_kpixel));
  endtask

  task automatic test_stalls();
    // random gaps and stalls on both streams
    source_reread = 0;
    source_percent = 70;
    source_garbage = 1;
    sink_mode = SINK_BURST;
    sink_low_max = 40;
    sink_high_max = 20;
    for (int r = 0; r < 5; r++)
      push_set((r == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(3));
    wait_rows_done();
    sink_mode = SINK_RANDOM;
    sink_percent = 30;
    source_reread = 1;
    source_percent = 85;
    for (int r = 0; r < 2; r++)
      push_set(scenes.make_mixed_scene(3));
    wait_rows_done();

    // credit stalls of every length in mid-row, so column issue resumes in every phase
    sink_mode = SINK_READY;
    set_tuning(1, 4);
    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    for (int r = 0; r < 8; r++) begin
      int base;
      if (r < 5)
        push_set(scenes.make_mixed_scene(2));
      else begin
        wait_rows_done();
        wait_cycles(random_range(30, 300));
        push_set((r == 6) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
      end
      base = epoch_words;
      wait_output_word(base + 100 + 37 * r);
      sink_mode = SINK_PATTERN;
      for (int i = 0; i < 160; i++)
        sink_pattern.push_back(0);
      for (int length = 1; length <= 8; length++) begin
        for (int i = 0; i < (length + r) % 9 + 1; i++)
          sink_pattern.push_back(1);
        for (int i = 0; i < length; i++)
          sink_pattern.push_back(0);
      end
      for (int i = 0; i < 40; i++)
        sink_pattern.push_back(random_percent(50));
      while (sink_pattern.size() > 0)
        @(posedge clk);
    end
    wait_rows_done();

    // the output FIFO full across row boundaries, so rows start without an output credit
    sink_mode = SINK_READY;
    for (int r = 0; r < 4; r++)
      push_set((r == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    for (int r = 0; r < 3; r++) begin
      wait_output_word(epoch_words - epoch_words % WIDTH + WIDTH - 12 + 3 * r);
      sink_mode = SINK_PATTERN;
      for (int i = 0; i < 260 + 7 * r; i++)
        sink_pattern.push_back(0);
      while (sink_pattern.size() > 0)
        @(posedge clk);
    end
    wait_rows_done();

    // a sink a little slower than the engine keeps the credits near zero at every row start
    sink_mode = SINK_EVERY;
    for (int r = 0; r < 4; r++)
      push_set((r == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    for (int r = 0; r < 4; r++) begin
      sink_period = 5 + r % 3;
      wait_output_word(epoch_words - epoch_words % WIDTH + WIDTH);
    end
    wait_rows_done();
    sink_mode = SINK_READY;

    // next set late against the running row
    // Each set starts a fixed time after the last one completed, swept so that view 8's head words
    // land from before the window needs them to after the row has ended. In between, the window
    // loses its stream and must prime only once the last column's phases are over.
    source_reread = 0;
    source_percent = 100;
    source_garbage = 0;
    push_set(scenes.make_mixed_scene(2));
    for (int r = 0; r < 16; r++) begin
      longint base;
      while (source_queue.size() > 0)
        @(posedge clk);
      base = row_complete[rows_total - 1];
      while (cycle < base + 930 + 8 * r)
        @(posedge clk);
      push_set((r % 4 == 3) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    end
    wait_rows_done();

    // a held row that waits for priming after a credit stall
    // The next set's views 0 to 7 come early. out_ready drops near the end of the running row, once
    // view 8's window has needed the next row's head, and view 8 comes during the stall. That window
    // primes only after the running row's last column.
    for (int trial = 0; trial < 2; trial++) begin
      in_word_t list [$];
      int base;
      wait_rows_done();
      base = epoch_words;
      push_set(scenes.make_mixed_scene(2));
      set_words((trial == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2), list);
      for (int i = 0; i < 8 * WORDS; i++)
        source_queue.push_back(list.pop_front());
      wait_output_word(base + 487 + 2 * trial);
      sink_mode = SINK_PATTERN;
      for (int i = 0; i < 300; i++)
        sink_pattern.push_back(0);
      wait_cycles(150);
      push_words(list);
      while (sink_pattern.size() > 0)
        @(posedge clk);
      sink_mode = SINK_READY;
    end
    wait_rows_done();
    if (starts_after_priming == 0)
      fail("stalls: no held row waited for priming, so that row start went unchecked");
  endtask

  // Malformed input
  task automatic test_order();
    in_word_t list [$];
    in_word_t w;
    logic [31:0] value;

    reg_write_word(ADDRESS_FRAME_ROWS, 4);
    set_tuning(2, 4);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    source_reread = 0;
    source_percent = 100;
    source_garbage = 1;
    sink_mode = SINK_READY;

    // a good row, then a wrong view in the middle of view 2
    push_set(scenes.make_mixed_scene(2));
    set_words(scenes.make_mixed_scene(2), list);
    list[2 * WORDS + 40].view = 4'd3;
    push_words(list);
    push_set(scenes.make_random_set());
    wait_rows_done();
    reg_read_word(ADDRESS_STATUS, value);
    reg_read_word(ADDRESS_COUNTS, value);
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS.ORDER_ERROR not set after a wrong view");
    reg_read_word(ADDRESS_COUNTS, value);
    reg_write_word(ADDRESS_COMMAND, COMMAND_CLEAR_ERROR);
    wait_cycles(2 * status_age + config_window);
    reg_read_word(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS.ORDER_ERROR still set after CLEAR_ERROR");

    // view 5 sent twice
    set_words(scenes.make_mixed_scene(2), list);
    for (int k = 0; k < WORDS; k++)
      list.insert(6 * WORDS + k, list[5 * WORDS + k]);
    push_words(list);
    push_set(scenes.make_mixed_scene(2));

    // a view index beyond 8
    set_words(scenes.make_mixed_scene(2), list);
    list[7 * WORDS + 3].view = 4'd12;
    push_words(list);
    push_set(scenes.make_random_set());

    // no in_last on word 127 of view 2: the word after it is still view 2
    set_words(scenes.make_mixed_scene(2), list);
    list[2 * WORDS + 127].last = 0;
    w = list[2 * WORDS + 127];
    list.insert(3 * WORDS, w);
    push_words(list);
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();

    // early in_last on word 100 of view 8 ends the discarded set itself, and the next set follows at once
    set_words(scenes.make_mixed_scene(2), list);
    list[8 * WORDS + 100].last = 1;
    keep_words(list, 8 * WORDS + 101);
    push_words(list);
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_random_set());
    wait_rows_done();

    // in_last on an early word of view 0
    set_words(scenes.make_mixed_scene(2), list);
    list[5].last = 1;
    push_words(list);
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();

    // windows primed from a set that is then discarded: the engine is idle while the set arrives
    wait_cycles(200);
    set_words(scenes.make_uniform_scene(3, 1), list);
    list[8 * WORDS + 100].last = 1;
    keep_words(list, 8 * WORDS + 101);
    push_words(list);
    wait_rows_done();
    wait_cycles(300);
    push_set(scenes.make_uniform_scene(12, 1));
    wait_rows_done();

    // a running row has taken the next set's first words before that set is discarded
    push_set(scenes.make_mixed_scene(2));
    set_words(scenes.make_uniform_scene(0, 1), list);
    list[8 * WORDS + 100].last = 1;
    keep_words(list, 8 * WORDS + 101);
    push_words(list);
    push_set(scenes.make_uniform_scene(15, 1));
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();

    // frame boundaries stay put across a discarded set, and a core reset restarts the row index
    set_tuning(3, 3);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    for (int r = 0; r < 7; r++) begin
      if (r == 2 || r == 5) begin
        set_words(scenes.make_random_set(), list);
        list[4 * WORDS + 17].view = 4'd6;
        push_words(list);
      end
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    end
    wait_rows_done();
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_random_set());
    wait_output_word(epoch_words + 300);
    core_reset(6, 3100);
    wait_core_running();
    source_queue.delete();
    for (int r = 0; r < 3; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_rows_done();

    // first word after a core reset is word 127 of view 8 with in_last: it ends the discarded set
    push_set(scenes.make_mixed_scene(2));
    wait_position(8, 100);
    core_reset(4, 5500);
    wait_core_running();
    source_queue.delete();
    w.data = 32'h11223344;
    w.view = 4'd8;
    w.last = 1;
    source_queue.push_back(w);
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_random_set());
    wait_rows_done();
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_COUNTS, value);
    if (value[31:16] != 1)
      fail($sformatf("SETS_DROPPED reads %0d after one discarded set since the core reset", value[31:16]));
    reg_read_word(ADDRESS_STATUS, value);

    // discarded set taking a pending restart
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_config_taken();
    wait_cycles(config_window);
    set_words(scenes.make_random_set(), list);
    list[2 * WORDS + 40].view = 4'd3;
    push_words(list);
    frame_marks.push_back(-1);
    push_frame_row(scenes.make_mixed_scene(2), 1);
    push_frame_row(scenes.make_random_set(), 2);
    push_frame_row(scenes.make_mixed_scene(2), 3);
    wait_rows_done();

    // discarded set at row 0 with new tuning pending
    set_tuning(1, 5);
    wait_config_taken();
    wait_cycles(config_window);
    set_words(scenes.make_mixed_scene(2), list);
    list[6 * WORDS + 9].view = 4'd5;
    push_words(list);
    frame_marks.push_back(-1);
    push_frame_row(scenes.make_random_set(), 1);
    push_frame_row(scenes.make_mixed_scene(2), 2);
    push_frame_row(scenes.make_random_set(), 3);
    push_frame_row(scenes.make_mixed_scene(2), 0);
    wait_rows_done();
    if (frame_marks.size() != 0)
      fail($sformatf("%0d marked sets never completed", frame_marks.size()));
  endtask

  // Resets alone in mid-traffic, accesses right after them, configuration across them
  task automatic test_resets();
    logic [31:0] value;
    int base;
    source_reread = 0;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;

    // core reset in mid-row with the source running on, and in mid-output
    for (int r = 0; r < 3; r++)
      push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_random_set());
    push_set(scenes.make_mixed_scene(2));
    wait_output_word(epoch_words + 10);
    wait_position(3, 60);
    core_reset(5, 2300);
    wait_core_running();
    reg_read_word(ADDRESS_STATUS, value);
    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    reg_read_word(ADDRESS_FRAME_ROWS, value);
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS.ORDER_ERROR not set by the rest of a row after a core reset");
    reg_read_word(ADDRESS_COUNTS, value);

    // register reset alone while rows flow, with a request held across its end and one in its first cycle
    reg_write_word(ADDRESS_FRAME_ROWS, 3);
    wait_cycles(config_window);
    for (int r = 0; r < 4; r++)
      push_set(scenes.make_mixed_scene(2));
    wait_output_word(epoch_words + 700);
    fork
      reg_reset(3);
      begin
        @(negedge reg_clk);
        while (reg_sync2)
          @(negedge reg_clk);
        reg_write_word(ADDRESS_TUNING, 32'h301);
      end
    join
    wait_rows_done();
    reg_read_word(ADDRESS_TUNING, value);
    if (value !== 32'h301)
      fail($sformatf("a write held across the end of a register reset reads back %h", value));
    fork
      reg_reset(4);
      begin
        logic [31:0] first_value;
        @(negedge reg_clk);
        reg_access(0, ADDRESS_FRAME_ROWS, 0, first_value, 1);
        if (first_value !== 32'h180)
          fail($sformatf("FRAME_ROWS reads %h in the first cycle after a register reset", first_value));
      end
    join
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();

    // a register reset after one write and after two: the defaults cross and apply at the next frame start
    for (int writes = 1; writes <= 2; writes++) begin
      reg_write_word(ADDRESS_FRAME_ROWS, 2);
      if (writes == 2)
        set_tuning(1, 5);
      reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
      for (int r = 0; r < 3; r++)
        push_set(scenes.make_mixed_scene(2));
      wait_rows_done();
      reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
      push_set(scenes.make_mixed_scene(2));
      wait_output_word(epoch_words + 200);
      reg_reset(2);
      reg_read_word(ADDRESS_FRAME_ROWS, value);
      for (int r = 0; r < 3; r++)
        push_set((r == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
      wait_rows_done();
      wait_cycles(2 * status_age);
      reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
      if (value !== 32'h180)
        fail($sformatf("APPLIED_FRAME_ROWS reads %h after a register reset and a frame start", value));
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
    end

    // a core reset after one write and after two: the register values cross again
    for (int writes = 1; writes <= 2; writes++) begin
      if (writes == 1)
        set_tuning(3, 5);
      else begin
        reg_write_word(ADDRESS_FRAME_ROWS, 4);
        set_tuning(1, 3);
      end
      wait_cycles(config_window);
      push_set(scenes.make_mixed_scene(2));
      wait_output_word(epoch_words + 100);
      core_reset(3, 7000);
      wait_core_running();
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      wait_cycles(2 * status_age);
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      for (int r = 0; r < 5; r++)
        push_set((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
      wait_rows_done();
      wait_cycles(2 * status_age);
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      if (value !== ((writes == 1) ? 32'h503 : 32'h301))
        fail($sformatf("APPLIED_TUNING reads %h after a core reset following %0d writes", value, writes));
      reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    end

    // core reset while window 0 primes from an idle engine
    // Window 0 primes once view 0's head words are written. Each trial lowers rst_n a little later,
    // so the reset lands on every part of the priming, and the rows after it are compared.
    source_reread = 0;
    source_percent = 100;
    for (int trial = 0; trial < 13; trial++) begin
      wait_rows_done();
      push_set(scenes.make_mixed_scene(2));
      wait_position(0, 4);
      wait_cycles(3 * trial);
      core_reset(2 + trial % 3, 2900);
      wait_core_running();
      source_queue.delete();
      push_set((trial % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
      if (trial % 4 == 3)
        push_set(scenes.make_mixed_scene(2));
    end
    wait_rows_done();

    // a write during a long core reset stays busy, because the core cannot take it in reset
    fork
      core_reset(400, 3300);
      begin
        wait_cycles(20);
        set_tuning(1, 4);
        reg_read_word(ADDRESS_STATUS, value);
        if (value[1] !== 1'b1)
          fail($sformatf("STATUS reads %h after a TUNING write during a core reset, CONFIG_BUSY must be 1", value));
      end
    join
    wait_core_running();
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    wait_cycles(2 * status_age + config_window);
    reg_read_word(ADDRESS_STATUS, value);
    reg_read_word(ADDRESS_APPLIED_TUNING, value);
    if (value !== 32'h401)
      fail($sformatf("APPLIED_TUNING reads %h after a write during a core reset, expected 401", value));

    // a core reset two clk cycles long, shorter than a reg_clk cycle, after FRAME_ROWS was set
    reg_write_word(ADDRESS_FRAME_ROWS, 5);
    set_tuning(3, 4);
    wait_cycles(config_window);
    core_reset(2, 4100);
    wait_core_running();
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    if (value !== 32'h180)
      fail($sformatf("APPLIED_FRAME_ROWS reads %h after a core reset, before any frame start", value));
    for (int r = 0; r < 7; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_output_word(epoch_words + 300);
    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    wait_rows_done();
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    if (value !== 32'h5)
      fail($sformatf("APPLIED_FRAME_ROWS reads %h after a short core reset, expected 5", value));
    reg_read_word(ADDRESS_COUNTS, value);

    // frames after a core reset alone, in frames of 4 rows
    // The block takes the first set after the reset as row 0. First the source stops in mid-frame
    // and starts a new frame after the reset, which needs no register access.
    reg_write_word(ADDRESS_FRAME_ROWS, 4);
    set_tuning(2, 4);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_rows_done();
    base = rows_total;
    for (int r = 0; r < 3; r++)
      push_frame_row((r == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r);
    while (rows_total < base + 2)
      @(posedge clk);
    wait_position(3, 60);
    source_queue.delete();
    frame_marks.delete();
    core_reset(4, 2300);
    wait_core_running();
    for (int r = 0; r < 4; r++)
      push_frame_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r);
    wait_rows_done();
    check_reported("source restarted its frame");

    // Then the source runs on through a core reset in row 1 of its frame. The rest of row 1 is
    // dropped, and rows 2 and 3 become rows 0 and 1. The host holds the source after row 3, the
    // last of its frame, waits until the block has done the two rows, writes RESTART, and lets the
    // source go on with its next frame once the core has taken the command.
    base = rows_total;
    for (int r = 0; r < 4; r++)
      push_frame_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2);
    while (rows_total < base + 1)
      @(posedge clk);
    wait_position(5, 20);
    core_reset(4, 2300);
    wait_core_running();
    wait_rows_done_count(2);
    check_reported("source ran on");
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART | COMMAND_CLEAR_ERROR);
    wait_config_taken();
    for (int r = 0; r < 4; r++)
      push_frame_row((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r);
    wait_rows_done();
    check_reported("frame boundary restored");

    // A set discarded from its first word takes no row index either, and the same steps restore
    // the boundary after it. Here row 1 starts with a wrong view, so rows 2 and 3 become rows 1 and 2.
    begin
      in_word_t list [$];
      int done_before;
      done_before = reported.rows_done;
      push_frame_row(scenes.make_mixed_scene(2), 0);
      set_words(scenes.make_random_set(), list);
      list[0].view = 4'd2;
      push_words(list);
      frame_marks.push_back(-1);  // taken by the discard
      push_frame_row(scenes.make_mixed_scene(2), 1);
      push_frame_row(scenes.make_random_set(), 2);
      wait_rows_done_count(done_before + 3);
      check_reported("set discarded from its first word");
      reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART | COMMAND_CLEAR_ERROR);
      wait_config_taken();
      for (int r = 0; r < 5; r++)
        push_frame_row((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 4);
      wait_rows_done();
      check_reported("frame boundary restored after the discarded set");
    end
    if (frame_marks.size() != 0)
      fail($sformatf("%0d marked sets never completed", frame_marks.size()));
  endtask

  // Frames, configuration timing and the recursion
  task automatic test_config();
    logic [31:0] value;
    int start_offset [VIEWS];
    int steady_offset [VIEWS];
    int cost_shift;
    int rising;
    int best;
    epi_row_set start_set;
    epi_row_set steady_set;
    epi_core_state state;

    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;

    // short frames, a change that waits for the frame start, and every row a frame start
    reg_write_word(ADDRESS_FRAME_ROWS, 4);
    set_tuning(2, 3);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_cycles(config_window);
    for (int r = 0; r < 6; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_output_word(epoch_words + WIDTH + 100);
    reg_write_word(ADDRESS_FRAME_ROWS, 2);
    wait_rows_done();
    reg_write_word(ADDRESS_FRAME_ROWS, 1);
    for (int r = 0; r < 3; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_rows_done();
    reg_write_word(ADDRESS_FRAME_ROWS, 0);
    for (int r = 0; r < 2; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_rows_done();

    // restart in mid-frame
    reg_write_word(ADDRESS_FRAME_ROWS, 384);
    for (int r = 0; r < 2; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_position(4, 0);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    for (int r = 0; r < 2; r++)
      push_set((r % 2 == 0) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_rows_done();

    // a write near the frame-start cycle: either configuration for that frame, one for the whole frame
    reg_write_word(ADDRESS_FRAME_ROWS, 3);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_cycles(config_window);
    for (int trial = 0; trial < 4; trial++) begin
      push_set(scenes.make_random_set());
      push_set(scenes.make_mixed_scene(2));
      push_set(scenes.make_random_set());
      wait_position(8, 100 + 8 * trial);
      set_tuning(trial % 3 + 1, 3 + trial % 2);
      wait_output_word(epoch_words + 2 * WIDTH - 100);
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      wait_rows_done();
    end

    // a step of every cost from a frame start, both ways: A settles on C within 8 rows at K = 1
    set_tuning(1, 4);
    reg_write_word(ADDRESS_FRAME_ROWS, 384);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_cycles(config_window);
    start_set = scenes.make_mixed_scene(1);
    steady_set = scenes.make_random_set();
    push_set(start_set);
    for (int r = 0; r < 8; r++)
      push_set(steady_set);
    push_set(start_set);
    wait_rows_done();
    state = new();
    state.applied.recursion_shift = 1;
    state.applied.cost_shift = 4;
    model.compute_row(start_set, state, 1);
    for (int r = 0; r < 8; r++)
      model.compute_row(steady_set, state, 0);
    model.compute_costs(steady_set, 4);
    for (int s = 0; s < SLOPES; s++)
      for (int x = 0; x < WIDTH; x++)
        if (int'(state.smoothed[s][x]) != model.cost[s][x]) begin
          fail($sformatf("model: A %0d of slope %0d column %0d has not reached C %0d after 8 rows at K 1",
                         state.smoothed[s][x], s, x, model.cost[s][x]));
          s = SLOPES;
          break;
        end

    // two hypotheses with steady costs one or two apart, the higher one rising from below at K = 2
    if (!scenes.find_rounding_case(start_offset, steady_offset, cost_shift, rising, best))
      fail("no rounding case found at this SHEAR");
    else begin
      $display("INFO rounding case: slope %0d rises to just above slope %0d, COST_SHIFT %0d", rising, best, cost_shift);
      set_tuning(2, cost_shift);
      reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
      wait_cycles(config_window);
      start_set = scenes.make_ramp(start_offset);
      steady_set = scenes.make_ramp(steady_offset);
      push_set(start_set);
      for (int r = 0; r < 6; r++)
        push_set(steady_set);
      wait_rows_done();
      state = new();
      state.applied.recursion_shift = 2;
      state.applied.cost_shift = 4'(cost_shift);
      model.compute_row(start_set, state, 1);
      for (int r = 0; r < 6; r++)
        model.compute_row(steady_set, state, 0);
      for (int x = 230; x < 420; x++)
        if (int'(model.words[x][15:8]) < 16 * best - 8 || int'(model.words[x][15:8]) > 16 * best + 8) begin
          fail($sformatf("model: column %0d picks depth %0d, the lower true cost is slope %0d", x,
                         model.words[x][15:8], best));
          break;
        end
    end

    // no recursion, the longest recursion, and both ends of the cost compression
    set_tuning(0, 0);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_random_set());
    wait_rows_done();
    set_tuning(7, 15);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    push_set(scenes.make_mixed_scene(2));
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    set_tuning(7, 2);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    push_set(scenes.make_random_set());
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    wait_cycles(2 * status_age);
    read_all_registers();
  endtask

  // Edges of the row, the extreme slopes from idle, and the register map
  task automatic test_edges();
    logic [31:0] value;
    epi_row_set set;
    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;

    set = scenes.make_uniform_scene(0, 0);
    check_true_slope(set, 0, "slope 0 scene");
    push_set(set);
    wait_rows_done();
    wait_cycles(150);
    set = scenes.make_uniform_scene(15, 0);
    check_true_slope(set, 15, "slope 15 scene");
    push_set(set);
    wait_rows_done();
    wait_cycles(400);
    set = scenes.make_uniform_scene(8, 0);
    check_true_slope(set, 8, "slope 8 scene");
    push_set(set);
    wait_rows_done();
    wait_cycles(60);
    push_set(scenes.make_edge_set());
    wait_rows_done();
    wait_cycles(90);
    push_set(scenes.make_edge_set());
    push_set(scenes.make_uniform_scene(15, 2));
    push_set(scenes.make_uniform_scene(0, 2));
    wait_rows_done();

    // register map
    reg_read_word(ADDRESS_ID, value);
    reg_read_word(8'h01, value);
    reg_read_word(8'h03, value);
    reg_write_word(ADDRESS_FRAME_ROWS, 32'hFFFFFFFF);
    reg_read_word(ADDRESS_FRAME_ROWS, value);
    reg_write_word(8'h0B, 32'hFFFFFFFF);
    reg_read_word(ADDRESS_TUNING, value);
    reg_read_word(8'h09, value);
    reg_read_word(ADDRESS_COMMAND, value);
    reg_write_word(ADDRESS_ID, 32'h12345678);
    reg_write_word(ADDRESS_STATUS, 32'hFFFFFFFF);
    reg_write_word(ADDRESS_APPLIED_FRAME_ROWS, 32'h0);
    reg_write_word(ADDRESS_APPLIED_TUNING, 32'h0);
    reg_write_word(ADDRESS_COUNTS, 32'hFFFFFFFF);
    reg_write_word(8'h20, 32'hFFFFFFFF);
    reg_write_word(8'hFC, 32'hFFFFFFFF);
    for (int a = 8; a < 64; a += 7)
      reg_read_word(8'(4 * a + a % 4), value);
    reg_read_word(ADDRESS_ID, value);
    reg_write_word(ADDRESS_FRAME_ROWS, 6);
    set_tuning(2, 4);
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    push_set(scenes.make_edge_set());
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    wait_cycles(2 * status_age);
    read_all_registers();
  endtask

  // Everything at random
  task automatic test_random();
    in_word_t list [$];
    logic [31:0] value;
    for (int r = 0; r < 14; r++) begin
      int choice;
      source_reread = random_percent(50);
      source_percent = random_range(60, 100);
      source_garbage = random_percent(50);
      case (random_range(0, 3))
        0: sink_mode = SINK_READY;
        1: begin
          sink_mode = SINK_RANDOM;
          sink_percent = random_range(20, 90);
        end
        default: begin
          sink_mode = SINK_BURST;
          sink_low_max = random_range(2, 60);
          sink_high_max = random_range(2, 30);
        end
      endcase
      choice = random_range(0, 9);
      if (choice == 0)
        reg_write_word(ADDRESS_FRAME_ROWS, random_range(0, 5));
      else if (choice == 1)
        set_tuning(random_range(0, 7), random_range(0, 6));
      else if (choice == 2)
        reg_write_word(ADDRESS_COMMAND, random_range(1, 3));
      else if (choice == 3)
        read_all_registers();
      if (random_percent(15) && r > 0) begin
        set_words(scenes.make_random_set(), list);
        case (random_range(0, 3))
          0: list[random_range(0, VIEWS * WORDS - 2)].view = 4'(random_range(0, 15));
          1: list[random_range(0, VIEWS * WORDS - 2)].last = 1;
          2: list[WORDS * random_range(0, 8) + 127].last = 0;
          default: keep_words(list, random_range(WORDS, VIEWS * WORDS - 3));
        endcase
        push_words(list);
        push_set(scenes.make_mixed_scene(2));
      end
      push_set(random_percent(30) ? scenes.make_random_set() : scenes.make_mixed_scene(random_range(0, 6)));
      if (random_percent(40))
        wait_rows_done();
      else
        while (source_queue.size() > 2 * VIEWS * WORDS)
          @(posedge clk);
      if (random_percent(8) && r > 2 && r < 12) begin
        wait_cycles(random_range(10, 1500));
        core_reset(random_range(1, 20), random_range(1000, 11000));
        wait_core_running();
        source_queue.delete();
      end
    end
    wait_rows_done();
    wait_cycles(2 * status_age);
    read_all_registers();
  endtask

  // Confidence floor
  // A floor test sets up rows whose configuration it knows, predicts their words before the floor,
  // and checks each word of the row against the floor that the row must take.
  class floor_row;
    epi_row_set set;
    logic [15:0] words [WIDTH];
    int floor = 0;
    int serial = 0;
    int at_floor = 0;
    int just_below = 0;
    int below_floor = 0;
  endclass

  epi_model predictor;
  epi_core_state prediction;

  function automatic logic [31:0] tuning_with_floor(int k, int cost_shift, int floor);
    epi_config_t value;
    value = CONFIG_RESET;
    value.recursion_shift = 3'(k);
    value.cost_shift = 4'(cost_shift);
    value.confidence_floor = 8'(floor);
    return tuning_word(value);
  endfunction

  function automatic void start_prediction();
    if (predictor == null)
      predictor = new(shear);
    prediction = new();
  endfunction

  // Words of the next row before the floor, with the recursion carried from the last predicted row
  function automatic floor_row predict_row(epi_row_set set, bit first, int k, int cost_shift);
    floor_row row;
    row = new();
    row.set = set;
    predictor.compute_costs(set, cost_shift);
    predictor.finish_row(prediction, first, k);
    for (int x = 0; x < WIDTH; x++)
      row.words[x] = predictor.words[x];
    return row;
  endfunction

  function automatic int confidence_of(floor_row row, int x);
    return int'(row.words[x][7:0]);
  endfunction

  // Lowest confidence that at least the given share of the rows' words reach
  function automatic int confidence_rank(floor_row rows [$], int percent);
    int count [256];
    int total;
    int below;
    foreach (count[c])
      count[c] = 0;
    total = 0;
    foreach (rows[r])
      for (int x = 0; x < WIDTH; x++) begin
        count[confidence_of(rows[r], x)]++;
        total++;
      end
    below = 0;
    for (int c = 0; c < 256; c++) begin
      below += count[c];
      if (below * 100 >= total * percent)
        return c;
    end
    return 255;
  endfunction

  // Words of each row below every floor from 0 to 256
  function automatic void count_below(floor_row rows [$], ref int below [$][257]);
    int count [256];
    int row_below [257];
    below.delete();
    foreach (rows[r]) begin
      foreach (count[c])
        count[c] = 0;
      for (int x = 0; x < WIDTH; x++)
        count[confidence_of(rows[r], x)]++;
      row_below[0] = 0;
      for (int c = 0; c < 256; c++)
        row_below[c + 1] = row_below[c] + count[c];
      below.push_back(row_below);
    end
  endfunction

  // Floor that zeroes as many words of the emptiest row as it leaves in the fullest, near half
  function automatic int splitting_floor(floor_row rows [$]);
    int below [$][257];
    int best;
    int best_score;
    count_below(rows, below);
    best = 1;
    best_score = -1;
    for (int f = 1; f < 256; f++) begin
      int score;
      score = WIDTH;
      foreach (below[r]) begin
        if (below[r][f] < score)
          score = below[r][f];
        if (WIDTH - below[r][f] < score)
          score = WIDTH - below[r][f];
      end
      if (score > best_score) begin
        best = f;
        best_score = score;
      end
    end
    return best;
  endfunction

  // Two floors above 0, the second higher, that tell apart as many words of every row as can be
  function automatic void separating_floors(floor_row rows [$], output int low, output int high);
    int below [$][257];
    int best_score;
    count_below(rows, below);
    low = 1;
    high = 2;
    best_score = -1;
    for (int a = 1; a < 255; a++)
      for (int b = a + 1; b < 256; b++) begin
        int score;
        score = WIDTH;
        foreach (below[r])
          if (below[r][b] - below[r][a] < score)
            score = below[r][b] - below[r][a];
        if (score > best_score) begin
          low = a;
          high = b;
          best_score = score;
        end
      end
  endfunction

  function automatic int row_confidence_rank(floor_row row, int percent);
    floor_row one [$];
    one.push_back(row);
    return confidence_rank(one, percent);
  endfunction

  // Floor at which the row has words of exactly that confidence and of one less, as many as can be
  function automatic int boundary_floor(floor_row row);
    int count [256];
    int best;
    int best_count;
    foreach (count[c])
      count[c] = 0;
    for (int x = 0; x < WIDTH; x++)
      count[confidence_of(row, x)]++;
    best = -1;
    best_count = 0;
    for (int c = 1; c < 256; c++)
      if (count[c] > best_count && count[c - 1] > best_count) begin
        best = c;
        best_count = (count[c] < count[c - 1]) ? count[c] : count[c - 1];
      end
    return best;
  endfunction

  // Words whose outcome differs between two floors
  function automatic int floor_differences(floor_row row, int floor_a, int floor_b, int from_x);
    int n;
    n = 0;
    for (int x = from_x; x < WIDTH; x++)
      if ((confidence_of(row, x) < floor_a) != (confidence_of(row, x) < floor_b))
        n++;
    return n;
  endfunction

  // Every word of a captured row against the row's floor, with out_last on pixel 511 alone
  function automatic void check_floor_row(floor_row row, string label);
    int mismatches;
    int first_bad;
    logic [15:0] expected;
    logic [16:0] got;
    row.at_floor = 0;
    row.just_below = 0;
    row.below_floor = 0;
    for (int x = 0; x < WIDTH; x++)
      if (confidence_of(row, x) == row.floor)
        row.at_floor++;
      else if (confidence_of(row, x) < row.floor) begin
        row.below_floor++;
        if (confidence_of(row, x) == row.floor - 1)
          row.just_below++;
      end
    if (!row_words.exists(row.serial) || row_words[row.serial].size() != WIDTH) begin
      fail($sformatf("%s: row %0d gave %0d words, expected %0d", label, row.serial,
                     row_words.exists(row.serial) ? row_words[row.serial].size() : 0, WIDTH));
      return;
    end
    mismatches = 0;
    first_bad = -1;
    for (int x = 0; x < WIDTH; x++) begin
      expected = floor_word(row.words[x], row.floor);
      got = row_words[row.serial][x];
      if (got[15:0] !== expected || got[16] !== (x == WIDTH - 1)) begin
        if (first_bad < 0)
          first_bad = x;
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: row %0d with floor %0d: %0d words differ; first at pixel %0d: got %h last %b, expected %h (confidence %0d)",
                     label, row.serial, row.floor, mismatches, first_bad, row_words[row.serial][first_bad][15:0],
                     row_words[row.serial][first_bad][16], floor_word(row.words[first_bad], row.floor),
                     confidence_of(row, first_bad)));
  endfunction

  task automatic wait_row_word(int serial, int count);
    while (!row_words.exists(serial) || row_words[serial].size() < count)
      @(posedge clk);
  endtask

  task automatic expect_applied_tuning(logic [31:0] expected, string label);
    logic [31:0] value;
    reg_read_word(ADDRESS_APPLIED_TUNING, value);
    if (value !== expected)
      fail($sformatf("%s: APPLIED_TUNING reads %h, expected %h", label, value, expected));
  endtask

  // Back-to-back reads of APPLIED_TUNING while a test runs
  // Each read must give one whole configuration of tuning_sequence, never one before the last seen.
  bit tuning_reader_on = 0;
  bit tuning_reader_running = 0;
  logic [31:0] tuning_sequence [$];
  int tuning_reads = 0;
  int tuning_changes = 0;

  task automatic read_applied_tuning();
    logic [31:0] value;
    int position;
    int found;
    tuning_reader_on = 1;
    tuning_reader_running = 1;
    tuning_reads = 0;
    tuning_changes = 0;
    position = 0;
    while (tuning_reader_on) begin
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      tuning_reads++;
      found = -1;
      for (int i = tuning_sequence.size() - 1; i >= position; i--)
        if (value === tuning_sequence[i])
          found = i;
      if (found < 0)
        fail($sformatf("APPLIED_TUNING reads %h, which is no configuration applied from %h on", value,
                       tuning_sequence[position]));
      else begin
        tuning_changes += found - position;
        position = found;
      end
    end
    tuning_reader_running = 0;
  endtask

  task automatic stop_tuning_reader();
    tuning_reader_on = 0;
    while (tuning_reader_running)
      @(posedge reg_clk);
  endtask

  // A late set's view has its head words written as the row before sends this pixel.
  localparam int LATE_HEAD_PIXEL = 498;
  localparam int HEAD_WORDS = 4;

  // Floor 0 on the workload: every word as release 1.1 gives it, at the same rate and latency
  task automatic test_floor_zero();
    int rows;
    int base;
    int held_rows;
    longint per_kpixel;
    epi_row_set sets [$];
    floor_row row;
    rows = 10;
    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;
    capture_rows = 1;
    base = rows_total;

    // the workload's sets, drawn as the workload run draws them
    for (int r = 0; r < rows; r++) begin
      sets.push_back((r % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
      push_set(sets[r]);
    end

    // a floor of 200 written and then 0 again, both long before the first set completes
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 200));
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, 0));
    wait_rows_done();

    start_prediction();
    for (int r = 0; r < rows; r++) begin
      row = predict_row(sets[r], r == 0, 2, 4);
      row.serial = base + r;
      row.floor = 0;
      check_floor_row(row, "floor_zero");
    end

    for (int r = 1; r < rows; r++)
      if (row_first_transfer[base + r] - row_first_transfer[base + r - 1] != ROW_CYCLES)
        fail($sformatf("floor_zero: row %0d starts %0d cycles after the row before, expected %0d", r,
                       row_first_transfer[base + r] - row_first_transfer[base + r - 1], ROW_CYCLES));
    held_rows = 0;
    for (int r = 1; r < rows; r++)
      if (hold_seen.exists(base + r))
        held_rows++;
    if (held_rows != rows - 1)
      fail("floor_zero: the source was not held on the completing word of every row after the first");
    per_kpixel = ((row_last_transfer[base + rows - 1] - row_first_transfer[base]) * 1000 + rows * WIDTH - 2) /
                 (rows * WIDTH - 1);
    $display("INFO floor_zero: %0d cycles a kilopixel, row latency %0d cycles over %0d rows", per_kpixel,
             max_latency, latency_rows);
    if (per_kpixel != 4000)
      fail($sformatf("floor_zero: %0d cycles a kilopixel, release 1.1 gives 4000", per_kpixel));
    if (max_latency != 33)
      fail($sformatf("floor_zero: row latency %0d cycles, release 1.1 gives 33", max_latency));
    if (latency_rows != rows)
      fail($sformatf("floor_zero: latency measured on %0d of %0d rows", latency_rows, rows));
    wait_cycles(2 * status_age);
    expect_applied_tuning(32'h00000402, "floor_zero");

    // sets that start late, one for each view
    // Each set starts so that the head words of one view, in turn, are written while the row before
    // issues its last columns, after that view's window has run out of pixels and before the engine
    // goes idle. The window then primes once the engine is idle, and the row must still meet the
    // latency bound, because out_ready stays high.
    wait_rows_done();
    source_reread = 0;
    base = rows_total;
    push_set(scenes.make_mixed_scene(2));
    for (int v = 0; v < VIEWS; v++) begin
      longint start;
      while (!row_first_transfer.exists(base + v))
        @(posedge clk);
      start = row_first_transfer[base + v] + 4 * LATE_HEAD_PIXEL - (v * WORDS + HEAD_WORDS);
      while (cycle < start)
        @(posedge clk);
      push_set((v % 3 == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    end
    wait_rows_done();
    for (int v = 0; v < VIEWS; v++) begin
      longint latency;
      latency = row_first_transfer[base + v + 1] - row_complete[base + v + 1];
      if (latency > LATENCY_LIMIT)
        fail($sformatf("floor_zero: the set late on view %0d gave its first result %0d cycles after its last word",
                       v, latency));
    end
  endtask

  // Floor changes at frame starts and at row boundaries
  localparam int SWEEP_ROWS = 14;

  task automatic test_floor_frames();
    floor_row rows [$];
    floor_row row;
    int base;
    int old_floor;
    int new_floor;
    int floors [5];
    int shifts [5];
    int differences;
    int sweep_floor;
    logic [31:0] sweep_tuning [2];
    string sweep_offsets;
    logic [31:0] value;
    source_reread = 1;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;
    capture_rows = 1;

    // two frames of three rows, the new floor written in row 1 of the first
    start_prediction();
    for (int r = 0; r < 6; r++) begin
      row = predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 3 == 0, 2, 4);
      rows.push_back(row);
    end
    separating_floors(rows, old_floor, new_floor);
    $display("INFO floor_frames: floor %0d, then %0d from the second frame", old_floor, new_floor);

    reg_write_word(ADDRESS_FRAME_ROWS, 3);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, old_floor));
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_config_taken();
    base = rows_total;
    for (int r = 0; r < 6; r++) begin
      rows[r].serial = base + r;
      rows[r].floor = (r < 3) ? old_floor : new_floor;
      push_frame_row(rows[r].set, r % 3);
    end

    wait_row_word(base + 1, 100);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, new_floor));
    wait_config_taken();

    // APPLIED_TUNING just before the frame start and just after it
    wait_row_word(base + 2, 440);
    expect_applied_tuning(tuning_with_floor(2, 4, old_floor), "floor_frames, last row of the frame");
    if (row_words[base + 2].size() >= 496 || row_words.exists(base + 3))
      fail("floor_frames: the read before the frame start was acknowledged too late to test it");
    wait_row_word(base + 3, 1);
    wait_cycles(status_age);
    expect_applied_tuning(tuning_with_floor(2, 4, new_floor), "floor_frames, first row of the next frame");
    wait_rows_done();

    for (int r = 0; r < 6; r++) begin
      check_floor_row(rows[r], "floor_frames");
      differences = floor_differences(rows[r], old_floor, new_floor, 0);
      if (differences < 16)
        fail($sformatf("floor_frames: only %0d words of row %0d tell floor %0d from %0d", differences, r,
                       old_floor, new_floor));
    end

    // every row a frame start, each with another floor than the row before
    // Each floor is written in the row before its own, and rows follow back to back, so a row's last
    // words leave after the next row has started with its new floor. From row 1 on, pixel 510 of each
    // row is held in the output register for 12 cycles, so pixel 511 waits behind it with the next
    // row's floor applied. Across rows 3 and 4 the output also stops near the end of row 3, so the
    // FIFO holds its last words over the row start.
    wait_rows_done();
    reg_write_word(ADDRESS_FRAME_ROWS, 1);
    start_prediction();
    rows.delete();
    for (int r = 0; r < 5; r++)
      rows.push_back(predict_row((r % 3 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4));
    shifts = '{1, 5, 3, 7, 6};
    floors[0] = 0;
    floors[1] = 255;
    floors[2] = 0;
    floors[3] = boundary_floor(rows[3]);
    if (confidence_of(rows[3], WIDTH - 1) >= floors[3])
      floors[4] = (confidence_of(rows[3], WIDTH - 1) < 255) ? confidence_of(rows[3], WIDTH - 1) + 1 : 0;
    else
      floors[4] = confidence_of(rows[3], WIDTH - 1);
    // K changes with the floor, though a frame's first row does not use it, so that a status copy
    // that mixes two configurations shows in APPLIED_TUNING, which is read without pause meanwhile.
    tuning_sequence.delete();
    tuning_sequence.push_back(tuning_with_floor(2, 4, new_floor));
    for (int r = 0; r < 5; r++)
      tuning_sequence.push_back(tuning_with_floor(shifts[r], 4, floors[r]));
    reg_write_word(ADDRESS_TUNING, tuning_sequence[1]);
    wait_config_taken();
    fork
      read_applied_tuning();
    join_none
    base = rows_total;
    for (int r = 0; r < 5; r++) begin
      rows[r].serial = base + r;
      rows[r].floor = floors[r];
      push_set(rows[r].set);
    end
    for (int r = 0; r < 4; r++) begin
      wait_row_word(base + r, 64);
      reg_write_word(ADDRESS_TUNING, tuning_sequence[r + 2]);
      wait_config_taken();
      if (r == 1) begin
        sink_mode = SINK_HOLD_510;
        sink_low_max = 12;
        sink_run = 0;
      end
      if (r == 3) begin
        wait_row_word(base + r, 500);
        sink_mode = SINK_PATTERN;
        for (int i = 0; i < 200; i++)
          sink_pattern.push_back(0);
        while (sink_pattern.size() > 0)
          @(posedge clk);
        sink_mode = SINK_READY;
      end
    end
    wait_rows_done();

    wait_cycles(2 * status_age);
    stop_tuning_reader();
    $display("INFO floor_frames: APPLIED_TUNING read %0d times over the five frame starts, %0d changes seen",
             tuning_reads, tuning_changes);
    if (tuning_changes != 5)
      fail($sformatf("floor_frames: APPLIED_TUNING showed %0d of the 5 changes", tuning_changes));

    for (int r = 0; r < 5; r++)
      check_floor_row(rows[r], "floor_frames, floor changed every row");
    for (int r = 0; r < 4; r++) begin
      differences = floor_differences(rows[r], floors[r], floors[r + 1], (r == 3) ? WIDTH - 16 : WIDTH - 2);
      $display("INFO floor_frames: row %0d (floor %0d) before a row with floor %0d: %0d of its last words tell them apart, next row's first word %0d cycles after its last",
               r, floors[r], floors[r + 1], differences, row_first_transfer[base + r + 1] - row_last_transfer[base + r]);
      if (differences == 0)
        fail($sformatf("floor_frames: no last word of row %0d tells floor %0d from %0d", r, floors[r], floors[r + 1]));
      if (r == 0 && row_first_transfer[base + r + 1] - row_last_transfer[base + r] != 4)
        fail($sformatf("floor_frames: row %0d did not start back to back after row %0d", r + 1, r));
    end
    if (holds_at_510 != 2)
      fail($sformatf("floor_frames: pixel 510 was held in %0d rows, expected 2", holds_at_510));
    if (rows[3].at_floor == 0 || rows[3].just_below == 0)
      fail("floor_frames: row 3 has no word at its floor or none just below it");

    // a TUNING write that crosses at a frame start
    // Every row is a frame start, and held rows start 2048 cycles apart, so the set of each row
    // completes 2048 cycles after the one before. The write for row r is timed so that the bus is
    // loaded at a swept offset from that completion, which moves the core's take across the row
    // start. The row may take either configuration, but never part of one and part of the other.
    // The two differ in every field, and the floor is chosen to zero words under both cost shifts.
    wait_rows_done();
    start_prediction();
    rows.delete();
    for (int r = 0; r < 2; r++) begin
      epi_row_set set;
      set = scenes.make_mixed_scene(2);
      rows.push_back(predict_row(set, 1, 2, 4));
      rows.push_back(predict_row(set, 1, 2, 2));
    end
    sweep_floor = splitting_floor(rows);
    sweep_tuning[0] = tuning_with_floor(1, 4, 0);
    sweep_tuning[1] = tuning_with_floor(6, 2, sweep_floor);
    reg_write_word(ADDRESS_TUNING, sweep_tuning[0]);
    wait_config_taken();
    base = rows_total;
    for (int r = 0; r < SWEEP_ROWS; r++)
      push_set(scenes.make_mixed_scene(2));
    sweep_offsets = "";
    for (int r = 2; r < SWEEP_ROWS; r++) begin
      longint complete_ps;
      longint load_ps;
      while (!row_complete.exists(base + r - 1))
        @(posedge clk);
      complete_ps = (row_complete[base + r - 1] + ROW_CYCLES) * clk_period_ps;
      load_ps = complete_ps + (r - 6) * clk_period_ps;
      load_ps = REG_FIRST_EDGE_PS + (load_ps - REG_FIRST_EDGE_PS + 2 * REG_HALF_PS - 1) / (2 * REG_HALF_PS) * 2 * REG_HALF_PS;
      // reg_req rises on the falling edge 1.5 reg_clk cycles before the load, so the request is
      // queued half a cycle before that edge
      #(real'(load_ps - 4 * REG_HALF_PS - longint'($realtime * 1000.0)) / 1000.0);
      reg_write_word(ADDRESS_TUNING, sweep_tuning[r % 2]);
      sweep_offsets = {sweep_offsets, $sformatf(" %.1f", real'(load_ps - complete_ps) / real'(clk_period_ps))};
      wait_row_word(base + r, 200);
      reg_read_word(ADDRESS_APPLIED_TUNING, value);
      if (value !== sweep_tuning[0] && value !== sweep_tuning[1])
        fail($sformatf("floor_frames: APPLIED_TUNING reads %h in a row of the sweep, expected %h or %h", value,
                       sweep_tuning[0], sweep_tuning[1]));
    end
    wait_rows_done();
    $display("INFO floor_frames: floor %0d in the sweep, bus loads at cycles%s from the set's completion",
             sweep_floor, sweep_offsets);
  endtask

  // ID, the floor's boundary, a floor of 255, and back-pressure on zeroed words
  task automatic test_floor_values();
    logic [31:0] value;
    floor_row rows [$];
    floor_row row;
    int base;
    int slopes [8];
    int zeroed_last;
    int passed_last;
    int tries;
    int last_confidence;

    // ID of release 1.2, which a write leaves alone
    reg_read_word(ADDRESS_ID, value);
    if (value !== id_word(shear) || value[7:4] !== 4'd2)
      fail($sformatf("floor_values: ID reads %h, expected %h", value, id_word(shear)));
    if (shear == 10 && value !== 32'h4550492A)
      fail($sformatf("floor_values: ID reads %h, expected 4550492a", value));
    reg_write_word(ADDRESS_ID, 32'h0);
    reg_read_word(8'h03, value);
    if (value !== id_word(shear))
      fail($sformatf("floor_values: ID reads %h after a write, expected %h", value, id_word(shear)));

    // requests held high after their acknowledge, which must not be taken again
    reg_hold_cycles = 4;
    reg_read_word(ADDRESS_ID, value);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(3, 5, 77));
    reg_read_word(ADDRESS_TUNING, value);
    reg_hold_cycles = 0;

    // a word at the floor passes and one just below it leaves as 0, every row a frame start
    source_reread = 0;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;
    capture_rows = 1;
    reg_write_word(ADDRESS_FRAME_ROWS, 1);
    start_prediction();
    // Without cost compression the regions at slope 8, where every view is the same, give confidence 255.
    for (int trial = 0; trial < 4; trial++) begin
      if (trial < 3)
        row = predict_row((trial == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4);
      else begin
        slopes = '{8, 8, 3, 8, 12, 8, 8, 0};
        row = predict_row(scenes.make_scene(slopes, 0), 1, 2, 0);
      end
      row.floor = (trial < 3) ? boundary_floor(row) : 255;
      reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, (trial < 3) ? 4 : 0, row.floor));
      wait_config_taken();
      row.serial = rows_total;
      push_set(row.set);
      wait_rows_done();
      check_floor_row(row, "floor_values");
      $display("INFO floor_values: floor %0d, %0d words at it, %0d one below, %0d below in all", row.floor,
               row.at_floor, row.just_below, row.below_floor);
      if (row.at_floor == 0 || (trial < 3 && row.just_below == 0) || row.below_floor == 0)
        fail($sformatf("floor_values: the row for floor %0d has no word at it or none below it", row.floor));
    end

    // back-pressure on rows back to back, pixel 511 zeroed in rows 0, 2 and 4 and passing in 1 and 3
    start_prediction();
    for (int r = 0; r < 5; r++) begin
      tries = 0;
      do begin
        row = predict_row((r == 2) ? scenes.make_random_set() : scenes.make_mixed_scene(2), 1, 2, 4);
        last_confidence = confidence_of(row, WIDTH - 1);
        if (r % 2 == 0)
          row.floor = last_confidence + 1;
        else
          row.floor = (last_confidence < row_confidence_rank(row, 50)) ? last_confidence : row_confidence_rank(row, 50);
        tries++;
      end while (tries < 20 && (last_confidence > 240 || floor_differences(row, 0, row.floor, 0) < 64 ||
                                floor_differences(row, 0, row.floor, 0) > WIDTH - 64));
      rows.push_back(row);
    end
    source_reread = 1;
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, rows[0].floor));
    wait_config_taken();
    base = rows_total;
    for (int r = 0; r < 5; r++) begin
      rows[r].serial = base + r;
      push_set(rows[r].set);
    end
    sink_mode = SINK_EVERY;
    sink_period = 6;
    for (int r = 0; r < 4; r++) begin
      wait_row_word(base + r, 64);
      reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, rows[r + 1].floor));
      wait_config_taken();
      case (r)
        0: begin
          sink_mode = SINK_BURST;
          sink_low_max = 40;
          sink_high_max = 12;
        end
        1: begin
          sink_mode = SINK_RANDOM;
          sink_percent = 22;
        end
        2: begin
          sink_mode = SINK_EVERY;
          sink_period = 7;
        end
        default: begin
          sink_mode = SINK_BURST;
          sink_low_max = 60;
          sink_high_max = 8;
        end
      endcase
    end
    // No row follows the last one, which ends on a slow drip. Its column 511 then takes the last
    // credit, and the two flush slots that carry pixels 510 and 511 must each wait for a credit.
    wait_row_word(base + 4, 480);
    sink_mode = SINK_EVERY;
    sink_period = 40;
    wait_rows_done();
    sink_mode = SINK_READY;

    zeroed_last = 0;
    passed_last = 0;
    for (int r = 0; r < 5; r++) begin
      check_floor_row(rows[r], "floor_values, back-pressure");
      if (row_words.exists(base + r) && row_words[base + r].size() == WIDTH) begin
        if (row_words[base + r][WIDTH - 1] === {1'b1, 16'h0})
          zeroed_last++;
        else if (row_words[base + r][WIDTH - 1][16] === 1'b1)
          passed_last++;
      end
    end
    $display("INFO floor_values: under back-pressure pixel 511 zeroed in %0d rows and passed in %0d, zeroed words held %0d cycles",
             zeroed_last, passed_last, zero_words_held);
    if (zeroed_last != 3 || passed_last != 2)
      fail($sformatf("floor_values: pixel 511 with out_last zeroed in %0d rows and passed in %0d, expected 3 and 2",
                     zeroed_last, passed_last));
    if (zero_words_held < 100)
      fail($sformatf("floor_values: zeroed words were held by back-pressure for only %0d cycles", zero_words_held));

    // every applied field at its widest, read back through the status copy
    reg_write_word(ADDRESS_FRAME_ROWS, 32'h3FF);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(7, 15, 255));
    wait_config_taken();
    push_set(scenes.make_mixed_scene(2));
    wait_rows_done();
    wait_cycles(2 * status_age);
    reg_read_word(ADDRESS_APPLIED_FRAME_ROWS, value);
    if (value !== 32'h3FF)
      fail($sformatf("floor_values: APPLIED_FRAME_ROWS reads %h, expected 000003ff", value));
    expect_applied_tuning(32'h00FF0F07, "floor_values, every field at its widest");
  endtask

  // Each reset alone in mid-traffic with a floor set, and a register access in the first cycle after it
  task automatic test_floor_resets();
    floor_row rows [$];
    floor_row row;
    int base;
    int floors [3];
    logic [31:0] value;
    source_reread = 0;
    source_percent = 100;
    source_garbage = 0;
    sink_mode = SINK_READY;
    capture_rows = 1;

    // core reset alone while row 1 of a frame leaves and row 2 comes in, in frames of 2 rows
    // The source starts a new frame, offering its first word in the first cycle after the reset, and
    // the host writes another floor in the first register cycle after the reset.
    start_prediction();
    for (int r = 0; r < 3; r++)
      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2 == 0, 2, 4));
    floors[0] = 255;
    floors[1] = splitting_floor(rows);
    $display("INFO floor_resets: floor %0d before the core reset, %0d written after it", floors[0], floors[1]);
    reg_write_word(ADDRESS_FRAME_ROWS, 2);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[0]));
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_config_taken();
    base = rows_total;
    for (int r = 0; r < 3; r++)
      push_set((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2));
    wait_row_word(base + 1, 200);
    fork
      core_reset(5, 2300);
      begin
        while (core_sync2)
          @(negedge clk);
        source_queue.delete();
        base = rows_total;
        for (int r = 0; r < 3; r++) begin
          rows[r].serial = base + r;
          rows[r].floor = floors[1];
          push_set(rows[r].set);
        end
        while (!core_sync2)
          @(posedge clk);
        reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[1]));
      end
    join
    reg_read_word(ADDRESS_TUNING, value);
    wait_cycles(2 * status_age);
    if (rows_total != base)
      fail("floor_resets: a set completed before the applied floor could be read after the core reset");
    expect_applied_tuning(32'h00000402, "floor_resets, after a core reset and before a frame start");
    wait_row_word(base, 1);
    wait_cycles(status_age);
    expect_applied_tuning(tuning_with_floor(2, 4, floors[1]), "floor_resets, first frame after the core reset");
    wait_rows_done();
    for (int r = 0; r < 3; r++) begin
      check_floor_row(rows[r], "floor_resets, after a core reset");
      if (floor_differences(rows[r], floors[0], floors[1], 0) < 16)
        fail($sformatf("floor_resets: row %0d hardly tells floor %0d from %0d", r, floors[0], floors[1]));
    end

    // register reset alone in row 0 of a frame of 2 rows: the frame keeps its floor, the next one
    // applies 0, and TUNING reads its reset value in the first cycle after the reset. The reset also
    // returns FRAME_ROWS to 384, so it is written again for the next frame. A second register reset
    // in the next frame has a floor written in its first cycle, which the third frame takes.
    start_prediction();
    rows.delete();
    for (int r = 0; r < 6; r++)
      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r % 2 == 0, 2, 4));
    floors[0] = splitting_floor(rows);
    floors[2] = (floors[0] < 128) ? floors[0] + (256 - floors[0]) / 2 : floors[0] / 2;
    $display("INFO floor_resets: floor %0d before the register resets, %0d written after the second", floors[0], floors[2]);
    reg_write_word(ADDRESS_FRAME_ROWS, 2);
    reg_write_word(ADDRESS_TUNING, tuning_with_floor(2, 4, floors[0]));
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    wait_config_taken();
    wait_rows_done();
    base = rows_total;
    for (int r = 0; r < 6; r++) begin
      rows[r].serial = base + r;
      rows[r].floor = (r < 2) ? floors[0] : (r < 4) ? 0 : floors[2];
      push_set(rows[r].set);
    end
    wait_row_word(base, 150);
    fork
      reg_reset(3);
      begin
        @(negedge reg_clk);
        reg_access(0, ADDRESS_TUNING, 0, value, 1);
        if (value !== 32'h00000402)
          fail($sformatf("floor_resets: TUNING reads %h in the first cycle after a register reset", value));
      end
    join
    reg_write_word(ADDRESS_FRAME_ROWS, 2);
    wait_cycles(2 * status_age + config_window);
    expect_applied_tuning(tuning_with_floor(2, 4, floors[0]), "floor_resets, same frame after a register reset");
    if (row_words.exists(base + 2) || (row_words.exists(base + 1) && row_words[base + 1].size() >= 496))
      fail("floor_resets: the read after the register reset came too late to see the running frame");
    wait_row_word(base + 2, 1);
    wait_cycles(status_age);
    expect_applied_tuning(32'h00000402, "floor_resets, next frame after a register reset");
    wait_row_word(base + 2, 100);
    fork
      reg_reset(2);
      begin
        logic [31:0] unused;
        @(negedge reg_clk);
        reg_access(1, ADDRESS_TUNING, tuning_with_floor(2, 4, floors[2]), unused, 1);
      end
    join
    reg_read_word(ADDRESS_TUNING, value);
    wait_rows_done();
    wait_cycles(2 * status_age);
    expect_applied_tuning(tuning_with_floor(2, 4, floors[2]), "floor_resets, floor written in the first cycle after a register reset");
    for (int r = 0; r < 6; r++) begin
      check_floor_row(rows[r], "floor_resets, register resets");
      if (rows[r].floor != 0 && rows[r].below_floor < 16)
        fail($sformatf("floor_resets: row %0d has only %0d words below floor %0d", r, rows[r].below_floor, rows[r].floor));
    end

    // a TUNING write whose bus is loaded just after the core enters reset, then a RESTART that a
    // register reset clears before it crosses
    // The core takes the write only after its reset, so CONFIG_BUSY stays 1 through the reset. The
    // RESTART waits behind that handshake, and the register reset sends only reset values, so after
    // both resets the rows run on as one frame of 384 rows.
    wait_rows_done();
    wait_config_taken();
    start_prediction();
    rows.delete();
    for (int r = 0; r < 4; r++)
      rows.push_back(predict_row((r % 2 == 1) ? scenes.make_random_set() : scenes.make_mixed_scene(2), r == 0, 2, 4));
    fork
      reg_write_word(ADDRESS_TUNING, tuning_with_floor(5, 3, 100));
      begin
        @(posedge reg_req);
        @(posedge clk);
        #3.1;
        rst_n = 0;
      end
    join
    while (core_sync2)
      @(posedge clk);
    reg_read_word(ADDRESS_STATUS, value);
    if (value[1] !== 1'b1)
      fail("floor_resets: STATUS.CONFIG_BUSY reads 0 in a core reset that holds back a TUNING write");
    reg_write_word(ADDRESS_COMMAND, COMMAND_RESTART);
    @(posedge reg_clk);
    #7.3;
    reg_rst_n = 0;
    while (reg_sync2)
      @(posedge reg_clk);
    @(posedge clk);
    #3.1;
    rst_n = 1;
    wait_core_running();
    base = rows_total;
    for (int r = 0; r < 4; r++) begin
      rows[r].serial = base + r;
      rows[r].floor = 0;
      push_set(rows[r].set);
    end
    wait_row_word(base + 1, 100);
    @(posedge reg_clk);
    #7.3;
    reg_rst_n = 1;
    wait_rows_done();
    for (int r = 0; r < 4; r++)
      check_floor_row(rows[r], "floor_resets, RESTART before a register reset");
    reg_read_word(ADDRESS_TUNING, value);
  endtask

  // Watchdog
  longint cycle_limit = 400000;

  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("ERROR %s: watchdog at cycle %0d (source %0d words, rows in flight %0d, items %0d)", test_name,
               cycle, source_queue.size(), rows_in_flight(), items.size());
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end

  initial begin
    logic [31:0] id;
    longint unsigned seed;

    // port trace of a cycle range
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);

    input_model = new();
    reported = new();
    reg_frame_rows = CONFIG_RESET.frame_rows;
    reg_recursion_shift = CONFIG_RESET.recursion_shift;
    reg_cost_shift = CONFIG_RESET.cost_shift;
    reg_confidence_floor = CONFIG_RESET.confidence_floor;
    core_exit_cycle = -1;
    core_entry_cycle = -2;
    reg_exit_cycle = -1;
    reg_exit_clk_cycle = -1;
    sink_low_last = -1000;
    last_sent_data = 0;
    last_sent_last = 0;
    held_data = 0;
    held_last = 0;
    last_row_finish = -1000;
    clear_latest = -1;
    begin
      epi_core_state first_state;
      first_state = new();
      first_state.history_known = 0;
      hypotheses.push_back(first_state);
    end

    // both resets from time zero, checks once they have acted
    rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge clk);
    repeat (3) @(posedge reg_clk);
    @(negedge clk);
    core_run_previous = 0;
    checks_on = 1;
    @(negedge reg_clk);
    reg_run_previous = 0;
    reg_checks_on = 1;
    fork
      begin
        @(posedge clk);
        #3.1;
        rst_n = 1;
      end
      begin
        @(posedge reg_clk);
        #7.3;
        reg_rst_n = 1;
      end
    join
    wait_core_running();

    reg_read_word(ADDRESS_ID, id);
    shear = int'(id[3:0]);
    if (id !== id_word(shear) || shear < 6 || shear > 10) begin
      fail($sformatf("ID reads %h", id));
      shear = 8;
    end
    $display("INFO test %s, SHEAR %0d, clk period %0d ps", test_name, shear, clk_period_ps);
    model = new(shear);

    // slots from a row's column 511 to the next row's column 0 when view 8 primes
    case (shear)
      6, 7: prime_slots = 6;
      8, 9: prime_slots = 7;
      default: prime_slots = 8;
    endcase
    scenes = new(rng, shear);
    model_self_check();

    case (test_name)
      "workload":
        test_workload();
      "stalls":
        test_stalls();
      "order":
        test_order();
      "resets":
        test_resets();
      "config":
        test_config();
      "edges":
        test_edges();
      "random":
        test_random();
      "floor_zero":
        test_floor_zero();
      "floor_frames":
        test_floor_frames();
      "floor_values":
        test_floor_values();
      "floor_resets":
        test_floor_resets();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_rows_done();
    wait_cycles(4 * status_age);
    check_step(1);
    $display("INFO %s: %0d rows checked, %0d rows not checked, %0d register reads of applied values checked, %0d skipped, %0d cycles",
             test_name, rows_checked, rows_unchecked, observations_checked, observations_skipped, cycle);
    $display("INFO %s: longest run of output words on consecutive cycles %0d", test_name, longest_burst);
    $display("INFO %s: discarded sets at a frame start: %0d took a pending restart, %0d left a pending configuration unapplied",
             test_name, discards_taking_restart, discards_holding_config);
    $display("INFO %s: held rows timed against the row before: %0d back to back, %0d after priming (%0d slots, first result up to %0d cycles after the set's last word)",
             test_name, starts_back_to_back, starts_after_priming, prime_slots, primed_latency_max);

    // A held completing word is released just in time for its row to start back to back: from the
    // cycle after the release, its row is exactly as fast as the quickest row started from idle.
    if (held_rows_timed > 0) begin
      $display("INFO %s: %0d held rows, first result %0d to %0d cycles after the cycle that follows the release; %0d rows from idle, quickest %0d",
               test_name, held_rows_timed, held_latency_min, held_latency_max, idle_rows_timed, idle_latency_min);
      if (held_latency_min != held_latency_max)
        fail($sformatf("the held completing word is released at %0d different offsets before its row",
                       held_latency_max - held_latency_min + 1));
      if (idle_rows_timed > 0 && held_latency_max > idle_latency_min)
        fail($sformatf("a held row's first result leaves %0d cycles after the cycle that follows its release, a row from idle needs only %0d, so in_ready rose early",
                       held_latency_max, idle_latency_min));
    end
    if (rows_checked == 0)
      fail("no row was checked");
    if (test_name == "order" && (discards_taking_restart == 0 || discards_holding_config == 0))
      fail("no discarded set met a pending restart, or none met a pending configuration at row index 0");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
