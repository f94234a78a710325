// cfg_rst_n against the bus handshake, on the routed netlist with SDF delays
`timescale 1ns/1ps

module tmu_gate_reset_tb;

  localparam int REGISTER_COUNT = 6;
  localparam int RESET_CYCLES = 5;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int POINT_LIMIT = 512;

  // The master drives its inputs this long after a cfg_clk edge at the port, inside the window that
  // the SDC gives the bus inputs.
  localparam real DRIVE = 5.0;

  // The ready raised at H - 1 must be seen at the port by this time before H. The coarse sweep starts
  // just after it.
  localparam real READY_CHECK = 7.6;

  // Clocks
  real period = 8.333;
  real cfg_period;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Ports
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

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

  wire  [7:0]  scan_out;

  trancoso_tmu dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_pix_tdata(32'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tuser(2'b00),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Request half and acknowledge, for the verdict on what the clk side performed
  wire        probe_request_toggle;
  wire        probe_request_write;
  wire [9:0]  probe_request_address;
  wire [31:0] probe_request_data;
  wire [3:0]  probe_request_strobe;
  wire        probe_acknowledge;
  wire        probe_request_clock;

  `include "probes.svh"

  // Registers
  function automatic logic [11:0] register_offset(input int index);
    case (index)
      0: return 12'h000;
      1: return 12'h008;
      2: return 12'h00c;
      3: return 12'h010;
      4: return 12'h014;
      default: return 12'h020;
    endcase
  endfunction

  function automatic string register_name(input int index);
    case (index)
      0: return "CONTROL";
      1: return "GEOMETRY";
      2: return "UPDATE_SHIFT";
      3: return "THRESHOLD";
      4: return "VAR_SEED";
      default: return "MEM_ADDR";
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0: return 32'h0000_0001;
      1: return 32'h0000_7f3f;
      2: return 32'h0000_0007;
      3: return 32'h0000_00ff;
      4: return 32'h0000_00ff;
      default: return 32'h0000_31ff;
    endcase
  endfunction

  // Values held between sweep points. Each differs from the value that any offer can write, and
  // GEOMETRY keeps its reset value because a write of it needs the engine idle.
  function automatic logic [31:0] register_base(input int index);
    case (index)
      0: return 32'h0000_0000;
      1: return 32'h0000_4020;
      2: return 32'h0000_0005;
      3: return 32'h0000_005a;
      4: return 32'h0000_0033;
      default: return 32'h0000_2155;
    endcase
  endfunction

  function automatic int register_index(input logic [11:0] offset);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (register_offset(index) == {offset[11:2], 2'b00}) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Offered transfer
  string case_name = "var_seed";
  logic        offer_write;
  logic [11:0] offer_address;
  logic [31:0] offer_data;
  logic [3:0]  offer_strobe;
  logic [11:0] offer_read_address;

  task automatic choose_case();
    offer_strobe = 4'hf;
    offer_data = 32'h0000_0001;
    if (case_name == "var_seed") begin
      offer_write = 1'b1;
      offer_address = 12'h014;
      offer_read_address = 12'h000;
    end else if (case_name == "threshold") begin
      offer_write = 1'b1;
      offer_address = 12'h010;
      offer_read_address = 12'h000;
    end else if (case_name == "read") begin
      offer_write = 1'b0;
      offer_address = 12'h014;
      offer_read_address = 12'h014;
    end else begin
      $display("GATE RESET ERROR: unknown case %s", case_name);
      $finish;
    end
  endtask

  // Clock generation
  // Edges are placed at whole picoseconds from time 0, so that the two clocks never drift apart.
  longint period_ps;

  initial begin
    void'($value$plusargs("period=%f", period));
    period_ps = longint'(period * 1000.0 + 0.5);
    cfg_period = 2.0 * period_ps / 1000.0;
    #(period_ps / 1000.0);
    forever begin
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  // Bus master
  int errors = 0;

  task automatic error(input string message);
    errors++;
    $display("GATE RESET ERROR: %s at %0.3f ns", message, $realtime);
  endtask

  task automatic to_drive_point();
    @(posedge cfg_clk);
    #(DRIVE);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accept_edges);
    int edges;

    s_cfg_araddr = address;
    s_cfg_arvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (s_cfg_arready !== 1'b1 && edges < HANDSHAKE_LIMIT);
    accept_edges = edges;
    #(DRIVE);
    s_cfg_arvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (s_cfg_rvalid !== 1'b1 && edges < HANDSHAKE_LIMIT);
    data = s_cfg_rdata;
    response = s_cfg_rresp;
    if (edges >= HANDSHAKE_LIMIT) begin
      error($sformatf("no read response from 0x%03h", address));
      data = 'x;
    end
    #(DRIVE);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int edges;

    s_cfg_awaddr = address;
    s_cfg_wdata = data;
    s_cfg_wstrb = strobe;
    s_cfg_awvalid = 1'b1;
    s_cfg_wvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while ((s_cfg_awready !== 1'b1 || s_cfg_wready !== 1'b1) && edges < HANDSHAKE_LIMIT);
    #(DRIVE);
    s_cfg_awvalid = 1'b0;
    s_cfg_wvalid = 1'b0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (s_cfg_bvalid !== 1'b1 && edges < HANDSHAKE_LIMIT);
    if (edges >= HANDSHAKE_LIMIT) begin
      error($sformatf("no write response from 0x%03h", address));
    end else if (s_cfg_bresp !== 2'b00) begin
      error($sformatf("write of 0x%03h answered with %b", address, s_cfg_bresp));
    end
    #(DRIVE);
  endtask

  // Register state
  logic [31:0] values [REGISTER_COUNT];
  int first_accept_edges;

  task automatic read_all();
    logic [31:0] data;
    logic [1:0] response;
    int accept_edges;

    for (int index = 0; index < REGISTER_COUNT; index++) begin
      bus_read(register_offset(index), data, response, accept_edges);
      values[index] = data;
      if (index == 0) begin
        first_accept_edges = accept_edges;
      end
      if (response !== 2'b00) begin
        error($sformatf("read of %s answered with %b", register_name(index), response));
      end
    end
  endtask

  // The restore is checked by the readback of the next point, or at the end of the sweep.
  task automatic restore();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (values[index] !== register_base(index)) begin
        bus_write(register_offset(index), register_base(index), 4'hf);
      end
    end
  endtask

  task automatic check_base(input string when);
    read_all();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (values[index] !== register_base(index)) begin
        error($sformatf("%s reads 0x%08h %s, 0x%08h expected", register_name(index), values[index], when,
                        register_base(index)));
      end
    end
  endtask

  // What the clk side performed
  // Every flip of the acknowledge toggle while cfg_rst_n is low is a request that the clk side
  // performed, and the request half holds what it performed until the next start.
  logic  watching = 1'b0;
  int    performed_count;
  logic  performed_write;
  logic  [9:0] performed_address;
  logic  [31:0] performed_data;
  logic  [3:0] performed_strobe;
  realtime request_clock_time;
  realtime handshake_time;

  always @(probe_acknowledge) begin
    if (watching) begin
      performed_count++;
      performed_write = probe_request_write;
      performed_address = probe_request_address;
      performed_data = probe_request_data;
      performed_strobe = probe_request_strobe;
    end
  end

  always @(posedge probe_request_clock) begin
    if (watching && request_clock_time < 0.0 && $realtime > handshake_time - cfg_period / 2.0) begin
      request_clock_time = $realtime;
    end
  end

  // Sweep point
  string outcome;
  string detail;

  task automatic run_point(input string phase, input real offset);
    realtime ready_edge;
    logic ready;
    int target;
    logic [31:0] expected;
    string port_view;
    string probe_view;
    string changes;
    string clock_view;
    string direction;

    detail = "";

    // offer, with araddr held at the read address while only a write is valid
    s_cfg_araddr = offer_read_address;
    if (offer_write) begin
      s_cfg_awaddr = offer_address;
      s_cfg_wdata = offer_data;
      s_cfg_wstrb = offer_strobe;
      s_cfg_awvalid = 1'b1;
      s_cfg_wvalid = 1'b1;
    end else begin
      s_cfg_arvalid = 1'b1;
    end
    performed_count = 0;
    request_clock_time = -1.0;
    watching = 1'b1;

    // ready raised at the next edge, H - 1
    @(posedge cfg_clk);
    ready_edge = $realtime;
    handshake_time = ready_edge + cfg_period;
    ready = offer_write ? s_cfg_awready : s_cfg_arready;
    if (ready !== 1'b0) begin
      error("ready high before the offer was seen");
    end
    #(cfg_period - READY_CHECK);
    ready = offer_write ? (s_cfg_awready & s_cfg_wready) : s_cfg_arready;
    if (ready !== 1'b1) begin
      error("ready not raised at the edge after the offer");
    end

    // cfg_rst_n alone, with the master reset by it
    #(handshake_time + offset - $realtime);
    cfg_rst_n = 1'b0;
    s_cfg_awvalid = 1'b0;
    s_cfg_wvalid = 1'b0;
    s_cfg_arvalid = 1'b0;

    repeat (RESET_CYCLES) begin
      @(posedge cfg_clk);
    end
    #(DRIVE);
    cfg_rst_n = 1'b1;
    watching = 1'b0;

    read_all();

    // verdict at the ports
    target = offer_write ? register_index(offer_address) : -1;
    changes = "";
    port_view = "none";
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (values[index] !== register_base(index)) begin
        changes = {changes, $sformatf(" %s=0x%08h", register_name(index), values[index])};
        expected = offer_data & register_mask(index);
        if (index == target && values[index] === expected && port_view == "none") begin
          port_view = "offered";
        end else begin
          port_view = "other";
        end
      end
    end

    // verdict on the request that the clk side performed
    if (performed_count == 0) begin
      probe_view = "none";
    end else if (performed_count == 1 && performed_write === offer_write
                 && performed_address === offer_address[11:2]
                 && (!offer_write || (performed_data === offer_data && performed_strobe === offer_strobe))) begin
      probe_view = "offered";
    end else begin
      probe_view = "other";
    end
    if (performed_count > 0) begin
      if (performed_write === 1'b1) begin
        direction = "write";
      end else if (performed_write === 1'b0) begin
        direction = "read";
      end else begin
        direction = "unknown";
      end
      detail = $sformatf("%0d performed, last a %s of 0x%03h data 0x%08h strobe %b", performed_count,
                         direction, {performed_address, 2'b00}, performed_data, performed_strobe);
    end
    if (changes != "") begin
      detail = {detail, " changed", changes};
    end

    if (probe_view == "other" || port_view == "other") begin
      outcome = "other";
    end else if (probe_view == "none" && port_view == "none") begin
      outcome = "not_performed";
    end else if (probe_view == "offered" && (port_view == "offered" || !offer_write)) begin
      outcome = "offered";
    end else begin
      outcome = "other";
      detail = {detail, $sformatf("; clk side %s but registers %s", probe_view, port_view)};
    end

    if (request_clock_time < 0.0) begin
      clock_view = "none";
    end else begin
      clock_view = $sformatf("%0.3f", request_clock_time - handshake_time);
    end
    if (detail == "") begin
      detail = "-";
    end
    $display("POINT case=%s phase=%s offset=%0.3f outcome=%s accept_edge=%0d request_clock=%s detail=%s",
             case_name, phase, offset, outcome, first_accept_edges, clock_view, detail);

    restore();
  endtask

  // Sweep
  real coarse_first = -7.5;
  real coarse_last = 5.0;
  real coarse_step = 0.5;
  real fine_step = 0.02;
  real fine_before = 1.0;
  real fine_after = 0.2;
  real offsets [POINT_LIMIT];
  string outcomes [POINT_LIMIT];
  int points = 0;
  int counts [3];
  string sdf_file;

  function automatic int outcome_index(input string name);
    return name == "not_performed" ? 0 : name == "offered" ? 1 : 2;
  endfunction

  initial begin
    int coarse_points;
    real window_first;
    real window_last;
    real offset;
    logic found;

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("GATE RESET ERROR: no +sdf=FILE");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("coarse_first=%f", coarse_first));
    void'($value$plusargs("coarse_last=%f", coarse_last));
    void'($value$plusargs("coarse_step=%f", coarse_step));
    void'($value$plusargs("fine_step=%f", fine_step));
    void'($value$plusargs("fine_before=%f", fine_before));
    void'($value$plusargs("fine_after=%f", fine_after));
    choose_case();
    if (coarse_first < -(READY_CHECK - 0.1)) begin
      $display("GATE RESET ERROR: coarse_first below %0.1f ns", -(READY_CHECK - 0.1));
      $finish;
    end
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;

    // both resets together at power-up
    repeat (8) @(posedge cfg_clk);
    #(DRIVE);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    #(DRIVE);

    for (int index = 0; index < REGISTER_COUNT; index++) begin
      values[index] = 'x;
    end
    restore();
    check_base("at the start");

    // coarse sweep
    for (offset = coarse_first; offset <= coarse_last + 1.0e-6 && errors == 0 && points < POINT_LIMIT; offset += coarse_step) begin
      run_point("coarse", offset);
      offsets[points] = offset;
      outcomes[points] = outcome;
      counts[outcome_index(outcome)]++;
      points++;
    end
    coarse_points = points;
    $display("COARSE case=%s first=%0.3f last=%0.3f step=%0.3f", case_name, coarse_first, coarse_last, coarse_step);

    // fine sweep over every change of outcome, from fine_before ahead of it to fine_after behind
    found = 1'b0;
    for (int index = 1; index < coarse_points; index++) begin
      if (outcomes[index] != outcomes[index - 1]) begin
        if (!found) begin
          window_first = offsets[index - 1] - fine_before;
        end
        window_last = offsets[index] + fine_after;
        found = 1'b1;
      end
    end
    if (errors == 0 && !found) begin
      error("the outcome does not change over the coarse sweep, so the window is not located");
    end
    if (errors == 0) begin
      for (offset = window_first; offset <= window_last + 1.0e-6 && errors == 0 && points < POINT_LIMIT; offset += fine_step) begin
        run_point("fine", offset);
        counts[outcome_index(outcome)]++;
        points++;
      end
      $display("WINDOW case=%s first=%0.3f last=%0.3f step=%0.3f", case_name, window_first, window_last, fine_step);
    end
    if (points >= POINT_LIMIT) begin
      error("point limit reached");
    end
    check_base("at the end");

    $display("SWEEP case=%s points=%0d not_performed=%0d offered=%0d other=%0d errors=%0d", case_name, points,
             counts[0], counts[1], counts[2], errors);
    if (errors == 0 && counts[2] == 0 && points > 0) begin
      $display("GATE RESET PASS case=%s", case_name);
    end else begin
      $display("GATE RESET FAIL case=%s", case_name);
    end
    $finish;
  end

endmodule
