// The score unit turns a cell's sums into its normalized cross-correlation and sends the records.
// The score is computed serially in 76 cycles from sums_valid: the three moments by Horner sums
// over the multiplier bits, both integer square roots digit by digit, their product, and a
// restoring division for the 16 quotient bits after an overflow check. The record of a well-formed
// cell leaves in cycle L+N+224, and error records from a queue of four fill the other cycles.
module tmu_score
  import tmu_pkg::*;
#(
  // sums layout, shared with tmu_pass_control
  localparam int SUMS_BITS = 173
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic sums_valid,
  input  logic [SUMS_BITS-1:0] sums,

  input  logic error_valid,
  input  logic [11:0] error_seq,
  input  logic error_early,

  output logic [63:0] m_rec_tdata,
  output logic m_rec_tvalid,
  output logic score_busy
);

  // sums_valid comes in cycle L+N+124, and the record register loads in L+N+223
  localparam int SUMS_LATENCY = COMPARE_START + 12;
  localparam logic [6:0] RECORD_WAIT = 7'(RECORD_LATENCY - SUMS_LATENCY - 2);

  // sums fields, held by the pass controller until the next sums_valid
  logic [18:0] pixel_sum;
  logic [18:0] template_sum;
  logic [26:0] pixel_square_sum;
  logic [26:0] template_square_sum;
  logic [26:0] cross_sum;
  logic [11:0] defect_count;
  logic [PHASE_BITS-1:0] phase_x;
  logic [PHASE_BITS-1:0] phase_y;
  logic [11:0] sequence_number;
  logic seed;
  logic unphased;
  logic [11:0] pixel_count;

  assign {pixel_count, unphased, seed, sequence_number, phase_y, phase_x, defect_count, cross_sum,
          template_square_sum, pixel_square_sum, template_sum, pixel_sum} = sums;

  // accumulators: num (then the dividend and remainder), va (then d), vb
  logic signed [39:0] accumulator_num;
  logic signed [39:0] accumulator_a;
  logic signed [39:0] accumulator_b;

  // sequence of the computation, one flag per phase
  logic phase_moments;
  logic phase_roots;
  logic phase_product;
  logic phase_offset;
  logic phase_bias;
  logic phase_check;
  logic phase_divide;
  logic phase_finish;
  logic score_running;
  logic [4:0] step;
  logic [4:0] next_step;
  logic step_done;

  assign step_done = step == 5'd0;
  assign score_running = phase_moments || phase_roots || phase_product || phase_offset
                      || phase_bias || phase_check || phase_divide || phase_finish;

  always_comb begin
    next_step = step - 5'd1;
    if (sums_valid) begin
      next_step = 5'd18;
    end else if ((phase_moments || phase_roots) && step_done) begin
      next_step = 5'd17;
    end else if (phase_bias) begin
      next_step = 5'd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_moments <= 1'b0;
      phase_roots <= 1'b0;
      phase_product <= 1'b0;
      phase_offset <= 1'b0;
      phase_bias <= 1'b0;
      phase_check <= 1'b0;
      phase_divide <= 1'b0;
      phase_finish <= 1'b0;
      step <= '0;
    end else begin
      phase_moments <= sums_valid || (phase_moments && !step_done);
      phase_roots <= (phase_moments && step_done) || (phase_roots && !step_done);
      phase_product <= (phase_roots && step_done) || (phase_product && !step_done);
      phase_offset <= phase_product && step_done;
      phase_bias <= phase_offset;
      phase_check <= phase_bias;
      phase_divide <= phase_check || (phase_divide && !step_done);
      phase_finish <= phase_divide && step_done;
      step <= next_step;
    end
  end

  // multiplier bits for the next step, most significant first
  logic [18:0] pixel_count_wide;
  logic count_bit;
  logic pixel_bit;
  logic template_bit;
  logic dividend_bit;

  assign pixel_count_wide = {7'd0, pixel_count};

  always_ff @(posedge clk) begin
    count_bit <= pixel_count_wide[next_step];
    pixel_bit <= pixel_sum[next_step];
    template_bit <= template_sum[next_step];
    dividend_bit <= accumulator_a[{1'b0, next_step}];
  end

  logic [17:0] root_a;
  logic [17:0] root_b;
  logic [19:0] remainder_a;
  logic [19:0] remainder_b;
  logic offset_negative;
  logic quotient_overflow;
  logic distance_zero;

  // one shared adder for num, the offsets and the division
  // The division takes floor(((num + d)*2^16 + d) / 2d), which is the score plus 32768, so a
  // negative num + d clamps low and a quotient of 2^16 or more clamps high. The dividend's upper
  // part is num + d + (d >> 16), checked against 2d first, and its low 16 bits are those of d.
  logic signed [39:0] num_base;
  logic signed [39:0] num_plus;
  logic signed [39:0] num_minus;
  logic signed [39:0] num_sum;

  always_comb begin
    num_base = accumulator_num;
    num_plus = '0;
    num_minus = '0;
    if (phase_moments) begin
      num_base = accumulator_num <<< 1;
      num_plus = count_bit ? $signed(40'(cross_sum)) : '0;
      num_minus = pixel_bit ? $signed(40'(template_sum)) : '0;
    end
    if (phase_offset) begin
      num_plus = accumulator_a;
    end
    if (phase_bias) begin
      num_plus = accumulator_a >>> 16;
    end
    if (phase_divide) begin
      num_base = {accumulator_num[38:0], dividend_bit};
    end
    if (phase_check || phase_divide) begin
      num_minus = accumulator_a <<< 1;
    end
  end

  assign num_sum = num_base + num_plus - num_minus;

  // va, vb and the product of the roots
  logic signed [39:0] a_plus;
  logic signed [39:0] a_minus;
  logic signed [39:0] a_sum;
  logic signed [39:0] b_sum;

  always_comb begin
    a_plus = '0;
    a_minus = '0;
    if (phase_moments) begin
      a_plus = count_bit ? $signed(40'(pixel_square_sum)) : '0;
      a_minus = pixel_bit ? $signed(40'(pixel_sum)) : '0;
    end else if (root_b[17]) begin
      a_plus = $signed(40'(root_a));
    end
  end

  assign a_sum = (accumulator_a <<< 1) + a_plus - a_minus;
  assign b_sum = (accumulator_b <<< 1)
               + (count_bit ? $signed(40'(template_square_sum)) : '0)
               - (template_bit ? $signed(40'(template_sum)) : '0);

  // root digits
  logic [21:0] shifted_a;
  logic [21:0] shifted_b;
  logic [21:0] trial_a;
  logic [21:0] trial_b;
  logic fits_a;
  logic fits_b;

  assign shifted_a = {remainder_a, accumulator_a[35:34]};
  assign shifted_b = {remainder_b, accumulator_b[35:34]};
  assign trial_a = {2'b00, root_a, 2'b01};
  assign trial_b = {2'b00, root_b, 2'b01};
  assign fits_a = shifted_a >= trial_a;
  assign fits_b = shifted_b >= trial_b;

  logic compute_gated_clk;

  tmu_clock_gate u_compute_gate (
    .clk(clk),
    .enable(sums_valid || score_running || !rst_n),
    .test_enable(test_enable),
    .gated_clk(compute_gated_clk)
  );

  always_ff @(posedge compute_gated_clk) begin
    if (sums_valid) begin
      accumulator_num <= '0;
      accumulator_a <= '0;
      accumulator_b <= '0;
      root_a <= '0;
      root_b <= '0;
      remainder_a <= '0;
      remainder_b <= '0;
    end
    if (phase_moments) begin
      accumulator_num <= num_sum;
      accumulator_a <= a_sum;
      accumulator_b <= b_sum;
    end
    if (phase_roots) begin
      remainder_a <= 20'(fits_a ? shifted_a - trial_a : shifted_a);
      remainder_b <= 20'(fits_b ? shifted_b - trial_b : shifted_b);
      root_a <= {root_a[16:0], fits_a};
      root_b <= {root_b[16:0], fits_b};
      accumulator_a <= step_done ? '0 : accumulator_a <<< 2;
      accumulator_b <= accumulator_b <<< 2;
    end
    if (phase_product) begin
      accumulator_a <= a_sum;
      root_b <= root_b << 1;
    end
    if (phase_offset) begin
      accumulator_num <= num_sum;
      distance_zero <= accumulator_a == '0;
    end
    if (phase_bias) begin
      accumulator_num <= num_sum;
      offset_negative <= accumulator_num[39];
    end
    if (phase_check) begin
      quotient_overflow <= !num_sum[39];
    end
    if (phase_divide) begin
      accumulator_num <= num_sum[39] ? num_base : num_sum;
      root_a <= {root_a[16:0], !num_sum[39]};
    end
  end

  // score in Q1.15
  logic score_gated_clk;
  logic [15:0] score;

  tmu_clock_gate u_score_gate (
    .clk(clk),
    .enable(phase_finish || !rst_n),
    .test_enable(test_enable),
    .gated_clk(score_gated_clk)
  );

  always_ff @(posedge score_gated_clk) begin
    if (seed || distance_zero) begin
      score <= '0;
    end else if (offset_negative) begin
      score <= 16'h8000;
    end else if (quotient_overflow) begin
      score <= 16'h7fff;
    end else begin
      score <= {!root_a[15], root_a[14:0]};
    end
  end

  // record timing
  logic record_pending;
  logic [6:0] record_timer;
  logic record_due;

  assign record_due = record_pending && record_timer == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_timer <= '0;
    end else begin
      record_timer <= sums_valid ? RECORD_WAIT : record_timer - 7'd1;
      if (sums_valid) begin
        record_pending <= 1'b1;
      end else if (record_due) begin
        record_pending <= 1'b0;
      end
    end
  end

  // error queue
  logic [3:0][12:0] queue_entry;
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic send_queued;
  logic send_direct;
  logic queue_push;

  assign send_queued = !record_due && queue_count != 3'd0;
  assign send_direct = !record_due && queue_count == 3'd0 && error_valid;
  assign queue_push = error_valid && !send_direct;

  for (genvar e = 0; e < 4; e++) begin : g_queue_entry
    logic entry_gated_clk;
    logic [12:0] entry;

    tmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((queue_push && queue_tail == 2'(e)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry <= {error_early, error_seq};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(send_queued);
      queue_head <= queue_head + 2'(send_queued);
      queue_tail <= queue_tail + 2'(queue_push);
    end
  end

  // record register
  logic [12:0] error_entry;

  assign error_entry = send_queued ? queue_entry[queue_head] : {error_early, error_seq};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_rec_tvalid <= 1'b0;
      m_rec_tdata <= '0;
    end else if (record_due) begin
      m_rec_tvalid <= 1'b1;
      m_rec_tdata <= {4'd0, unphased, seed, 2'b00, sequence_number, defect_count, score, phase_y,
                      phase_x};
    end else if (send_queued || send_direct) begin
      m_rec_tvalid <= 1'b1;
      m_rec_tdata <= {6'd0, error_entry[12], 1'b1, error_entry[11:0], 44'd0};
    end else begin
      m_rec_tvalid <= 1'b0;
      m_rec_tdata <= '0;
    end
  end

  assign score_busy = sums_valid || score_running || record_pending || queue_count != 3'd0
                   || error_valid || m_rec_tvalid;

  // rules of the specification
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !queue_push || queue_count != 3'd4 || send_queued)
    else $error("error-record queue overflow");

  a_one_score_at_a_time: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !sums_valid || (!score_running && !record_pending))
    else $error("cell sums arrive while the previous score is running");

  a_score_before_record: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !record_due || !score_running)
    else $error("record due before its score is ready");

  a_variance_range: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !(phase_moments && step_done)
      || (a_sum[39:36] == 4'd0 && b_sum[39:36] == 4'd0))
    else $error("variance sum outside 0 to 2^36");

endmodule
