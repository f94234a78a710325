// The AXI4-Lite slave takes one transfer at a time on cfg_clk and passes it to tmu_regs on clk by a
// toggle handshake. It holds the address and data, flips the request toggle, and answers once the
// acknowledge toggle has caught up. The request half is never touched by cfg_rst_n and is cleared
// by rst_n only synchronously, so neither reset alone can leave the toggles unequal. Every bus output
// comes from a register, so that rst_n, which the master does not share, never moves one between
// cfg_clk edges. A transfer taken while rst_n is seen asserted is answered with SLVERR.
module tmu_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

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

  output logic        bus_request_toggle,
  output logic        bus_request_write,
  output logic [9:0]  bus_request_address,
  output logic [31:0] bus_request_data,
  output logic [3:0]  bus_request_strobe,
  input  logic        bus_acknowledge_toggle,
  input  logic        bus_response_error,
  input  logic [31:0] bus_response_data
);

  // Core reset as seen on cfg_clk
  logic core_reset_n;

  tmu_reset_sync u_core_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // Transfer state
  logic write_ready;
  logic read_ready;
  logic free;
  logic busy;
  logic busy_write;
  logic answered;
  logic response_error;
  logic settled;

  logic request_free;
  logic start_allowed;
  logic write_offered;
  logic start_write;
  logic start_read;
  logic write_accept;
  logic read_accept;
  logic response_taken;
  logic waiting;

  assign request_free = bus_request_toggle == bus_acknowledge_toggle;
  // cfg_rst_n clears settled and free, so its assertion can only withdraw a start, never make one.
  assign start_allowed = settled && free && core_reset_n && request_free;
  assign write_offered = s_cfg_awvalid && s_cfg_wvalid;
  assign start_write = start_allowed && write_offered;
  assign start_read = start_allowed && !write_offered && s_cfg_arvalid;
  assign write_accept = write_ready && write_offered;
  assign read_accept = read_ready && s_cfg_arvalid;
  assign response_taken = (s_cfg_bvalid && s_cfg_bready) || (s_cfg_rvalid && s_cfg_rready);
  assign waiting = busy && !answered;

  // The first start after either reset waits for settled, so that no transfer is taken within four
  // cfg_clk cycles of the reset's release, whatever its phase against cfg_clk.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= core_reset_n;
    end
  end

  // A pending transfer is answered once the toggles are equal again. A core reset clears both
  // halves, so it ends the wait too, and response_error, sampled once in the same cycle, makes that
  // answer SLVERR.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      free <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
      answered <= 1'b0;
      response_error <= 1'b0;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;
      free <= !start_write && !start_read && !write_accept && !read_accept && (response_taken || !busy);

      if (write_accept || read_accept) begin
        busy <= 1'b1;
        busy_write <= write_accept;
      end else if (response_taken) begin
        busy <= 1'b0;
      end

      if (response_taken) begin
        answered <= 1'b0;
      end else if (waiting) begin
        answered <= request_free;
      end

      if (waiting) begin
        response_error <= bus_response_error || !core_reset_n;
      end
    end
  end

  // Read data
  logic        read_data_clk;
  logic [31:0] read_data;

  tmu_clock_gate u_read_data_gate (
    .clk(cfg_clk),
    .enable(waiting),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= bus_response_data;
  end

  // Request half of the handshake
  // The address, data and direction are loaded at the edge that raises a ready, from the offer that
  // the ready answers, and stay until the next start. Only the toggle is loaded at the handshake edge,
  // so a reset that withdraws the ready there decides one flop, and the clk side sees either the whole
  // request or none.
  logic hold_clk;

  tmu_clock_gate u_request_gate (
    .clk(cfg_clk),
    .enable(start_write || start_read || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_reset_n) begin
      bus_request_write <= 1'b0;
      bus_request_address <= '0;
      bus_request_data <= '0;
      bus_request_strobe <= '0;
    end else begin
      bus_request_write <= start_write;
      bus_request_address <= start_write ? s_cfg_awaddr[11:2] : s_cfg_araddr[11:2];
      bus_request_data <= s_cfg_wdata;
      bus_request_strobe <= s_cfg_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    bus_request_toggle <= core_reset_n && (bus_request_toggle != (write_accept || read_accept));
  end

  // Bus outputs
  assign s_cfg_awready = write_ready;
  assign s_cfg_wready = write_ready;
  assign s_cfg_arready = read_ready;
  assign s_cfg_bvalid = busy && answered && busy_write;
  assign s_cfg_rvalid = busy && answered && !busy_write;
  assign s_cfg_bresp = {s_cfg_bvalid && response_error, 1'b0};
  assign s_cfg_rresp = {s_cfg_rvalid && response_error, 1'b0};
  assign s_cfg_rdata = (s_cfg_rvalid && !response_error) ? read_data : '0;

  // A new request is only made once the last one has been acknowledged. A transfer taken while the
  // core is in reset makes none, and the toggles may still differ then, as the halves are cleared.
  a_request_free: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || test_enable)
    !((write_accept || read_accept) && core_reset_n && !request_free));

endmodule
