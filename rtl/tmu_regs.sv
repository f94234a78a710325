// The registers sit on clk and serve one bus request at a time from tmu_axil_slave. A request is new
// while the request toggle differs from the acknowledge toggle. Register accesses complete in the
// cycle they are seen, and a MEM_DATA read waits three more cycles for the macro's capture register.
// The acknowledge toggle flips in the cycle the access takes effect, together with the response.
module tmu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bus_request_toggle,
  input  logic        bus_request_write,
  input  logic [9:0]  bus_request_address,
  input  logic [31:0] bus_request_data,
  input  logic [3:0]  bus_request_strobe,
  output logic        bus_acknowledge_toggle,
  output logic        bus_response_error,
  output logic [31:0] bus_response_data,

  output logic        cfg_enable,
  output logic [5:0]  cfg_width,
  output logic [6:0]  cfg_height,
  output logic [2:0]  cfg_shift,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_var_seed,
  output logic        template_invalidate,

  input  logic        framing_busy,
  input  logic        datapath_busy,
  input  logic        score_busy,
  input  logic        cell_done,
  input  logic        error_valid,
  input  logic        template_valid,

  output logic        indirect_read,
  output logic        indirect_read_capture,
  output logic        indirect_write,
  output logic [1:0]  indirect_memory,
  output logic [8:0]  indirect_index,
  output logic [31:0] indirect_write_data,
  output logic [31:0] indirect_write_mask,
  input  logic [31:0] indirect_read_data
);

  // word offsets
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] GEOMETRY = 10'h002;
  localparam logic [9:0] UPDATE_SHIFT = 10'h003;
  localparam logic [9:0] THRESHOLD = 10'h004;
  localparam logic [9:0] VAR_SEED = 10'h005;
  localparam logic [9:0] CELL_COUNT = 10'h006;
  localparam logic [9:0] MEM_ADDR = 10'h008;
  localparam logic [9:0] MEM_DATA = 10'h009;
  localparam logic [9:0] ID = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h544D_5501;
  localparam logic [1:0] MEMORY_FRACTION = 2'd1;
  localparam logic [1:0] MEMORY_NONE = 2'd3;

  // Request decode
  logic [3:0] read_step;
  logic       request_new;
  logic       write_request;
  logic       read_request;
  logic       idle;
  logic       memory_allowed;

  assign request_new = (bus_request_toggle != bus_acknowledge_toggle) && (read_step == 4'b0000);
  assign write_request = request_new && bus_request_write;
  assign read_request = request_new && !bus_request_write;

  // A cell_done or error_valid pulse covers the cycle in which a cell passes from framing to the
  // units behind it, so idle never shows a gap there.
  assign idle = !cfg_enable && !framing_busy && !cell_done && !datapath_busy && !error_valid && !score_busy;
  assign memory_allowed = idle && (indirect_memory != MEMORY_NONE);

  // Geometry check, on the value after the byte strobes
  logic [5:0] new_width;
  logic [6:0] new_height;
  logic       width_legal;
  logic       height_legal;

  assign new_width = bus_request_strobe[0] ? bus_request_data[5:0] : cfg_width;
  assign new_height = bus_request_strobe[1] ? bus_request_data[14:8] : cfg_height;
  assign width_legal = (new_width == 6'd16) || (new_width == 6'd20) || (new_width == 6'd24)
                    || (new_width == 6'd28) || (new_width == 6'd32);
  assign height_legal = (new_height[1:0] == 2'b00) && (new_height >= 7'd32) && (new_height <= 7'd64);

  // Write decisions
  logic write_control;
  logic write_geometry;
  logic write_shift;
  logic write_threshold;
  logic write_var_seed;
  logic write_mem_addr;
  logic write_memory;
  logic write_okay;

  assign write_control = write_request && (bus_request_address == CONTROL) && bus_request_strobe[0];
  assign write_geometry = write_request && (bus_request_address == GEOMETRY) && idle && width_legal && height_legal;
  assign write_shift = write_request && (bus_request_address == UPDATE_SHIFT) && bus_request_strobe[0];
  assign write_threshold = write_request && (bus_request_address == THRESHOLD) && bus_request_strobe[0];
  assign write_var_seed = write_request && (bus_request_address == VAR_SEED) && bus_request_strobe[0];
  assign write_mem_addr = write_request && (bus_request_address == MEM_ADDR) && (bus_request_strobe[1:0] != 2'b00);
  assign write_memory = write_request && (bus_request_address == MEM_DATA) && memory_allowed;

  always_comb begin
    case (bus_request_address)
      CONTROL, UPDATE_SHIFT, THRESHOLD, VAR_SEED, MEM_ADDR: write_okay = 1'b1;
      GEOMETRY: write_okay = idle && width_legal && height_legal;
      MEM_DATA: write_okay = memory_allowed;
      default: write_okay = 1'b0;
    endcase
  end

  // Read decisions
  logic        read_memory;
  logic        read_register;
  logic        read_listed;
  logic [31:0] register_value;
  logic [15:0] cells_well_formed;
  logic [15:0] cells_malformed;

  assign read_memory = read_request && (bus_request_address == MEM_DATA) && memory_allowed;
  assign read_register = read_request && !read_memory;

  always_comb begin
    read_listed = 1'b1;
    register_value = '0;
    case (bus_request_address)
      CONTROL: register_value[0] = cfg_enable;
      STATUS: register_value[1:0] = {template_valid, idle};
      GEOMETRY: register_value[14:0] = {cfg_height, 2'b00, cfg_width};
      UPDATE_SHIFT: register_value[2:0] = cfg_shift;
      THRESHOLD: register_value[7:0] = cfg_threshold;
      VAR_SEED: register_value[7:0] = cfg_var_seed;
      CELL_COUNT: register_value = {cells_malformed, cells_well_formed};
      MEM_ADDR: register_value[13:0] = {indirect_memory, 3'b000, indirect_index};
      ID: register_value = ID_VALUE;
      default: read_listed = 1'b0;
    endcase
  end

  // Memory read sequence: presented, in the macro, in the capture register, in the read stage of
  // the memory access unit. The read stage splits the selection among the macros' capture registers,
  // which lie across the die, from the response register, so that each cycle crosses the die once.
  // The registers that drive the macros' pins and the response are cleared by rst_n at a clk edge,
  // so that a reset never moves a memory pin, the acknowledge or the response between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= '0;
    end else begin
      read_step <= {read_step[2:0], read_memory};
    end
  end

  assign indirect_read = read_step[0];
  assign indirect_read_capture = read_step[2];

  // Memory write and template invalidation, one cycle each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indirect_write <= 1'b0;
    end else begin
      indirect_write <= write_memory;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_invalidate <= 1'b0;
    end else begin
      template_invalidate <= write_memory || write_geometry;
    end
  end

  // The write data and strobes stay in the slave's request registers until the response, so the
  // macro takes them from there.
  assign indirect_write_data = bus_request_data;

  always_comb begin
    if (indirect_memory == MEMORY_FRACTION) begin
      indirect_write_mask = {16'h0000, {8{bus_request_strobe[1]}}, {8{bus_request_strobe[0]}}};
    end else begin
      indirect_write_mask = {{8{bus_request_strobe[3]}}, {8{bus_request_strobe[2]}},
                             {8{bus_request_strobe[1]}}, {8{bus_request_strobe[0]}}};
    end
  end

  // Response and acknowledge
  logic complete;
  logic response_clk;

  assign complete = write_request || read_register || read_step[3];

  tmu_clock_gate u_response_gate (
    .clk(clk),
    .enable(complete),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (read_step[3]) begin
      bus_response_error <= 1'b0;
      bus_response_data <= indirect_read_data;
    end else begin
      bus_response_error <= bus_request_write ? !write_okay : !read_listed;
      bus_response_data <= register_value;
    end
  end

  // The acknowledge toggle is cleared by rst_n as a synchronous input, never asynchronously, so it
  // cannot differ from the request toggle that the slave clears at the same time.
  always_ff @(posedge clk) begin
    bus_acknowledge_toggle <= rst_n && (bus_acknowledge_toggle != complete);
  end

  // Every register gate below is also open while rst_n is low. The asynchronous clear acts alone in
  // silicon, but an event simulator that starts with the reset already low sees no reset edge, and
  // then only a clock edge during the reset loads the reset value.

  // CONTROL
  logic control_clk;

  tmu_clock_gate u_control_gate (
    .clk(clk),
    .enable(write_control || !rst_n),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= bus_request_data[0];
    end
  end

  // GEOMETRY
  logic geometry_clk;

  tmu_clock_gate u_geometry_gate (
    .clk(clk),
    .enable(write_geometry || !rst_n),
    .test_enable(test_enable),
    .gated_clk(geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width <= 6'd32;
      cfg_height <= 7'd64;
    end else begin
      cfg_width <= new_width;
      cfg_height <= new_height;
    end
  end

  // UPDATE_SHIFT
  logic shift_clk;

  tmu_clock_gate u_shift_gate (
    .clk(clk),
    .enable(write_shift || !rst_n),
    .test_enable(test_enable),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shift <= 3'd3;
    end else begin
      cfg_shift <= bus_request_data[2:0];
    end
  end

  // THRESHOLD
  logic threshold_clk;

  tmu_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_threshold || !rst_n),
    .test_enable(test_enable),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 8'h90;
    end else begin
      cfg_threshold <= bus_request_data[7:0];
    end
  end

  // VAR_SEED
  logic var_seed_clk;

  tmu_clock_gate u_var_seed_gate (
    .clk(clk),
    .enable(write_var_seed || !rst_n),
    .test_enable(test_enable),
    .gated_clk(var_seed_clk)
  );

  always_ff @(posedge var_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_var_seed <= 8'd4;
    end else begin
      cfg_var_seed <= bus_request_data[7:0];
    end
  end

  // MEM_ADDR
  // The memory and index select the macro pins of indirect accesses, so they are cleared at a clk
  // edge like the access registers.
  logic mem_addr_clk;

  tmu_clock_gate u_mem_addr_gate (
    .clk(clk),
    .enable(write_mem_addr || !rst_n),
    .test_enable(test_enable),
    .gated_clk(mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk) begin
    if (!rst_n) begin
      indirect_memory <= 2'd0;
      indirect_index <= '0;
    end else begin
      if (bus_request_strobe[0]) begin
        indirect_index[7:0] <= bus_request_data[7:0];
      end
      if (bus_request_strobe[1]) begin
        indirect_index[8] <= bus_request_data[8];
        indirect_memory <= bus_request_data[13:12];
      end
    end
  end

  // CELL_COUNT
  logic well_formed_clk;
  logic malformed_clk;

  tmu_clock_gate u_well_formed_gate (
    .clk(clk),
    .enable(cell_done || !rst_n),
    .test_enable(test_enable),
    .gated_clk(well_formed_clk)
  );

  tmu_clock_gate u_malformed_gate (
    .clk(clk),
    .enable(error_valid || !rst_n),
    .test_enable(test_enable),
    .gated_clk(malformed_clk)
  );

  always_ff @(posedge well_formed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_well_formed <= '0;
    end else begin
      cells_well_formed <= cells_well_formed + 16'd1;
    end
  end

  always_ff @(posedge malformed_clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_malformed <= '0;
    end else begin
      cells_malformed <= cells_malformed + 16'd1;
    end
  end

  // Memory access rules
  a_memory_idle: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    !((indirect_read || indirect_write) && cfg_enable));
  a_geometry_legal: assert property (@(posedge clk) disable iff (!rst_n || test_enable)
    (cfg_height[1:0] == 2'b00) && (cfg_height >= 7'd32) && (cfg_height <= 7'd64) && (cfg_width[1:0] == 2'b00));

endmodule
