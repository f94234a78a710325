// Template projections in two copies. The working copy takes every template write as a delta, one
// cycle after it is presented: four columns of the word, and the sum of the four, formed on capture,
// for the row and the total. The committed copy is
// what the phase engine reads. It takes the working copy, including a delta applied in the same cycle,
// when an update is done and the phase of the cell after it has ended.
module tmu_template_projection
  import tmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        delta_valid,
  input  logic [5:0]  delta_row,
  input  logic [2:0]  delta_word,
  input  logic [51:0] delta,
  input  logic        update_done,
  input  logic        phase_valid,
  input  logic        template_invalidate,

  input  logic [4:0]  tproj_x_index,
  input  logic [5:0]  tproj_y_index,
  output logic [17:0] tproj_x_value,
  output logic [16:0] tproj_y_value,
  output logic [22:0] tproj_sum
);

  localparam int DELTA_BITS = 13;
  localparam int COLUMN_BITS = 18;
  localparam int ROW_BITS = 17;
  localparam int SUM_BITS = 23;
  localparam int DELTA_SUM_BITS = 15;

  // Delta capture
  // The old column word and row are read on capture, so the next cycle only adds. Deltas of one row
  // come in consecutive cycles, so the row read takes the value being written when the row repeats.
  // A word never repeats in consecutive cycles.
  logic [LANES-1:0][COLUMN_BITS-1:0] working_x [MAX_WORDS];
  logic [ROW_BITS-1:0]               working_y [MAX_HEIGHT];
  logic [LANES-1:0][COLUMN_BITS-1:0] captured_columns;
  logic [ROW_BITS-1:0]               captured_row_value;
  logic [ROW_BITS-1:0]               row_next;
  logic                            captured;
  logic [5:0]                      captured_row;
  logic [2:0]                      captured_word;
  logic [LANES-1:0][DELTA_BITS-1:0] captured_delta;
  logic signed [DELTA_SUM_BITS-1:0] captured_sum;
  logic signed [DELTA_SUM_BITS-1:0] delta_total;
  logic                            capture_clk;

  always_comb begin
    delta_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      delta_total = delta_total + DELTA_SUM_BITS'($signed(delta[DELTA_BITS*lane +: DELTA_BITS]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= delta_valid && !template_invalidate;
    end
  end

  tmu_clock_gate u_capture_gate (
    .clk(clk),
    .enable(delta_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_row <= '0;
      captured_word <= '0;
      captured_delta <= '0;
      captured_sum <= '0;
      captured_columns <= '0;
      captured_row_value <= '0;
    end else begin
      captured_row <= delta_row;
      captured_word <= delta_word;
      captured_delta <= delta;
      captured_sum <= delta_total;
      captured_columns <= working_x[delta_word];
      if (captured && delta_row == captured_row) begin
        captured_row_value <= row_next;
      end else begin
        captured_row_value <= working_y[delta_row];
      end
    end
  end

  // Commit rule
  // Update j commits once it is done and phases j and j+1 have ended. We count the phases and updates
  // that have ended beyond the last commit, with this cycle's pulses included.
  logic [1:0] phases_pending;
  logic [1:0] updates_pending;
  logic [2:0] phases_now;
  logic [2:0] updates_now;
  logic       commit;

  assign phases_now = 3'(phases_pending) + 3'(phase_valid);
  assign updates_now = 3'(updates_pending) + 3'(update_done);
  assign commit = updates_now != 3'd0 && phases_now >= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phases_pending <= '0;
      updates_pending <= '0;
    end else if (template_invalidate) begin
      phases_pending <= '0;
      updates_pending <= '0;
    end else begin
      phases_pending <= 2'(phases_now - 3'(commit));
      updates_pending <= 2'(updates_now - 3'(commit));
    end
  end

  // Working copy arithmetic
  logic [SUM_BITS-1:0]               working_sum;
  logic [LANES-1:0][COLUMN_BITS-1:0] column_next;
  logic [SUM_BITS-1:0]               sum_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_next[lane] = captured_columns[lane] + COLUMN_BITS'($signed(captured_delta[lane]));
    end
  end

  assign row_next = captured_row_value + ROW_BITS'(captured_sum);
  assign sum_next = working_sum + SUM_BITS'(captured_sum);

  // Invalidation clears both copies: the working copy loads zeros and the committed copy loads them
  // from the same inputs.
  logic [LANES-1:0][COLUMN_BITS-1:0] column_load;
  logic [ROW_BITS-1:0]               row_load;
  logic [SUM_BITS-1:0]               sum_load;

  assign column_load = template_invalidate ? '0 : column_next;
  assign row_load = template_invalidate ? '0 : row_next;
  assign sum_load = template_invalidate ? '0 : sum_next;

  // Committed copy clocks
  // The committed copy loads from the settled working copy one cycle after the commit decision, so a
  // delta landing in the decision cycle is already in the working copy. Update k is then committed
  // from L_k+257 on, and the phase engine first reads the copy at L+3 of cell k+2.
  logic commit_load;
  logic commit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_load <= 1'b0;
    end else begin
      commit_load <= commit && !template_invalidate;
    end
  end

  tmu_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_load || template_invalidate || !rst_n),
    .test_enable(test_enable),
    .gated_clk(commit_clk)
  );

  // Column projections
  logic [LANES-1:0][COLUMN_BITS-1:0] committed_x [MAX_WORDS];

  for (genvar w = 0; w < MAX_WORDS; w++) begin : g_column
    logic                              column_enable;
    logic                              column_clk;
    logic [LANES-1:0][COLUMN_BITS-1:0] working;
    logic [LANES-1:0][COLUMN_BITS-1:0] committed;

    assign column_enable = template_invalidate || (captured && captured_word == 3'(w));

    tmu_clock_gate u_column_gate (
      .clk(clk),
      .enable(column_enable || !rst_n),
      .test_enable(test_enable),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        working <= '0;
      end else begin
        working <= column_load;
      end
    end

    always_ff @(posedge commit_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed <= '0;
      end else begin
        committed <= template_invalidate ? '0 : working;
      end
    end

    assign working_x[w] = working;
    assign committed_x[w] = committed;
  end

  // Row projections
  logic [ROW_BITS-1:0] committed_y [MAX_HEIGHT];

  for (genvar v = 0; v < MAX_HEIGHT; v++) begin : g_row
    logic                row_enable;
    logic                row_clk;
    logic [ROW_BITS-1:0] working;
    logic [ROW_BITS-1:0] committed;

    assign row_enable = template_invalidate || (captured && captured_row == 6'(v));

    tmu_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable || !rst_n),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        working <= '0;
      end else begin
        working <= row_load;
      end
    end

    always_ff @(posedge commit_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed <= '0;
      end else begin
        committed <= template_invalidate ? '0 : working;
      end
    end

    assign working_y[v] = working;
    assign committed_y[v] = committed;
  end

  // Template sum
  logic                sum_enable;
  logic                sum_clk;
  logic [SUM_BITS-1:0] committed_sum;

  assign sum_enable = template_invalidate || captured;

  tmu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable || !rst_n),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_sum <= '0;
    end else begin
      working_sum <= sum_load;
    end
  end

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_sum <= '0;
    end else begin
      committed_sum <= template_invalidate ? '0 : working_sum;
    end
  end

  // Read port of the committed copy
  assign tproj_x_value = committed_x[tproj_x_index[4:2]][tproj_x_index[1:0]];
  assign tproj_y_value = committed_y[tproj_y_index];
  assign tproj_sum = committed_sum;

  // At most one update waits for its commit, and the phases ahead of it fit the counter.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable) updates_now <= 3'd1 && phases_now <= 3'd3);

  // Consecutive writes never go to the same template word.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !(delta_valid && captured && delta_word == captured_word));

  // The schedule keeps every delta apart from an invalidation.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable) !(template_invalidate && (delta_valid || captured)));

endmodule
