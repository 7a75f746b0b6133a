// ============================================================================
// lenc_regs.v : AXI4-Lite register file and core event crossing
// ============================================================================
`default_nettype none

module lenc_regs (
  input  wire        clk_core,
  input  wire        clk_reg,
  input  wire        rst_core,
  input  wire        rst_reg,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [7:0]  axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only byte 0 of the map holds writable bits.
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        axi_bvalid,
  input  wire        axi_bready,
  output wire [1:0]  axi_bresp,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [7:0]  axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output reg  [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,

  output reg         enable,
  input  wire        evt_din_user,
  input  wire        evt_desc_error,
  input  wire        evt_symbol_done,
  input  wire        evt_ppdu_done,
  input  wire        busy
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam [7:0]  ADDR_ID           = 8'h00;
  localparam [7:0]  ADDR_CTRL         = 8'h04;
  localparam [7:0]  ADDR_STATUS       = 8'h08;
  localparam [7:0]  ADDR_ERROR        = 8'h0C;
  localparam [7:0]  ADDR_PPDU_COUNT   = 8'h10;
  localparam [7:0]  ADDR_SYMBOL_COUNT = 8'h14;
  localparam [7:0]  ADDR_COMMAND      = 8'h18;

  localparam [31:0] BLOCK_ID          = 32'h4C45_4E43;

  // ==========================================================================
  // Phase of clk_reg seen from the core
  // ==========================================================================
  // The toggle is reset only while both domains are in reset, so that a
  // reset of either domain alone never interrupts the marking of edges.
  reg  reg_phase;
  reg  reg_phase_seen;
  reg  reg_phase_seen_last;
  wire reset_both;
  wire reg_edge_next;

  assign reset_both = rst_core & rst_reg;

  always @(posedge clk_reg) begin
    if (reset_both) begin
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= ~reg_phase;
    end
  end

  always @(posedge clk_core) begin
    if (reset_both) begin
      reg_phase_seen      <= 1'b0;
      reg_phase_seen_last <= 1'b0;
    end else begin
      reg_phase_seen      <= reg_phase;
      reg_phase_seen_last <= reg_phase_seen;
    end
  end

  // High in the core cycle that ends on a clk_reg edge
  assign reg_edge_next = reg_phase_seen ^ reg_phase_seen_last;

  // ==========================================================================
  // AXI write channel
  // ==========================================================================
  // Both ready outputs come from registers. Each channel's beat is held
  // until the other has arrived, and the write takes effect on the edge
  // that completes the pair.
  reg         address_held;
  reg         data_held;
  reg         write_response;
  reg  [2:0]  held_target;
  reg  [2:0]  held_data;
  wire        address_accept;
  wire        data_accept;
  wire        address_ready;
  wire        data_ready;
  wire [2:0]  address_target;
  wire [2:0]  data_fields;
  wire [2:0]  write_target;
  wire [1:0]  write_bits;
  wire        write_strobe;
  wire        write_accept;
  wire        write_ctrl;
  wire        write_error;
  wire        write_command;

  assign address_ready  = ~address_held & ~write_response & ~rst_reg;
  assign data_ready     = ~data_held & ~write_response & ~rst_reg;
  assign address_accept = axi_awvalid & address_ready;
  assign data_accept    = axi_wvalid & data_ready;
  assign axi_awready    = address_ready;
  assign axi_wready     = data_ready;
  assign axi_bvalid     = write_response & ~rst_reg;
  assign axi_bresp      = 2'b00;

  // decoded address, strobe and strobed data
  assign address_target = {axi_awaddr == ADDR_COMMAND, axi_awaddr == ADDR_ERROR, axi_awaddr == ADDR_CTRL};
  assign data_fields    = {axi_wstrb[0], axi_wdata[1:0] & {2{axi_wstrb[0]}}};

  assign write_accept   = (address_held | address_accept) & (data_held | data_accept);
  assign write_target   = address_held ? held_target : address_target;
  assign {write_strobe, write_bits} = data_held ? held_data : data_fields;

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= (address_held | address_accept) & ~write_accept;
      data_held    <= (data_held | data_accept) & ~write_accept;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      held_target <= 3'd0;
      held_data   <= 3'd0;
    end else begin
      if (address_accept) begin
        held_target <= address_target;
      end
      if (data_accept) begin
        held_data <= data_fields;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      write_response <= 1'b0;
    end else if (write_accept) begin
      write_response <= 1'b1;
    end else if (axi_bready) begin
      write_response <= 1'b0;
    end
  end

  assign write_ctrl    = write_accept & write_target[0];
  assign write_error   = write_accept & write_target[1];
  assign write_command = write_accept & write_target[2];

  // ==========================================================================
  // CTRL and COMMAND
  // ==========================================================================
  reg ctrl_enable;
  reg clear_command;

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      ctrl_enable <= 1'b1;
    end else if (write_ctrl & write_strobe) begin
      ctrl_enable <= write_bits[0];
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      clear_command <= 1'b0;
    end else begin
      clear_command <= write_command & write_bits[0];
    end
  end

  always @(posedge clk_core) begin
    if (rst_reg) begin
      enable <= 1'b1;
    end else begin
      enable <= ctrl_enable;
    end
  end

  // ==========================================================================
  // Core events to ERROR
  // ==========================================================================
  // A core pulse is held until the next clk_reg edge, which takes it into
  // ERROR and clears it in the same edge.
  reg din_user_held;
  reg desc_error_held;
  reg error_din_user;
  reg error_desc;

  always @(posedge clk_core) begin
    if (rst_reg) begin
      din_user_held   <= 1'b0;
      desc_error_held <= 1'b0;
    end else begin
      din_user_held   <= (evt_din_user & ~rst_core) | (din_user_held & ~reg_edge_next);
      desc_error_held <= (evt_desc_error & ~rst_core) | (desc_error_held & ~reg_edge_next);
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      error_din_user <= 1'b0;
      error_desc     <= 1'b0;
    end else begin
      error_din_user <= (error_din_user & ~(write_error & write_bits[0])) | din_user_held;
      error_desc     <= (error_desc & ~(write_error & write_bits[1])) | desc_error_held;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  reg  [31:0] ppdu_count;
  reg  [31:0] symbol_count;
  wire        clear_counts;

  assign clear_counts = clear_command & reg_edge_next;

  always @(posedge clk_core) begin
    if (rst_core) begin
      ppdu_count <= 32'd0;
    end else if (clear_counts) begin
      ppdu_count <= {31'd0, evt_ppdu_done};
    end else if (evt_ppdu_done) begin
      ppdu_count <= ppdu_count + 32'd1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core) begin
      symbol_count <= 32'd0;
    end else if (clear_counts) begin
      symbol_count <= {31'd0, evt_symbol_done};
    end else if (evt_symbol_done) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // ==========================================================================
  // AXI read channel
  // ==========================================================================
  // Core-domain values are sampled directly, as synchronous single-cycle paths.
  reg         read_response;
  wire        read_accept;
  reg  [31:0] read_value;

  assign axi_arready = ~read_response & ~rst_reg;
  assign read_accept = axi_arvalid & axi_arready;
  assign axi_rvalid  = read_response & ~rst_reg;
  assign axi_rresp   = 2'b00;

  always @(*) begin
    case (axi_araddr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_CTRL:         read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:       read_value = {30'd0, rst_core, busy & ~rst_core};
      ADDR_ERROR:        read_value = {30'd0, error_desc, error_din_user};
      ADDR_PPDU_COUNT:   read_value = ppdu_count & {32{~rst_core}};
      ADDR_SYMBOL_COUNT: read_value = symbol_count & {32{~rst_core}};
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      read_response <= 1'b0;
    end else if (read_accept) begin
      read_response <= 1'b1;
    end else if (axi_rready) begin
      read_response <= 1'b0;
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg) begin
      axi_rdata <= 32'd0;
    end else if (read_accept) begin
      axi_rdata <= read_value;
    end
  end

endmodule

`default_nettype wire
