// Trancoso-TMU, one channel of the golden-cell template matcher
module trancoso_tmu (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic [1:0]  s_pix_tuser,

  output logic [39:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  output logic [1:0]  m_pix_tuser,

  output logic [63:0] m_rec_tdata,
  output logic        m_rec_tvalid,

  input  logic [11:0] s_cfg_awaddr,
  input  logic        s_cfg_awvalid,
  output logic        s_cfg_awready,
  input  logic [31:0] s_cfg_wdata,
  input  logic [3:0]  s_cfg_wstrb,
  input  logic        s_cfg_wvalid,
  output logic        s_cfg_wready,
  output logic [1:0]  s_cfg_bresp,
  output logic        s_cfg_bvalid,
  input  logic        s_cfg_bready,
  input  logic [11:0] s_cfg_araddr,
  input  logic        s_cfg_arvalid,
  output logic        s_cfg_arready,
  output logic [31:0] s_cfg_rdata,
  output logic [1:0]  s_cfg_rresp,
  output logic        s_cfg_rvalid,
  input  logic        s_cfg_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout from scan_in to scan_out.
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic bus_rst_n;

  tmu_reset_sync u_reset_sync_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  tmu_reset_sync u_reset_sync_cfg (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(bus_rst_n)
  );

  // Configuration
  logic        cfg_enable;
  logic [5:0]  cfg_width;
  logic [6:0]  cfg_height;
  logic [2:0]  cfg_shift;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_var_seed;
  logic        template_invalidate;

  // Framing
  logic        cb_write_enable;
  logic [1:0]  cb_write_slot;
  logic [8:0]  cb_write_addr;
  logic [31:0] cb_write_data;
  logic        cell_done;
  logic [1:0]  cell_slot;
  logic        cell_set;
  logic [11:0] cell_seq;
  logic        error_valid;
  logic [11:0] error_seq;
  logic        error_early;
  logic        framing_busy;
  logic        proj_set;
  logic [4:0]  proj_x_index;
  logic [5:0]  proj_y_index;
  logic [13:0] proj_x_value;
  logic [12:0] proj_y_value;
  logic [18:0] proj_sum;

  // Phase engine and template projections
  logic [4:0]  tproj_x_index;
  logic [5:0]  tproj_y_index;
  logic [17:0] tproj_x_value;
  logic [16:0] tproj_y_value;
  logic [22:0] tproj_sum;
  logic        phase_valid;
  logic [7:0]  phase_x;
  logic [7:0]  phase_y;

  // Pass controller
  logic        cb_read_enable;
  logic [1:0]  cb_read_slot;
  logic [8:0]  cb_read_addr;
  logic [31:0] cb_read_data;
  logic        mean_read_enable;
  logic [7:0]  mean_even_read_addr;
  logic [7:0]  mean_odd_read_addr;
  logic [31:0] mean_even_int_data;
  logic [15:0] mean_even_frac_data;
  logic [31:0] mean_odd_int_data;
  logic [15:0] mean_odd_frac_data;
  logic        var_read_enable;
  logic [8:0]  var_read_addr;
  logic [31:0] var_read_data;
  logic        mean_even_write_enable;
  logic        mean_odd_write_enable;
  logic [7:0]  mean_write_addr;
  logic [31:0] mean_int_write_data;
  logic [31:0] mean_int_write_mask;
  logic [15:0] mean_frac_write_data;
  logic [15:0] mean_frac_write_mask;
  logic        var_write_enable;
  logic [8:0]  var_write_addr;
  logic [31:0] var_write_data;
  logic [31:0] var_write_mask;
  logic        delta_valid;
  logic [5:0]  delta_row;
  logic [2:0]  delta_word;
  logic [51:0] delta;
  logic        update_done;
  logic        template_valid;
  logic        datapath_busy;
  logic        pixel_valid;
  logic        pixel_first;
  logic        pixel_row_start;
  logic [35:0] pixel_diff;
  logic [3:0]  pixel_flag;
  logic        sums_valid;
  logic [172:0] sums;

  // Score
  logic        score_busy;

  // Bus handshake
  logic        bus_request_toggle;
  logic        bus_request_write;
  logic [9:0]  bus_request_address;
  logic [31:0] bus_request_data;
  logic [3:0]  bus_request_strobe;
  logic        bus_acknowledge_toggle;
  logic        bus_response_error;
  logic [31:0] bus_response_data;

  // Indirect access
  logic        indirect_read;
  logic        indirect_write;
  logic [1:0]  indirect_memory;
  logic [8:0]  indirect_index;
  logic [31:0] indirect_write_data;
  logic [31:0] indirect_write_mask;
  logic        indirect_read_capture;
  logic [31:0] indirect_read_data;

  // Macro pins
  logic [2:0]       cell_buffer_enable;
  logic [2:0]       cell_buffer_write;
  logic [2:0][8:0]  cell_buffer_addr;
  logic [31:0]      cell_buffer_write_data;
  logic [2:0][31:0] cell_buffer_read_data;
  logic        even_int_read_enable;
  logic        even_frac_read_enable;
  logic        odd_int_read_enable;
  logic        odd_frac_read_enable;
  logic [7:0]  even_read_addr;
  logic [7:0]  odd_read_addr;
  logic        variance_read_enable;
  logic [8:0]  variance_read_addr;
  logic        even_int_write_enable;
  logic        even_frac_write_enable;
  logic        odd_int_write_enable;
  logic        odd_frac_write_enable;
  logic [7:0]  bank_write_addr;
  logic [31:0] int_write_data;
  logic [31:0] int_write_mask;
  logic [15:0] frac_write_data;
  logic [15:0] frac_write_mask;
  logic        variance_write_enable;
  logic [8:0]  variance_write_addr;
  logic [31:0] variance_write_data;
  logic [31:0] variance_write_mask;

  // Configuration bus
  tmu_axil_slave u_axil_slave (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(bus_rst_n),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_enable(scan_en),
    .s_cfg_awaddr(s_cfg_awaddr),
    .s_cfg_awvalid(s_cfg_awvalid),
    .s_cfg_awready(s_cfg_awready),
    .s_cfg_wdata(s_cfg_wdata),
    .s_cfg_wstrb(s_cfg_wstrb),
    .s_cfg_wvalid(s_cfg_wvalid),
    .s_cfg_wready(s_cfg_wready),
    .s_cfg_bresp(s_cfg_bresp),
    .s_cfg_bvalid(s_cfg_bvalid),
    .s_cfg_bready(s_cfg_bready),
    .s_cfg_araddr(s_cfg_araddr),
    .s_cfg_arvalid(s_cfg_arvalid),
    .s_cfg_arready(s_cfg_arready),
    .s_cfg_rdata(s_cfg_rdata),
    .s_cfg_rresp(s_cfg_rresp),
    .s_cfg_rvalid(s_cfg_rvalid),
    .s_cfg_rready(s_cfg_rready),
    .bus_request_toggle(bus_request_toggle),
    .bus_request_write(bus_request_write),
    .bus_request_address(bus_request_address),
    .bus_request_data(bus_request_data),
    .bus_request_strobe(bus_request_strobe),
    .bus_acknowledge_toggle(bus_acknowledge_toggle),
    .bus_response_error(bus_response_error),
    .bus_response_data(bus_response_data)
  );

  tmu_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .bus_request_toggle(bus_request_toggle),
    .bus_request_write(bus_request_write),
    .bus_request_address(bus_request_address),
    .bus_request_data(bus_request_data),
    .bus_request_strobe(bus_request_strobe),
    .bus_acknowledge_toggle(bus_acknowledge_toggle),
    .bus_response_error(bus_response_error),
    .bus_response_data(bus_response_data),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_shift(cfg_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_var_seed(cfg_var_seed),
    .template_invalidate(template_invalidate),
    .framing_busy(framing_busy),
    .datapath_busy(datapath_busy),
    .score_busy(score_busy),
    .cell_done(cell_done),
    .error_valid(error_valid),
    .template_valid(template_valid),
    .indirect_read(indirect_read),
    .indirect_read_capture(indirect_read_capture),
    .indirect_write(indirect_write),
    .indirect_memory(indirect_memory),
    .indirect_index(indirect_index),
    .indirect_write_data(indirect_write_data),
    .indirect_write_mask(indirect_write_mask),
    .indirect_read_data(indirect_read_data)
  );

  // Front end
  tmu_framing u_framing (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cfg_enable(cfg_enable),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tuser(s_pix_tuser),
    .cb_write_enable(cb_write_enable),
    .cb_write_slot(cb_write_slot),
    .cb_write_addr(cb_write_addr),
    .cb_write_data(cb_write_data),
    .cell_done(cell_done),
    .cell_slot(cell_slot),
    .cell_set(cell_set),
    .cell_seq(cell_seq),
    .error_valid(error_valid),
    .error_seq(error_seq),
    .error_early(error_early),
    .framing_busy(framing_busy),
    .proj_set(proj_set),
    .proj_x_index(proj_x_index),
    .proj_y_index(proj_y_index),
    .proj_x_value(proj_x_value),
    .proj_y_value(proj_y_value),
    .proj_sum(proj_sum)
  );

  tmu_phase_engine u_phase_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cell_done(cell_done),
    .cell_set(cell_set),
    .proj_set(proj_set),
    .proj_x_index(proj_x_index),
    .proj_y_index(proj_y_index),
    .proj_x_value(proj_x_value),
    .proj_y_value(proj_y_value),
    .proj_sum(proj_sum),
    .tproj_x_index(tproj_x_index),
    .tproj_y_index(tproj_y_index),
    .tproj_x_value(tproj_x_value),
    .tproj_y_value(tproj_y_value),
    .tproj_sum(tproj_sum),
    .phase_valid(phase_valid),
    .phase_x(phase_x),
    .phase_y(phase_y)
  );

  tmu_template_projection u_template_projection (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .delta_valid(delta_valid),
    .delta_row(delta_row),
    .delta_word(delta_word),
    .delta(delta),
    .update_done(update_done),
    .phase_valid(phase_valid),
    .template_invalidate(template_invalidate),
    .tproj_x_index(tproj_x_index),
    .tproj_y_index(tproj_y_index),
    .tproj_x_value(tproj_x_value),
    .tproj_y_value(tproj_y_value),
    .tproj_sum(tproj_sum)
  );

  // Compare and update
  tmu_pass_control u_pass_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_shift(cfg_shift),
    .cfg_threshold(cfg_threshold),
    .cfg_var_seed(cfg_var_seed),
    .template_invalidate(template_invalidate),
    .cell_done(cell_done),
    .cell_slot(cell_slot),
    .cell_seq(cell_seq),
    .phase_valid(phase_valid),
    .phase_x(phase_x),
    .phase_y(phase_y),
    .cb_read_enable(cb_read_enable),
    .cb_read_slot(cb_read_slot),
    .cb_read_addr(cb_read_addr),
    .cb_read_data(cb_read_data),
    .mean_read_enable(mean_read_enable),
    .mean_even_read_addr(mean_even_read_addr),
    .mean_odd_read_addr(mean_odd_read_addr),
    .mean_even_int_data(mean_even_int_data),
    .mean_even_frac_data(mean_even_frac_data),
    .mean_odd_int_data(mean_odd_int_data),
    .mean_odd_frac_data(mean_odd_frac_data),
    .var_read_enable(var_read_enable),
    .var_read_addr(var_read_addr),
    .var_read_data(var_read_data),
    .mean_even_write_enable(mean_even_write_enable),
    .mean_odd_write_enable(mean_odd_write_enable),
    .mean_write_addr(mean_write_addr),
    .mean_int_write_data(mean_int_write_data),
    .mean_int_write_mask(mean_int_write_mask),
    .mean_frac_write_data(mean_frac_write_data),
    .mean_frac_write_mask(mean_frac_write_mask),
    .var_write_enable(var_write_enable),
    .var_write_addr(var_write_addr),
    .var_write_data(var_write_data),
    .var_write_mask(var_write_mask),
    .delta_valid(delta_valid),
    .delta_row(delta_row),
    .delta_word(delta_word),
    .delta(delta),
    .update_done(update_done),
    .template_valid(template_valid),
    .datapath_busy(datapath_busy),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_row_start(pixel_row_start),
    .pixel_diff(pixel_diff),
    .pixel_flag(pixel_flag),
    .sums_valid(sums_valid),
    .sums(sums)
  );

  tmu_score u_score (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .sums_valid(sums_valid),
    .sums(sums),
    .error_valid(error_valid),
    .error_seq(error_seq),
    .error_early(error_early),
    .m_rec_tdata(m_rec_tdata),
    .m_rec_tvalid(m_rec_tvalid),
    .score_busy(score_busy)
  );

  tmu_result_stream u_result_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_first(pixel_first),
    .pixel_row_start(pixel_row_start),
    .pixel_diff(pixel_diff),
    .pixel_flag(pixel_flag),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tuser(m_pix_tuser)
  );

  // Memory joins
  tmu_memory_access u_memory_access (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .cb_write_enable(cb_write_enable),
    .cb_write_slot(cb_write_slot),
    .cb_write_addr(cb_write_addr),
    .cb_write_data(cb_write_data),
    .cb_read_enable(cb_read_enable),
    .cb_read_slot(cb_read_slot),
    .cb_read_addr(cb_read_addr),
    .cb_read_data(cb_read_data),
    .mean_read_enable(mean_read_enable),
    .mean_even_read_addr(mean_even_read_addr),
    .mean_odd_read_addr(mean_odd_read_addr),
    .var_read_enable(var_read_enable),
    .var_read_addr(var_read_addr),
    .mean_even_write_enable(mean_even_write_enable),
    .mean_odd_write_enable(mean_odd_write_enable),
    .mean_write_addr(mean_write_addr),
    .mean_int_write_data(mean_int_write_data),
    .mean_int_write_mask(mean_int_write_mask),
    .mean_frac_write_data(mean_frac_write_data),
    .mean_frac_write_mask(mean_frac_write_mask),
    .var_write_enable(var_write_enable),
    .var_write_addr(var_write_addr),
    .var_write_data(var_write_data),
    .var_write_mask(var_write_mask),
    .indirect_read(indirect_read),
    .indirect_read_capture(indirect_read_capture),
    .indirect_write(indirect_write),
    .indirect_memory(indirect_memory),
    .indirect_index(indirect_index),
    .indirect_write_data(indirect_write_data),
    .indirect_write_mask(indirect_write_mask),
    .indirect_read_data(indirect_read_data),
    .cell_buffer_enable(cell_buffer_enable),
    .cell_buffer_write(cell_buffer_write),
    .cell_buffer_addr(cell_buffer_addr),
    .cell_buffer_write_data(cell_buffer_write_data),
    .cell_buffer_read_data(cell_buffer_read_data),
    .even_int_read_enable(even_int_read_enable),
    .even_frac_read_enable(even_frac_read_enable),
    .odd_int_read_enable(odd_int_read_enable),
    .odd_frac_read_enable(odd_frac_read_enable),
    .even_read_addr(even_read_addr),
    .odd_read_addr(odd_read_addr),
    .variance_read_enable(variance_read_enable),
    .variance_read_addr(variance_read_addr),
    .even_int_write_enable(even_int_write_enable),
    .even_frac_write_enable(even_frac_write_enable),
    .odd_int_write_enable(odd_int_write_enable),
    .odd_frac_write_enable(odd_frac_write_enable),
    .bank_write_addr(bank_write_addr),
    .int_write_data(int_write_data),
    .int_write_mask(int_write_mask),
    .frac_write_data(frac_write_data),
    .frac_write_mask(frac_write_mask),
    .variance_write_enable(variance_write_enable),
    .variance_write_addr(variance_write_addr),
    .variance_write_data(variance_write_data),
    .variance_write_mask(variance_write_mask),
    .mean_even_int_data(mean_even_int_data),
    .mean_even_frac_data(mean_even_frac_data),
    .mean_odd_int_data(mean_odd_int_data),
    .mean_odd_frac_data(mean_odd_frac_data),
    .var_read_data(var_read_data)
  );

  // Template mean, even rows
  tmu_sram_2p_256x32 u_mean_even_int (
    .clk(clk),
    .read_enable(even_int_read_enable),
    .read_addr(even_read_addr),
    .s02_read_data(mean_even_int_data),
    .write_enable(even_int_write_enable),
    .write_addr(bank_write_addr),
    .write_data(int_write_data),
    .write_mask(int_write_mask)
  );

  tmu_sram_2p_256x16 u_mean_even_frac (
    .clk(clk),
    .read_enable(even_frac_read_enable),
    .read_addr(even_read_addr),
    .s02_read_data(mean_even_frac_data),
    .write_enable(even_frac_write_enable),
    .write_addr(bank_write_addr),
    .write_data(frac_write_data),
    .write_mask(frac_write_mask)
  );

  // Template mean, odd rows
  tmu_sram_2p_256x32 u_mean_odd_int (
    .clk(clk),
    .read_enable(odd_int_read_enable),
    .read_addr(odd_read_addr),
    .s02_read_data(mean_odd_int_data),
    .write_enable(odd_int_write_enable),
    .write_addr(bank_write_addr),
    .write_data(int_write_data),
    .write_mask(int_write_mask)
  );

  tmu_sram_2p_256x16 u_mean_odd_frac (
    .clk(clk),
    .read_enable(odd_frac_read_enable),
    .read_addr(odd_read_addr),
    .s02_read_data(mean_odd_frac_data),
    .write_enable(odd_frac_write_enable),
    .write_addr(bank_write_addr),
    .write_data(frac_write_data),
    .write_mask(frac_write_mask)
  );

  // Template variance
  tmu_sram_2p_512x32 u_variance (
    .clk(clk),
    .read_enable(variance_read_enable),
    .read_addr(variance_read_addr),
    .s02_read_data(var_read_data),
    .write_enable(variance_write_enable),
    .write_addr(variance_write_addr),
    .write_data(variance_write_data),
    .write_mask(variance_write_mask)
  );

  // Cell buffer, one slot each
  tmu_sram_1p_512x32 u_cell_buffer_0 (
    .clk(clk),
    .enable(cell_buffer_enable[0]),
    .write(cell_buffer_write[0]),
    .addr(cell_buffer_addr[0]),
    .write_data(cell_buffer_write_data),
    .s02_read_data(cell_buffer_read_data[0])
  );

  tmu_sram_1p_512x32 u_cell_buffer_1 (
    .clk(clk),
    .enable(cell_buffer_enable[1]),
    .write(cell_buffer_write[1]),
    .addr(cell_buffer_addr[1]),
    .write_data(cell_buffer_write_data),
    .s02_read_data(cell_buffer_read_data[1])
  );

  tmu_sram_1p_512x32 u_cell_buffer_2 (
    .clk(clk),
    .enable(cell_buffer_enable[2]),
    .write(cell_buffer_write[2]),
    .addr(cell_buffer_addr[2]),
    .write_data(cell_buffer_write_data),
    .s02_read_data(cell_buffer_read_data[2])
  );

endmodule
