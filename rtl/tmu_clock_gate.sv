// Integrated clock gate with scan enable

// Units whose gated registers have an asynchronous reset also open the gate while rst_n is low. A
// flop that starts low on its reset pin sees no reset edge in simulation, so it needs a clock edge
// during reset to take its reset value.
module tmu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
