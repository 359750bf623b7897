// Asansol-EPI light-field epipolar slope engine
module asansol_epi #(
  parameter int SHEAR = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_view,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_last,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic register_rst_n;

  // configuration and status
  logic [9:0]  pending_frame_rows;
  logic [2:0]  pending_recursion_shift;
  logic [3:0]  pending_cost_shift;
  logic [7:0]  pending_confidence_floor;
  logic        restart_pulse;
  logic        clear_error_pulse;
  logic [9:0]  applied_frame_rows;
  logic [2:0]  applied_recursion_shift;
  logic [3:0]  applied_cost_shift;
  logic [7:0]  applied_confidence_floor;
  logic        order_error;
  logic [15:0] rows_done;
  logic [15:0] sets_dropped;
  logic        word_zeroed;

  // input to sequencer and windows
  logic        issue_release;
  logic        set_complete;
  logic        set_skip;
  logic [4:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_bank;
  logic [8:0]  head_written;
  logic        set_discard;

  // sequencer to windows and lanes
  logic [8:0]          window_ready;
  logic                column_valid;
  logic                column_shift;
  logic                engine_idle;
  logic [SHEAR+1:0]    clamp_low;
  logic [SHEAR+3:0]    clamp_high;
  epi_pkg::slot_t      issue_slot;
  logic                credit_return;

  // line buffers and windows
  logic [9:0]          read_request;
  logic [7:0]          read_address [10];
  logic [31:0]         read_data [5];
  logic [4*3*8-1:0]    window_taps [9];

  // lanes, aggregates and select
  logic [9*3*8-1:0]    lane_taps [4];
  epi_pkg::slot_t      lane_slot [4];
  logic [2:0]          lane_ahead_shift [4];
  logic [7:0]          lane_cost [4];
  logic                box_valid [4];
  logic [1:0]          box_phase [4];
  logic [8:0]          box_x [4];
  logic [4*11-1:0]     box_sum;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  epi_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  epi_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (register_rst_n)
  );

  epi_regs #(
    .SHEAR (SHEAR)
  ) u_regs (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .reg_clk                 (reg_clk),
    .reg_rst_n               (register_rst_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .pending_frame_rows      (pending_frame_rows),
    .pending_recursion_shift (pending_recursion_shift),
    .pending_cost_shift      (pending_cost_shift),
    .pending_confidence_floor (pending_confidence_floor),
    .restart_pulse           (restart_pulse),
    .clear_error_pulse       (clear_error_pulse),
    .applied_frame_rows      (applied_frame_rows),
    .applied_recursion_shift (applied_recursion_shift),
    .applied_cost_shift      (applied_cost_shift),
    .applied_confidence_floor (applied_confidence_floor),
    .order_error             (order_error),
    .rows_done               (rows_done),
    .sets_dropped            (sets_dropped),
    .word_zeroed             (word_zeroed)
  );

  epi_input #(
    .SHEAR (SHEAR)
  ) u_input (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_view           (in_view),
    .in_last           (in_last),
    .issue_release     (issue_release),
    .set_complete      (set_complete),
    .set_skip          (set_skip),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_bank        (write_bank),
    .head_written      (head_written),
    .set_discard       (set_discard),
    .clear_error_pulse (clear_error_pulse),
    .order_error       (order_error),
    .sets_dropped      (sets_dropped)
  );

  epi_sequencer #(
    .SHEAR (SHEAR)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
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
    .pending_confidence_floor (pending_confidence_floor),
    .restart_pulse           (restart_pulse),
    .applied_frame_rows      (applied_frame_rows),
    .applied_recursion_shift (applied_recursion_shift),
    .applied_cost_shift      (applied_cost_shift),
    .applied_confidence_floor (applied_confidence_floor),
    .rows_done               (rows_done)
  );

  // line buffer 4 holds view 8 alone
  assign read_request[9] = 1'b0;
  assign read_address[9] = 8'd0;

  for (genvar k = 0; k < 5; k++) begin : g_linebuf
    epi_linebuf u_linebuf (
      .clk           (clk),
      .write_enable  (write_enable[k]),
      .write_address (write_address),
      .write_data    (write_data),
      .even_request  (read_request[2*k]),
      .even_address  (read_address[2*k]),
      .odd_request   (read_request[2*k+1]),
      .odd_address   (read_address[2*k+1]),
      .read_data     (read_data[k])
    );
  end

  for (genvar v = 0; v < 9; v++) begin : g_window
    epi_window #(
      .SHEAR (SHEAR),
      .VIEW  (v)
    ) u_window (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .column_valid (column_valid),
      .column_shift (column_shift),
      .engine_idle  (engine_idle),
      .clamp_low    (clamp_low),
      .clamp_high   (clamp_high),
      .ready        (window_ready[v]),
      .write_bank   (write_bank),
      .head_written (head_written[v]),
      .set_discard  (set_discard),
      .read_request (read_request[v]),
      .read_address (read_address[v]),
      .read_data    (read_data[v/2]),
      .taps         (window_taps[v])
    );
  end

  // crossbar, three taps from each window to each lane
  for (genvar l = 0; l < 4; l++) begin : g_crossbar
    for (genvar v = 0; v < 9; v++) begin : g_view
      assign lane_taps[l][v*24 +: 24] = window_taps[v][l*24 +: 24];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    epi_lane #(
      .SHEAR (SHEAR),
      .LANE  (l)
    ) u_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .slot_in  (issue_slot),
      .taps_in  (lane_taps[l]),
      .slot_out (lane_slot[l]),
      .ahead_recursion_shift (lane_ahead_shift[l]),
      .cost_out (lane_cost[l])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : g_aggregate
    epi_aggregate #(
      .LANE (l)
    ) u_aggregate (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .slot_in   (lane_slot[l]),
      .ahead_recursion_shift (lane_ahead_shift[l]),
      .cost_in   (lane_cost[l]),
      .box_valid (box_valid[l]),
      .box_phase (box_phase[l]),
      .box_x     (box_x[l]),
      .box_out   (box_sum[l*11 +: 11])
    );
  end

  // The aggregates run in lockstep, so the select takes its control from the first one.
  epi_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .box_valid     (box_valid[0]),
    .box_phase     (box_phase[0]),
    .box_x         (box_x[0]),
    .box_in        (box_sum),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .credit_return (credit_return),
    .confidence_floor (applied_confidence_floor),
    .word_zeroed   (word_zeroed)
  );

endmodule
