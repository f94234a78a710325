// Joins the framing writes and the pass reads onto the three cell-buffer slots, and the pass and the
// indirect accesses onto the five template macros. A slot is written and read in different cycles,
// and the indirect access only runs while the block is idle, so nothing here arbitrates. The read
// data of a slot is its capture register, selected by the slot read two cycles before.
module tmu_memory_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // framing and pass, cell buffer
  input  logic        cb_write_enable,
  input  logic [1:0]  cb_write_slot,
  input  logic [8:0]  cb_write_addr,
  input  logic [31:0] cb_write_data,
  input  logic        cb_read_enable,
  input  logic [1:0]  cb_read_slot,
  input  logic [8:0]  cb_read_addr,
  output logic [31:0] cb_read_data,

  // pass, template reads
  input  logic        mean_read_enable,
  input  logic [7:0]  mean_even_read_addr,
  input  logic [7:0]  mean_odd_read_addr,
  input  logic        var_read_enable,
  input  logic [8:0]  var_read_addr,

  // pass, template writes
  input  logic        mean_even_write_enable,
  input  logic        mean_odd_write_enable,
  input  logic [7:0]  mean_write_addr,
  input  logic [31:0] mean_int_write_data,
  input  logic [31:0] mean_int_write_mask,
  input  logic [15:0] mean_frac_write_data,
  input  logic [15:0] mean_frac_write_mask,
  input  logic        var_write_enable,
  input  logic [8:0]  var_write_addr,
  input  logic [31:0] var_write_data,
  input  logic [31:0] var_write_mask,

  // indirect access
  input  logic        indirect_read,
  input  logic        indirect_read_capture,
  input  logic        indirect_write,
  input  logic [1:0]  indirect_memory,
  input  logic [8:0]  indirect_index,
  input  logic [31:0] indirect_write_data,
  input  logic [31:0] indirect_write_mask,
  output logic [31:0] indirect_read_data,

  // cell-buffer macros
  output logic [2:0]       cell_buffer_enable,
  output logic [2:0]       cell_buffer_write,
  output logic [2:0][8:0]  cell_buffer_addr,
  output logic [31:0]      cell_buffer_write_data,
  input  logic [2:0][31:0] cell_buffer_read_data,

  // template macros, port A
  output logic        even_int_read_enable,
  output logic        even_frac_read_enable,
  output logic        odd_int_read_enable,
  output logic        odd_frac_read_enable,
  output logic [7:0]  even_read_addr,
  output logic [7:0]  odd_read_addr,
  output logic        variance_read_enable,
  output logic [8:0]  variance_read_addr,

  // template macros, port B
  output logic        even_int_write_enable,
  output logic        even_frac_write_enable,
  output logic        odd_int_write_enable,
  output logic        odd_frac_write_enable,
  output logic [7:0]  bank_write_addr,
  output logic [31:0] int_write_data,
  output logic [31:0] int_write_mask,
  output logic [15:0] frac_write_data,
  output logic [15:0] frac_write_mask,
  output logic        variance_write_enable,
  output logic [8:0]  variance_write_addr,
  output logic [31:0] variance_write_data,
  output logic [31:0] variance_write_mask,

  // capture registers of the template macros
  input  logic [31:0] mean_even_int_data,
  input  logic [15:0] mean_even_frac_data,
  input  logic [31:0] mean_odd_int_data,
  input  logic [15:0] mean_odd_frac_data,
  input  logic [31:0] var_read_data
);

  localparam logic [1:0] MEMORY_INTEGER = 2'd0;
  localparam logic [1:0] MEMORY_FRACTION = 2'd1;
  localparam logic [1:0] MEMORY_VARIANCE = 2'd2;

  // Cell-buffer slots
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      cell_buffer_write[slot] = cb_write_enable && (cb_write_slot == 2'(slot));
      cell_buffer_enable[slot] = cell_buffer_write[slot] || (cb_read_enable && (cb_read_slot == 2'(slot)));
      cell_buffer_addr[slot] = cell_buffer_write[slot] ? cb_write_addr : cb_read_addr;
    end
  end

  assign cell_buffer_write_data = cb_write_data;

  // Slot of the read whose data is in the capture registers
  logic [1:0] s01_cb_read_slot;
  logic [1:0] s02_cb_read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_cb_read_slot <= '0;
      s02_cb_read_slot <= '0;
    end else begin
      s01_cb_read_slot <= cb_read_slot;
      s02_cb_read_slot <= s01_cb_read_slot;
    end
  end

  always_comb begin
    case (s02_cb_read_slot)
      2'd1: cb_read_data = cell_buffer_read_data[1];
      2'd2: cb_read_data = cell_buffer_read_data[2];
      default: cb_read_data = cell_buffer_read_data[0];
    endcase
  end

  // Indirect word: bank by row parity, bank address {v[5:1], w}
  logic       indirect_odd;
  logic [7:0] indirect_bank_addr;
  logic       indirect_integer;
  logic       indirect_fraction;
  logic       indirect_variance;

  assign indirect_odd = indirect_index[3];
  assign indirect_bank_addr = {indirect_index[8:4], indirect_index[2:0]};
  assign indirect_integer = indirect_memory == MEMORY_INTEGER;
  assign indirect_fraction = indirect_memory == MEMORY_FRACTION;
  assign indirect_variance = indirect_memory == MEMORY_VARIANCE;

  // Port A
  assign even_int_read_enable = mean_read_enable || (indirect_read && indirect_integer && !indirect_odd);
  assign even_frac_read_enable = mean_read_enable || (indirect_read && indirect_fraction && !indirect_odd);
  assign odd_int_read_enable = mean_read_enable || (indirect_read && indirect_integer && indirect_odd);
  assign odd_frac_read_enable = mean_read_enable || (indirect_read && indirect_fraction && indirect_odd);
  assign even_read_addr = indirect_read ? indirect_bank_addr : mean_even_read_addr;
  assign odd_read_addr = indirect_read ? indirect_bank_addr : mean_odd_read_addr;
  assign variance_read_enable = var_read_enable || (indirect_read && indirect_variance);
  assign variance_read_addr = indirect_read ? indirect_index : var_read_addr;

  // Port B
  assign even_int_write_enable = mean_even_write_enable || (indirect_write && indirect_integer && !indirect_odd);
  assign even_frac_write_enable = mean_even_write_enable || (indirect_write && indirect_fraction && !indirect_odd);
  assign odd_int_write_enable = mean_odd_write_enable || (indirect_write && indirect_integer && indirect_odd);
  assign odd_frac_write_enable = mean_odd_write_enable || (indirect_write && indirect_fraction && indirect_odd);
  assign bank_write_addr = indirect_write ? indirect_bank_addr : mean_write_addr;
  assign int_write_data = indirect_write ? indirect_write_data : mean_int_write_data;
  assign int_write_mask = indirect_write ? indirect_write_mask : mean_int_write_mask;
  assign frac_write_data = indirect_write ? indirect_write_data[15:0] : mean_frac_write_data;
  assign frac_write_mask = indirect_write ? indirect_write_mask[15:0] : mean_frac_write_mask;
  assign variance_write_enable = var_write_enable || (indirect_write && indirect_variance);
  assign variance_write_addr = indirect_write ? indirect_index : var_write_addr;
  assign variance_write_data = indirect_write ? indirect_write_data : var_write_data;
  assign variance_write_mask = indirect_write ? indirect_write_mask : var_write_mask;

  // Indirect read data; MEM_ADDR holds still while the read is in flight. The selected capture
  // register is held in a read stage for one cycle before the response register takes it.
  logic [31:0] indirect_selected;

  always_comb begin
    case (indirect_memory)
      MEMORY_INTEGER: indirect_selected = indirect_odd ? mean_odd_int_data : mean_even_int_data;
      MEMORY_FRACTION: indirect_selected = {16'h0000, indirect_odd ? mean_odd_frac_data : mean_even_frac_data};
      default: indirect_selected = var_read_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (indirect_read_capture) begin
      indirect_read_data <= indirect_selected;
    end
  end

  // Sharing rules
  a_slot_shared: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !(cb_write_enable && cb_read_enable && (cb_write_slot == cb_read_slot)));
  a_indirect_alone: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !((indirect_read || indirect_write)
      && (mean_read_enable || var_read_enable || mean_even_write_enable || mean_odd_write_enable || var_write_enable)));

endmodule
