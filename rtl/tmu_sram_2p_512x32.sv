// RM_IHPSG13_2P_512x32_c2_bm_bist: port A reads, port B writes under a bit mask
module tmu_sram_2p_512x32 (
  input  logic clk,
  input  logic read_enable,
  input  logic [8:0] read_addr,
  output logic [31:0] s02_read_data,
  input  logic write_enable,
  input  logic [8:0] write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  logic [31:0] macro_read_data;

  // BIST inputs are held inactive and DLY high, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(read_enable),
    .A_ADDR(read_addr),
    .A_DIN('0),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM('0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(write_enable),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(write_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(write_mask),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

  // read data is captured at the macro pins, before any logic
  always_ff @(posedge clk) begin
    s02_read_data <= macro_read_data;
  end

endmodule
