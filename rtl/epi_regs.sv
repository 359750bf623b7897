// The register file runs on reg_clk and acknowledges each request one cycle after it first sees it.
// The configuration goes to the core as a held bus under a four-phase handshake. It is sent once
// after a register reset, after a write to FRAME_ROWS, TUNING or COMMAND, and when the core asks
// for it after its own reset through a level flag. The status comes back on a second handshake
// that restarts as soon as the last one ends.
module epi_regs #(
  parameter int SHEAR = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [9:0]  pending_frame_rows,
  output logic [2:0]  pending_recursion_shift,
  output logic [3:0]  pending_cost_shift,
  output logic [7:0]  pending_confidence_floor,
  output logic        restart_pulse,
  output logic        clear_error_pulse,
  input  logic [9:0]  applied_frame_rows,
  input  logic [2:0]  applied_recursion_shift,
  input  logic [3:0]  applied_cost_shift,
  input  logic [7:0]  applied_confidence_floor,
  input  logic        order_error,
  input  logic [15:0] rows_done,
  input  logic [15:0] sets_dropped,
  input  logic        word_zeroed
);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_FRAME_ROWS = 6'h01;
  localparam logic [5:0] WORD_TUNING = 6'h02;
  localparam logic [5:0] WORD_COMMAND = 6'h03;
  localparam logic [5:0] WORD_STATUS = 6'h04;
  localparam logic [5:0] WORD_APPLIED_FRAME_ROWS = 6'h05;
  localparam logic [5:0] WORD_APPLIED_TUNING = 6'h06;
  localparam logic [5:0] WORD_COUNTS = 6'h07;

  localparam logic [31:0] ID_VALUE = {24'h455049, 4'd3, 4'(SHEAR)};

  // reg_clk side
  logic        access;
  logic        status_read;
  logic        request_blocked;
  logic [5:0]  word;
  logic [31:0] read_data;
  logic        write_frame_rows;
  logic        write_tuning;
  logic        write_command;
  logic        config_write;

  logic [9:0]  frame_rows;
  logic [2:0]  recursion_shift;
  logic [3:0]  cost_shift;
  logic [7:0]  confidence_floor;
  logic        command_restart;
  logic        command_clear_error;

  logic        config_request;
  logic        config_acknowledge_seen;
  logic        config_needed_seen;
  logic        config_waiting;
  logic        config_written;
  logic        config_written_in_flight;
  logic        config_load;
  logic        config_busy;

  logic [9:0]  config_bus_frame_rows;
  logic [2:0]  config_bus_recursion_shift;
  logic [3:0]  config_bus_cost_shift;
  logic [7:0]  config_bus_confidence_floor;
  logic        config_bus_restart;
  logic        config_bus_clear_error;

  logic        status_request_seen;
  logic        status_acknowledge;
  logic        status_take;
  logic        copy_order_error;
  logic [9:0]  copy_frame_rows;
  logic [2:0]  copy_recursion_shift;
  logic [3:0]  copy_cost_shift;
  logic [7:0]  copy_confidence_floor;
  logic [15:0] copy_rows_done;
  logic [15:0] copy_sets_dropped;
  logic        copy_floor_hit;

  // clk side
  logic        config_request_seen;
  logic        config_acknowledge;
  logic        config_needed;
  logic        config_take;

  logic        status_request;
  logic        status_acknowledge_seen;
  logic        status_acknowledge_synced;
  logic [3:0]  wait_count;
  logic        wait_done;
  logic        status_load;
  logic        status_bus_order_error;
  logic [9:0]  status_bus_frame_rows;
  logic [2:0]  status_bus_recursion_shift;
  logic [3:0]  status_bus_cost_shift;
  logic [7:0]  status_bus_confidence_floor;
  logic [15:0] status_bus_rows_done;
  logic [15:0] status_bus_sets_dropped;
  logic        status_bus_floor_hit;
  logic        floor_hit;

  // Request decode
  assign word = reg_addr[7:2];
  assign access = reg_req && !request_blocked;
  assign write_frame_rows = access && reg_write && (word == WORD_FRAME_ROWS);
  assign write_tuning = access && reg_write && (word == WORD_TUNING);
  assign write_command = access && reg_write && (word == WORD_COMMAND);
  assign config_write = write_frame_rows || write_tuning || write_command;
  assign status_read = access && !reg_write && (word == WORD_STATUS);

  // Read data
  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID: begin
        read_data = ID_VALUE;
      end
      WORD_FRAME_ROWS: begin
        read_data[9:0] = frame_rows;
      end
      WORD_TUNING: begin
        read_data[2:0] = recursion_shift;
        read_data[11:8] = cost_shift;
        read_data[23:16] = confidence_floor;
      end
      WORD_STATUS: begin
        read_data[0] = copy_order_error;
        read_data[1] = config_busy;
        read_data[2] = copy_floor_hit;
      end
      WORD_APPLIED_FRAME_ROWS: begin
        read_data[9:0] = copy_frame_rows;
      end
      WORD_APPLIED_TUNING: begin
        read_data[2:0] = copy_recursion_shift;
        read_data[11:8] = copy_cost_shift;
        read_data[23:16] = copy_confidence_floor;
      end
      WORD_COUNTS: begin
        read_data[15:0] = copy_rows_done;
        read_data[31:16] = copy_sets_dropped;
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // Acknowledge
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_blocked <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (access)
        request_blocked <= 1'b1;
      else if (!reg_req)
        request_blocked <= 1'b0;
      reg_ack <= access;
      if (access && !reg_write)
        reg_rdata <= read_data;
      else
        reg_rdata <= '0;
    end
  end

  // Configuration registers
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      frame_rows <= epi_pkg::FRAME_ROWS_RESET;
      recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
      cost_shift <= epi_pkg::COST_SHIFT_RESET;
      confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
    end else begin
      if (write_frame_rows)
        frame_rows <= reg_wdata[9:0];
      if (write_tuning) begin
        recursion_shift <= reg_wdata[2:0];
        cost_shift <= reg_wdata[11:8];
        confidence_floor <= reg_wdata[23:16];
      end
    end
  end

  // Configuration sender
  // A new bus is loaded only when both request and synchronized acknowledge are low, so the bus
  // does not change while the core may still capture it. The acknowledge synchronizer resets to 1
  // because after a register reset we first wait for the core to drop an acknowledge it may still
  // hold.
  assign config_load = !config_request && !config_acknowledge_seen && (config_waiting || config_needed_seen);
  assign config_busy = config_written || config_written_in_flight;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      config_request <= 1'b0;
      config_waiting <= 1'b1;
      config_written <= 1'b0;
      config_written_in_flight <= 1'b0;
      command_restart <= 1'b0;
      command_clear_error <= 1'b0;
    end else begin
      if (config_load)
        config_request <= 1'b1;
      else if (config_acknowledge_seen)
        config_request <= 1'b0;

      if (config_write)
        config_waiting <= 1'b1;
      else if (config_load)
        config_waiting <= 1'b0;

      if (config_write)
        config_written <= 1'b1;
      else if (config_load)
        config_written <= 1'b0;

      if (config_load)
        config_written_in_flight <= config_written;
      else if (config_request && config_acknowledge_seen)
        config_written_in_flight <= 1'b0;

      if (write_command && reg_wdata[0])
        command_restart <= 1'b1;
      else if (config_load)
        command_restart <= 1'b0;

      if (write_command && reg_wdata[1])
        command_clear_error <= 1'b1;
      else if (config_load)
        command_clear_error <= 1'b0;
    end
  end

  // Configuration bus
  // Left without reset because a register reset must not change the bus while the core may take it.
  always_ff @(posedge reg_clk) begin
    if (config_load) begin
      config_bus_frame_rows <= frame_rows;
      config_bus_recursion_shift <= recursion_shift;
      config_bus_cost_shift <= cost_shift;
      config_bus_confidence_floor <= confidence_floor;
      config_bus_restart <= command_restart;
      config_bus_clear_error <= command_clear_error;
    end
  end

  epi_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  epi_sync u_config_needed_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (config_needed),
    .data_out (config_needed_seen)
  );

  // Configuration receiver
  epi_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  assign config_take = config_request_seen && !config_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_needed <= 1'b1;
      pending_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
      pending_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
      pending_cost_shift <= epi_pkg::COST_SHIFT_RESET;
      pending_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
      restart_pulse <= 1'b0;
      clear_error_pulse <= 1'b0;
    end else begin
      config_acknowledge <= config_request_seen;
      if (config_take) begin
        config_needed <= 1'b0;
        pending_frame_rows <= config_bus_frame_rows;
        pending_recursion_shift <= config_bus_recursion_shift;
        pending_cost_shift <= config_bus_cost_shift;
        pending_confidence_floor <= config_bus_confidence_floor;
      end
      restart_pulse <= config_take && config_bus_restart;
      clear_error_pulse <= config_take && config_bus_clear_error;
    end
  end

  // Status sender
  // The request follows the inverted synchronized acknowledge, so a transfer starts as soon as
  // the last one has ended. Its synchronizer resets to 1 for the same reason as above.
  assign status_load = !status_request && !status_acknowledge_seen;

  epi_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // Wait after a core reset
  // A core reset shorter than a reg_clk cycle can leave a request edge in flight on the register
  // side, so after every core reset we hold the synchronized acknowledge at its reset value for 16
  // clk cycles. By then the register side has seen the request low and its acknowledge has crossed
  // back, and the sender starts a clean transfer. The counter loads zero synchronously, which
  // always lands because epi_reset_sync holds rst_n low on at least one clk edge. The low bits keep
  // counting after the wait, so nothing runs back from the last bit to the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      wait_done <= 1'b0;
    end else begin
      wait_count <= wait_count + 4'd1;
      if (wait_count == 4'd15)
        wait_done <= 1'b1;
    end
  end

  assign status_acknowledge_seen = status_acknowledge_synced || !wait_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_request <= 1'b0;
    else
      status_request <= !status_acknowledge_seen;
  end

  // Status bus
  // No reset, for the same reason as the configuration bus.
  always_ff @(posedge clk) begin
    if (status_load) begin
      status_bus_order_error <= order_error;
      status_bus_frame_rows <= applied_frame_rows;
      status_bus_recursion_shift <= applied_recursion_shift;
      status_bus_cost_shift <= applied_cost_shift;
      status_bus_confidence_floor <= applied_confidence_floor;
      status_bus_rows_done <= rows_done;
      status_bus_sets_dropped <= sets_dropped;
      status_bus_floor_hit <= floor_hit;
    end
  end

  // Floor hits
  // The hit bit and the register side's copy of it clear synchronously, which always lands
  // because the reset synchronizers hold their output low for two edges after the pin is released.
  // A hit in the cycle of a status load stays for the next load, and a bit taken in the cycle of a
  // STATUS read stays for the next read.
  always_ff @(posedge clk) begin
    if (!rst_n)
      floor_hit <= 1'b0;
    else if (word_zeroed)
      floor_hit <= 1'b1;
    else if (status_load)
      floor_hit <= 1'b0;
  end

  // Status receiver
  epi_sync u_status_request_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  assign status_take = status_request_seen && !status_acknowledge;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_acknowledge <= 1'b0;
      copy_order_error <= 1'b0;
      copy_frame_rows <= epi_pkg::FRAME_ROWS_RESET;
      copy_recursion_shift <= epi_pkg::RECURSION_SHIFT_RESET;
      copy_cost_shift <= epi_pkg::COST_SHIFT_RESET;
      copy_confidence_floor <= epi_pkg::CONFIDENCE_FLOOR_RESET;
      copy_rows_done <= '0;
      copy_sets_dropped <= '0;
    end else begin
      status_acknowledge <= status_request_seen;
      if (status_take) begin
        copy_order_error <= status_bus_order_error;
        copy_frame_rows <= status_bus_frame_rows;
        copy_recursion_shift <= status_bus_recursion_shift;
        copy_cost_shift <= status_bus_cost_shift;
        copy_confidence_floor <= status_bus_confidence_floor;
        copy_rows_done <= status_bus_rows_done;
        copy_sets_dropped <= status_bus_sets_dropped;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      copy_floor_hit <= 1'b0;
    else if (status_take && status_bus_floor_hit)
      copy_floor_hit <= 1'b1;
    else if (status_read)
      copy_floor_hit <= 1'b0;
  end

  // Loads and takes of the held buses
  // A bus is loaded only while the other side holds neither a sampled request nor its acknowledge,
  // and every take copies a bus that has stood for at least two cycles of the taking clock, so that
  // its request was sampled after the load. The qualified crossings of both buses rest on these.
  config_load_idle: assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    config_load |-> !config_request_seen && !config_acknowledge);

  status_load_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    status_load |-> !status_request_seen && !status_acknowledge);

  config_bus_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    config_take |->
      $stable({config_bus_frame_rows, config_bus_recursion_shift, config_bus_cost_shift,
               config_bus_confidence_floor, config_bus_restart, config_bus_clear_error}) &&
      $past($stable({config_bus_frame_rows, config_bus_recursion_shift, config_bus_cost_shift,
                     config_bus_confidence_floor, config_bus_restart, config_bus_clear_error})));

  status_bus_held: assert property (@(posedge reg_clk) disable iff (reg_rst_n !== 1'b1)
    status_take |->
      $stable({status_bus_order_error, status_bus_frame_rows, status_bus_recursion_shift,
               status_bus_cost_shift, status_bus_confidence_floor, status_bus_rows_done,
               status_bus_sets_dropped, status_bus_floor_hit}) &&
      $past($stable({status_bus_order_error, status_bus_frame_rows, status_bus_recursion_shift,
                     status_bus_cost_shift, status_bus_confidence_floor, status_bus_rows_done,
                     status_bus_sets_dropped, status_bus_floor_hit})));

endmodule
