module axi_regs (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_early,
  input  logic        core_reset,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [31:0] link_mask,
  output logic [9:0]  read_limit,
  output logic [4:0]  stat_sel,
  input  logic [63:0] stat_data,
  input  logic [63:0] events,
  input  logic [63:0] hits_lost,
  input  logic [63:0] cuts,
  input  logic [63:0] tag_errors,
  output logic        counter_clear,
  output logic [3:0]  clear_select
);

  localparam logic [31:0] Identifier = 32'h48534D02;
  localparam logic [9:0]  ReadLimitReset = 10'd540;
  localparam logic [1:0]  Okay = 2'b00;
  localparam logic [1:0]  SlaveError = 2'b10;

  // write channel
  logic        address_held;
  logic [11:2] held_address;
  logic        data_held;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_fire;
  logic        data_fire;
  logic        have_address;
  logic        have_data;
  logic        write_now;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_full;
  logic        write_mask;
  logic        write_limit;
  logic        write_counter;
  logic        clear_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign address_fire = axi_awvalid && axi_awready;
  assign data_fire = axi_wvalid && axi_wready;
  assign have_address = address_held || address_fire;
  assign have_data = data_held || data_fire;
  assign write_now = have_address && have_data;
  assign write_address = address_held ? held_address : axi_awaddr[11:2];
  assign write_data = data_held ? held_data : axi_wdata;
  assign write_strobe = data_held ? held_strobe : axi_wstrb;
  assign write_full = write_strobe == 4'hF;
  assign write_mask = write_address == 10'h001;
  assign write_limit = write_address == 10'h002;
  // a full-strobe write to a core-side counter (0x040 to 0x07C) clears it,
  // except while the core is in reset, when it is answered SLVERR as a read is
  assign write_counter = write_address[11:6] == 6'h01;
  assign clear_now = write_now && write_full && write_counter && !core_reset;
  assign address_held_next = have_address && !write_now;
  assign data_held_next = have_data && !write_now;
  assign bvalid_next = write_now || (axi_bvalid && !axi_bready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      counter_clear <= 1'b0;
      link_mask <= '0;
      read_limit <= ReadLimitReset;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      axi_bvalid <= bvalid_next;
      counter_clear <= clear_now;
      if (write_now && write_full && write_mask) begin
        link_mask <= write_data;
      end
      if (write_now && write_full && write_limit) begin
        read_limit <= write_data[9:0];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    axi_awready <= !cfg_reset_early && !cfg_reset && !address_held_next && !bvalid_next;
    axi_wready <= !cfg_reset_early && !cfg_reset && !data_held_next && !bvalid_next;
    if (address_fire) begin
      held_address <= axi_awaddr[11:2];
    end
    if (data_fire) begin
      held_data <= axi_wdata;
      held_strobe <= axi_wstrb;
    end
    // the counter and layer of a clear, {layer, counter}; read only with counter_clear
    clear_select <= write_address[5:2];
    if (write_now) begin
      axi_bresp <= write_full && (write_mask || write_limit) || clear_now ? Okay : SlaveError;
    end
  end

  // read channel
  logic        read_fire;
  logic        read_stage;
  logic [11:2] read_address;
  logic [31:0] configuration;
  logic        rvalid_next;
  logic [1:0]  layer;
  logic [1:0]  partition;
  logic [4:0]  select;
  logic [31:0] read_value;
  logic        read_error;

  assign read_fire = axi_arvalid && axi_arready;
  assign rvalid_next = read_stage || (axi_rvalid && !axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_stage <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      read_stage <= read_fire;
      axi_rvalid <= rvalid_next;
    end
  end

  // configuration is sampled on the accepting edge, so a write accepted on
  // the same edge is not seen. Counters are sampled one edge later.
  always_ff @(posedge cfg_clk) begin
    axi_arready <= !cfg_reset_early && !cfg_reset && !read_fire && !rvalid_next;
    if (read_fire) begin
      read_address <= axi_araddr[11:2];
      stat_sel <= axi_araddr[6:2];
      configuration <= axi_araddr[3] ? {22'd0, read_limit} : link_mask;
    end
    if (read_stage) begin
      axi_rdata <= read_error ? 32'd0 : read_value;
      axi_rresp <= read_error ? SlaveError : Okay;
    end
  end

  assign layer = read_address[5:4];
  assign partition = {read_address[9], read_address[7]};
  assign select = read_address[6:2];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_address[11:4] == 8'h00) begin
      case (read_address[3:2])
        2'd0: read_value = Identifier;
        2'd3: read_value = {31'd0, core_reset};
        default: read_value = configuration;
      endcase
    end else if (read_address[11:6] == 6'h01) begin
      read_error = core_reset;
      case (read_address[3:2])
        2'd0: read_value = {16'd0, events[16 * layer +: 16]};
        2'd1: read_value = {16'd0, hits_lost[16 * layer +: 16]};
        2'd2: read_value = {16'd0, cuts[16 * layer +: 16]};
        default: read_value = {16'd0, tag_errors[16 * layer +: 16]};
      endcase
    end else if (read_address[11:8] == 4'd1 || read_address[11:8] == 4'd2) begin
      if (select <= 5'd25) begin
        read_error = core_reset;
        read_value = {16'd0, stat_data[16 * partition +: 16]};
      end
    end else begin
      read_error = 1'b1;
    end
  end

  // gate-level runs start from random states, so the checks wait for a reset of four cycles
  /* verilator lint_off PROCASSINIT */
  logic [2:0] reset_cycles = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge cfg_clk) begin
    if ((cfg_reset) && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  assert property (@(posedge cfg_clk) disable iff (reset_cycles != 3'd4) cfg_reset |-> !address_fire && !data_fire && !read_fire);

endmodule
