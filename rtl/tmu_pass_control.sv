// The pass controller holds the template state and runs one compare-and-update pass per well-formed
// cell. A cell waits from cell_done for its phase, and from L+112 the pass reads one word a cycle
// from the cell buffer, both mean banks and the variance, with the rows clamped to the template and
// row H-1 served from the edge register once it has been read. The compare lanes turn each beat
// into results and score terms, and the update lanes build the template word that the same reads
// address, which is written 15 cycles after its beat was read. Passes of back-to-back cells overlap
// in the pipeline, so per-pass values are copied stage by stage and the write side keeps its own
// counters.
module tmu_pass_control
  import tmu_pkg::*;
#(
  // sums layout, shared with tmu_score
  localparam int SUMS_BITS = 173
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [5:0] cfg_width,
  input  logic [6:0] cfg_height,
  input  logic [2:0] cfg_shift,
  input  logic [7:0] cfg_threshold,
  input  logic [VAR_BITS-1:0] cfg_var_seed,
  input  logic template_invalidate,

  input  logic cell_done,
  input  logic [1:0] cell_slot,
  input  logic [11:0] cell_seq,

  input  logic phase_valid,
  input  logic [PHASE_BITS-1:0] phase_x,
  input  logic [PHASE_BITS-1:0] phase_y,

  output logic cb_read_enable,
  output logic [1:0] cb_read_slot,
  output logic [8:0] cb_read_addr,
  input  logic [31:0] cb_read_data,

  output logic mean_read_enable,
  output logic [7:0] mean_even_read_addr,
  output logic [7:0] mean_odd_read_addr,
  input  logic [31:0] mean_even_int_data,
  input  logic [15:0] mean_even_frac_data,
  input  logic [31:0] mean_odd_int_data,
  input  logic [15:0] mean_odd_frac_data,
  output logic var_read_enable,
  output logic [8:0] var_read_addr,
  input  logic [31:0] var_read_data,

  output logic mean_even_write_enable,
  output logic mean_odd_write_enable,
  output logic [7:0] mean_write_addr,
  output logic [31:0] mean_int_write_data,
  output logic [31:0] mean_int_write_mask,
  output logic [15:0] mean_frac_write_data,
  output logic [15:0] mean_frac_write_mask,
  output logic var_write_enable,
  output logic [8:0] var_write_addr,
  output logic [31:0] var_write_data,
  output logic [31:0] var_write_mask,

  output logic delta_valid,
  output logic [5:0] delta_row,
  output logic [2:0] delta_word,
  output logic [4*(MEAN_BITS+1)-1:0] delta,
  output logic update_done,

  output logic template_valid,
  output logic datapath_busy,

  output logic pixel_valid,
  output logic pixel_first,
  output logic pixel_row_start,
  output logic [4*DIFF_BITS-1:0] pixel_diff,
  output logic [3:0] pixel_flag,

  output logic sums_valid,
  output logic [SUMS_BITS-1:0] sums
);

  // geometry
  logic [2:0] words_last;
  logic [5:0] rows_last;
  logic signed [7:0] edge_row;

  assign words_last = 3'((cfg_width >> 2) - 6'd1);
  assign rows_last = 6'(cfg_height - 7'd1);
  assign edge_row = $signed({2'b00, rows_last});

  // configuration as held in cycle L
  logic [2:0] shift_held;
  logic [7:0] threshold_held;
  logic [VAR_BITS-1:0] var_seed_held;

  always_ff @(posedge clk) begin
    shift_held <= cfg_shift;
    threshold_held <= cfg_threshold;
    var_seed_held <= cfg_var_seed;
  end

  // template state
  logic after_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid <= 1'b0;
      after_seed <= 1'b0;
    end else if (template_invalidate) begin
      template_valid <= 1'b0;
      after_seed <= 1'b0;
    end else if (cell_done) begin
      template_valid <= 1'b1;
      after_seed <= !template_valid;
    end
  end

  // cell waiting for its phase
  logic pending_valid;
  logic pass_start;
  logic pending_gated_clk;
  logic [1:0] pending_slot;
  logic [11:0] pending_seq;
  logic pending_seed;
  logic pending_unphased;
  logic [2:0] pending_shift;
  logic [7:0] pending_threshold;
  logic [VAR_BITS-1:0] pending_var_seed;

  assign pass_start = phase_valid && pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (cell_done) begin
      pending_valid <= 1'b1;
    end else if (pass_start) begin
      pending_valid <= 1'b0;
    end
  end

  tmu_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cell_done || !rst_n),
    .test_enable(test_enable),
    .gated_clk(pending_gated_clk)
  );

  always_ff @(posedge pending_gated_clk) begin
    pending_slot <= cell_slot;
    pending_seq <= cell_seq;
    pending_seed <= !template_valid;
    pending_unphased <= template_valid && after_seed;
    pending_shift <= template_valid ? shift_held : 3'd0;
    pending_threshold <= threshold_held;
    pending_var_seed <= var_seed_held;
  end

  // pass parameters, held from L+112 until the next pass starts
  logic start_phase_zero;
  logic [PHASE_BITS-1:0] start_phase_x;
  logic [PHASE_BITS-1:0] start_phase_y;
  logic pass_gated_clk;
  logic [11:0] pass_seq;
  logic pass_seed;
  logic pass_unphased;
  logic [PHASE_BITS-1:0] pass_phase_x;
  logic [PHASE_BITS-1:0] pass_phase_y;
  logic [2:0] pass_shift;
  logic [7:0] pass_threshold;
  logic [VAR_BITS-1:0] pass_var_seed;

  assign start_phase_zero = pending_seed || pending_unphased;
  assign start_phase_x = start_phase_zero ? '0 : phase_x;
  assign start_phase_y = start_phase_zero ? '0 : phase_y;

  tmu_clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_start || !rst_n),
    .test_enable(test_enable),
    .gated_clk(pass_gated_clk)
  );

  always_ff @(posedge pass_gated_clk) begin
    pass_seq <= pending_seq;
    pass_seed <= pending_seed;
    pass_unphased <= pending_unphased;
    pass_phase_x <= start_phase_x;
    pass_phase_y <= start_phase_y;
    pass_shift <= pending_shift;
    pass_threshold <= pending_threshold;
    pass_var_seed <= pending_var_seed;
  end

  // phase split: whole part, fraction, nearest pixel
  logic signed [2:0] phase_whole_x;
  logic signed [2:0] phase_round_x;
  logic signed [2:0] phase_round_y;
  logic [3:0] phase_fraction_x;
  logic [3:0] phase_fraction_y;

  assign phase_whole_x = $signed(pass_phase_x[6:4]);
  assign phase_round_x = 3'($signed(pass_phase_x + 8'd8) >>> 4);
  assign phase_round_y = 3'($signed(pass_phase_y + 8'd8) >>> 4);
  assign phase_fraction_x = pass_phase_x[3:0];
  assign phase_fraction_y = pass_phase_y[3:0];

  // read schedule: the counters of the beat being presented
  logic s00_valid;
  logic s00_pass_start;
  logic s00_last;
  logic s00_word_first;
  logic s00_word_last;
  logic [2:0] s00_word;
  logic [5:0] s00_row;
  logic [8:0] s00_beat;
  logic [1:0] s00_slot;
  logic signed [7:0] s00_mean_row;
  logic signed [7:0] s00_variance_row;
  logic s00_mean_read_enable;
  logic [7:0] s00_mean_even_addr;
  logic [7:0] s00_mean_odd_addr;
  logic s00_variance_read_enable;
  logic [8:0] s00_variance_addr;
  logic s00_row0_odd;
  logic s00_row1_odd;
  logic s00_mean_edge_read;
  logic s00_mean_edge_load;
  logic s00_variance_edge_read;
  logic s00_variance_edge_load;

  logic next_valid;
  logic [2:0] next_word;
  logic [5:0] next_row;
  logic [8:0] next_beat;
  logic signed [7:0] next_mean_row;
  logic signed [7:0] next_variance_row;
  logic signed [7:0] next_mean_row_below;
  logic [5:0] row0;
  logic [5:0] row1;
  logic [5:0] variance_row;
  logic [4:0] even_row_pair;
  logic [4:0] odd_row_pair;
  logic signed [PHASE_BITS-1:0] start_rounded_y;

  function automatic logic [5:0] clamp_row(input logic signed [7:0] row,
                                           input logic signed [7:0] last);
    if (row < 0) begin
      return 6'd0;
    end
    if (row > last) begin
      return last[5:0];
    end
    return row[5:0];
  endfunction

  assign start_rounded_y = $signed(start_phase_y + 8'd8);

  always_comb begin
    next_valid = 1'b0;
    next_word = s00_word + 3'd1;
    next_row = s00_row;
    next_beat = s00_beat + 9'd1;
    next_mean_row = s00_mean_row;
    next_variance_row = s00_variance_row;
    if (pass_start) begin
      next_valid = 1'b1;
      next_word = 3'd0;
      next_row = 6'd0;
      next_beat = 9'd0;
      next_mean_row = 8'($signed(start_phase_y) >>> 4);
      next_variance_row = 8'(start_rounded_y >>> 4);
    end else if (s00_valid && !s00_last) begin
      next_valid = 1'b1;
      if (s00_word_last) begin
        next_word = 3'd0;
        next_row = s00_row + 6'd1;
        next_mean_row = s00_mean_row + 8'sd1;
        next_variance_row = s00_variance_row + 8'sd1;
      end
    end
  end

  assign next_mean_row_below = next_mean_row + 8'sd1;
  assign row0 = clamp_row(next_mean_row, edge_row);
  assign row1 = clamp_row(next_mean_row_below, edge_row);
  assign variance_row = clamp_row(next_variance_row, edge_row);
  assign even_row_pair = row0[0] ? row1[5:1] : row0[5:1];
  assign odd_row_pair = row0[0] ? row0[5:1] : row1[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s00_valid <= 1'b0;
      s00_pass_start <= 1'b0;
      s00_last <= 1'b0;
      s00_word_first <= 1'b0;
      s00_word_last <= 1'b0;
      s00_word <= '0;
      s00_row <= '0;
      s00_beat <= '0;
      s00_slot <= '0;
      s00_mean_row <= '0;
      s00_variance_row <= '0;
      s00_mean_read_enable <= 1'b0;
      s00_mean_even_addr <= '0;
      s00_mean_odd_addr <= '0;
      s00_variance_read_enable <= 1'b0;
      s00_variance_addr <= '0;
      s00_row0_odd <= 1'b0;
      s00_row1_odd <= 1'b0;
      s00_mean_edge_read <= 1'b0;
      s00_mean_edge_load <= 1'b0;
      s00_variance_edge_read <= 1'b0;
      s00_variance_edge_load <= 1'b0;
    end else begin
      s00_valid <= next_valid;
      s00_pass_start <= pass_start;
      s00_last <= next_valid && next_word == words_last && next_row == rows_last;
      s00_word_first <= next_word == 3'd0;
      s00_word_last <= next_word == words_last;
      s00_word <= next_word;
      s00_row <= next_row;
      s00_beat <= next_beat;
      s00_slot <= pass_start ? pending_slot : (s00_valid ? s00_slot : 2'd0);
      s00_mean_row <= next_mean_row;
      s00_variance_row <= next_variance_row;
      // Rows that only read row H-1 again take it from the edge register and leave port A idle,
      // which also keeps it off the word that port B may be writing in the same cycle.
      s00_mean_read_enable <= next_valid && next_mean_row < edge_row;
      s00_mean_even_addr <= {even_row_pair, next_word};
      s00_mean_odd_addr <= {odd_row_pair, next_word};
      s00_variance_read_enable <= next_valid && next_variance_row <= edge_row;
      s00_variance_addr <= {variance_row, next_word};
      s00_row0_odd <= row0[0];
      s00_row1_odd <= row1[0];
      s00_mean_edge_read <= next_mean_row >= edge_row;
      s00_mean_edge_load <= next_valid && next_mean_row == edge_row - 8'sd1;
      s00_variance_edge_read <= next_variance_row > edge_row;
      s00_variance_edge_load <= next_valid && next_variance_row == edge_row;
    end
  end

  assign cb_read_enable = s00_valid;
  assign cb_read_slot = s00_slot;
  assign cb_read_addr = s00_beat;
  assign mean_read_enable = s00_mean_read_enable;
  assign mean_even_read_addr = s00_mean_even_addr;
  assign mean_odd_read_addr = s00_mean_odd_addr;
  assign var_read_enable = s00_variance_read_enable;
  assign var_read_addr = s00_variance_addr;

  // beat markers along the path
  logic s01_valid;
  logic s02_valid;
  logic s03_valid;
  logic s04_valid;
  logic s05_valid;
  logic s06_valid;
  logic s07_valid;
  logic s08_valid;
  logic s09_valid;
  logic s10_valid;
  logic s11_valid;
  logic s01_pass_start;
  logic s02_pass_start;
  logic s03_pass_start;
  logic s04_pass_start;
  logic s05_pass_start;
  logic s06_pass_start;
  logic s07_pass_start;
  logic s08_pass_start;
  logic s09_pass_start;
  logic s10_pass_start;
  logic s11_pass_start;
  logic s12_pass_start;
  logic s13_pass_start;
  logic s14_pass_start;
  logic s01_word_first;
  logic s02_word_first;
  logic s03_word_first;
  logic s04_word_first;
  logic s05_word_first;
  logic s06_word_first;
  logic s07_word_first;
  logic s08_word_first;
  logic s09_word_first;
  logic s10_word_first;
  logic s11_word_first;
  logic s01_word_last;
  logic s02_word_last;
  logic s03_word_last;
  logic s04_word_last;
  logic s05_word_last;
  logic s06_word_last;
  logic s07_word_last;
  logic s08_word_last;
  logic s09_word_last;
  logic s10_word_last;
  logic s01_last;
  logic s02_last;
  logic s03_last;
  logic s04_last;
  logic s05_last;
  logic s06_last;
  logic s07_last;
  logic s08_last;
  logic s09_last;
  logic s10_last;
  logic s11_last;
  logic s12_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_valid <= 1'b0;
      s02_valid <= 1'b0;
      s03_valid <= 1'b0;
      s04_valid <= 1'b0;
      s05_valid <= 1'b0;
      s06_valid <= 1'b0;
      s07_valid <= 1'b0;
      s08_valid <= 1'b0;
      s09_valid <= 1'b0;
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s01_pass_start <= 1'b0;
      s02_pass_start <= 1'b0;
      s03_pass_start <= 1'b0;
      s04_pass_start <= 1'b0;
      s05_pass_start <= 1'b0;
      s06_pass_start <= 1'b0;
      s07_pass_start <= 1'b0;
      s08_pass_start <= 1'b0;
      s09_pass_start <= 1'b0;
      s10_pass_start <= 1'b0;
      s11_pass_start <= 1'b0;
      s12_pass_start <= 1'b0;
      s13_pass_start <= 1'b0;
      s14_pass_start <= 1'b0;
      s01_word_first <= 1'b0;
      s02_word_first <= 1'b0;
      s03_word_first <= 1'b0;
      s04_word_first <= 1'b0;
      s05_word_first <= 1'b0;
      s06_word_first <= 1'b0;
      s07_word_first <= 1'b0;
      s08_word_first <= 1'b0;
      s09_word_first <= 1'b0;
      s10_word_first <= 1'b0;
      s11_word_first <= 1'b0;
      s01_word_last <= 1'b0;
      s02_word_last <= 1'b0;
      s03_word_last <= 1'b0;
      s04_word_last <= 1'b0;
      s05_word_last <= 1'b0;
      s06_word_last <= 1'b0;
      s07_word_last <= 1'b0;
      s08_word_last <= 1'b0;
      s09_word_last <= 1'b0;
      s10_word_last <= 1'b0;
      s01_last <= 1'b0;
      s02_last <= 1'b0;
      s03_last <= 1'b0;
      s04_last <= 1'b0;
      s05_last <= 1'b0;
      s06_last <= 1'b0;
      s07_last <= 1'b0;
      s08_last <= 1'b0;
      s09_last <= 1'b0;
      s10_last <= 1'b0;
      s11_last <= 1'b0;
      s12_last <= 1'b0;
    end else begin
      s01_valid <= s00_valid;
      s02_valid <= s01_valid;
      s03_valid <= s02_valid;
      s04_valid <= s03_valid;
      s05_valid <= s04_valid;
      s06_valid <= s05_valid;
      s07_valid <= s06_valid;
      s08_valid <= s07_valid;
      s09_valid <= s08_valid;
      s10_valid <= s09_valid;
      s11_valid <= s10_valid;
      s01_pass_start <= s00_pass_start;
      s02_pass_start <= s01_pass_start;
      s03_pass_start <= s02_pass_start;
      s04_pass_start <= s03_pass_start;
      s05_pass_start <= s04_pass_start;
      s06_pass_start <= s05_pass_start;
      s07_pass_start <= s06_pass_start;
      s08_pass_start <= s07_pass_start;
      s09_pass_start <= s08_pass_start;
      s10_pass_start <= s09_pass_start;
      s11_pass_start <= s10_pass_start;
      s12_pass_start <= s11_pass_start;
      s13_pass_start <= s12_pass_start;
      s14_pass_start <= s13_pass_start;
      s01_word_first <= s00_word_first;
      s02_word_first <= s01_word_first;
      s03_word_first <= s02_word_first;
      s04_word_first <= s03_word_first;
      s05_word_first <= s04_word_first;
      s06_word_first <= s05_word_first;
      s07_word_first <= s06_word_first;
      s08_word_first <= s07_word_first;
      s09_word_first <= s08_word_first;
      s10_word_first <= s09_word_first;
      s11_word_first <= s10_word_first;
      s01_word_last <= s00_word_last;
      s02_word_last <= s01_word_last;
      s03_word_last <= s02_word_last;
      s04_word_last <= s03_word_last;
      s05_word_last <= s04_word_last;
      s06_word_last <= s05_word_last;
      s07_word_last <= s06_word_last;
      s08_word_last <= s07_word_last;
      s09_word_last <= s08_word_last;
      s10_word_last <= s09_word_last;
      s01_last <= s00_valid && s00_last;
      s02_last <= s01_last;
      s03_last <= s02_last;
      s04_last <= s03_last;
      s05_last <= s04_last;
      s06_last <= s05_last;
      s07_last <= s06_last;
      s08_last <= s07_last;
      s09_last <= s08_last;
      s10_last <= s09_last;
      s11_last <= s10_last;
      s12_last <= s11_last;
    end
  end

  // read data steering, two cycles behind the addresses
  logic [2:0] s01_word;
  logic [2:0] s02_word;
  logic s01_row0_odd;
  logic s02_row0_odd;
  logic s01_row1_odd;
  logic s02_row1_odd;
  logic s01_mean_edge_read;
  logic s02_mean_edge_read;
  logic s01_mean_edge_load;
  logic s02_mean_edge_load;
  logic s01_variance_edge_read;
  logic s02_variance_edge_read;
  logic s01_variance_edge_load;
  logic s02_variance_edge_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_word <= '0;
      s02_word <= '0;
      s01_row0_odd <= 1'b0;
      s02_row0_odd <= 1'b0;
      s01_row1_odd <= 1'b0;
      s02_row1_odd <= 1'b0;
      s01_mean_edge_read <= 1'b0;
      s02_mean_edge_read <= 1'b0;
      s01_mean_edge_load <= 1'b0;
      s02_mean_edge_load <= 1'b0;
      s01_variance_edge_read <= 1'b0;
      s02_variance_edge_read <= 1'b0;
      s01_variance_edge_load <= 1'b0;
      s02_variance_edge_load <= 1'b0;
    end else begin
      s01_word <= s00_word;
      s02_word <= s01_word;
      s01_row0_odd <= s00_row0_odd;
      s02_row0_odd <= s01_row0_odd;
      s01_row1_odd <= s00_row1_odd;
      s02_row1_odd <= s01_row1_odd;
      s01_mean_edge_read <= s00_mean_edge_read;
      s02_mean_edge_read <= s01_mean_edge_read;
      s01_mean_edge_load <= s00_mean_edge_load;
      s02_mean_edge_load <= s01_mean_edge_load;
      s01_variance_edge_read <= s00_variance_edge_read;
      s02_variance_edge_read <= s01_variance_edge_read;
      s01_variance_edge_load <= s00_variance_edge_load;
      s02_variance_edge_load <= s01_variance_edge_load;
    end
  end

  // mean words with pixel i in bits 12i+11:12i
  logic [4*MEAN_BITS-1:0] even_mean;
  logic [4*MEAN_BITS-1:0] odd_mean;

  for (genvar i = 0; i < 4; i++) begin : g_mean_pixel
    assign even_mean[MEAN_BITS*i +: MEAN_BITS] = {mean_even_int_data[8*i +: 8],
                                                      mean_even_frac_data[4*i +: 4]};
    assign odd_mean[MEAN_BITS*i +: MEAN_BITS] = {mean_odd_int_data[8*i +: 8],
                                                     mean_odd_frac_data[4*i +: 4]};
  end

  // edge register: row H-1 of mean and variance, one gated word each
  logic [7:0][4*MEAN_BITS-1:0] edge_mean;
  logic [7:0][4*VAR_BITS-1:0] edge_variance;

  for (genvar w = 0; w < 8; w++) begin : g_edge_word
    logic mean_gated_clk;
    logic variance_gated_clk;
    logic [4*MEAN_BITS-1:0] mean_word;
    logic [4*VAR_BITS-1:0] variance_word;

    tmu_clock_gate u_mean_gate (
      .clk(clk),
      .enable((s02_mean_edge_load && s02_word == 3'(w)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(mean_gated_clk)
    );

    tmu_clock_gate u_variance_gate (
      .clk(clk),
      .enable((s02_variance_edge_load && s02_word == 3'(w)) || !rst_n),
      .test_enable(test_enable),
      .gated_clk(variance_gated_clk)
    );

    always_ff @(posedge mean_gated_clk) begin
      mean_word <= odd_mean;
    end

    always_ff @(posedge variance_gated_clk) begin
      variance_word <= var_read_data;
    end

    assign edge_mean[w] = mean_word;
    assign edge_variance[w] = variance_word;
  end

  // bank and edge selection, then the three-word window
  logic [4*MEAN_BITS-1:0] s03_row0_mean;
  logic [4*MEAN_BITS-1:0] s03_row1_mean;
  logic [4*VAR_BITS-1:0] s03_variance;
  logic [4*MEAN_BITS-1:0] s04_row0_mean;
  logic [4*MEAN_BITS-1:0] s04_row1_mean;
  logic [4*VAR_BITS-1:0] s04_variance;
  logic [4*MEAN_BITS-1:0] s05_row0_mean;
  logic [4*MEAN_BITS-1:0] s05_row1_mean;
  logic [4*VAR_BITS-1:0] s05_variance;

  always_ff @(posedge clk) begin
    if (s02_mean_edge_read) begin
      s03_row0_mean <= edge_mean[s02_word];
      s03_row1_mean <= edge_mean[s02_word];
    end else begin
      s03_row0_mean <= s02_row0_odd ? odd_mean : even_mean;
      s03_row1_mean <= s02_row1_odd ? odd_mean : even_mean;
    end
    s03_variance <= s02_variance_edge_read ? edge_variance[s02_word] : var_read_data;
    s04_row0_mean <= s03_row0_mean;
    s04_row1_mean <= s03_row1_mean;
    s04_variance <= s03_variance;
    s05_row0_mean <= s04_row0_mean;
    s05_row1_mean <= s04_row1_mean;
    s05_variance <= s04_variance;
  end

  // words of the updated row, carried to the update lanes
  // The row that the update writes is y0 when the rounded phase equals the whole phase and y1
  // when it is one more, that is when the fraction is 8 or more.
  logic s05_update_row1_gated_clk;
  logic s05_update_row1;
  logic [4*MEAN_BITS-1:0] s06_update_mean;
  logic [4*VAR_BITS-1:0] s06_update_variance;
  logic [4*MEAN_BITS-1:0] s07_update_mean;
  logic [4*VAR_BITS-1:0] s07_update_variance;
  logic [4*MEAN_BITS-1:0] s08_update_mean;
  logic [4*VAR_BITS-1:0] s08_update_variance;
  logic [4*MEAN_BITS-1:0] s09_update_mean;
  logic [4*VAR_BITS-1:0] s09_update_variance;
  logic [4*MEAN_BITS-1:0] s10_update_mean;
  logic [4*VAR_BITS-1:0] s10_update_variance;

  tmu_clock_gate u_update_row_gate (
    .clk(clk),
    .enable(s04_pass_start || !rst_n),
    .test_enable(test_enable),
    .gated_clk(s05_update_row1_gated_clk)
  );

  always_ff @(posedge s05_update_row1_gated_clk) begin
    s05_update_row1 <= pass_phase_y[3];
  end

  always_ff @(posedge clk) begin
    s06_update_mean <= s05_update_row1 ? s05_row1_mean : s05_row0_mean;
    s06_update_variance <= s05_variance;
    s07_update_mean <= s06_update_mean;
    s07_update_variance <= s06_update_variance;
    s08_update_mean <= s07_update_mean;
    s08_update_variance <= s07_update_variance;
    s09_update_mean <= s08_update_mean;
    s09_update_variance <= s08_update_variance;
    s10_update_mean <= s09_update_mean;
    s10_update_variance <= s09_update_variance;
  end

  // cell data, one beat behind the template words
  logic [31:0] s03_cell;
  logic [31:0] s04_cell;
  logic [31:0] s05_cell;
  logic [31:0] s06_cell;
  logic [31:0] s07_cell;
  logic [31:0] s08_cell;
  logic [31:0] s09_cell;
  logic [31:0] s10_cell;
  // pixel 0 of the previous beat lies beyond every lane's reach
  logic [31:8] s11_cell;

  always_ff @(posedge clk) begin
    s03_cell <= cb_read_data;
    s04_cell <= s03_cell;
    s05_cell <= s04_cell;
    s06_cell <= s05_cell;
    s07_cell <= s06_cell;
    s08_cell <= s07_cell;
    s09_cell <= s08_cell;
    s10_cell <= s09_cell;
    s11_cell <= s10_cell[31:8];
  end

  // lanes
  logic [3:0][PIXEL_BITS-1:0] s10_template;
  logic [3:0][2*PIXEL_BITS-1:0] s10_pixel_square;
  logic [3:0][2*PIXEL_BITS-1:0] s10_template_square;
  logic [3:0][2*PIXEL_BITS-1:0] s10_diff_square;
  logic [3:0][MEAN_BITS-1:0] s15_new_mean;
  logic [3:0][VAR_BITS-1:0] s15_new_variance;
  logic [3:0][MEAN_BITS:0] s15_delta;
  logic [3:0] s15_write;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    // window positions i-3 to i+4 around the lane's pixel
    logic [7:0][MEAN_BITS-1:0] row0_window;
    logic [7:0][MEAN_BITS-1:0] row1_window;
    logic [7:0][VAR_BITS-1:0] variance_window;
    logic [7:0][PIXEL_BITS-1:0] cell_window;

    for (genvar l = 0; l < 8; l++) begin : g_window
      localparam int POSITION = i - 3 + l;
      if (POSITION < 0) begin : g_previous
        assign row0_window[l] = s05_row0_mean[MEAN_BITS*(POSITION+4) +: MEAN_BITS];
        assign row1_window[l] = s05_row1_mean[MEAN_BITS*(POSITION+4) +: MEAN_BITS];
        assign variance_window[l] = s05_variance[VAR_BITS*(POSITION+4) +: VAR_BITS];
        assign cell_window[l] = s11_cell[PIXEL_BITS*(POSITION+4) +: PIXEL_BITS];
      end else if (POSITION < 4) begin : g_center
        assign row0_window[l] = s04_row0_mean[MEAN_BITS*POSITION +: MEAN_BITS];
        assign row1_window[l] = s04_row1_mean[MEAN_BITS*POSITION +: MEAN_BITS];
        assign variance_window[l] = s04_variance[VAR_BITS*POSITION +: VAR_BITS];
        assign cell_window[l] = s10_cell[PIXEL_BITS*POSITION +: PIXEL_BITS];
      end else begin : g_next
        assign row0_window[l] = s03_row0_mean[MEAN_BITS*(POSITION-4) +: MEAN_BITS];
        assign row1_window[l] = s03_row1_mean[MEAN_BITS*(POSITION-4) +: MEAN_BITS];
        assign variance_window[l] = s03_variance[VAR_BITS*(POSITION-4) +: VAR_BITS];
        assign cell_window[l] = s09_cell[PIXEL_BITS*(POSITION-4) +: PIXEL_BITS];
      end
    end

    tmu_compare_lane #(
      .LANE(i)
    ) u_compare_lane (
      .clk(clk),
      .test_enable(test_enable),
      .s02_pass_start(s02_pass_start),
      .s04_pass_start(s04_pass_start),
      .s06_pass_start(s06_pass_start),
      .s07_pass_start(s07_pass_start),
      .phase_whole_x(phase_whole_x),
      .phase_round_x(phase_round_x),
      .phase_fraction_x(phase_fraction_x),
      .phase_fraction_y(phase_fraction_y),
      .threshold(pass_threshold),
      .seed(pass_seed),
      .s03_word_first(s03_word_first),
      .s03_word_last(s03_word_last),
      .row0_window(row0_window),
      .row1_window(row1_window),
      .variance_window(variance_window),
      .s08_pixel(s08_cell[8*i +: 8]),
      .s11_diff(pixel_diff[DIFF_BITS*i +: DIFF_BITS]),
      .s11_flag(pixel_flag[i]),
      .s10_template(s10_template[i]),
      .s10_pixel_square(s10_pixel_square[i]),
      .s10_template_square(s10_template_square[i]),
      .s10_diff_square(s10_diff_square[i])
    );

    tmu_update_lane #(
      .LANE(i)
    ) u_update_lane (
      .clk(clk),
      .test_enable(test_enable),
      .s09_pass_start(s09_pass_start),
      .s10_pass_start(s10_pass_start),
      .s13_pass_start(s13_pass_start),
      .phase_round_x(phase_round_x),
      .shift(pass_shift),
      .seed(pass_seed),
      .var_seed(pass_var_seed),
      .s10_word_first(s10_word_first),
      .s10_word_last(s10_word_last),
      .cell_window(cell_window),
      .s10_mean(s10_update_mean[MEAN_BITS*i +: MEAN_BITS]),
      .s10_variance(s10_update_variance[VAR_BITS*i +: VAR_BITS]),
      .s15_new_mean(s15_new_mean[i]),
      .s15_new_variance(s15_new_variance[i]),
      .s15_delta(s15_delta[i]),
      .s15_write(s15_write[i])
    );
  end

  // result beat
  assign pixel_valid = s11_valid;
  assign pixel_first = s11_pass_start;
  assign pixel_row_start = s11_word_first;

  // beat sums over the four lanes
  logic [9:0] s11_pixel_sum;
  logic [9:0] s11_template_sum;
  logic [17:0] s11_pixel_square_sum;
  logic [17:0] s11_template_square_sum;
  logic [17:0] s11_diff_square_sum;

  always_ff @(posedge clk) begin
    s11_pixel_sum <= 10'(s10_cell[7:0]) + 10'(s10_cell[15:8]) + 10'(s10_cell[23:16])
                   + 10'(s10_cell[31:24]);
    s11_template_sum <= 10'(s10_template[0]) + 10'(s10_template[1]) + 10'(s10_template[2])
                      + 10'(s10_template[3]);
    s11_pixel_square_sum <= 18'(s10_pixel_square[0]) + 18'(s10_pixel_square[1])
                          + 18'(s10_pixel_square[2]) + 18'(s10_pixel_square[3]);
    s11_template_square_sum <= 18'(s10_template_square[0]) + 18'(s10_template_square[1])
                             + 18'(s10_template_square[2]) + 18'(s10_template_square[3]);
    s11_diff_square_sum <= 18'(s10_diff_square[0]) + 18'(s10_diff_square[1])
                         + 18'(s10_diff_square[2]) + 18'(s10_diff_square[3]);
  end

  // cell sums
  logic accumulate_gated_clk;
  logic [2:0] s11_flag_count;
  logic [18:0] cell_pixel_sum;
  logic [18:0] cell_template_sum;
  logic [26:0] cell_pixel_square_sum;
  logic [26:0] cell_template_square_sum;
  logic [26:0] cell_diff_square_sum;
  logic [11:0] cell_defect_count;

  assign s11_flag_count = 3'(pixel_flag[0]) + 3'(pixel_flag[1]) + 3'(pixel_flag[2])
                        + 3'(pixel_flag[3]);

  tmu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(s11_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(accumulate_gated_clk)
  );

  always_ff @(posedge accumulate_gated_clk) begin
    if (s11_pass_start) begin
      cell_pixel_sum <= 19'(s11_pixel_sum);
      cell_template_sum <= 19'(s11_template_sum);
      cell_pixel_square_sum <= 27'(s11_pixel_square_sum);
      cell_template_square_sum <= 27'(s11_template_square_sum);
      cell_diff_square_sum <= 27'(s11_diff_square_sum);
      cell_defect_count <= 12'(s11_flag_count);
    end else begin
      cell_pixel_sum <= cell_pixel_sum + 19'(s11_pixel_sum);
      cell_template_sum <= cell_template_sum + 19'(s11_template_sum);
      cell_pixel_square_sum <= cell_pixel_square_sum + 27'(s11_pixel_square_sum);
      cell_template_square_sum <= cell_template_square_sum + 27'(s11_template_square_sum);
      cell_diff_square_sum <= cell_diff_square_sum + 27'(s11_diff_square_sum);
      cell_defect_count <= cell_defect_count + 12'(s11_flag_count);
    end
  end

  // sum of p*b, exact because every p*b is (p*p + b*b - diff*diff) / 2
  logic [26:0] cell_cross_sum;

  assign cell_cross_sum = 27'((28'(cell_pixel_square_sum) + 28'(cell_template_square_sum)
                               - 28'(cell_diff_square_sum)) >> 1);

  // record fields of the pass, kept past the start of the next one
  logic tail_gated_clk;
  logic [PHASE_BITS-1:0] tail_phase_x;
  logic [PHASE_BITS-1:0] tail_phase_y;
  logic [11:0] tail_seq;
  logic tail_seed;
  logic tail_unphased;
  logic [11:0] tail_pixel_count;

  tmu_clock_gate u_tail_gate (
    .clk(clk),
    .enable((s00_valid && s00_last) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(tail_gated_clk)
  );

  always_ff @(posedge tail_gated_clk) begin
    tail_phase_x <= pass_phase_x;
    tail_phase_y <= pass_phase_y;
    tail_seq <= pass_seq;
    tail_seed <= pass_seed;
    tail_unphased <= pass_unphased;
    tail_pixel_count <= {s00_beat + 10'd1, 2'b00};
  end

  // sums for the score, held until the next cell's sums
  logic sums_gated_clk;

  tmu_clock_gate u_sums_gate (
    .clk(clk),
    .enable(s12_last || !rst_n),
    .test_enable(test_enable),
    .gated_clk(sums_gated_clk)
  );

  always_ff @(posedge sums_gated_clk) begin
    sums <= {tail_pixel_count, tail_unphased, tail_seed, tail_seq, tail_phase_y, tail_phase_x,
             cell_defect_count, cell_cross_sum, cell_template_square_sum,
             cell_pixel_square_sum, cell_template_sum, cell_pixel_sum};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= s12_last;
    end
  end

  // write schedule: word w of the row fed by cell row r, 15 cycles after the beat of (r, w)
  logic s15_active;
  logic [5:0] s15_cell_row;
  logic [2:0] s15_word;
  logic signed [7:0] s15_target_row;
  logic s15_mean_even_write_enable;
  logic s15_mean_odd_write_enable;
  logic s15_variance_write_enable;
  logic s15_last_write;
  logic s15_end;
  logic s16_update_done;

  logic write_next_active;
  logic [5:0] write_next_cell_row;
  logic [2:0] write_next_word;
  logic signed [7:0] write_next_target_row;
  logic write_next_in_template;

  assign s15_end = s15_word == words_last && s15_cell_row == rows_last;

  always_comb begin
    write_next_active = 1'b0;
    write_next_cell_row = s15_cell_row;
    write_next_word = s15_word + 3'd1;
    write_next_target_row = s15_target_row;
    if (s14_pass_start) begin
      write_next_active = 1'b1;
      write_next_cell_row = 6'd0;
      write_next_word = 3'd0;
      write_next_target_row = 8'(phase_round_y);
    end else if (s15_active && !s15_end) begin
      write_next_active = 1'b1;
      if (s15_word == words_last) begin
        write_next_word = 3'd0;
        write_next_cell_row = s15_cell_row + 6'd1;
        write_next_target_row = s15_target_row + 8'sd1;
      end
    end
  end

  assign write_next_in_template = write_next_active && write_next_target_row >= 0
                               && write_next_target_row <= edge_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s15_active <= 1'b0;
      s15_cell_row <= '0;
      s15_word <= '0;
      s15_target_row <= '0;
      s15_mean_even_write_enable <= 1'b0;
      s15_mean_odd_write_enable <= 1'b0;
      s15_variance_write_enable <= 1'b0;
      s16_update_done <= 1'b0;
    end else begin
      s15_active <= write_next_active;
      s15_cell_row <= write_next_cell_row;
      s15_word <= write_next_word;
      s15_target_row <= write_next_target_row;
      s15_mean_even_write_enable <= write_next_in_template && !write_next_target_row[0];
      s15_mean_odd_write_enable <= write_next_in_template && write_next_target_row[0];
      s15_variance_write_enable <= write_next_in_template;
      s16_update_done <= s15_variance_write_enable && s15_last_write;
    end
  end

  // The last row written is H-1 for a rounded phase of 0 or more and the one fed by the last cell
  // row otherwise.
  assign s15_last_write = s15_word == words_last
                       && (s15_target_row == edge_row || s15_cell_row == rows_last);

  assign mean_even_write_enable = s15_mean_even_write_enable;
  assign mean_odd_write_enable = s15_mean_odd_write_enable;
  assign mean_write_addr = {s15_target_row[5:1], s15_word};
  assign var_write_enable = s15_variance_write_enable;
  assign var_write_addr = {s15_target_row[5:0], s15_word};

  for (genvar i = 0; i < 4; i++) begin : g_write_pixel
    assign mean_int_write_data[8*i +: 8] = s15_new_mean[i][MEAN_BITS-1:4];
    assign mean_frac_write_data[4*i +: 4] = s15_new_mean[i][3:0];
    assign var_write_data[8*i +: 8] = s15_new_variance[i];
    assign mean_int_write_mask[8*i +: 8] = {8{s15_write[i]}};
    assign mean_frac_write_mask[4*i +: 4] = {4{s15_write[i]}};
    assign var_write_mask[8*i +: 8] = {8{s15_write[i]}};
    assign delta[(MEAN_BITS+1)*i +: MEAN_BITS+1] = s15_delta[i];
  end

  assign delta_valid = s15_variance_write_enable;
  assign delta_row = s15_target_row[5:0];
  assign delta_word = s15_word;
  assign update_done = s16_update_done;

  // busy from cell_done until the last write and the sums are out
  assign datapath_busy = cell_done || pending_valid || s00_valid || s01_valid || s02_valid
                      || s03_valid || s04_valid || s05_valid || s06_valid || s07_valid
                      || s08_valid || s09_valid || s10_valid || s11_valid || s12_last
                      || sums_valid || s15_active || s16_update_done;

  // rules of the specification
  localparam logic signed [PHASE_BITS-1:0] PHASE_LIMIT = PHASE_BITS'(16 * PHASE_RANGE);

  a_phase_in_range: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !phase_valid
      || ($signed(phase_x) >= -PHASE_LIMIT && $signed(phase_x) <= PHASE_LIMIT
          && $signed(phase_y) >= -PHASE_LIMIT && $signed(phase_y) <= PHASE_LIMIT))
    else $error("phase outside the search range");

  a_one_cell_waiting: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !cell_done || !pending_valid)
    else $error("cell_done while the previous cell waits for its phase");

  a_passes_apart: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !(pass_start && s00_valid) || s00_last)
    else $error("pass starts before the previous pass has read its last beat");

  a_writes_apart: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
      !(s14_pass_start && s15_active) || s15_end)
    else $error("write side starts before the previous pass has written");

endmodule
