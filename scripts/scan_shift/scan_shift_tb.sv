// Scan shift through every chain of a Trancoso-TMU netlist
module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 20.0;
  localparam int TAIL_CYCLES = 256;
  localparam int MINIMUM_OVERLAP = 64;

  logic tester_clock = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Shift mode: one tester clock on both clock ports, resets released, every input but scan_in quiet
  trancoso_tmu dut (
    .clk(tester_clock),
    .cfg_clk(tester_clock),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_pix_tdata(32'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tuser(2'd0),
    .m_pix_tdata(),
    .m_pix_tvalid(),
    .m_pix_tuser(),
    .m_rec_tdata(),
    .m_rec_tvalid(),
    .s_cfg_awaddr(12'd0),
    .s_cfg_awvalid(1'b0),
    .s_cfg_awready(),
    .s_cfg_wdata(32'd0),
    .s_cfg_wstrb(4'd0),
    .s_cfg_wvalid(1'b0),
    .s_cfg_wready(),
    .s_cfg_bresp(),
    .s_cfg_bvalid(),
    .s_cfg_bready(1'b0),
    .s_cfg_araddr(12'd0),
    .s_cfg_arvalid(1'b0),
    .s_cfg_arready(),
    .s_cfg_rdata(),
    .s_cfg_rresp(),
    .s_cfg_rvalid(),
    .s_cfg_rready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0 * 1ns) tester_clock = ~tester_clock;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int TOTAL_CYCLES = 2 * longest() + TAIL_CYCLES;

  bit sent [CHAIN_COUNT][TOTAL_CYCLES];
  bit seen [CHAIN_COUNT][TOTAL_CYCLES];

  // x^31 + x^28 + 1, a different start for every chain
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < TOTAL_CYCLES; cycle++)
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) count++;
    return count;
  endfunction

  // The delay at which the output follows the input best, to tell a wrong length from a broken chain
  task automatic diagnose(int chain);
    int best_delay = 0;
    int best_errors = TOTAL_CYCLES;
    int best_overlap = TOTAL_CYCLES;
    for (int delay = 0; delay <= TOTAL_CYCLES - MINIMUM_OVERLAP; delay++) begin
      int errors = mismatches(chain, delay, CHAIN_INVERTED[chain]);
      int overlap = TOTAL_CYCLES - delay;
      if (errors * best_overlap < best_errors * overlap) begin
        best_errors = errors;
        best_overlap = overlap;
        best_delay = delay;
      end
    end
    if (best_errors == 0)
      $display("  chain %0d shifts exactly as a chain of %0d flops", chain, best_delay);
    else
      $display("  chain %0d follows no delay exactly, closest %0d cycles with %0d of %0d bits wrong", chain,
               best_delay, best_errors, best_overlap);
  endtask

  initial begin : shift
    logic [30:0] state [CHAIN_COUNT];
    int failed = 0;

    $display("scan shift: %0d chains, %0d cycles of %.1f ns, longest chain %0d flops", CHAIN_COUNT, TOTAL_CYCLES,
             PERIOD_NS, longest());
    foreach (state[chain]) state[chain] = 31'h2A5F_0C31 ^ (31'(chain + 1) * 31'h0101_0101);

    // The first bits out are the random start state, so only bits that went in are compared.
    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = lfsr_step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // These must be automatic. In a static block the initializer would run once, at time 0.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain]);
      automatic int compared = TOTAL_CYCLES - CHAIN_LENGTH[chain];
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, CHAIN_LENGTH[chain], compared);
      end else begin
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d bits differ from the bits shifted in", chain,
                 CHAIN_LENGTH[chain], errors, compared);
        diagnose(chain);
        failed++;
      end
    end

    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL on %0d of %0d chains", failed, CHAIN_COUNT);
    $finish;
  end

endmodule
