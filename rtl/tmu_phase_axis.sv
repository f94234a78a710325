// One axis of the phase engine. We stream the cell and template projections through normalization
// into one multiply-accumulate per shift. The template stream runs R terms ahead of the cell stream and
// fills a line of 2R+1 operands, so every shift sees its clamped template term in the same cycle.
// All shifts multiply the same cell term, which is Booth-encoded once for all of them.
module tmu_phase_axis
  import tmu_pkg::*;
#(
  parameter int PROJ_BITS = 14,
  parameter int TPROJ_BITS = 18,
  parameter int INDEX_BITS = 5,
  parameter int SCALE_BITS = 4,
  parameter int TAPS = 2 * PHASE_RANGE + 1,
  parameter int CORR_BITS = 25
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic                               start,
  input  logic                               stream,
  input  logic [6:0]                         step,
  input  logic [6:0]                         count,
  input  logic [SCALE_BITS-1:0]              scale,
  input  logic [1:0]                         shift_select,
  input  logic signed [20:0]                 cell_offset,
  input  logic signed [24:0]                 template_offset,

  input  logic [PROJ_BITS-1:0]               proj_value,
  output logic [INDEX_BITS-1:0]              tproj_index,
  input  logic [TPROJ_BITS-1:0]              tproj_value,

  output logic [TAPS-1:0][CORR_BITS-1:0]     correlation,
  output logic                               ready
);

  localparam int RANGE = PHASE_RANGE;
  localparam int TERM_BITS = 10;
  localparam int DIGITS = TERM_BITS / 2;
  localparam int MULTIPLE_BITS = TERM_BITS + 2;

  // Read cycle
  logic [6:0] last_step;
  logic       read_active;
  logic       read_term;
  logic       read_last;

  assign last_step = count + 7'(2 * RANGE - 1);
  assign read_active = stream && (step <= last_step);
  assign read_term = read_active && (step >= 7'(2 * RANGE));
  assign read_last = stream && (step == last_step);

  // Clamped template index
  logic index_clk;

  tmu_clock_gate u_index_gate (
    .clk(clk),
    .enable(start || read_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      tproj_index <= '0;
    end else if (start) begin
      tproj_index <= '0;
    end else if (step >= 7'(RANGE) && tproj_index != INDEX_BITS'(count - 7'd1)) begin
      tproj_index <= tproj_index + 1'b1;
    end
  end

  // Stage flags
  logic capture_active;
  logic capture_term;
  logic capture_last;
  logic scale_active;
  logic scale_term;
  logic scale_last;
  logic level_term;
  logic level_last;
  logic product_term;
  logic product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_term <= 1'b0;
      capture_last <= 1'b0;
      scale_active <= 1'b0;
      scale_term <= 1'b0;
      scale_last <= 1'b0;
      level_term <= 1'b0;
      level_last <= 1'b0;
      product_term <= 1'b0;
      product_last <= 1'b0;
    end else begin
      capture_active <= read_active;
      capture_term <= read_term;
      capture_last <= read_last;
      scale_active <= capture_active;
      scale_term <= capture_term;
      scale_last <= capture_last;
      level_term <= scale_term;
      level_last <= scale_last;
      product_term <= level_term;
      product_last <= level_last;
    end
  end

  // Capture of the read ports
  logic [PROJ_BITS-1:0]  proj_capture;
  logic [TPROJ_BITS-1:0] tproj_capture;
  logic                  capture_clk;

  tmu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_capture <= '0;
      tproj_capture <= '0;
    end else begin
      proj_capture <= proj_value;
      tproj_capture <= tproj_value;
    end
  end

  // Scale by n/4
  // The products are registered as two partial products, by the low three bits of n/4 and by the rest.
  localparam int SPLIT = 3;

  logic [PROJ_BITS+SPLIT-1:0]               cell_low;
  logic [PROJ_BITS+SCALE_BITS-SPLIT-1:0]    cell_high;
  logic [TPROJ_BITS+SPLIT-1:0]              template_low;
  logic [TPROJ_BITS+SCALE_BITS-SPLIT-1:0]   template_high;
  logic                                     scale_clk;

  tmu_clock_gate u_scale_gate (
    .clk(clk),
    .enable(capture_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_low <= '0;
      cell_high <= '0;
      template_low <= '0;
      template_high <= '0;
    end else begin
      cell_low <= proj_capture * scale[SPLIT-1:0];
      cell_high <= proj_capture * scale[SCALE_BITS-1:SPLIT];
      template_low <= tproj_capture * scale[SPLIT-1:0];
      template_high <= tproj_capture * scale[SCALE_BITS-1:SPLIT];
    end
  end

  // Remove the mean and round to 10-bit operands
  logic signed [20:0]          cell_level;
  logic signed [24:0]          template_level;
  logic signed [TERM_BITS-1:0] cell_term_next;
  logic signed [TERM_BITS-1:0] template_term_next;

  assign cell_level = $signed({1'b0, 20'(cell_low) << 2}) + $signed({1'b0, 20'(cell_high) << (SPLIT + 2)})
                      + cell_offset;
  assign template_level = $signed({1'b0, 24'(template_low) << 2})
                          + $signed({1'b0, 24'(template_high) << (SPLIT + 2)}) + template_offset;

  always_comb begin
    case (shift_select)
      2'd0: begin
        cell_term_next = cell_level[17:8];
        template_term_next = template_level[21:12];
      end
      2'd1: begin
        cell_term_next = cell_level[18:9];
        template_term_next = template_level[22:13];
      end
      default: begin
        cell_term_next = cell_level[19:10];
        template_term_next = template_level[23:14];
      end
    endcase
  end

  // Cell term digits and template line
  // The cell term multiplies every shift of the cycle, so we keep it as its five radix-4 Booth digits
  // (negative, single, double). template_line[0] is the newest template term, and shift s of the cell
  // term in the same cycle uses template_line[R - s].
  logic [DIGITS-1:0]           digit_negative;
  logic [DIGITS-1:0]           digit_single;
  logic [DIGITS-1:0]           digit_double;
  logic [DIGITS-1:0]           negative_next;
  logic [DIGITS-1:0]           single_next;
  logic [DIGITS-1:0]           double_next;
  logic signed [TERM_BITS-1:0] template_line [TAPS];
  logic                        level_clk;

  always_comb begin
    logic [TERM_BITS:0] bits;
    bits = {cell_term_next, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      negative_next[digit] = bits[2*digit+2];
      single_next[digit] = bits[2*digit+1] ^ bits[2*digit];
      double_next[digit] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit])
                           || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
    end
  end

  tmu_clock_gate u_level_gate (
    .clk(clk),
    .enable(scale_active || !rst_n),
    .test_enable(test_enable),
    .gated_clk(level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      digit_negative <= '0;
      digit_single <= '0;
      digit_double <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        template_line[tap] <= '0;
      end
    end else begin
      digit_negative <= negative_next;
      digit_single <= single_next;
      digit_double <= double_next;
      template_line[0] <= template_term_next;
      for (int tap = 1; tap < TAPS; tap++) begin
        template_line[tap] <= template_line[tap-1];
      end
    end
  end

  // Multiply-accumulate per shift
  // Each partial product is the template term times 0, 1 or 2, inverted for a negative digit. The
  // missing +1 of that inversion and the sign of every partial product are folded into constants, so
  // no partial product is sign-extended. Digits 0 to 2 and digits 3 and 4 are summed apart and
  // registered, and the accumulator adds both in the next cycle.
  localparam int LOW_DIGITS = 3;
  localparam int HIGH_DIGITS = DIGITS - LOW_DIGITS;
  localparam int LOW_BITS = MULTIPLE_BITS + 2 * (LOW_DIGITS - 1);
  localparam int HIGH_BITS = MULTIPLE_BITS + 2 * (HIGH_DIGITS - 1);
  localparam logic [LOW_BITS-1:0] LOW_CORRECTION = LOW_BITS'(sign_correction(LOW_DIGITS));
  localparam logic [HIGH_BITS-1:0] HIGH_CORRECTION = HIGH_BITS'(sign_correction(HIGH_DIGITS));

  function automatic logic [31:0] sign_correction(input int digits);
    logic [31:0] correction;
    correction = '0;
    for (int digit = 0; digit < digits; digit++) begin
      correction = correction - (32'd1 << (MULTIPLE_BITS - 1 + 2 * digit));
    end
    return correction;
  endfunction

  function automatic logic [MULTIPLE_BITS-1:0] partial_product(
    input logic                        negative,
    input logic                        single,
    input logic                        double,
    input logic signed [TERM_BITS-1:0] term
  );
    logic [MULTIPLE_BITS-1:0] multiple;
    if (single) begin
      multiple = MULTIPLE_BITS'(term);
    end else if (double) begin
      multiple = MULTIPLE_BITS'(term) << 1;
    end else begin
      multiple = '0;
    end
    return multiple ^ {MULTIPLE_BITS{negative}};
  endfunction

  logic accumulate_clk;
  logic product_clk;

  tmu_clock_gate u_product_gate (
    .clk(clk),
    .enable(level_term || !rst_n),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  tmu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(start || product_term || !rst_n),
    .test_enable(test_enable),
    .gated_clk(accumulate_clk)
  );

  for (genvar shift = 0; shift < TAPS; shift++) begin : g_shift
    logic signed [TERM_BITS-1:0] template_term;
    logic [LOW_BITS-1:0]         low_next;
    logic [HIGH_BITS-1:0]        high_next;
    logic [LOW_BITS-1:0]         low_sum;
    logic [HIGH_BITS-1:0]        high_sum;
    logic signed [CORR_BITS-1:0] accumulator;

    assign template_term = template_line[TAPS - 1 - shift];

    always_comb begin
      logic [MULTIPLE_BITS-1:0] partial;
      low_next = LOW_CORRECTION;
      for (int digit = 0; digit < LOW_DIGITS; digit++) begin
        partial = partial_product(digit_negative[digit], digit_single[digit], digit_double[digit],
                                  template_term);
        low_next = low_next
                   + (LOW_BITS'({!partial[MULTIPLE_BITS-1], partial[MULTIPLE_BITS-2:0]}) << (2 * digit))
                   + (LOW_BITS'(digit_negative[digit]) << (2 * digit));
      end
      high_next = HIGH_CORRECTION;
      for (int digit = 0; digit < HIGH_DIGITS; digit++) begin
        partial = partial_product(digit_negative[LOW_DIGITS + digit], digit_single[LOW_DIGITS + digit],
                                  digit_double[LOW_DIGITS + digit], template_term);
        high_next = high_next
                    + (HIGH_BITS'({!partial[MULTIPLE_BITS-1], partial[MULTIPLE_BITS-2:0]}) << (2 * digit))
                    + (HIGH_BITS'(digit_negative[LOW_DIGITS + digit]) << (2 * digit));
      end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_sum <= '0;
        high_sum <= '0;
      end else begin
        low_sum <= low_next;
        high_sum <= high_next;
      end
    end

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
      end else if (start) begin
        accumulator <= '0;
      end else begin
        accumulator <= accumulator + CORR_BITS'($signed(low_sum))
                       + (CORR_BITS'($signed(high_sum)) <<< (2 * LOW_DIGITS));
      end
    end

    assign correlation[shift] = accumulator;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (start) begin
      ready <= 1'b0;
    end else if (product_term && product_last) begin
      ready <= 1'b1;
    end
  end

  // Normalized operands stay within -510 to 510.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !scale_term || (cell_term_next >= -10'sd510 && cell_term_next <= 10'sd510));
  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !scale_active || (template_term_next >= -10'sd510 && template_term_next <= 10'sd510));

endmodule
