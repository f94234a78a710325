// RM_IHPSG13_1P_512x32_c2_bm_bist: one read or one full-word write per cycle
module tmu_sram_1p_512x32 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] s02_read_data
);

  logic [31:0] macro_read_data;

  // BIST inputs are held inactive and DLY high, as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM('1),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // read data is captured at the macro pins, before any logic
  always_ff @(posedge clk) begin
    s02_read_data <= macro_read_data;
  end

endmodule
