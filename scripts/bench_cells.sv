// The kit's clock gate for RTL simulation in Verilator

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  // Blocking, so that the rising edge sees the value latched while the clock was low
  always_latch if (!CLK) enable = GATE || SCE;

  assign GCLK = CLK && enable;
endmodule
