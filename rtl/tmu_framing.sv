// Framing checks the pixel stream against the geometry and cuts it into cells. Every accepted beat is
// written to the current cell-buffer slot one cycle later, and its pixels are added into the column and
// row projections of the current set, so a set is complete at the end of cycle L+2. The slot and the set
// move on only when a cell completes, so a malformed or dropped cell is simply overwritten by the next.
module tmu_framing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width,
  input  logic [6:0]  cfg_height,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic [1:0]  s_pix_tuser,

  output logic        cb_write_enable,
  output logic [1:0]  cb_write_slot,
  output logic [8:0]  cb_write_addr,
  output logic [31:0] cb_write_data,

  output logic        cell_done,
  output logic [1:0]  cell_slot,
  output logic        cell_set,
  output logic [11:0] cell_seq,

  output logic        error_valid,
  output logic [11:0] error_seq,
  output logic        error_early,

  output logic        framing_busy,

  input  logic        proj_set,
  input  logic [4:0]  proj_x_index,
  input  logic [5:0]  proj_y_index,
  output logic [13:0] proj_x_value,
  output logic [12:0] proj_y_value,
  output logic [18:0] proj_sum
);

  import tmu_pkg::*;

  localparam int COLUMN_BITS = 14;
  localparam int ROW_BITS = 13;
  localparam int SUM_BITS = 19;
  localparam int BEAT_SUM_BITS = 10;

  // Beat classification
  logic        receiving;
  logic [2:0]  word;
  logic [5:0]  row;
  logic [8:0]  address;
  logic [1:0]  slot;
  logic        set;
  logic [11:0] sequence_number;

  logic [2:0]  last_word;
  logic [5:0]  last_row;
  logic        beat;
  logic        start_beat;
  logic        body_beat;
  logic        row_error;
  logic        early_start;
  logic        last_beat;
  logic        accept;

  assign last_word = 3'(cfg_width[5:2] - 4'd1);
  assign last_row = 6'(cfg_height - 7'd1);

  assign beat = s_pix_tvalid && cfg_enable;
  assign start_beat = beat && s_pix_tuser[0];
  assign body_beat = beat && !s_pix_tuser[0] && receiving;
  assign row_error = body_beat && (s_pix_tuser[1] != (word == 3'd0));
  assign early_start = start_beat && receiving;
  assign last_beat = body_beat && !row_error && (word == last_word) && (row == last_row);
  assign accept = start_beat || (body_beat && !row_error);

  // Cell state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else begin
      receiving <= cfg_enable && (start_beat || (receiving && !row_error && !last_beat));
    end
  end

  // Position of the next beat
  logic accept_clk;

  tmu_clock_gate u_accept_gate (
    .clk(clk),
    .enable(accept || !rst_n),
    .test_enable(test_enable),
    .gated_clk(accept_clk)
  );

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      row <= '0;
      address <= '0;
    end else if (start_beat) begin
      word <= 3'd1;
      row <= '0;
      address <= 9'd1;
    end else begin
      address <= address + 9'd1;
      if (word == last_word) begin
        word <= '0;
        row <= row + 6'd1;
      end else begin
        word <= word + 3'd1;
      end
    end
  end

  // Slot and set
  logic complete_clk;

  tmu_clock_gate u_complete_gate (
    .clk(clk),
    .enable(last_beat || !rst_n),
    .test_enable(test_enable),
    .gated_clk(complete_clk)
  );

  always_ff @(posedge complete_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      set <= 1'b0;
    end else begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
      set <= !set;
    end
  end

  // Cell end pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_done <= 1'b0;
      error_valid <= 1'b0;
      error_early <= 1'b0;
    end else begin
      cell_done <= last_beat;
      error_valid <= early_start || row_error;
      error_early <= early_start;
    end
  end

  // The slot and set have already moved on during cell_done, so we report the previous ones.
  assign cell_slot = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  assign cell_set = !set;

  // Sequence number
  // The counter steps at the end of each pulse, so during the pulse it still holds the number of the
  // cell that ended. Two cells can end in consecutive cycles (early start, then a row error).
  logic sequence_clk;

  tmu_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(cell_done || error_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 12'd1;
    end
  end

  assign cell_seq = sequence_number;
  assign error_seq = sequence_number;

  // Accepted beat
  // The column word is read in the beat's own cycle, by the expected position. A word recurs at most
  // every fourth beat, so the read never misses a pending write, and a start beat does not use it.
  logic [LANES-1:0][COLUMN_BITS-1:0] column_word [2][MAX_WORDS];
  logic        a_valid;
  logic [31:0] a_data;
  logic [2:0]  a_word;
  logic [5:0]  a_row;
  logic [8:0]  a_address;
  logic [1:0]  a_slot;
  logic        a_set;
  logic [LANES-1:0][COLUMN_BITS-1:0] a_columns;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= '0;
      a_word <= '0;
      a_row <= '0;
      a_address <= '0;
      a_slot <= '0;
      a_set <= 1'b0;
      a_columns <= '0;
    end else begin
      a_data <= s_pix_tdata;
      a_word <= start_beat ? '0 : word;
      a_row <= start_beat ? '0 : row;
      a_address <= start_beat ? '0 : address;
      a_slot <= slot;
      a_set <= set;
      a_columns <= column_word[set][word];
    end
  end

  assign cb_write_enable = a_valid;
  assign cb_write_slot = a_slot;
  assign cb_write_addr = a_address;
  assign cb_write_data = a_data;

  // Column projections
  logic [LANES-1:0][COLUMN_BITS-1:0] column_next;
  logic [BEAT_SUM_BITS-1:0]          beat_sum;

  always_comb begin
    beat_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (a_row == 6'd0) begin
        column_next[lane] = COLUMN_BITS'(a_data[PIXEL_BITS*lane +: PIXEL_BITS]);
      end else begin
        column_next[lane] = a_columns[lane] + COLUMN_BITS'(a_data[PIXEL_BITS*lane +: PIXEL_BITS]);
      end
      beat_sum = beat_sum + BEAT_SUM_BITS'(a_data[PIXEL_BITS*lane +: PIXEL_BITS]);
    end
  end

  // Beat sum stage
  logic                     b_valid;
  logic [BEAT_SUM_BITS-1:0] b_sum;
  logic [5:0]               b_row;
  logic                     b_set;
  logic                     b_row_start;
  logic                     b_first_beat;
  logic                     sum_stage_clk;

  tmu_clock_gate u_sum_stage_gate (
    .clk(clk),
    .enable(a_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(sum_stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge sum_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_sum <= '0;
      b_row <= '0;
      b_set <= 1'b0;
      b_row_start <= 1'b0;
      b_first_beat <= 1'b0;
    end else begin
      b_sum <= beat_sum;
      b_row <= a_row;
      b_set <= a_set;
      b_row_start <= (a_word == 3'd0);
      b_first_beat <= (a_address == 9'd0);
    end
  end

  // Row and cell sums
  logic [ROW_BITS-1:0] row_accumulator;
  logic [ROW_BITS-1:0] row_total;
  logic [ROW_BITS-1:0] row_projection [2][MAX_HEIGHT];
  logic [SUM_BITS-1:0] cell_sum [2];
  logic [SUM_BITS-1:0] sum_total;
  logic                row_clk;

  assign row_total = (b_row_start ? '0 : row_accumulator) + ROW_BITS'(b_sum);
  assign sum_total = (b_first_beat ? '0 : cell_sum[b_set]) + SUM_BITS'(b_sum);

  tmu_clock_gate u_row_gate (
    .clk(clk),
    .enable(b_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_accumulator <= '0;
    end else begin
      row_accumulator <= row_total;
    end
  end

  // Projection set storage
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic sum_clk;
    logic [SUM_BITS-1:0] sum_value;

    tmu_clock_gate u_sum_gate (
      .clk(clk),
      .enable((b_valid && b_set == 1'(s)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_value <= '0;
      end else begin
        sum_value <= sum_total;
      end
    end

    assign cell_sum[s] = sum_value;

    for (genvar w = 0; w < MAX_WORDS; w++) begin : g_column
      logic column_clk;
      logic [LANES-1:0][COLUMN_BITS-1:0] columns;

      tmu_clock_gate u_column_gate (
        .clk(clk),
        .enable((a_valid && a_set == 1'(s) && a_word == 3'(w)) || !rst_n),
        .test_enable(test_enable),
        .gated_clk(column_clk)
      );

      always_ff @(posedge column_clk or negedge rst_n) begin
        if (!rst_n) begin
          columns <= '0;
        end else begin
          columns <= column_next;
        end
      end

      assign column_word[s][w] = columns;
    end

    for (genvar y = 0; y < MAX_HEIGHT; y++) begin : g_row
      logic projection_clk;
      logic [ROW_BITS-1:0] projection;

      tmu_clock_gate u_projection_gate (
        .clk(clk),
        .enable((b_valid && b_set == 1'(s) && b_row == 6'(y)) || !rst_n),
        .test_enable(test_enable),
        .gated_clk(projection_clk)
      );

      always_ff @(posedge projection_clk or negedge rst_n) begin
        if (!rst_n) begin
          projection <= '0;
        end else begin
          projection <= row_total;
        end
      end

      assign row_projection[s][y] = projection;
    end
  end

  // Read port for the phase engine
  assign proj_x_value = column_word[proj_set][proj_x_index[4:2]][proj_x_index[1:0]];
  assign proj_y_value = row_projection[proj_set][proj_y_index];
  assign proj_sum = cell_sum[proj_set];

  assign framing_busy = receiving || a_valid || b_valid || cell_done || error_valid;

  // One beat ends at most one cell.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable) !(cell_done && error_valid));

  // A cell only arrives under a legal geometry.
  assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !receiving || (cfg_width[1:0] == 2'd0 && cfg_width >= 6'd16 && cfg_width <= 6'd32
                   && cfg_height[1:0] == 2'd0 && cfg_height >= 7'd32 && cfg_height <= 7'd64));

endmodule
