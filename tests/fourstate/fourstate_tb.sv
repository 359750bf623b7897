// Four-state check: no control output of the block is unknown once its reset has taken effect
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_HALF = 6.06;
  localparam real REG_CLK_HALF = 20.0;
  localparam int  ARM_EDGES = 2;
  localparam logic [31:0] ID_VALUE = 32'h4550_493A;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'd0;
  logic [3:0]  in_view = 4'd0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [15:0] out_data;
  logic        out_last;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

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

  // Clocks
  // The register clock starts 3 ns late, so that the two clocks do not start in phase.
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // Arming
  // Each side is checked from the second edge of its clock after its reset was first asserted.
  int  clk_edges = 0;
  int  reg_clk_edges = 0;
  bit  core_armed = 1'b0;
  bit  register_armed = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges + 1 >= ARM_EDGES)
      core_armed <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_clk_edges <= reg_clk_edges + 1;
    if (reg_clk_edges + 1 >= ARM_EDGES)
      register_armed <= 1'b1;
  end

  // The block's own assertions are disabled by its synchronized reset, which is unknown until the
  // second edge, so they are held off until both resets have taken effect.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    $assertoff(0, dut);
  end

  always @(posedge core_armed or posedge register_armed)
    if (core_armed && register_armed)
      $asserton(0, dut);

  // Checks at mid-cycle
  int core_checks = 0;
  int register_checks = 0;
  int unknown_count = 0;
  int data_unknown_count = 0;
  int check_failures = 0;

  task automatic report_unknown(string name, logic [7:0] value, string side);
    unknown_count++;
    if (unknown_count <= 20)
      $error("%s is %b at %0t (%s side)", name, value, $realtime, side);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(in_ready))
        report_unknown("in_ready", {7'd0, in_ready}, "core");
      if ($isunknown(out_valid))
        report_unknown("out_valid", {7'd0, out_valid}, "core");
      if ($isunknown(out_last))
        report_unknown("out_last", {7'd0, out_last}, "core");
      if ($isunknown(out_data))
        data_unknown_count++;
      if (register_armed && $isunknown(scan_out))
        report_unknown("scan_out", scan_out, "core");
    end
  end

  always @(negedge reg_clk) begin
    if (register_armed) begin
      register_checks++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", {7'd0, reg_ack}, "register");
      if ($isunknown(reg_rdata))
        data_unknown_count++;
      if (core_armed && $isunknown(scan_out))
        report_unknown("scan_out", scan_out, "register");
    end
  end

  // Register port
  int reads_done = 0;

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 16) begin
        check_failures++;
        $error("no reg_ack for address 0x%02h", address);
        break;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] read_data);
    register_access(1'b0, address, 32'd0, read_data);
    if ($isunknown(read_data)) begin
      check_failures++;
      $error("read of 0x%02h returned %h", address, read_data);
    end
    reads_done++;
  endtask

  // Input stream
  // A word moves on the edge between two falling edges when in_ready was high at the first.
  int words_taken = 0;

  task automatic send_words(input int first_word, input int count);
    int word;
    bit ready_seen;
    word = first_word;
    ready_seen = 1'b0;
    @(negedge clk);
    while (word < first_word + count) begin
      if (in_valid && ready_seen) begin
        words_taken++;
        word++;
      end
      ready_seen = (in_ready === 1'b1);
      in_valid = (word < first_word + count);
      in_view = 4'd0;
      in_data = {word[7:0] + 8'd3, word[7:0] + 8'd2, word[7:0] + 8'd1, word[7:0]};
      in_last = (word % 128 == 127);
      if (word < first_word + count)
        @(negedge clk);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // Sequence
  logic [31:0] value;

  initial begin
    fork
      begin
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge reg_clk);

    fork
      send_words(0, 24);
      begin
        register_read(8'h00, value);
        if (value !== ID_VALUE) begin
          check_failures++;
          $error("ID reads %h, expected %h", value, ID_VALUE);
        end
        register_read(8'h04, value);
        register_read(8'h10, value);
        register_access(1'b1, 8'h08, 32'h0000_0503, value);
        register_read(8'h08, value);
        register_read(8'h1C, value);
      end
    join

    // Core reset in mid-stream, then the register reset
    send_words(24, 4);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    send_words(0, 8);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    register_read(8'h18, value);
    register_read(8'h14, value);
    repeat (20) @(negedge reg_clk);

    if (words_taken < 30) begin
      check_failures++;
      $error("only %0d input words taken", words_taken);
    end
    if (core_checks < 100 || register_checks < 40) begin
      check_failures++;
      $error("too few checks: %0d core, %0d register", core_checks, register_checks);
    end
    $display("fourstate: %0d core and %0d register cycles checked, %0d words taken, %0d reads",
             core_checks, register_checks, words_taken, reads_done);
    $display("fourstate: %0d unknown control outputs, %0d cycles with unknown data outputs",
             unknown_count, data_unknown_count);
    $display("fourstate: %0d failed sanity checks", check_failures);
    if (unknown_count == 0 && check_failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d unknown control outputs, %0d failed sanity checks", unknown_count, check_failures);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "time-out");
  end

endmodule
