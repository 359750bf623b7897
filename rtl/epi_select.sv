// Picks the best of the 16 slopes for each pixel and sends the depth word east. Each aggregate
// delivers its four slopes in order, one a cycle, and we fold them into a summary of that block,
// after which two merge stages give the whole range. The sub-step fit and the confidence then share
// a four-step division, and the word goes through the output FIFO, which holds OUT_FIFO_DEPTH words
// counting the output register. A word whose confidence is below its row's floor leaves as zero.
module epi_select (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           box_valid,
  input  logic [1:0]     box_phase,
  input  logic [8:0]     box_x,
  input  logic [4*11-1:0] box_in,
  output logic           out_valid,
  output logic [15:0]    out_data,
  output logic           out_last,
  input  logic           out_ready,
  output logic           credit_return,
  input  logic [7:0]     confidence_floor,
  output logic           word_zeroed
);

  localparam logic [10:0] NONE = 11'h7FF;
  localparam int FIFO_WORDS = epi_pkg::OUT_FIFO_DEPTH - 1;

  // summary of a range of slopes
  typedef struct packed {
    logic [10:0] best;          // smallest cost
    logic [3:0]  index;         // its slope, the lowest on a tie
    logic [10:0] second;        // smallest cost outside index-1 .. index+1
    logic [10:0] without_first; // smallest cost without the first slope of the range
    logic [10:0] without_last;  // smallest cost without the last slope of the range
    logic [10:0] first_cost;
    logic [10:0] last_cost;
    logic [10:0] below;         // cost of slope index-1, if in the range
    logic [10:0] above;         // cost of slope index+1, if in the range
  } summary_t;

  function automatic logic [10:0] smaller(logic [10:0] left, logic [10:0] right);
    return (left <= right) ? left : right;
  endfunction

  function automatic summary_t single(logic [10:0] cost, logic [3:0] slope);
    summary_t result;
    result.best          = cost;
    result.index         = slope;
    result.second        = NONE;
    result.without_first = NONE;
    result.without_last  = NONE;
    result.first_cost    = cost;
    result.last_cost     = cost;
    result.below         = NONE;
    result.above         = NONE;
    return result;
  endfunction

  // left covers the slopes below right; left_end and right_start are the slopes at the seam
  function automatic summary_t merge(summary_t left, summary_t right, logic [3:0] left_end,
                                     logic [3:0] right_start);
    summary_t result;
    logic     left_wins;
    logic     left_at_seam;
    logic     right_at_seam;
    logic [10:0] second_left_seam;
    logic [10:0] second_left_inner;
    logic [10:0] second_right_seam;
    logic [10:0] second_right_inner;

    left_wins     = left.best <= right.best;
    left_at_seam  = left.index == left_end;
    right_at_seam = right.index == right_start;

    // all four candidates side by side, so the winner only steers muxes
    second_left_seam   = smaller(left.second, right.without_first);
    second_left_inner  = smaller(left.second, right.best);
    second_right_seam  = smaller(right.second, left.without_last);
    second_right_inner = smaller(right.second, left.best);

    result.best          = left_wins ? left.best : right.best;
    result.index         = left_wins ? left.index : right.index;
    result.without_first = smaller(left.without_first, right.best);
    result.without_last  = smaller(left.best, right.without_last);
    result.first_cost    = left.first_cost;
    result.last_cost     = right.last_cost;

    if (left_wins) begin
      result.second = left_at_seam ? second_left_seam : second_left_inner;
      result.below  = left.below;
      result.above  = left_at_seam ? right.first_cost : left.above;
    end else begin
      result.second = right_at_seam ? second_right_seam : second_right_inner;
      result.below  = right_at_seam ? left.last_cost : right.below;
      result.above  = right.above;
    end
    return result;
  endfunction

  // block summaries, one slope a cycle
  summary_t block [4];
  logic     clk_block;
  logic     blocks_done;
  logic     block_last;

  epi_clock_gate u_gate_block (.clk(clk), .enable(box_valid), .test_enable(scan_en), .gated_clk(clk_block));

  for (genvar lane = 0; lane < 4; lane++) begin : g_block
    logic [10:0] cost;
    logic [3:0]  slope;

    assign cost  = box_in[lane * 11 +: 11];
    assign slope = 4'(4 * lane) + 4'(box_phase);

    always_ff @(posedge clk_block) begin
      if (box_phase == 2'd0)
        block[lane] <= single(cost, slope);
      else
        block[lane] <= merge(block[lane], single(cost, slope), slope - 4'd1, slope);
    end
  end

  always_ff @(posedge clk_block) begin
    if (box_phase == 2'd3)
      block_last <= (box_x == 9'd511);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      blocks_done <= 1'b0;
    else
      blocks_done <= box_valid && box_phase == 2'd3;
  end

  // halves 0..7 and 8..15
  summary_t half [2];
  logic     clk_half;
  logic     halves_done;
  logic     half_last;

  epi_clock_gate u_gate_half (.clk(clk), .enable(blocks_done), .test_enable(scan_en), .gated_clk(clk_half));

  always_ff @(posedge clk_half) begin
    half[0]   <= merge(block[0], block[1], 4'd3, 4'd4);
    half[1]   <= merge(block[2], block[3], 4'd11, 4'd12);
    half_last <= block_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      halves_done <= 1'b0;
    else
      halves_done <= blocks_done;
  end

  // whole range
  summary_t whole;
  logic     clk_whole;
  logic     whole_done;
  logic     whole_last;

  epi_clock_gate u_gate_whole (.clk(clk), .enable(halves_done), .test_enable(scan_en), .gated_clk(clk_whole));

  always_ff @(posedge clk_whole) begin
    whole      <= merge(half[0], half[1], 4'd7, 4'd8);
    whole_last <= half_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      whole_done <= 1'b0;
    else
      whole_done <= halves_done;
  end

  // fit and confidence operands
  // With num = below - above and den = below + above - 2 best, num is zero or 0 < |num| <= den,
  // so the test for a zero num also covers den = 0. |num| equals den only when below or above
  // equals best, and the offset is then 8.
  logic        clk_operand;
  logic [3:0]  best_slope;
  logic [3:0]  below_slope;
  logic        fit;
  logic        negative;
  logic        saturated;
  logic [11:0] fit_divisor;
  logic [10:0] confidence_divisor;
  logic [12:0] confidence_divisor_3;
  logic        operand_last;

  logic [10:0] spread_down;
  logic [10:0] spread_up;
  logic [11:0] fit_divisor_next;

  assign spread_down = whole.below - whole.above;
  assign spread_up   = whole.above - whole.below;
  assign fit_divisor_next = 12'(whole.below) + 12'(whole.above) - {whole.best, 1'b0};

  epi_clock_gate u_gate_operand (.clk(clk), .enable(whole_done), .test_enable(scan_en), .gated_clk(clk_operand));

  always_ff @(posedge clk_operand) begin
    best_slope           <= whole.index;
    below_slope          <= whole.index - 4'd1;
    fit                  <= (whole.index != 4'd0) && (whole.index != 4'd15) && (whole.below != whole.above);
    negative             <= whole.below < whole.above;
    saturated            <= (whole.below == whole.best) || (whole.above == whole.best);
    fit_divisor          <= fit_divisor_next;
    confidence_divisor   <= whole.second + 11'd1;
    confidence_divisor_3 <= 13'(whole.second) + {1'b0, whole.second, 1'b0} + 13'd3;
    operand_last         <= whole_last;
  end

  // division, one quotient bit of the fit and two of the confidence a cycle
  logic        clk_divide;
  logic [3:0]  divide_step;
  logic [11:0] fit_remainder;
  logic [10:0] confidence_remainder;
  logic [2:0]  fit_quotient;
  logic [5:0]  confidence_quotient;

  logic [12:0] fit_trial;
  logic [13:0] fit_less;
  logic        fit_bit;
  logic [12:0] confidence_trial;
  logic [13:0] confidence_less_1;
  logic [13:0] confidence_less_2;
  logic [13:0] confidence_less_3;
  logic [1:0]  confidence_bits;
  logic [10:0] confidence_next;

  assign fit_trial = {fit_remainder, 1'b0};
  assign fit_less  = {1'b0, fit_trial} - 14'(fit_divisor);
  assign fit_bit   = !fit_less[13];

  assign confidence_trial  = {confidence_remainder, 2'b00};
  assign confidence_less_1 = 14'(confidence_trial) - 14'(confidence_divisor);
  assign confidence_less_2 = 14'(confidence_trial) - {2'b00, confidence_divisor, 1'b0};
  assign confidence_less_3 = 14'(confidence_trial) - 14'(confidence_divisor_3);

  always_comb begin
    if (!confidence_less_3[13]) begin
      confidence_bits = 2'd3;
      confidence_next = confidence_less_3[10:0];
    end else if (!confidence_less_2[13]) begin
      confidence_bits = 2'd2;
      confidence_next = confidence_less_2[10:0];
    end else if (!confidence_less_1[13]) begin
      confidence_bits = 2'd1;
      confidence_next = confidence_less_1[10:0];
    end else begin
      confidence_bits = 2'd0;
      confidence_next = confidence_trial[10:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divide_step <= '0;
    else
      divide_step <= {divide_step[2:0], whole_done};
  end

  epi_clock_gate u_gate_divide (.clk(clk), .enable(whole_done || (|divide_step[2:0])), .test_enable(scan_en),
                                .gated_clk(clk_divide));

  always_ff @(posedge clk_divide) begin
    if (whole_done) begin
      fit_remainder        <= 12'(whole.below > whole.above ? spread_down : spread_up);
      confidence_remainder <= whole.second - whole.best;
    end else begin
      fit_remainder        <= fit_bit ? fit_less[11:0] : fit_trial[11:0];
      confidence_remainder <= confidence_next;
      fit_quotient         <= {fit_quotient[1:0], fit_bit};
      confidence_quotient  <= {confidence_quotient[3:0], confidence_bits};
    end
  end

  // result word
  // offset = (q + 1) >> 1 with q = floor(16 |num| / den), at most 8, so it fits the low nibble
  // of depth.
  logic [3:0]  offset_low;
  logic [3:0]  offset_high;
  logic [7:0]  depth_low;
  logic [7:0]  depth_high;
  logic [7:0]  depth;
  logic [16:0] result_word;
  logic        result_valid;

  function automatic logic [7:0] place(logic [3:0] slope, logic [3:0] below, logic apply, logic down,
                                       logic [3:0] offset);
    if (!apply || offset == 4'd0)
      return {slope, 4'd0};
    else if (down)
      return {below, 4'd0 - offset};
    else
      return {slope, offset};
  endfunction

  assign offset_low  = saturated ? 4'd8 : {1'b0, fit_quotient};
  assign offset_high = saturated ? 4'd8 : {1'b0, fit_quotient} + 4'd1;
  assign depth_low   = place(best_slope, below_slope, fit, negative, offset_low);
  assign depth_high  = place(best_slope, below_slope, fit, negative, offset_high);
  assign depth       = fit_bit ? depth_high : depth_low;

  assign result_valid = divide_step[3];
  assign result_word  = {operand_last, depth, confidence_quotient, confidence_bits};

  // output FIFO behind the output register
  logic [16:0] fifo_word [FIFO_WORDS];
  logic [3:0]  fifo_read;
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic [16:0] fifo_head;
  logic        out_held;
  logic        out_free;
  logic        from_fifo;
  logic        to_fifo;

  assign out_free  = !out_held || out_ready;
  assign from_fifo = out_free && (fifo_count != 4'd0);
  assign to_fifo   = result_valid && !(out_free && fifo_count == 4'd0);

  function automatic logic [3:0] following(logic [3:0] position);
    return (position == 4'(FIFO_WORDS - 1)) ? 4'd0 : position + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (to_fifo)
      fifo_word[fifo_write] <= result_word;
  end

  // the pointers stay below FIFO_WORDS, so the last entry also stands for the unused code
  always_comb begin
    fifo_head = fifo_word[FIFO_WORDS - 1];
    for (int i = 0; i < FIFO_WORDS - 1; i++)
      if (fifo_read == 4'(i))
        fifo_head = fifo_word[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (from_fifo)
        fifo_read <= following(fifo_read);
      if (to_fifo)
        fifo_write <= following(fifo_write);
      fifo_count <= fifo_count + 4'(to_fifo) - 4'(from_fifo);
    end
  end

  // confidence floor
  // A row keeps the floor that applies when it starts. The applied floor changes only when a row
  // starts, and the first word of a row reaches the output register before the next row can start,
  // so the first word takes the applied floor and the rest of the row keeps it in row_floor. The
  // last two words of a row leave after the next row has started.
  logic [16:0] next_word;
  logic        next_valid;
  logic [7:0]  word_floor;
  logic        low_below;
  logic        early_below;
  logic        early_equal;
  logic        word_below;
  logic [16:0] kept_word;
  logic        out_load;
  logic        row_starts;
  logic [7:0]  row_floor;

  assign next_word  = (fifo_count != 4'd0) ? fifo_head : result_word;
  assign next_valid = (fifo_count != 4'd0) || result_valid;
  assign word_floor = row_starts ? confidence_floor : row_floor;

  // A division result's confidence is the registered quotient bits and the two bits of the last
  // step, and those are below a floor's low bits exactly when the matching trial subtraction went
  // negative. So everything but those signs is compared early, and the signs only pass a mux and
  // one gate.
  always_comb begin
    case (word_floor[1:0])
      2'd0: low_below = 1'b0;
      2'd1: low_below = confidence_less_1[13];
      2'd2: low_below = confidence_less_2[13];
      default: low_below = confidence_less_3[13];
    endcase
  end

  assign early_below = (fifo_count != 4'd0) ? (fifo_head[7:0] < word_floor)
                                            : (confidence_quotient < word_floor[7:2]);
  assign early_equal = (fifo_count == 4'd0) && (confidence_quotient == word_floor[7:2]);
  assign word_below  = early_below || (early_equal && low_below);
  assign kept_word   = word_below ? {next_word[16], 16'd0} : next_word;
  assign out_load   = out_free && next_valid;
  assign word_zeroed = out_load && word_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_starts <= 1'b1;
      row_floor  <= epi_pkg::CONFIDENCE_FLOOR_RESET;
    end else if (out_load) begin
      row_starts <= next_word[16];
      row_floor  <= word_floor;
    end
  end

  // east port
  // out_valid drives only its port, so that its clock-to-output does not follow the internal
  // loads. The flow control reads out_held, a copy that synthesis keeps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_held      <= 1'b0;
      out_data      <= '0;
      out_last      <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_held && out_ready;
      // out_ready comes late, so it only decides whether the register loads.
      if (out_free) begin
        out_valid <= next_valid;
        out_held  <= next_valid;
        if (next_valid)
          {out_last, out_data} <= kept_word;
      end
    end
  end

  // credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(to_fifo && !from_fifo && fifo_count == 4'(FIFO_WORDS)));

endmodule
