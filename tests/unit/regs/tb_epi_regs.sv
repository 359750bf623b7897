// Unit testbench of epi_regs for the register port and both crossings
module tb_epi_regs;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHEAR = 8;
  localparam int FRAME_CYCLES = 64;
  localparam realtime SETTLE_TIME = 3000.0;
  localparam realtime STATUS_AGE_LIMIT = 1000.0;
  localparam logic [9:0] DEFAULT_FRAME_ROWS = epi_pkg::FRAME_ROWS_RESET;
  localparam logic [2:0] DEFAULT_RECURSION_SHIFT = epi_pkg::RECURSION_SHIFT_RESET;
  localparam logic [3:0] DEFAULT_COST_SHIFT = epi_pkg::COST_SHIFT_RESET;
  localparam logic [16:0] DEFAULT_CONFIG = {DEFAULT_FRAME_ROWS, DEFAULT_RECURSION_SHIFT, DEFAULT_COST_SHIFT};

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h04;
  localparam logic [7:0] ADDRESS_TUNING = 8'h08;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_APPLIED_FRAME_ROWS = 8'h14;
  localparam logic [7:0] ADDRESS_APPLIED_TUNING = 8'h18;
  localparam logic [7:0] ADDRESS_COUNTS = 8'h1C;

  int   errors = 0;
  logic checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // Clocks and resets
  // The two periods have no small common multiple, so the phase between them sweeps during the run.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic reg_rst_n_raw = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  always #6.06 clk = ~clk;

  initial begin
    realtime phase;
    if (!$value$plusargs("reg_clk_phase=%f", phase))
      phase = 3.7;
    #(phase);
    forever #20.0 reg_clk = ~reg_clk;
  end

  epi_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_raw),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  epi_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n_raw),
    .scan_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  // Device under test
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [9:0]  pending_frame_rows;
  logic [2:0]  pending_recursion_shift;
  logic [3:0]  pending_cost_shift;
  logic        restart_pulse;
  logic        clear_error_pulse;
  logic [9:0]  applied_frame_rows;
  logic [2:0]  applied_recursion_shift;
  logic [3:0]  applied_cost_shift;
  logic        order_error;
  logic [15:0] rows_done;
  logic [15:0] sets_dropped;

  epi_regs #(
    .SHEAR (SHEAR)
  ) dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .reg_clk                 (reg_clk),
    .reg_rst_n               (reg_rst_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .pending_frame_rows      (pending_frame_rows),
    .pending_recursion_shift (pending_recursion_shift),
    .pending_cost_shift      (pending_cost_shift),
    .restart_pulse           (restart_pulse),
    .clear_error_pulse       (clear_error_pulse),
    .applied_frame_rows      (applied_frame_rows),
    .applied_recursion_shift (applied_recursion_shift),
    .applied_cost_shift      (applied_cost_shift),
    .order_error             (order_error),
    .rows_done               (rows_done),
    .sets_dropped            (sets_dropped)
  );

  // Core model
  // Applies the pending configuration every FRAME_CYCLES cycles, counts a row every cycle and
  // reports sets_dropped as the complement of rows_done, so a torn status copy is visible.
  logic inject_error = 1'b0;
  int   frame_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_frame_rows <= DEFAULT_FRAME_ROWS;
      applied_recursion_shift <= DEFAULT_RECURSION_SHIFT;
      applied_cost_shift <= DEFAULT_COST_SHIFT;
      order_error <= 1'b0;
      rows_done <= '0;
      frame_counter <= 0;
    end else begin
      rows_done <= rows_done + 16'd1;
      if (frame_counter == FRAME_CYCLES - 1)
        frame_counter <= 0;
      else
        frame_counter <= frame_counter + 1;
      if (frame_counter == 0) begin
        applied_frame_rows <= pending_frame_rows;
        applied_recursion_shift <= pending_recursion_shift;
        applied_cost_shift <= pending_cost_shift;
      end
      if (clear_error_pulse)
        order_error <= 1'b0;
      else if (inject_error)
        order_error <= 1'b1;
    end
  end

  assign sets_dropped = ~rows_done;

  // Register model and port monitor
  // Expectations for each reg_clk edge are formed half a cycle before it and compared just after.
  logic        model_blocked = 1'b0;
  logic [9:0]  model_frame_rows = DEFAULT_FRAME_ROWS;
  logic [2:0]  model_recursion_shift = DEFAULT_RECURSION_SHIFT;
  logic [3:0]  model_cost_shift = DEFAULT_COST_SHIFT;
  logic [16:0] config_history[$];

  logic        before_reset_n;
  logic        before_req;
  logic        before_write;
  logic [7:0]  before_addr;
  logic [31:0] before_wdata;
  logic        before_status_take;
  logic [31:0] before_copy_counts;
  logic        before_config_crossing;
  logic        expect_access;
  logic [31:0] expect_rdata;

  longint reg_edge = 0;
  longint reg_release_edge = -1;
  longint last_ack_edge = -1;
  realtime reg_release_time = 0.0;
  int      acks = 0;
  int      acks_in_reset = 0;
  int      old_copy_reads = 0;
  int      counts_reads = 0;
  int      writes_while_crossing = 0;

  function automatic logic [31:0] model_read(input logic [7:0] address);
    logic [31:0] value;
    value = '0;
    case (address[7:2])
      6'h00: value = {24'h455049, 4'd1, 4'(SHEAR)};
      6'h01: value[9:0] = model_frame_rows;
      6'h02: begin
        value[2:0] = model_recursion_shift;
        value[11:8] = model_cost_shift;
      end
      6'h04: begin
        value[0] = dut.copy_order_error;
        value[1] = dut.config_busy;
      end
      6'h05: value[9:0] = dut.copy_frame_rows;
      6'h06: begin
        value[2:0] = dut.copy_recursion_shift;
        value[11:8] = dut.copy_cost_shift;
      end
      6'h07: value = {dut.copy_sets_dropped, dut.copy_rows_done};
      default: value = '0;
    endcase
    return value;
  endfunction

  always @(negedge reg_clk) begin
    before_reset_n = reg_rst_n;
    before_req = reg_req;
    before_write = reg_write;
    before_addr = reg_addr;
    before_wdata = reg_wdata;
    before_status_take = dut.status_take;
    before_copy_counts = {dut.copy_sets_dropped, dut.copy_rows_done};
    before_config_crossing = dut.config_request || dut.config_acknowledge_seen;
    expect_access = before_reset_n && before_req && !model_blocked;
    expect_rdata = (expect_access && !before_write) ? model_read(before_addr) : 32'h0;
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    #1;
    if (!checking) begin
      model_blocked = 1'b0;
    end else if (!before_reset_n || !reg_rst_n) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("register port active in reset: ack %0b rdata %h", reg_ack, reg_rdata));
      if (reg_ack)
        acks_in_reset++;
      model_blocked = 1'b0;
      if (model_frame_rows != DEFAULT_FRAME_ROWS || model_recursion_shift != DEFAULT_RECURSION_SHIFT || model_cost_shift != DEFAULT_COST_SHIFT)
        config_history.push_back(DEFAULT_CONFIG);
      model_frame_rows = DEFAULT_FRAME_ROWS;
      model_recursion_shift = DEFAULT_RECURSION_SHIFT;
      model_cost_shift = DEFAULT_COST_SHIFT;
      if (!before_reset_n && reg_rst_n) begin
        reg_release_edge = reg_edge;
        reg_release_time = $realtime;
      end
    end else begin
      if (reg_ack !== expect_access)
        fail($sformatf("reg_ack %0b, expected %0b (addr %h write %0b)", reg_ack, expect_access, before_addr, before_write));
      if (reg_rdata !== expect_rdata)
        fail($sformatf("reg_rdata %h, expected %h (addr %h write %0b ack %0b)", reg_rdata, expect_rdata, before_addr, before_write, reg_ack));
      if (reg_ack) begin
        acks++;
        last_ack_edge = reg_edge;
      end

      // status copy checks on COUNTS reads
      if (expect_access && !before_write && before_addr[7:2] == 6'h07) begin
        counts_reads++;
        if (before_status_take && {dut.copy_sets_dropped, dut.copy_rows_done} != before_copy_counts)
          old_copy_reads++;
        check_counts(reg_rdata);
      end

      if (expect_access && before_write && before_addr[7:2] inside {6'h01, 6'h02, 6'h03} && before_config_crossing)
        writes_while_crossing++;

      // model update on the acknowledging edge
      if (expect_access)
        model_blocked = 1'b1;
      else if (!before_req)
        model_blocked = 1'b0;
      if (expect_access && before_write) begin
        if (before_addr[7:2] == 6'h01)
          model_frame_rows = before_wdata[9:0];
        if (before_addr[7:2] == 6'h02) begin
          model_recursion_shift = before_wdata[2:0];
          model_cost_shift = before_wdata[11:8];
        end
        if (before_addr[7:2] inside {6'h01, 6'h02})
          config_history.push_back({model_frame_rows, model_recursion_shift, model_cost_shift});
      end
    end
  end

  // Status age bookkeeping
  realtime rows_done_left[65536];
  logic [15:0] last_rows_done = '0;

  always @(posedge clk) begin
    #1;
    if (rows_done != last_rows_done) begin
      rows_done_left[last_rows_done] = $realtime;
      last_rows_done = rows_done;
    end
  end

  task automatic check_counts(input logic [31:0] value);
    realtime age;
    if (value == 32'h0)
      return;
    if (value[31:16] != ~value[15:0])
      fail($sformatf("COUNTS %h is not one consistent copy", value));
    if ($realtime - reg_release_time < STATUS_AGE_LIMIT)
      return;
    if (value[15:0] == rows_done)
      return;
    age = $realtime - 1.0 - rows_done_left[value[15:0]];
    if (age > STATUS_AGE_LIMIT)
      fail($sformatf("COUNTS %h is %0.1f ns old", value, age));
  endtask

  // Pending configuration monitor
  // Outside a core reset the pending configuration may only change to values that the register
  // file has held, and the command pulses last one cycle at a take.
  logic [16:0] pending_config;
  logic [16:0] last_pending_config = DEFAULT_CONFIG;
  logic        last_restart_pulse = 1'b0;
  logic        last_clear_error_pulse = 1'b0;
  logic        before_config_take = 1'b0;
  int          pending_changes = 0;
  int          restart_pulses = 0;
  int          clear_error_pulses = 0;
  int          joint_pulses = 0;
  int          config_takes = 0;

  assign pending_config = {pending_frame_rows, pending_recursion_shift, pending_cost_shift};

  function automatic logic in_history(input logic [16:0] value);
    foreach (config_history[i]) begin
      if (config_history[i] == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    before_config_take = dut.config_take && rst_n;
  end

  always @(posedge clk) begin
    #1;
    if (!checking) begin
      config_takes = 0;
    end else if (!rst_n) begin
      if (pending_config !== DEFAULT_CONFIG)
        fail($sformatf("pending %h in core reset", pending_config));
      if (restart_pulse !== 1'b0 || clear_error_pulse !== 1'b0)
        fail("command pulse in core reset");
    end else begin
      if (before_config_take)
        config_takes++;
      if (pending_config !== last_pending_config) begin
        pending_changes++;
        if (!before_config_take)
          fail("pending configuration changed without a take");
        if (!in_history(pending_config))
          fail($sformatf("pending %h was never held by the register file", pending_config));
      end
      if ($isunknown({restart_pulse, clear_error_pulse}))
        fail("command pulse unknown");
      if ((restart_pulse || clear_error_pulse) && !before_config_take)
        fail("command pulse without a take");
      if ((restart_pulse && last_restart_pulse) || (clear_error_pulse && last_clear_error_pulse))
        fail("command pulse longer than one cycle");
      if (restart_pulse)
        restart_pulses++;
      if (clear_error_pulse)
        clear_error_pulses++;
      if (restart_pulse && clear_error_pulse)
        joint_pulses++;
    end
    last_pending_config = pending_config;
    last_restart_pulse = restart_pulse;
    last_clear_error_pulse = clear_error_pulse;
  end

  // Bus stability
  // Each bus is the qualified data of its crossing and must not change on an edge that finds
  // its request up.
  logic [18:0] config_bus;
  logic [18:0] last_config_bus;
  logic        last_config_request = 1'b0;
  logic [49:0] status_bus;
  logic [49:0] last_status_bus;
  logic        last_status_request = 1'b0;

  assign config_bus = {dut.config_bus_frame_rows, dut.config_bus_recursion_shift, dut.config_bus_cost_shift,
                       dut.config_bus_restart, dut.config_bus_clear_error};
  assign status_bus = {dut.status_bus_order_error, dut.status_bus_frame_rows, dut.status_bus_recursion_shift,
                       dut.status_bus_cost_shift, dut.status_bus_rows_done, dut.status_bus_sets_dropped};

  always @(posedge reg_clk) begin
    #1;
    if (checking && last_config_request && config_bus !== last_config_bus)
      fail("configuration bus changed while its request was up");
    last_config_request = dut.config_request;
    last_config_bus = config_bus;
  end

  always @(posedge clk) begin
    #1;
    if (checking && last_status_request && status_bus !== last_status_bus)
      fail("status bus changed while its request was up");
    last_status_request = dut.status_request;
    last_status_bus = status_bus;
  end

  // Host
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, input int hold_after = 0);
    int waited;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #1;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no acknowledge for address %h", address));
        break;
      end
    end while (!reg_ack);
    read_value = reg_rdata;
    repeat (hold_after) begin
      @(posedge reg_clk);
      #1;
    end
    reg_req = 1'b0;
    reg_write = $urandom_range(1);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    #2;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input int hold_after = 0);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, hold_after);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, input int hold_after = 0);
    access(1'b0, address, 32'h0, value, hold_after);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // Sequences
  task automatic settle();
    #(SETTLE_TIME);
  endtask

  task automatic expect_pending(input logic [16:0] expected, input string what);
    if (pending_config !== expected)
      fail($sformatf("%s: pending %h, expected %h", what, pending_config, expected));
  endtask

  task automatic expect_crossed(input string what);
    settle();
    expect_pending({model_frame_rows, model_recursion_shift, model_cost_shift}, what);
    expect_register(ADDRESS_APPLIED_FRAME_ROWS, {22'h0, model_frame_rows}, {what, ", applied frame rows"});
    expect_register(ADDRESS_APPLIED_TUNING, {20'h0, model_cost_shift, 5'h0, model_recursion_shift}, {what, ", applied tuning"});
    expect_register(ADDRESS_STATUS, 32'h0, {what, ", status"});
  endtask

  // A raw pulse longer than one period always reaches the synchronized reset.
  task automatic core_reset(input realtime duration);
    @(posedge clk);
    #2.0;
    rst_n_raw = 1'b0;
    #(duration);
    rst_n_raw = 1'b1;
    @(posedge rst_n);
    #1;
  endtask

  task automatic register_reset(input realtime duration);
    @(posedge reg_clk);
    #5.0;
    reg_rst_n_raw = 1'b0;
    #(duration);
    reg_rst_n_raw = 1'b1;
    @(posedge reg_rst_n);
    #1;
  endtask

  task automatic register_reset_assert();
    @(posedge reg_clk);
    #5.0;
    reg_rst_n_raw = 1'b0;
    @(negedge reg_rst_n);
    #1;
  endtask

  task automatic register_reset_release();
    #7.0;
    reg_rst_n_raw = 1'b1;
    @(posedge reg_rst_n);
    #1;
  endtask

  // Raises a request during a register reset and holds it until acknowledged after the reset.
  task automatic hold_across_register_reset(input logic write, input logic [7:0] address, input logic [31:0] data,
                                            input int cycles, output logic [31:0] read_value);
    int waited;
    register_reset_assert();
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    repeat (cycles) @(posedge reg_clk);
    register_reset_release();
    waited = 0;
    while (!reg_ack && waited < 20) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    if (!reg_ack)
      fail("request held across a register reset was never acknowledged");
    read_value = reg_rdata;
    reg_req = 1'b0;
    #2;
  endtask

  int core_resets = 0;

  always @(negedge rst_n) begin
    if (checking)
      core_resets++;
  end

  task automatic expect_pulses(input int restarts, input int clears, input int joint, input string what);
    if (restart_pulses != restarts || clear_error_pulses != clears || joint_pulses != joint)
      fail($sformatf("%s: %0d restart, %0d clear and %0d joint pulses, expected %0d, %0d and %0d",
                     what, restart_pulses, clear_error_pulses, joint_pulses, restarts, clears, joint));
    restart_pulses = 0;
    clear_error_pulses = 0;
    joint_pulses = 0;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    int takes_before;
    int busy_reads;
    int changes_before;
    int crossing_writes_before;

    config_history.push_back(DEFAULT_CONFIG);

    // power-up with both resets
    #150;
    checking = 1'b1;
    #50;
    rst_n_raw = 1'b1;
    #30;
    reg_rst_n_raw = 1'b1;
    settle();

    // identification and reset values
    expect_register(ADDRESS_ID, 32'h45504918, "ID");
    expect_register(ADDRESS_FRAME_ROWS, 32'h180, "FRAME_ROWS reset");
    expect_register(ADDRESS_TUNING, 32'h402, "TUNING reset");
    expect_register(ADDRESS_COMMAND, 32'h0, "COMMAND reads 0");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS reset");
    expect_register(ADDRESS_APPLIED_FRAME_ROWS, 32'h180, "APPLIED_FRAME_ROWS reset");
    expect_register(ADDRESS_APPLIED_TUNING, 32'h402, "APPLIED_TUNING reset");
    expect_register(8'h20, 32'h0, "unmapped 0x20");
    expect_register(8'hFC, 32'h0, "unmapped 0xFC");
    expect_register(8'h07, 32'h180, "low address bits ignored");
    expect_pulses(0, 0, 0, "power-up");

    // fields and ignored writes
    write_register(ADDRESS_FRAME_ROWS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_FRAME_ROWS, 32'h3FF, "FRAME_ROWS field");
    write_register(ADDRESS_TUNING, 32'hFFFF_FFFF);
    expect_register(ADDRESS_TUNING, 32'hF07, "TUNING fields");
    expect_crossed("all ones");
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_COUNTS, 32'hFFFF_FFFF);
    write_register(8'h40, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, 32'h0, "writes outside the configuration leave CONFIG_BUSY low");
    expect_register(ADDRESS_ID, 32'h45504918, "ID after write");
    expect_pulses(0, 0, 0, "no command written");

    // slow host: request held after the acknowledge is ignored until seen low
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0123, 3);
    read_register(ADDRESS_FRAME_ROWS, value, 5);
    if (value != 32'h123)
      fail("slow host read");
    write_register(ADDRESS_TUNING, 32'h0000_0305, 1);

    // configuration busy from the write until the core has taken it
    settle();
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0201);
    busy_reads = 0;
    for (int i = 0; i < 50; i++) begin
      read_register(ADDRESS_STATUS, value);
      if (value[1] == 1'b0)
        break;
      busy_reads++;
    end
    if (busy_reads == 0)
      fail("CONFIG_BUSY low right after a FRAME_ROWS write");
    if (value[1] != 1'b0)
      fail("CONFIG_BUSY never fell");
    expect_pending({10'h201, model_recursion_shift, model_cost_shift}, "CONFIG_BUSY fell before the core took the write");
    expect_crossed("write and cross");

    // write while a configuration is crossing: a second handshake follows
    takes_before = config_takes;
    changes_before = pending_changes;
    crossing_writes_before = writes_while_crossing;
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0011);
    write_register(ADDRESS_TUNING, 32'h0000_0706);
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0022);
    expect_crossed("write while crossing");
    if (writes_while_crossing == crossing_writes_before)
      fail("no write landed while a configuration was crossing");
    if (config_takes - takes_before < 2)
      fail($sformatf("write while crossing: %0d takes, expected two or more", config_takes - takes_before));

    // commands act once
    write_register(ADDRESS_COMMAND, 32'h1);
    settle();
    expect_pulses(1, 0, 0, "RESTART");
    write_register(ADDRESS_COMMAND, 32'h2);
    settle();
    expect_pulses(0, 1, 0, "CLEAR_ERROR");
    write_register(ADDRESS_COMMAND, 32'h3);
    settle();
    expect_pulses(1, 1, 1, "RESTART and CLEAR_ERROR");
    write_register(ADDRESS_COMMAND, 32'h0);
    write_register(ADDRESS_COMMAND, 32'hFFFF_FFFC);
    settle();
    expect_pulses(0, 0, 0, "COMMAND with both bits 0");

    // commands written while a configuration is crossing accumulate into the next bus
    crossing_writes_before = writes_while_crossing;
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0033);
    write_register(ADDRESS_COMMAND, 32'h1);
    write_register(ADDRESS_COMMAND, 32'h2);
    write_register(ADDRESS_COMMAND, 32'h1);
    #5;
    if (writes_while_crossing - crossing_writes_before < 3)
      fail($sformatf("%0d of 3 command writes landed while a configuration was crossing", writes_while_crossing - crossing_writes_before));
    expect_crossed("commands while crossing");
    expect_pulses(1, 1, 1, "accumulated commands");

    // order error copy and CLEAR_ERROR
    @(posedge clk);
    #1;
    inject_error = 1'b1;
    @(posedge clk);
    #1;
    inject_error = 1'b0;
    #1500;
    expect_register(ADDRESS_STATUS, 32'h1, "ORDER_ERROR copy");
    write_register(ADDRESS_COMMAND, 32'h2);
    #1500;
    expect_register(ADDRESS_STATUS, 32'h0, "ORDER_ERROR cleared");
    expect_pulses(0, 1, 0, "CLEAR_ERROR of an order error");

    // core reset shorter than a reg_clk cycle, after the written values have crossed
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0155);
    write_register(ADDRESS_TUNING, 32'h0000_0a03);
    expect_crossed("before short core reset");
    previous = 32'(core_resets);
    core_reset(25.0);
    expect_pending(DEFAULT_CONFIG, "as short core reset ends");
    if (core_resets != previous + 1)
      fail("short core reset did not reach the core");
    expect_crossed("after short core reset");
    expect_pulses(0, 0, 0, "short core reset");

    // short core reset at every point of a crossing
    for (int offset = 0; offset < 48; offset++) begin
      write_register(ADDRESS_FRAME_ROWS, 32'(10'h200 + offset));
      #(offset * 9.1 + 0.5);
      core_reset(offset % 2 == 0 ? 15.0 : 30.0);
      expect_crossed($sformatf("core reset %0d ns into a crossing", offset * 9));
    end
    expect_pulses(0, 0, 0, "core reset sweep");

    // core reset held long, with a command written during it
    @(posedge clk);
    rst_n_raw = 1'b0;
    write_register(ADDRESS_TUNING, 32'h0000_0501);
    write_register(ADDRESS_COMMAND, 32'h1);
    #2000;
    expect_pending(DEFAULT_CONFIG, "in long core reset");
    expect_pulses(0, 0, 0, "in long core reset");
    rst_n_raw = 1'b1;
    expect_crossed("after long core reset");
    expect_pulses(1, 0, 0, "command written in core reset");

    // register access in the first cycle after a core reset ends
    core_reset(40.0);
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0077);
    expect_crossed("write just after core reset");

    // register reset alone: the core keeps its configuration until the defaults cross
    write_register(ADDRESS_FRAME_ROWS, 32'h0000_0099);
    write_register(ADDRESS_TUNING, 32'h0000_0c01);
    expect_crossed("before register reset");
    changes_before = pending_changes;
    previous = 32'(core_resets);
    register_reset_assert();
    #100;
    expect_pending({10'h099, 3'd1, 4'hc}, "in register reset");
    register_reset_release();
    expect_pending({10'h099, 3'd1, 4'hc}, "as register reset ends");
    expect_crossed("after register reset");
    expect_register(ADDRESS_FRAME_ROWS, 32'h180, "FRAME_ROWS after register reset");
    expect_register(ADDRESS_TUNING, 32'h402, "TUNING after register reset");
    if (pending_changes - changes_before != 1)
      fail($sformatf("register reset: pending changed %0d times, expected once", pending_changes - changes_before));
    if (core_resets != previous)
      fail("register reset reached the core");
    expect_pulses(0, 0, 0, "register reset");

    // register reset at every point of a crossing
    for (int offset = 0; offset < 24; offset++) begin
      write_register(ADDRESS_FRAME_ROWS, 32'(10'h300 + offset));
      write_register(ADDRESS_COMMAND, 32'h0);
      #(offset * 13.3 + 0.5);
      register_reset(offset % 2 == 0 ? 45.0 : 90.0);
      expect_crossed($sformatf("register reset %0d ns into a crossing", offset * 13));
    end
    expect_pulses(0, 0, 0, "register reset sweep");

    // request held across the end of a register reset
    hold_across_register_reset(1'b0, ADDRESS_ID, 32'h0, 4, value);
    if (value != 32'h45504918)
      fail("read held across register reset");
    if (last_ack_edge != reg_release_edge + 1)
      fail($sformatf("held read acknowledged %0d edges after the reset ended, expected 1", last_ack_edge - reg_release_edge));
    hold_across_register_reset(1'b1, ADDRESS_FRAME_ROWS, 32'h0000_0044, 3, value);
    if (last_ack_edge != reg_release_edge + 1)
      fail($sformatf("held write acknowledged %0d edges after the reset ended, expected 1", last_ack_edge - reg_release_edge));
    expect_register(ADDRESS_FRAME_ROWS, 32'h44, "write held across register reset");
    expect_crossed("write held across register reset");

    // request in the first cycle after a register reset ends
    register_reset(50.0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDRESS_TUNING;
    @(posedge reg_clk);
    #1;
    if (!reg_ack || reg_rdata != 32'h402)
      fail("request in the first cycle after a register reset");
    reg_req = 1'b0;
    expect_crossed("request just after register reset");

    // status copy under continuous reads
    for (int i = 0; i < 600; i++) begin
      read_register(i % 3 == 0 ? ADDRESS_COUNTS : (i % 3 == 1 ? ADDRESS_COUNTS : ADDRESS_APPLIED_TUNING), value, i % 2);
    end
    if (old_copy_reads == 0)
      fail("no read met a copy renewal");

    // status after a core reset
    core_reset(30.0);
    #1500;
    read_register(ADDRESS_COUNTS, value);
    if (value[15:0] > 16'd200)
      fail($sformatf("ROWS_DONE %0d not renewed after core reset", value[15:0]));

    if (acks_in_reset != 0)
      fail("acknowledge during register reset");
    $display("acknowledges %0d, COUNTS reads %0d, reads at a copy renewal %0d, writes while crossing %0d, takes %0d",
             acks, counts_reads, old_copy_reads, writes_while_crossing, config_takes);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
