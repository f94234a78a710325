// An update lane makes pixel LANE of every template word that the pass writes, in template
// coordinates. It takes the old mean and variance straight from the words read for the word's own
// beat, picks its cell pixel out of the three-beat cell window by the rounded phase, and folds it
// in with weight 2^-k. The update starts late in the path on purpose (t0+10), since carrying the
// narrow inputs costs fewer flops than carrying the results to the fixed write slot.
module tmu_update_lane
  import tmu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic test_enable,

  input  logic s09_pass_start,
  input  logic s10_pass_start,
  input  logic s13_pass_start,
  input  logic signed [2:0] phase_round_x,
  input  logic [2:0] shift,
  input  logic seed,
  input  logic [VAR_BITS-1:0] var_seed,

  input  logic s10_word_first,
  input  logic s10_word_last,
  input  logic [7:0][PIXEL_BITS-1:0] cell_window,
  input  logic [MEAN_BITS-1:0] s10_mean,
  input  logic [VAR_BITS-1:0] s10_variance,

  output logic [MEAN_BITS-1:0] s15_new_mean,
  output logic [VAR_BITS-1:0] s15_new_variance,
  output logic signed [MEAN_BITS:0] s15_delta,
  output logic s15_write
);

  // per-pass copies, one group per stage of use
  logic s09_load_gated_clk;
  logic s10_load_gated_clk;
  logic s13_load_gated_clk;

  tmu_clock_gate u_s09_load_gate (
    .clk(clk),
    .enable(s09_pass_start),
    .test_enable(test_enable),
    .gated_clk(s09_load_gated_clk)
  );

  tmu_clock_gate u_s10_load_gate (
    .clk(clk),
    .enable(s10_pass_start),
    .test_enable(test_enable),
    .gated_clk(s10_load_gated_clk)
  );

  tmu_clock_gate u_s13_load_gate (
    .clk(clk),
    .enable(s13_pass_start),
    .test_enable(test_enable),
    .gated_clk(s13_load_gated_clk)
  );

  logic [2:0] s10_source_index;
  logic s10_seed;
  logic [2:0] s11_shift;
  logic [2:0] s14_shift;
  logic s14_seed;
  logic [VAR_BITS-1:0] s14_var_seed;

  always_ff @(posedge s09_load_gated_clk) begin
    s10_source_index <= 3'(3'sd3 - phase_round_x);
    s10_seed <= seed;
  end

  always_ff @(posedge s10_load_gated_clk) begin
    s11_shift <= shift;
  end

  always_ff @(posedge s13_load_gated_clk) begin
    s14_shift <= shift;
    s14_seed <= seed;
    s14_var_seed <= var_seed;
  end

  // source pixel and old values Window index l is cell position LANE-3+l from the first pixel of
  // the word's own beat, taken from the previous beat (-4 to -1), the beat itself (0 to 3) or the
  // next beat (4 to 7). A seed folds in as if every old mean were 0, so the mean is cleared here
  // and its k is 0.
  logic signed [4:0] source_position;
  logic has_source;
  logic [PIXEL_BITS-1:0] s11_pixel;
  logic [MEAN_BITS-1:0] s11_mean;
  logic [VAR_BITS-1:0] s11_variance;
  logic s11_write;

  assign source_position = 5'(LANE) - 5'sd3 + $signed({2'b00, s10_source_index});
  assign has_source = !((s10_word_first && source_position < 0)
                     || (s10_word_last && source_position > 3));

  always_ff @(posedge clk) begin
    s11_pixel <= cell_window[s10_source_index];
    s11_mean <= s10_seed ? '0 : s10_mean;
    s11_variance <= s10_variance;
    s11_write <= has_source;
  end

  // error and mean step
  // The variance term T = (2^k - 1)*V + 2^(k-1) turns V + rnd(q - V, k) into one shift of
  // e*e + 512 + 1024*T by 10 + k, so the variance needs a single wide add later.
  logic [6:0] half_step;
  logic signed [MEAN_BITS:0] s12_error;
  logic signed [MEAN_BITS:0] s12_step;
  logic [14:0] s12_variance_term;
  logic [MEAN_BITS-1:0] s12_mean;
  logic s12_write;
  logic signed [MEAN_BITS+1:0] rounded_error;

  assign half_step = (s11_shift == 3'd0) ? 7'd0 : 7'(7'd1 << (s11_shift - 3'd1));
  assign rounded_error = $signed({2'b00, s11_pixel, 4'd0}) + $signed({7'd0, half_step})
                       - $signed({2'b00, s11_mean});

  always_ff @(posedge clk) begin
    s12_error <= $signed({1'b0, s11_pixel, 4'd0}) - $signed({1'b0, s11_mean});
    s12_step <= (MEAN_BITS+1)'(rounded_error >>> s11_shift);
    s12_variance_term <= 15'(({7'd0, s11_variance} << s11_shift) - {7'd0, s11_variance}
                           + {8'd0, half_step});
    s12_mean <= s11_mean;
    s12_write <= s11_write;
  end

  // partial squares of e = 64*high + low, with high signed
  logic signed [6:0] error_high;
  logic [5:0] error_low;
  logic [13:0] high_square;
  logic [11:0] low_square;
  logic [13:0] s13_high_square;
  logic signed [12:0] s13_high_low;
  logic [11:0] s13_low_square;
  logic signed [MEAN_BITS:0] s13_step;
  logic [14:0] s13_variance_term;
  logic [MEAN_BITS-1:0] s13_mean;
  logic s13_write;

  assign error_high = s12_error[MEAN_BITS:6];
  assign error_low = s12_error[5:0];

  tmu_square #(
    .WIDTH(7)
  ) u_high_square (
    .value({error_high[6], error_high}),
    .square(high_square)
  );

  tmu_square #(
    .WIDTH(6)
  ) u_low_square (
    .value({1'b0, error_low}),
    .square(low_square)
  );

  always_ff @(posedge clk) begin
    s13_high_square <= high_square;
    s13_high_low <= 13'(error_high * $signed({1'b0, error_low}));
    s13_low_square <= low_square;
    s13_step <= s12_step;
    s13_variance_term <= s12_variance_term;
    s13_mean <= s12_mean;
    s13_write <= s12_write;
  end

  // new mean, variance sum
  logic [15:0] s14_variance_scaled;
  logic [MEAN_BITS-1:0] s14_new_mean;
  logic signed [MEAN_BITS:0] s14_step;
  logic s14_write;

  always_ff @(posedge clk) begin
    s14_variance_scaled <= 16'(($signed({13'd0, s13_high_square} << 12)
                              + $signed(27'(s13_high_low) <<< 7)
                              + $signed({15'd0, s13_low_square})
                              + 27'sd512
                              + $signed({12'd0, s13_variance_term} << 10)) >>> 10);
    s14_new_mean <= MEAN_BITS'($signed({1'b0, s13_mean}) + s13_step);
    s14_step <= s13_step;
    s14_write <= s13_write;
  end

  // write values
  logic [15:0] variance_shifted;

  assign variance_shifted = s14_variance_scaled >> s14_shift;

  always_ff @(posedge clk) begin
    if (s14_seed) begin
      s15_new_variance <= s14_var_seed;
    end else if (|variance_shifted[15:VAR_BITS]) begin
      s15_new_variance <= '1;
    end else begin
      s15_new_variance <= variance_shifted[VAR_BITS-1:0];
    end
    s15_new_mean <= s14_new_mean;
    s15_delta <= s14_write ? s14_step : '0;
    s15_write <= s14_write;
  end

endmodule
