// Four-state reset check of the trancoso_tmu netlist
`timescale 1ns/1ps

module xstate_tb;

  localparam real PERIOD = 8.333;
  localparam real DRIVE = PERIOD / 10.0;

  // shortest rst_n assertion allowed, 8 clk cycles (4 cfg_clk cycles)
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int REPORT_LIMIT = 20;

  // 16 x 32 cells, three back to back: a seed, an unphased cell and a phased one
  localparam int CELL_WIDTH = 16;
  localparam int CELL_HEIGHT = 32;
  localparam int CELL_BEATS = CELL_WIDTH * CELL_HEIGHT / 4;
  localparam int CELL_COUNT = 3;
  localparam int RECORD_DELAY = CELL_BEATS + 224;

  // Clocks and ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  logic [31:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic [1:0]  s_pix_tuser = '0;

  wire  [39:0] m_pix_tdata;
  wire         m_pix_tvalid;
  wire  [1:0]  m_pix_tuser;
  wire  [63:0] m_rec_tdata;
  wire         m_rec_tvalid;

  logic [11:0] s_cfg_awaddr = '0;
  logic        s_cfg_awvalid = 1'b0;
  wire         s_cfg_awready;
  logic [31:0] s_cfg_wdata = '0;
  logic [3:0]  s_cfg_wstrb = '0;
  logic        s_cfg_wvalid = 1'b0;
  wire         s_cfg_wready;
  wire  [1:0]  s_cfg_bresp;
  wire         s_cfg_bvalid;
  logic        s_cfg_bready = 1'b1;
  logic [11:0] s_cfg_araddr = '0;
  logic        s_cfg_arvalid = 1'b0;
  wire         s_cfg_arready;
  wire  [31:0] s_cfg_rdata;
  wire  [1:0]  s_cfg_rresp;
  wire         s_cfg_rvalid;
  logic        s_cfg_rready = 1'b1;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  trancoso_tmu dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tuser(s_pix_tuser),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tuser(m_pix_tuser),
    .m_rec_tdata(m_rec_tdata),
    .m_rec_tvalid(m_rec_tvalid),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cfg_clk is clk divided by 2 and rises with every even clk edge, in the same time step
  int clock_edge = 0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clock_edge++;
      clk = 1'b1;
      cfg_clk = (clock_edge % 2) == 0;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // Checks
  int result_beats = 0;
  int records = 0;
  int failures = 0;
  int other_failures = 0;
  int unknown_samples = 0;
  int checked_edges = 0;
  int unknown_edges = 0;
  int data_unknown_edges = 0;
  bit checking = 1'b0;
  bit edge_failed;

  function automatic void fail(string message);
    failures++;
    other_failures++;
    if (other_failures <= REPORT_LIMIT)
      $display("XSTATE FAIL edge %0d, %0.3f ns: %s", clock_edge, $realtime, message);
  endfunction

  // Each unknown signal is reported at its first edge and counted after that. Before the reset the
  // unknown bits are only counted.
  string unknown_names[$];
  int unknown_counts[$];
  int unknown_first[$];
  bit counting_start = 1'b0;
  int start_unknown = 0;

  function automatic void check_known(string name, logic value);
    int found;
    if (value !== 1'bx && value !== 1'bz) return;
    if (counting_start) begin
      start_unknown++;
      return;
    end
    edge_failed = 1'b1;
    failures++;
    unknown_samples++;
    found = -1;
    foreach (unknown_names[i])
      if (unknown_names[i] == name) found = i;
    if (found < 0) begin
      unknown_names.push_back(name);
      unknown_counts.push_back(1);
      unknown_first.push_back(clock_edge);
      $display("XSTATE FAIL edge %0d, %0.3f ns: %s is %b", clock_edge, $realtime, name, value);
    end else begin
      unknown_counts[found]++;
    end
  endfunction

  // The kit's SRAM models skip an access whose enable is unknown instead of spoiling the word, so
  // their enables are checked here. The include is written from the netlist and defines
  // MACRO_COUNT, MACRO_PIN_COUNT and check_macro_pins.
  `include "macro_pins.svh"

  function automatic void check_controls();
    check_known("m_pix_tvalid", m_pix_tvalid);
    check_known("m_rec_tvalid", m_rec_tvalid);
    check_known("s_cfg_awready", s_cfg_awready);
    check_known("s_cfg_wready", s_cfg_wready);
    check_known("s_cfg_bvalid", s_cfg_bvalid);
    check_known("s_cfg_bresp[0]", s_cfg_bresp[0]);
    check_known("s_cfg_bresp[1]", s_cfg_bresp[1]);
    check_known("s_cfg_arready", s_cfg_arready);
    check_known("s_cfg_rvalid", s_cfg_rvalid);
    check_known("s_cfg_rresp[0]", s_cfg_rresp[0]);
    check_known("s_cfg_rresp[1]", s_cfg_rresp[1]);
  endfunction

  // Data outputs are not control outputs, so an unknown bit there is only counted
  function automatic bit data_known();
    for (int i = 0; i < 40; i++)
      if (m_pix_tdata[i] === 1'bx || m_pix_tdata[i] === 1'bz) return 1'b0;
    for (int i = 0; i < 64; i++)
      if (m_rec_tdata[i] === 1'bx || m_rec_tdata[i] === 1'bz) return 1'b0;
    for (int i = 0; i < 32; i++)
      if (s_cfg_rdata[i] === 1'bx || s_cfg_rdata[i] === 1'bz) return 1'b0;
    for (int i = 0; i < 2; i++)
      if (m_pix_tuser[i] === 1'bx || m_pix_tuser[i] === 1'bz) return 1'b0;
    return 1'b1;
  endfunction

  // Every flop has a Q delay in this simulation, so at a clk edge the outputs still hold the values
  // of the cycle that the edge ends.
  always @(posedge clk) begin
    if (checking) begin
      edge_failed = 1'b0;
      check_controls();
      check_macro_pins();
      checked_edges++;
      if (edge_failed) unknown_edges++;
      if (!data_known()) data_unknown_edges++;
      if (m_pix_tvalid === 1'b1) result_beats++;
      if (m_rec_tvalid === 1'b1) records++;
    end
  end

  // AXI4-Lite master, driving a tenth of a clk period after a cfg_clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    #(DRIVE);
    s_cfg_awaddr = address;
    s_cfg_wdata = data;
    s_cfg_wstrb = 4'hf;
    s_cfg_awvalid = 1'b1;
    s_cfg_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!(s_cfg_awready === 1'b1 && s_cfg_wready === 1'b1) && cycles < HANDSHAKE_LIMIT);
    #(DRIVE);
    s_cfg_awvalid = 1'b0;
    s_cfg_wvalid = 1'b0;
    if (cycles >= HANDSHAKE_LIMIT) begin
      fail($sformatf("write of %03h not accepted within %0d cfg_clk cycles", address, HANDSHAKE_LIMIT));
      return;
    end
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_cfg_bvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT)
      fail($sformatf("no response to the write of %03h", address));
    else if (s_cfg_bresp !== 2'b00)
      fail($sformatf("write of %03h answered with %b, expected OKAY", address, s_cfg_bresp));
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int cycles;
    @(posedge cfg_clk);
    #(DRIVE);
    s_cfg_araddr = address;
    s_cfg_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_cfg_arready !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    #(DRIVE);
    s_cfg_arvalid = 1'b0;
    if (cycles >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of %03h not accepted within %0d cfg_clk cycles", address, HANDSHAKE_LIMIT));
      return;
    end
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_cfg_rvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT);
    if (cycles >= HANDSHAKE_LIMIT)
      fail($sformatf("no response to the read of %03h", address));
    else if (s_cfg_rresp !== 2'b00 || s_cfg_rdata !== expected)
      fail($sformatf("read of %03h gave %b %08h, expected OKAY %08h", address, s_cfg_rresp, s_cfg_rdata, expected));
  endtask

  // Pixel cells
  int seed = 1;

  task automatic send_cells();
    @(posedge clk);
    for (int cell_index = 0; cell_index < CELL_COUNT; cell_index++) begin
      for (int beat = 0; beat < CELL_BEATS; beat++) begin
        #(DRIVE);
        s_pix_tvalid = 1'b1;
        s_pix_tdata = $urandom(seed);
        s_pix_tuser[0] = beat == 0;
        s_pix_tuser[1] = beat % (CELL_WIDTH / 4) == 0;
        @(posedge clk);
      end
    end
    #(DRIVE);
    s_pix_tvalid = 1'b0;
    s_pix_tdata = '0;
    s_pix_tuser = '0;
  endtask

  // Sequence
  initial begin
    $display("XSTATE netlist four-state run, %0d SRAM instances", MACRO_COUNT);
    $display("XSTATE control outputs: m_pix_tvalid m_rec_tvalid s_cfg_awready s_cfg_wready s_cfg_bvalid s_cfg_bresp[1:0] s_cfg_arready s_cfg_rvalid s_cfg_rresp[1:0]");
    $display("XSTATE SRAM pins: MEN, WEN and REN of every port, %0d pins", MACRO_PIN_COUNT);
    if (MACRO_COUNT == 0)
      fail("the netlist has no SRAM instance, so the macro list was not read");

    // Both resets go low just after time 0 and stay low for the minimum length, in function. Every
    // flop starts unknown, so before the reset the outputs must show it, or the run proves nothing.
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    #(DRIVE / 2.0);
    counting_start = 1'b1;
    check_controls();
    counting_start = 1'b0;
    if (start_unknown == 0)
      fail("no control output is unknown before the reset, so the flops did not start unknown");
    $display("XSTATE before the reset %0d of 11 control output bits are unknown", start_unknown);
    #(DRIVE / 2.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait (clock_edge == RESET_CYCLES);
    #(DRIVE);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("XSTATE resets released after edge %0d, checks start at edge %0d", clock_edge, clock_edge + 1);

    // The minimum assertion already covers both synchronizers and the synchronous clear of the
    // request half, so no settling time is allowed after the release.
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // register access and a small run of cells
    axi_read(12'h03c, 32'h544d5501);
    axi_write(12'h008, (CELL_HEIGHT << 8) | CELL_WIDTH);
    axi_write(12'h000, 32'h1);
    axi_read(12'h000, 32'h1);
    send_cells();
    repeat (RECORD_DELAY + 16) @(posedge clk);
    axi_read(12'h018, CELL_COUNT);
    axi_write(12'h000, 32'h0);
    repeat (16) @(posedge clk);
    axi_read(12'h004, 32'h3);
    repeat (4) @(posedge clk);
    checking = 1'b0;

    if (result_beats != CELL_COUNT * CELL_BEATS)
      fail($sformatf("%0d result beats seen, expected %0d", result_beats, CELL_COUNT * CELL_BEATS));
    if (records != CELL_COUNT)
      fail($sformatf("%0d records seen, expected %0d", records, CELL_COUNT));

    $display("XSTATE %0d clk edges checked from the release, %0d with an unknown control output or SRAM pin",
             checked_edges, unknown_edges);
    $display("XSTATE %0d result beats, %0d records", result_beats, records);
    $display("XSTATE data outputs unknown at %0d of %0d edges (not a failure)", data_unknown_edges, checked_edges);
    foreach (unknown_names[i])
      $display("XSTATE %s unknown at %0d edges from edge %0d", unknown_names[i], unknown_counts[i], unknown_first[i]);
    if (failures == 0 && checked_edges > 0) begin
      $display("XSTATE PASS");
      $finish;
    end
    $display("XSTATE FAIL, %0d unknown samples, %0d other failures", unknown_samples, other_failures);
    $fatal(1, "four-state check failed");
  end

  // watchdog
  initial begin
    #(PERIOD * 20000);
    fail("the run did not finish within 20000 clk cycles");
    $display("XSTATE FAIL, %0d unknown samples, %0d other failures", unknown_samples, other_failures);
    $fatal(1, "four-state check timed out");
  end

endmodule
