// The phase engine finds a cell's sub-pixel offset against the committed template, on each axis alone.
// From cycle L+3, once framing has the last beat in its projections, both axes stream their terms side by
// side through tmu_phase_axis, the y axis with up to 64 terms finishing by L+77. One shared finisher then
// takes each axis in turn: it scans the correlations for the peak, fits the parabola with a five-step
// division and keeps the result for the fixed load at the end of L+110.
module tmu_phase_engine
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [5:0]  cfg_width,
  input  logic [6:0]  cfg_height,

  input  logic        cell_done,
  input  logic        cell_set,

  output logic        proj_set,
  output logic [4:0]  proj_x_index,
  output logic [5:0]  proj_y_index,
  input  logic [13:0] proj_x_value,
  input  logic [12:0] proj_y_value,
  input  logic [18:0] proj_sum,

  output logic [4:0]  tproj_x_index,
  output logic [5:0]  tproj_y_index,
  input  logic [17:0] tproj_x_value,
  input  logic [16:0] tproj_y_value,
  input  logic [22:0] tproj_sum,

  output logic        phase_valid,
  output logic [7:0]  phase_x,
  output logic [7:0]  phase_y
);

  localparam int RANGE = PHASE_RANGE;
  localparam int TAPS = 2 * RANGE + 1;
  localparam int CORR_BITS = 25;
  localparam int MARGIN_BITS = CORR_BITS + 1;
  localparam int NUMERATOR_BITS = 31;
  localparam int QUOTIENT_BITS = 5;
  localparam int FIRST_READ = 3;
  localparam int PHASE_LOAD = 110;

  // Cycle count from cell_done (cycle 1)
  logic       running;
  logic [6:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= running && cycle == 7'(PHASE_LOAD);
      if (cell_done) begin
        running <= 1'b1;
        cycle <= 7'd2;
      end else if (running) begin
        running <= cycle != 7'(PHASE_LOAD);
        cycle <= cycle + 7'd1;
      end
    end
  end

  // Per-cell parameters
  // sigma = clog2(W*H) - 1 is 8, 9 or 10; with w = W/4 and h = H/4 it is 8 up to w*h = 32 and 9 up to 64.
  logic [3:0] quarter_width;
  logic [4:0] quarter_height;
  logic [7:0] quarter_area;
  logic [1:0] shift_select;
  logic [3:0] width_scale;
  logic [4:0] height_scale;
  logic       parameter_clk;

  assign quarter_width = cfg_width[5:2];
  assign quarter_height = cfg_height[6:2];
  assign quarter_area = quarter_width * quarter_height;

  tmu_clock_gate u_parameter_gate (
    .clk(clk),
    .enable(cell_done || !rst_n),
    .test_enable(test_enable),
    .gated_clk(parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_set <= 1'b0;
      shift_select <= '0;
      width_scale <= '0;
      height_scale <= '0;
    end else begin
      proj_set <= cell_set;
      width_scale <= quarter_width;
      height_scale <= quarter_height;
      if (quarter_area <= 8'd32) begin
        shift_select <= 2'd0;
      end else if (quarter_area <= 8'd64) begin
        shift_select <= 2'd1;
      end else begin
        shift_select <= 2'd2;
      end
    end
  end

  // Rounding offsets 2^(sigma-1) - S and 2^(sigma+3) - S_T
  logic signed [20:0] cell_offset;
  logic signed [24:0] template_offset;
  logic               offset_clk;

  tmu_clock_gate u_offset_gate (
    .clk(clk),
    .enable((running && cycle == 7'(FIRST_READ)) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_offset <= '0;
      template_offset <= '0;
    end else begin
      cell_offset <= $signed(21'(128) << shift_select) - $signed({2'b00, proj_sum});
      template_offset <= $signed(25'(2048) << shift_select) - $signed({2'b00, tproj_sum});
    end
  end

  // Term stream
  // Step c is read in cycle L+3+c. The cell index trails the template index by 2R, and the stream
  // runs for the longer axis plus 2R steps.
  logic       stream;
  logic [6:0] step;
  logic [5:0] cell_index;
  logic [6:0] longest;
  logic [6:0] stream_last;
  logic       stream_clk;

  assign longest = ({1'b0, cfg_width} > cfg_height) ? {1'b0, cfg_width} : cfg_height;
  assign stream_last = longest + 7'(2 * RANGE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 1'b0;
    end else if (running && cycle == 7'(FIRST_READ - 1)) begin
      stream <= 1'b1;
    end else if (step == stream_last) begin
      stream <= 1'b0;
    end
  end

  tmu_clock_gate u_stream_gate (
    .clk(clk),
    .enable((stream || (running && cycle == 7'(FIRST_READ - 1))) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      cell_index <= '0;
    end else if (!stream) begin
      step <= '0;
      cell_index <= '0;
    end else begin
      step <= step + 7'd1;
      if (step >= 7'(2 * RANGE)) begin
        cell_index <= cell_index + 6'd1;
      end
    end
  end

  assign proj_x_index = cell_index[4:0];
  assign proj_y_index = cell_index;

  // Axes
  logic [TAPS-1:0][CORR_BITS-1:0] correlation_x;
  logic [TAPS-1:0][CORR_BITS-1:0] correlation_y;
  logic                           ready_x;
  logic                           ready_y;

  tmu_phase_axis #(
    .PROJ_BITS(14),
    .TPROJ_BITS(18),
    .INDEX_BITS(5),
    .SCALE_BITS(4),
    .TAPS(TAPS),
    .CORR_BITS(CORR_BITS)
  ) u_axis_x (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(cell_done),
    .stream(stream),
    .step(step),
    .count({1'b0, cfg_width}),
    .scale(width_scale),
    .shift_select(shift_select),
    .cell_offset(cell_offset),
    .template_offset(template_offset),
    .proj_value(proj_x_value),
    .tproj_index(tproj_x_index),
    .tproj_value(tproj_x_value),
    .correlation(correlation_x),
    .ready(ready_x)
  );

  tmu_phase_axis #(
    .PROJ_BITS(13),
    .TPROJ_BITS(17),
    .INDEX_BITS(6),
    .SCALE_BITS(5),
    .TAPS(TAPS),
    .CORR_BITS(CORR_BITS)
  ) u_axis_y (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .start(cell_done),
    .stream(stream),
    .step(step),
    .count(cfg_height),
    .scale(height_scale),
    .shift_select(shift_select),
    .cell_offset(cell_offset),
    .template_offset(template_offset),
    .proj_value(proj_y_value),
    .tproj_index(tproj_y_index),
    .tproj_value(tproj_y_value),
    .correlation(correlation_y),
    .ready(ready_y)
  );

  // Finisher sequence
  // Steps 0 to 2R select C(s), steps 1 to 2R+1 scan them, the next two steps form the divisor and then
  // the numerator, five division steps follow and the last step stores the phase of the axis.
  localparam int SCAN_LAST = 2 * RANGE + 1;
  localparam int DIVISOR_STEP = SCAN_LAST + 1;
  localparam int FRACTION_STEP = DIVISOR_STEP + 1;
  localparam int DIVIDE_LAST = FRACTION_STEP + QUOTIENT_BITS;
  localparam int STORE_STEP = DIVIDE_LAST + 1;

  logic       finishing;
  logic       finish_axis;
  logic [4:0] finish_step;
  logic       finished_x;
  logic       finished_y;
  logic       start_x;
  logic       start_y;
  logic       store;

  assign start_x = !finishing && ready_x && !finished_x;
  assign start_y = !finishing && ready_y && !finished_y && !start_x;
  assign store = finishing && finish_step == 5'(STORE_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finish_axis <= 1'b0;
      finish_step <= '0;
      finished_x <= 1'b0;
      finished_y <= 1'b0;
    end else if (cell_done) begin
      finishing <= 1'b0;
      finished_x <= 1'b0;
      finished_y <= 1'b0;
    end else if (start_x || start_y) begin
      finishing <= 1'b1;
      finish_axis <= start_y;
      finish_step <= '0;
    end else if (finishing) begin
      finish_step <= finish_step + 5'd1;
      if (store) begin
        finishing <= 1'b0;
        finished_x <= finished_x || !finish_axis;
        finished_y <= finished_y || finish_axis;
      end
    end
  end

  // Peak scan
  // The scan keeps the first largest C, so the smallest shift wins a tie. Alongside it keeps
  // c0 - cm from the step that found the peak and c0 - cp from the step after.
  logic signed [CORR_BITS-1:0] selected;
  logic signed [CORR_BITS-1:0] scan_value;
  logic signed [CORR_BITS-1:0] best;
  logic signed [CORR_BITS-1:0] previous;
  logic [CORR_BITS-1:0]        rise;
  logic [CORR_BITS-1:0]        fall;
  logic [3:0]                  peak_index;
  logic                        fall_pending;
  logic signed [MARGIN_BITS-1:0] margin;
  logic [CORR_BITS-1:0]        climb;
  logic [4:0]                  scan_index;
  logic                        finish_clk;

  always_comb begin
    selected = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (finish_step == 5'(tap)) begin
        selected = finish_axis ? correlation_y[tap] : correlation_x[tap];
      end
    end
  end

  assign scan_index = finish_step - 5'd1;
  assign margin = MARGIN_BITS'(best) - MARGIN_BITS'(scan_value);
  assign climb = CORR_BITS'(scan_value - previous);

  tmu_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finishing || !rst_n),
    .test_enable(test_enable),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_value <= '0;
      best <= '0;
      previous <= '0;
      rise <= '0;
      fall <= '0;
      peak_index <= '0;
      fall_pending <= 1'b0;
    end else begin
      scan_value <= selected;
      if (finish_step >= 5'd1 && finish_step <= 5'(SCAN_LAST)) begin
        previous <= scan_value;
        if (scan_index == 5'd0) begin
          best <= scan_value;
          peak_index <= '0;
          fall_pending <= 1'b1;
        end else if (margin < 0) begin
          best <= scan_value;
          peak_index <= 4'(scan_index);
          rise <= climb;
          fall_pending <= 1'b1;
        end else if (fall_pending) begin
          fall <= CORR_BITS'(margin);
          fall_pending <= 1'b0;
        end
      end
    end
  end

  // Parabola fraction
  // f = floor((16*(cp-cm) + den) / (2*den)) with den = rise + fall and cp - cm = rise - fall. We
  // divide 32*rise + den by 2*den instead, which gives f + 8 in 0 to 16 with no signed steps.
  logic [NUMERATOR_BITS-1:0]     remainder;
  logic [NUMERATOR_BITS-1:0]     divisor;
  logic [QUOTIENT_BITS-1:0]      quotient;
  logic signed [NUMERATOR_BITS:0] trial;

  assign trial = $signed({1'b0, remainder}) - $signed({1'b0, divisor});

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else if (finish_step == 5'(DIVISOR_STEP)) begin
      divisor <= (NUMERATOR_BITS'(rise) + NUMERATOR_BITS'(fall)) << 5;
    end else if (finish_step == 5'(FRACTION_STEP)) begin
      remainder <= (NUMERATOR_BITS'(rise) << 5) + (divisor >> 5);
      quotient <= '0;
    end else if (finish_step > 5'(FRACTION_STEP) && finish_step <= 5'(DIVIDE_LAST)) begin
      divisor <= divisor >> 1;
      if (trial >= 0) begin
        remainder <= NUMERATOR_BITS'(trial);
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
      end else begin
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
      end
    end
  end

  // Phase of the axis
  logic                  at_edge;
  logic                  flat;
  logic signed [4:0]     fraction;
  logic signed [7:0]     peak_shift;
  logic signed [7:0]     axis_phase;
  logic signed [7:0]     result_x;
  logic signed [7:0]     result_y;
  logic                  store_clk;

  assign at_edge = peak_index == 4'd0 || peak_index == 4'(2 * RANGE);
  assign flat = rise == '0 && fall == '0;
  assign fraction = (at_edge || flat) ? 5'sd0 : $signed(quotient) - 5'sd8;
  assign peak_shift = 8'(peak_index) - 8'(RANGE);
  assign axis_phase = (peak_shift <<< 4) + 8'(fraction);

  tmu_clock_gate u_store_gate (
    .clk(clk),
    .enable(store || !rst_n),
    .test_enable(test_enable),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_x <= '0;
      result_y <= '0;
    end else if (finish_axis) begin
      result_y <= axis_phase;
    end else begin
      result_x <= axis_phase;
    end
  end

  // Phase output
  logic output_clk;

  tmu_clock_gate u_output_gate (
    .clk(clk),
    .enable((running && cycle == 7'(PHASE_LOAD)) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_x <= '0;
      phase_y <= '0;
    end else begin
      phase_x <= result_x;
      phase_y <= result_y;
    end
  end

  // Cells are at least 128 cycles apart, so a phase never starts while one runs.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable) !(cell_done && running));

  // Both axes are finished before the phase register is loaded.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !(running && cycle == 7'(PHASE_LOAD)) || (finished_x && finished_y));

endmodule
