// Unit testbench of the front half: taps and slots at the lane inputs, row timing, order check
`timescale 1ns/1ps

module front_tb #(
  parameter int SHEAR = 8,
  parameter int SCENARIO = 0
);
  import epi_pkg::*;

  localparam int PERIOD = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [3:0]  in_view;
  logic        in_last;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_last;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic        out_ready = 1'b1;
  int          sink_random = 0;

  always #(PERIOD / 2) clk = !clk;
  always #20 reg_clk = !reg_clk;

  asansol_epi #(.SHEAR(SHEAR)) dut (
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
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // stimulus: a list of words with a gap (idle cycles before the word) each
  typedef struct {
    logic [31:0] data;
    logic [3:0]  view;
    logic        last;
    int          gap;
  } word_t;

  word_t words[$];
  logic [7:0] rows_expected[$][9][512];   // pixel sets of the rows that should run
  int set_words_total;

  int errors = 0;
  longint cycle = 0;
  int reread = 0;

  function automatic void add_set(int gap_before, int fault_kind);
    logic [7:0] pixels [9][512];
    word_t w;
    for (int v = 0; v < 9; v++) begin
      for (int p = 0; p < 512; p++) begin
        pixels[v][p] = 8'($urandom);
      end
    end
    for (int v = 0; v < 9; v++) begin
      for (int k = 0; k < 128; k++) begin
        w.data = {pixels[v][4*k+3], pixels[v][4*k+2], pixels[v][4*k+1], pixels[v][4*k]};
        w.view = 4'(v);
        w.last = (k == 127);
        w.gap = (v == 0 && k == 0) ? gap_before : 0;
        // fault 1 sends view 5 twice, fault 2 ends the set with in_last on word 100 of view 8
        if (fault_kind == 2 && v == 8 && k == 100) begin
          w.last = 1'b1;
          words.push_back(w);
          return;
        end
        words.push_back(w);
        if (fault_kind == 1 && v == 5 && k == 127) begin
          for (int j = 0; j < 128; j++) begin
            w.data = 32'(j);
            w.last = (j == 127);
            w.gap = 0;
            words.push_back(w);
          end
        end
      end
    end
    if (fault_kind == 0) begin
      rows_expected.push_back(pixels);
    end
  endfunction

  // words of a set from (view, word) to the end of view 8, as from a source in mid-row
  function automatic void add_partial(int first_view, int first_word);
    word_t w;
    for (int v = first_view; v < 9; v++) begin
      for (int k = (v == first_view) ? first_word : 0; k < 128; k++) begin
        w.data = $urandom;
        w.view = 4'(v);
        w.last = (k == 127);
        w.gap = 0;
        words.push_back(w);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (sink_random != 0) begin
      out_ready <= ($urandom_range(0, 7) == 0);
    end
  end

  // source: holds its word, or presents it one cycle after it sees ready (re-reading)
  int index = 0;
  int gap_count = 0;
  logic ready_seen = 1'b0;
  longint complete_accept[$];

  always_ff @(posedge clk) begin
    ready_seen <= in_ready;
  end

  always_comb begin
    in_valid = 1'b0;
    in_data = 32'd0;
    in_view = 4'd0;
    in_last = 1'b0;
    if (rst_n && index < words.size() && gap_count >= words[index].gap) begin
      in_valid = reread ? ready_seen : 1'b1;
      in_data = words[index].data;
      in_view = words[index].view;
      in_last = words[index].last;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && index < words.size()) begin
      if (in_valid && in_ready) begin
        index <= index + 1;
        gap_count <= 0;
      end else if (gap_count < words[index].gap) begin
        gap_count <= gap_count + 1;
      end
    end
    if (dut.u_input.set_complete) begin
      complete_accept.push_back(cycle);
    end
  end

  // checker at the lane inputs
  int row_number = -1;
  longint row_start[$];
  int checked = 0;

  always @(posedge clk) begin
    slot_t slot;
    slot = dut.issue_slot;
    if (rst_n && slot.valid) begin
      if (slot.x == 0 && slot.phase == 0) begin
        row_number = row_number + 1;
        row_start.push_back(cycle);
      end
      if (row_number >= rows_expected.size()) begin
        $display("ERROR cycle %0d: row %0d has no expected set", cycle, row_number);
        errors++;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int v = 0; v < 9; v++) begin
            for (int t = 0; t < 3; t++) begin
              int i;
              int position;
              logic [7:0] want;
              logic [7:0] got;
              i = shear_quarters(v - 4, 4 * lane + int'(slot.phase), SHEAR) >>> 2;
              position = int'(slot.x) + i + t;
              if (position < 0) position = 0;
              if (position > 511) position = 511;
              want = rows_expected[row_number][v][position];
              got = dut.lane_taps[lane][(v*3+t)*8 +: 8];
              if (got !== want) begin
                if (errors < 20) begin
                  $display("ERROR cycle %0d row %0d x %0d phase %0d lane %0d view %0d tap %0d: got %0d want %0d",
                           cycle, row_number, slot.x, slot.phase, lane, v, t, got, want);
                end
                errors++;
              end
            end
          end
        end
        checked++;
      end
    end
  end

  initial begin
    int rows_to_run;
    int latency;
    int maximum_held;
    int maximum_idle;
    longint limit;
    maximum_held = 0;
    maximum_idle = 0;

    case (SCENARIO)
      // back to back, holding source
      0: begin
        for (int r = 0; r < 4; r++) add_set(0, 0);
      end
      // back to back, re-reading source
      1: begin
        reread = 1;
        for (int r = 0; r < 4; r++) add_set(0, 0);
      end
      // rows from idle with gaps, and faulty sets in between
      2: begin
        add_set(0, 0);
        add_set(3000, 1);
        add_set(0, 0);
        add_set(2500, 2);
        add_set(10, 0);
        add_set(0, 0);
      end
      // a faulty set while a row runs, then back to back
      3: begin
        reread = 1;
        add_set(0, 0);
        add_set(0, 1);
        add_set(0, 0);
        add_set(0, 2);
        add_set(0, 0);
        add_set(0, 0);
      end
      // source in mid-row after reset, then a lone last word of view 8
      4: begin
        add_partial(3, 60);
        add_partial(8, 127);
        add_set(0, 0);
        add_set(0, 0);
      end
      // output back-pressure, re-reading source
      5: begin
        reread = 1;
        sink_random = 1;
        for (int r = 0; r < 4; r++) add_set(0, 0);
      end
      default: ;
    endcase

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    limit = 30000 + 6000 * longint'(rows_expected.size());
    while (row_number < int'(rows_expected.size()) - 1 || checked < 2048 * rows_expected.size()) begin
      @(posedge clk);
      if (cycle > limit) begin
        $display("ERROR: timeout, %0d rows started, %0d slots checked", row_number + 1, checked);
        errors++;
        break;
      end
    end
    repeat (20) @(posedge clk);

    // latency and spacing
    for (int r = 0; r < row_start.size() && r < complete_accept.size(); r++) begin
      latency = int'(row_start[r] - complete_accept[r]);
      if (r > 0 && row_start[r] - row_start[r-1] == 2048) begin
        if (latency > maximum_held) maximum_held = latency;
      end else begin
        if (latency > maximum_idle) maximum_idle = latency;
      end
      $display("row %0d: set accepted at %0d, column 0 phase 0 at lanes %0d, latency %0d, spacing %0d",
               r, complete_accept[r], row_start[r], latency,
               (r > 0) ? int'(row_start[r] - row_start[r-1]) : 0);
    end
    if (SCENARIO == 0 || SCENARIO == 1) begin
      for (int r = 1; r < row_start.size(); r++) begin
        if (row_start[r] - row_start[r-1] != 2048) begin
          $display("ERROR: rows %0d and %0d start %0d cycles apart", r - 1, r, row_start[r] - row_start[r-1]);
          errors++;
        end
      end
    end
    if (sink_random == 0 && (maximum_held > 3 || maximum_idle > 6)) begin
      $display("ERROR: front latency held %0d idle %0d", maximum_held, maximum_idle);
      errors++;
    end
    $display("order_error %0d sets_dropped %0d rows_done %0d next_row_index %0d",
             dut.u_input.order_error, dut.u_input.sets_dropped, dut.u_sequencer.rows_done,
             dut.u_sequencer.next_row_index);
    $display("slots checked %0d, rows %0d, errors %0d", checked, row_number + 1, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
