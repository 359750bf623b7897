// Two-flop synchronizer whose first stage takes a changing input one edge late at random
module epi_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic previous;

  // A change since the last edge is taken late in late_percent of cases (+late_percent, 50 by
  // default, 100 takes every change late). Each instance draws from its own generator, seeded from
  // +late_seed and its name, so a run repeats exactly.
  int unsigned late_percent;
  longint unsigned state;
  int changes;
  int late;

  initial begin
    string name;
    longint unsigned seed;
    late_percent = 50;
    seed = 1;
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("late_seed=%d", seed));
    name = $sformatf("%m");
    state = 64'h9E3779B97F4A7C15 ^ seed;
    foreach (name[i])
      state = (state ^ longint'(name[i])) * 64'h100000001B3;
    changes = 0;
    late = 0;
  end

  function automatic bit draw_late();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return ((state * 64'h2545F4914F6CDD1D) >> 33) % 100 < late_percent;
  endfunction

  // Input at the last edge, kept through reset so that a level standing since before the reset
  // does not count as a change
  always @(posedge clk)
    previous <= data_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (data_in != previous) begin
        changes++;
        if (draw_late()) begin
          late++;
          if (late == 1 || late == 10 || late == 100 || late == 1000 || late == 10000)
            $display("INFO late_sync %m: %0d of %0d changes taken one edge late", late, changes);
          stage1 <= previous;
        end else
          stage1 <= data_in;
      end else
        stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
