// Slope lane. In phase p it scores hypothesis 4*LANE+p for the column in its slot. The three taps
// of each outer view are interpolated to quarter pixels in intensity and gradient, compared with the
// center view, summed over the eight outer views and compressed to an 8-bit cost. The fraction of a
// view is a constant of LANE, SHEAR and the phase, so we interpolate with a mux of shifted taps
// instead of multipliers.
module epi_lane #(
  parameter int SHEAR = 8,
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  epi_pkg::slot_t    slot_in,
  input  logic [9*3*8-1:0]  taps_in,
  output epi_pkg::slot_t    slot_out,
  output logic [2:0]        ahead_recursion_shift,
  output logic [7:0]        cost_out
);

  localparam int OUTER = 8;

  function automatic logic [1:0] fraction(int view, int phase);
    int quarters;
    quarters = epi_pkg::shear_quarters(view - epi_pkg::CENTER_VIEW, 4 * LANE + phase, SHEAR);
    return 2'(quarters & 3);
  endfunction

  epi_pkg::slot_t slot_transit;
  epi_pkg::slot_t slot_interp;
  epi_pkg::slot_t slot_diff;
  epi_pkg::slot_t slot_partial;
  epi_pkg::slot_t slot_total;

  logic [8*3*8-1:0]   taps_transit;
  logic [15:0]        center_transit;
  logic [1:0]         fraction_transit [OUTER];

  logic [9:0]         intensity [OUTER];
  logic [11:0]        gradient [OUTER];
  logic [7:0]         center_pixel;
  logic [8:0]         center_step;
  logic [9:0]         center_intensity;
  logic [11:0]        center_gradient;

  logic [9:0]         intensity_error [OUTER];
  logic [10:0]        gradient_error [OUTER];

  logic [12:0]        partial_sum [4];
  logic [14:0]        total_sum;

  // stage clocks, held while the slot carries no column
  logic clk_transit;
  logic clk_interp;
  logic clk_diff;
  logic clk_partial;
  logic clk_total;
  logic clk_cost;

  epi_clock_gate u_gate_transit (.clk(clk), .enable(slot_in.valid),      .test_enable(scan_en), .gated_clk(clk_transit));
  epi_clock_gate u_gate_interp  (.clk(clk), .enable(slot_transit.valid), .test_enable(scan_en), .gated_clk(clk_interp));
  epi_clock_gate u_gate_diff    (.clk(clk), .enable(slot_interp.valid),  .test_enable(scan_en), .gated_clk(clk_diff));
  epi_clock_gate u_gate_partial (.clk(clk), .enable(slot_diff.valid),    .test_enable(scan_en), .gated_clk(clk_partial));
  epi_clock_gate u_gate_total   (.clk(clk), .enable(slot_partial.valid), .test_enable(scan_en), .gated_clk(clk_total));
  epi_clock_gate u_gate_cost    (.clk(clk), .enable(slot_total.valid),   .test_enable(scan_en), .gated_clk(clk_cost));

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_transit <= '0;
      slot_interp  <= '0;
      slot_diff    <= '0;
      slot_partial <= '0;
      slot_total   <= '0;
      slot_out     <= '0;
    end else begin
      slot_transit <= slot_in;
      slot_interp  <= slot_transit;
      slot_diff    <= slot_interp;
      slot_partial <= slot_diff;
      slot_total   <= slot_partial;
      slot_out     <= slot_total;
    end
  end

  // The slot two cycles ahead of slot_out, whose shift the aggregate decodes with
  assign ahead_recursion_shift = slot_partial.recursion_shift;

  // transit register and fraction lookup
  for (genvar k = 0; k < OUTER; k++) begin : g_fraction
    localparam int VIEW = (k < epi_pkg::CENTER_VIEW) ? k : k + 1;
    localparam logic [1:0] FRACTION0 = fraction(VIEW, 0);
    localparam logic [1:0] FRACTION1 = fraction(VIEW, 1);
    localparam logic [1:0] FRACTION2 = fraction(VIEW, 2);
    localparam logic [1:0] FRACTION3 = fraction(VIEW, 3);

    logic [1:0] fraction_next;

    always_comb begin
      case (slot_in.phase)
        2'd0:    fraction_next = FRACTION0;
        2'd1:    fraction_next = FRACTION1;
        2'd2:    fraction_next = FRACTION2;
        default: fraction_next = FRACTION3;
      endcase
    end

    always_ff @(posedge clk_transit) begin
      fraction_transit[k] <= fraction_next;
    end
  end

  // the center view's third tap is not needed
  always_ff @(posedge clk_transit) begin
    taps_transit   <= {taps_in[9*3*8-1:5*3*8], taps_in[4*3*8-1:0]};
    center_transit <= taps_in[4*3*8 +: 16];
  end

  // interpolation
  for (genvar k = 0; k < OUTER; k++) begin : g_interp
    logic [7:0]  tap_a;
    logic [7:0]  tap_b;
    logic [7:0]  tap_c;
    logic [9:0]  term0;
    logic [9:0]  term1;
    logic [9:0]  term2;
    logic [9:0]  rise0;
    logic [9:0]  rise1;
    logic [9:0]  fall0;
    logic [9:0]  fall1;

    assign tap_a = taps_transit[(k * 3 + 0) * 8 +: 8];
    assign tap_b = taps_transit[(k * 3 + 1) * 8 +: 8];
    assign tap_c = taps_transit[(k * 3 + 2) * 8 +: 8];

    // I = (4-f)a + fb and G = (4-f)(b-a) + f(c-b) as sums of shifted taps
    always_comb begin
      case (fraction_transit[k])
        2'd0: begin
          term0 = {tap_a, 2'b00};
          term1 = '0;
          term2 = '0;
          rise0 = {tap_b, 2'b00};
          rise1 = '0;
          fall0 = {tap_a, 2'b00};
          fall1 = '0;
        end
        2'd1: begin
          term0 = {1'b0, tap_a, 1'b0};
          term1 = {2'b00, tap_a};
          term2 = {2'b00, tap_b};
          rise0 = {1'b0, tap_b, 1'b0};
          rise1 = {2'b00, tap_c};
          fall0 = {1'b0, tap_a, 1'b0};
          fall1 = {2'b00, tap_a};
        end
        2'd2: begin
          term0 = {1'b0, tap_a, 1'b0};
          term1 = {1'b0, tap_b, 1'b0};
          term2 = '0;
          rise0 = {1'b0, tap_c, 1'b0};
          rise1 = '0;
          fall0 = {1'b0, tap_a, 1'b0};
          fall1 = '0;
        end
        default: begin
          term0 = {1'b0, tap_b, 1'b0};
          term1 = {2'b00, tap_a};
          term2 = {2'b00, tap_b};
          rise0 = {1'b0, tap_c, 1'b0};
          rise1 = {2'b00, tap_c};
          fall0 = {1'b0, tap_b, 1'b0};
          fall1 = {2'b00, tap_a};
        end
      endcase
    end

    always_ff @(posedge clk_interp) begin
      intensity[k] <= term0 + term1 + term2;
      gradient[k]  <= 12'(rise0) + 12'(rise1) - 12'(fall0) - 12'(fall1);
    end
  end

  // center view, Ic = 4 P(4,x) and Gc = 4 (P(4,x+1) - P(4,x))
  always_ff @(posedge clk_interp) begin
    center_pixel <= center_transit[7:0];
    center_step  <= {1'b0, center_transit[15:8]} - {1'b0, center_transit[7:0]};
  end

  assign center_intensity = {center_pixel, 2'b00};
  assign center_gradient  = {center_step[8], center_step, 2'b00};

  // absolute differences to the center view
  for (genvar k = 0; k < OUTER; k++) begin : g_diff
    logic [10:0] intensity_up;
    logic [9:0]  intensity_down;
    logic [11:0] gradient_up;
    logic [10:0] gradient_down;

    // both signs in parallel, the sign bit picks the magnitude
    // G - Gc lies in -2040 .. 2040, so twelve bits hold it without overflow.
    assign intensity_up   = {1'b0, intensity[k]} - {1'b0, center_intensity};
    assign intensity_down = center_intensity - intensity[k];
    assign gradient_up    = gradient[k] - center_gradient;
    assign gradient_down  = center_gradient[10:0] - gradient[k][10:0];

    always_ff @(posedge clk_diff) begin
      intensity_error[k] <= intensity_up[10] ? intensity_down : intensity_up[9:0];
      gradient_error[k]  <= gradient_up[11] ? gradient_down : gradient_up[10:0];
    end
  end

  // sum over the outer views
  for (genvar j = 0; j < 4; j++) begin : g_partial
    always_ff @(posedge clk_partial) begin
      partial_sum[j] <= 13'(intensity_error[2 * j]) + 13'(gradient_error[2 * j])
                      + 13'(intensity_error[2 * j + 1]) + 13'(gradient_error[2 * j + 1]);
    end
  end

  always_ff @(posedge clk_total) begin
    total_sum <= 15'(partial_sum[0]) + 15'(partial_sum[1]) + 15'(partial_sum[2]) + 15'(partial_sum[3]);
  end

  // compression
  logic [14:0] shifted_sum;

  assign shifted_sum = total_sum >> slot_total.cost_shift;

  always_ff @(posedge clk_cost) begin
    cost_out <= (|shifted_sum[14:8]) ? 8'hFF : shifted_sum[7:0];
  end

endmodule
