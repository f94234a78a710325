// Pixel result stream: one registered beat of four results, all zero without valid
module tmu_result_stream
  import tmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic pixel_valid,
  input  logic pixel_first,
  input  logic pixel_row_start,
  input  logic [4*DIFF_BITS-1:0] pixel_diff,
  input  logic [3:0] pixel_flag,

  output logic [4*(DIFF_BITS+1)-1:0] m_pix_tdata,
  output logic m_pix_tvalid,
  output logic [1:0] m_pix_tuser
);

  logic [4*(DIFF_BITS+1)-1:0] beat;

  for (genvar i = 0; i < 4; i++) begin : g_result
    assign beat[(DIFF_BITS+1)*i +: DIFF_BITS+1] = {pixel_flag[i],
                                                    pixel_diff[DIFF_BITS*i +: DIFF_BITS]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
      m_pix_tuser <= '0;
      m_pix_tdata <= '0;
    end else begin
      m_pix_tvalid <= pixel_valid;
      m_pix_tuser <= pixel_valid ? {pixel_row_start, pixel_first} : 2'b00;
      m_pix_tdata <= pixel_valid ? beat : '0;
    end
  end

endmodule
