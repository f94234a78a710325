// A compare lane checks pixel LANE of every cell beat against the template at the cell's phase. The
// lane picks its four mean taps and its variance tap out of the three-word window by the whole
// phase, interpolates bilinearly (first along x, then along y), and forms the rounded difference,
// the defect flag and the per-pixel terms of the score sums (b = p - diff, p*p, b*b and diff*diff,
// from which the pass controller derives the sum of p*b). Every per-pass value is copied into a
// register of the stage that uses it, loaded when the first beat of the pass enters that stage,
// because the tail of the previous pass is still in the later stages.
module tmu_compare_lane
  import tmu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic test_enable,

  input  logic s02_pass_start,
  input  logic s04_pass_start,
  input  logic s06_pass_start,
  input  logic s07_pass_start,
  input  logic signed [2:0] phase_whole_x,
  input  logic signed [2:0] phase_round_x,
  input  logic [3:0] phase_fraction_x,
  input  logic [3:0] phase_fraction_y,
  input  logic [7:0] threshold,
  input  logic seed,

  input  logic s03_word_first,
  input  logic s03_word_last,
  input  logic [7:0][MEAN_BITS-1:0] row0_window,
  input  logic [7:0][MEAN_BITS-1:0] row1_window,
  input  logic [7:0][VAR_BITS-1:0] variance_window,
  input  logic [PIXEL_BITS-1:0] s08_pixel,

  output logic signed [DIFF_BITS-1:0] s11_diff,
  output logic s11_flag,
  output logic [PIXEL_BITS-1:0] s10_template,
  output logic [2*PIXEL_BITS-1:0] s10_pixel_square,
  output logic [2*PIXEL_BITS-1:0] s10_template_square,
  output logic [2*PIXEL_BITS-1:0] s10_diff_square
);

  // Window index l is position LANE-3+l from the beat's first pixel, taken from the previous word
  // (-4 to -1), the beat's own word (0 to 3) or the next word (4 to 7). Taps beyond the row clamp
  // to its first or last pixel.
  function automatic logic [2:0] clamp_index(input logic [2:0] index, input logic first,
                                             input logic last);
    logic signed [4:0] position;
    position = 5'(LANE) - 5'sd3 + $signed({2'b00, index});
    if (first && position < 0) begin
      return 3'(3 - LANE);
    end
    if (last && position > 3) begin
      return 3'(6 - LANE);
    end
    return index;
  endfunction

  // per-pass copies, one group per stage of use
  logic s02_load_gated_clk;
  logic s04_load_gated_clk;
  logic s06_load_gated_clk;
  logic s07_load_gated_clk;

  tmu_clock_gate u_s02_load_gate (
    .clk(clk),
    .enable(s02_pass_start),
    .test_enable(test_enable),
    .gated_clk(s02_load_gated_clk)
  );

  tmu_clock_gate u_s04_load_gate (
    .clk(clk),
    .enable(s04_pass_start),
    .test_enable(test_enable),
    .gated_clk(s04_load_gated_clk)
  );

  tmu_clock_gate u_s06_load_gate (
    .clk(clk),
    .enable(s06_pass_start),
    .test_enable(test_enable),
    .gated_clk(s06_load_gated_clk)
  );

  tmu_clock_gate u_s07_load_gate (
    .clk(clk),
    .enable(s07_pass_start),
    .test_enable(test_enable),
    .gated_clk(s07_load_gated_clk)
  );

  logic [2:0] s03_tap_index;
  logic [2:0] s03_variance_index;
  logic [3:0] s05_fraction_x;
  logic [3:0] s07_fraction_y;
  logic s08_seed;
  logic [7:0] s08_threshold;

  always_ff @(posedge s02_load_gated_clk) begin
    s03_tap_index <= 3'(phase_whole_x + 3'sd3);
    s03_variance_index <= 3'(phase_round_x + 3'sd3);
  end

  always_ff @(posedge s04_load_gated_clk) begin
    s05_fraction_x <= phase_fraction_x;
  end

  always_ff @(posedge s06_load_gated_clk) begin
    s07_fraction_y <= phase_fraction_y;
  end

  always_ff @(posedge s07_load_gated_clk) begin
    s08_seed <= seed;
    s08_threshold <= threshold;
  end

  // tap positions, clamped a stage ahead of the crossbar
  logic [2:0] s04_left_index;
  logic [2:0] s04_right_index;
  logic [2:0] s04_variance_index;

  always_ff @(posedge clk) begin
    s04_left_index <= clamp_index(s03_tap_index, s03_word_first, s03_word_last);
    s04_right_index <= clamp_index(s03_tap_index + 3'd1, s03_word_first, s03_word_last);
    s04_variance_index <= clamp_index(s03_variance_index, s03_word_first, s03_word_last);
  end

  // window alignment and slopes along x
  // taps are named [row][column]
  logic [MEAN_BITS-1:0] mean_00;
  logic [MEAN_BITS-1:0] mean_01;
  logic [MEAN_BITS-1:0] mean_10;
  logic [MEAN_BITS-1:0] mean_11;

  assign mean_00 = row0_window[s04_left_index];
  assign mean_01 = row0_window[s04_right_index];
  assign mean_10 = row1_window[s04_left_index];
  assign mean_11 = row1_window[s04_right_index];

  logic [MEAN_BITS-1:0] s05_mean_00;
  logic [MEAN_BITS-1:0] s05_mean_10;
  logic signed [MEAN_BITS:0] s05_slope_0;
  logic signed [MEAN_BITS:0] s05_slope_1;
  logic [VAR_BITS-1:0] s05_variance_tap;

  always_ff @(posedge clk) begin
    s05_mean_00 <= mean_00;
    s05_mean_10 <= mean_10;
    s05_slope_0 <= $signed({1'b0, mean_01}) - $signed({1'b0, mean_00});
    s05_slope_1 <= $signed({1'b0, mean_11}) - $signed({1'b0, mean_10});
    s05_variance_tap <= variance_window[s04_variance_index];
  end

  // interpolation along x: 16*m0 + fx*(m1 - m0), exact in 1/256 LSB
  logic [15:0] s06_row0_interpolated;
  logic [15:0] s06_row1_interpolated;
  logic [VAR_BITS-1:0] s06_variance_tap;

  always_ff @(posedge clk) begin
    s06_row0_interpolated <= 16'($signed({1'b0, s05_mean_00, 4'd0})
                                 + s05_slope_0 * $signed({1'b0, s05_fraction_x}));
    s06_row1_interpolated <= 16'($signed({1'b0, s05_mean_10, 4'd0})
                                 + s05_slope_1 * $signed({1'b0, s05_fraction_x}));
    s06_variance_tap <= s05_variance_tap;
  end

  // interpolation along y, slope first
  logic signed [16:0] s07_row_difference;
  logic [15:0] s07_row0_interpolated;
  logic [VAR_BITS-1:0] s07_variance_tap;
  logic [19:0] s08_interpolated;
  logic [VAR_BITS-1:0] s08_variance_tap;

  always_ff @(posedge clk) begin
    s07_row_difference <= $signed({1'b0, s06_row1_interpolated})
                        - $signed({1'b0, s06_row0_interpolated});
    s07_row0_interpolated <= s06_row0_interpolated;
    s07_variance_tap <= s06_variance_tap;
  end

  always_ff @(posedge clk) begin
    s08_interpolated <= 20'($signed({1'b0, s07_row0_interpolated, 4'd0})
                            + s07_row_difference * $signed({1'b0, s07_fraction_y}));
    s08_variance_tap <= s07_variance_tap;
  end

  // difference, template value, threshold product, pixel square
  // Both roundings are folded into one sum: rnd(16p - rnd(B, 8), 4) equals
  // floor((4096p + 2175 - B) / 4096) for every integer B, where B is the interpolation sum, and
  // b = p - diff is then floor((B + 1920) / 4096) without p.
  logic signed [DIFF_BITS-1:0] s09_diff;
  logic [PIXEL_BITS-1:0] s09_template;
  logic [2*PIXEL_BITS-1:0] s09_pixel_square;
  logic [2*PIXEL_BITS-1:0] s09_threshold_product;
  logic [2*PIXEL_BITS-1:0] pixel_square;

  tmu_square #(
    .WIDTH(PIXEL_BITS)
  ) u_pixel_square (
    .value({1'b0, s08_pixel}),
    .square(pixel_square)
  );

  always_ff @(posedge clk) begin
    s09_diff <= s08_seed ? '0 : DIFF_BITS'(($signed({2'b00, s08_pixel, 12'd0}) + 22'sd2175
                                            - $signed({2'b00, s08_interpolated})) >>> 12);
    s09_template <= s08_seed ? s08_pixel : PIXEL_BITS'((21'(s08_interpolated) + 21'd1920) >> 12);
    s09_pixel_square <= pixel_square;
    s09_threshold_product <= s08_threshold * s08_variance_tap;
  end

  // squares of the difference and the template value
  logic [2*PIXEL_BITS-1:0] diff_square;
  logic [2*PIXEL_BITS-1:0] template_square;
  logic [2*PIXEL_BITS-1:0] s10_threshold_product;
  logic signed [DIFF_BITS-1:0] s10_diff;

  tmu_square #(
    .WIDTH(PIXEL_BITS)
  ) u_diff_square (
    .value(s09_diff),
    .square(diff_square)
  );

  tmu_square #(
    .WIDTH(PIXEL_BITS)
  ) u_template_square (
    .value({1'b0, s09_template}),
    .square(template_square)
  );

  always_ff @(posedge clk) begin
    s10_diff_square <= diff_square;
    s10_template_square <= template_square;
    s10_pixel_square <= s09_pixel_square;
    s10_template <= s09_template;
    s10_threshold_product <= s09_threshold_product;
    s10_diff <= s09_diff;
  end

  // flag
  always_ff @(posedge clk) begin
    s11_flag <= {s10_diff_square, 2'b00} > {2'b00, s10_threshold_product};
    s11_diff <= s10_diff;
  end

endmodule
