// Sliding window of one view and its twelve sheared selects
// The window is a pixel shift register that shifts once for every issued column, at the end of the
// column's phase 0, and takes its next pixel from a staging word read from the line buffer. It
// streams from one row into the next, and when the next row's first words were not written in time
// we prime it again from word 0 once the engine is idle. Each select register takes its pixel at the
// clamped index, which is the phase's own index unless the row's edge pixel lies beyond it.
module epi_window #(
  parameter int SHEAR = 8,
  parameter int VIEW = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              column_valid,
  input  logic              column_shift,
  input  logic              engine_idle,
  input  logic [SHEAR+1:0]  clamp_low,
  input  logic [SHEAR+3:0]  clamp_high,
  output logic              ready,
  input  logic              write_bank,
  input  logic              head_written,
  input  logic              set_discard,
  output logic              read_request,
  output logic [7:0]        read_address,
  input  logic [31:0]       read_data,
  output logic [4*3*8-1:0]  taps
);

  // The window holds pixels x-SHEAR to x+SHEAR+3 of column x after its shift, and x-SHEAR-1 to
  // x+SHEAR+2 in phase 0 before it, so it has one position more than the span of the selects.
  localparam int LAST = 2 * SHEAR + 3;
  localparam int HEAD_WORD = (SHEAR + 3) / 4;
  localparam int PRIME_PIXELS = SHEAR + 3;

  // window index of tap t of lane l in phase p
  function automatic int select_base(int lane, int tap, int phase);
    int quarters;
    int offset;
    quarters = epi_pkg::shear_quarters(VIEW - epi_pkg::CENTER_VIEW, 4 * lane + phase, SHEAR);
    offset = quarters >>> 2;
    return SHEAR + offset + tap + ((phase == 0) ? 1 : 0);
  endfunction

  logic [1:0] phase;
  logic [1:0] next_phase;

  logic [31:0] staging;
  logic        staging_valid;
  logic [1:0]  staging_pointer;
  logic        read_pending;
  logic        fetch_bank;
  logic [6:0]  fetch_word;
  logic        stream_ok;
  logic        priming;
  logic [4:0]  prime_count;

  logic        written;
  logic        head_available;
  logic        invalidate;
  logic        read_slot;
  logic        prime_start;
  logic        prime_shift;
  logic        shift_enable;
  logic [7:0]  tail_pixel;

  logic [(LAST+1)*8-1:0] pixels;

  logic [SHEAR+1:0] low_bound;
  logic [SHEAR+3:0] high_bound;
  logic [7:0]       edge_low;
  logic [7:0]       edge_high;

  logic staging_clock;
  logic shift_clock;
  logic select_clock;

  // phase, in step with the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

  assign next_phase = phase + 2'd1;

  // fetch control
  assign head_available = (fetch_bank != write_bank) | head_written;
  assign written = (fetch_bank != write_bank) | (head_written & (fetch_word <= 7'(HEAD_WORD)));
  assign invalidate = set_discard & (fetch_bank == write_bank);
  // The two views of a line buffer read in alternate cycles.
  assign read_slot = (phase[0] == 1'(VIEW % 2));
  assign read_request = read_slot & (stream_ok | priming) & !staging_valid & !read_pending & written & !invalidate;
  assign read_address = {fetch_bank, fetch_word};

  assign prime_start = !stream_ok & !priming & engine_idle & !read_pending & head_available & !invalidate;
  assign prime_shift = priming & staging_valid;
  assign shift_enable = column_shift | prime_shift;
  assign ready = stream_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_bank <= 1'b0;
      fetch_word <= 7'd0;
      read_pending <= 1'b0;
      staging_valid <= 1'b0;
      staging_pointer <= 2'd0;
      stream_ok <= 1'b0;
      priming <= 1'b0;
      prime_count <= 5'd0;
    end else begin
      read_pending <= read_request;

      // stream position
      if (prime_start) begin
        fetch_word <= 7'd0;
      end else if (read_request) begin
        fetch_word <= fetch_word + 7'd1;
        if (fetch_word == 7'd127) begin
          fetch_bank <= !fetch_bank;
        end
      end

      // staging word
      if (prime_start) begin
        staging_valid <= 1'b0;
      end else if (read_pending) begin
        staging_valid <= 1'b1;
        staging_pointer <= 2'd0;
      end else if (shift_enable & staging_valid) begin
        staging_pointer <= staging_pointer + 2'd1;
        if (staging_pointer == 2'd3) begin
          staging_valid <= 1'b0;
        end
      end

      // A shift without a staged pixel loses the stream, so the window is primed again when idle.
      if (invalidate) begin
        stream_ok <= 1'b0;
        priming <= 1'b0;
      end else if (prime_start) begin
        priming <= 1'b1;
        prime_count <= 5'(PRIME_PIXELS);
      end else if (prime_shift) begin
        prime_count <= prime_count - 5'd1;
        if (prime_count == 5'd1) begin
          priming <= 1'b0;
          stream_ok <= 1'b1;
        end
      end else if (column_shift & !staging_valid) begin
        stream_ok <= 1'b0;
      end
    end
  end

  // staging register, loaded the cycle after a read
  epi_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 32'd0;
    end else begin
      staging <= read_data;
    end
  end

  // pixel shift register
  assign tail_pixel = staging[staging_pointer*8 +: 8];

  epi_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixels <= '0;
    end else begin
      pixels <= {tail_pixel, pixels[(LAST+1)*8-1:8]};
    end
  end

  // edge bounds for this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_bound <= (SHEAR+2)'(1);
      high_bound <= (SHEAR+4)'(1) << (SHEAR + 3);
    end else begin
      low_bound <= clamp_low;
      high_bound <= clamp_high;
    end
  end

  // edge pixels at the bounds
  always_comb begin
    edge_low = 8'd0;
    for (int j = 0; j <= SHEAR + 1; j++) begin
      edge_low = edge_low | (pixels[j*8 +: 8] & {8{low_bound[j]}});
    end
    edge_high = 8'd0;
    for (int j = 0; j <= SHEAR + 3; j++) begin
      edge_high = edge_high | (pixels[(SHEAR+j)*8 +: 8] & {8{high_bound[j]}});
    end
  end

  epi_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  // twelve selects
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
      localparam int BASE0 = select_base(lane, tap, 0);
      localparam int BASE1 = select_base(lane, tap, 1);
      localparam int BASE2 = select_base(lane, tap, 2);
      localparam int BASE3 = select_base(lane, tap, 3);

      logic [3:0] low_hit;
      logic [3:0] high_hit;
      logic       low_clamp;
      logic       high_clamp;
      logic [7:0] normal_pixel;
      logic [7:0] selected;
      logic [7:0] select_register;
      int         base_index;
      int         low_index;
      int         high_index;
      int         select_index;

      // clamp flags for the next cycle
      always_comb begin
        low_hit = 4'd0;
        high_hit = 4'd0;
        for (int j = 0; j <= SHEAR + 1; j++) begin
          low_hit[0] = low_hit[0] | (clamp_low[j] & (j > BASE0));
          low_hit[1] = low_hit[1] | (clamp_low[j] & (j > BASE1));
          low_hit[2] = low_hit[2] | (clamp_low[j] & (j > BASE2));
          low_hit[3] = low_hit[3] | (clamp_low[j] & (j > BASE3));
        end
        for (int j = 0; j <= SHEAR + 3; j++) begin
          high_hit[0] = high_hit[0] | (clamp_high[j] & (SHEAR + j < BASE0));
          high_hit[1] = high_hit[1] | (clamp_high[j] & (SHEAR + j < BASE1));
          high_hit[2] = high_hit[2] | (clamp_high[j] & (SHEAR + j < BASE2));
          high_hit[3] = high_hit[3] | (clamp_high[j] & (SHEAR + j < BASE3));
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          low_clamp <= 1'b0;
          high_clamp <= 1'b0;
        end else begin
          low_clamp <= low_hit[next_phase];
          high_clamp <= high_hit[next_phase];
        end
      end

      always_comb begin
        case (phase)
          2'd0:    normal_pixel = pixels[BASE0*8 +: 8];
          2'd1:    normal_pixel = pixels[BASE1*8 +: 8];
          2'd2:    normal_pixel = pixels[BASE2*8 +: 8];
          default: normal_pixel = pixels[BASE3*8 +: 8];
        endcase
        if (low_clamp) begin
          selected = edge_low;
        end else if (high_clamp) begin
          selected = edge_high;
        end else begin
          selected = normal_pixel;
        end
      end

      // select register
      always_ff @(posedge select_clock or negedge rst_n) begin
        if (!rst_n) begin
          select_register <= 8'd0;
        end else begin
          select_register <= selected;
        end
      end

      assign taps[(lane*3+tap)*8 +: 8] = select_register;

      // clamped index, for the assertion below
      always_comb begin
        case (phase)
          2'd0:    base_index = BASE0;
          2'd1:    base_index = BASE1;
          2'd2:    base_index = BASE2;
          default: base_index = BASE3;
        endcase
        low_index = 0;
        for (int j = 0; j <= SHEAR + 1; j++) begin
          if (low_bound[j]) begin
            low_index = j;
          end
        end
        high_index = 0;
        for (int j = 0; j <= SHEAR + 3; j++) begin
          if (high_bound[j]) begin
            high_index = SHEAR + j;
          end
        end
        if (low_clamp) begin
          select_index = low_index;
        end else if (high_clamp) begin
          select_index = high_index;
        end else begin
          select_index = base_index;
        end
      end

      select_index_in_window: assert property (
        @(posedge clk) disable iff (rst_n !== 1'b1)
        (select_index >= 0) && (select_index <= LAST)
      );
    end
  end

  // The bounds leave reset one-hot and stay one-hot from clock to clock. The second check starts
  // from the bounds' own last value and not from the synchronized reset alone, because from a
  // random start state that reset can read high before the pin's reset has reached the window.
  bounds_one_hot_after_reset: assert property (
    @(posedge clk) (rst_n === 1'b1) && $past(rst_n === 1'b0)
    |-> (low_bound != '0) && ((low_bound & (low_bound - 1'b1)) == '0)
        && (high_bound != '0) && ((high_bound & (high_bound - 1'b1)) == '0)
  );

  bounds_one_hot: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $past((low_bound != '0) && ((low_bound & (low_bound - 1'b1)) == '0)
          && (high_bound != '0) && ((high_bound & (high_bound - 1'b1)) == '0))
    |-> (low_bound != '0) && ((low_bound & (low_bound - 1'b1)) == '0)
        && (high_bound != '0) && ((high_bound & (high_bound - 1'b1)) == '0)
  );

endmodule
