// AXI4-Lite registers

module evb_axi_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [7:0]  cfg_hit_enable,
  output reg  [2:0]  cfg_window,
  output reg  [2:0]  cfg_hit_delay,
  output reg  [8:0]  cfg_expiry_age,
  output reg         clear_counters,
  input  wire        status_bx_unsync,
  input  wire [31:0] triggers,
  input  wire [31:0] expired,
  input  wire [31:0] dropped,
  input  wire [31:0] truncated,
  input  wire [31:0] hits,
  input  wire [31:0] overwritten,
  input  wire [31:0] events,
  input  wire [31:0] unsynced,
  input  wire [16:0] latency_max
);

  localparam [31:0] BLOCK_ID   = 32'h1E7B0001;
  localparam [8:0]  EXPIRY_MAX = 9'd509;

  localparam [5:0] ADDRESS_ID          = 6'h00;
  localparam [5:0] ADDRESS_CTRL        = 6'h01;
  localparam [5:0] ADDRESS_WINDOW      = 6'h02;
  localparam [5:0] ADDRESS_HIT_DELAY   = 6'h03;
  localparam [5:0] ADDRESS_EXPIRY_AGE  = 6'h04;
  localparam [5:0] ADDRESS_STATUS      = 6'h05;
  localparam [5:0] ADDRESS_TRIGGERS    = 6'h08;
  localparam [5:0] ADDRESS_EXPIRED     = 6'h09;
  localparam [5:0] ADDRESS_DROPPED     = 6'h0A;
  localparam [5:0] ADDRESS_TRUNCATED   = 6'h0B;
  localparam [5:0] ADDRESS_HITS        = 6'h0C;
  localparam [5:0] ADDRESS_OVERWRITTEN = 6'h0D;
  localparam [5:0] ADDRESS_EVENTS      = 6'h0E;
  localparam [5:0] ADDRESS_LATENCY_MAX = 6'h0F;
  localparam [5:0] ADDRESS_UNSYNCED    = 6'h10;

  reg         address_held;
  reg         data_held;
  reg  [7:0]  held_address;
  reg  [31:0] held_data;
  reg  [3:0]  held_strobe;
  reg  [31:0] read_value;

  wire        address_take;
  wire        data_take;
  wire        have_address;
  wire        have_data;
  wire        execute;
  wire [7:0]  write_address;
  wire        write_aligned;
  wire [5:0]  write_index;
  wire [31:0] write_value;
  wire [3:0]  write_strobe;
  wire [31:0] byte_mask;
  wire [31:0] expiry_written;
  wire        read_take;

  // Ready only out of reset and with room to hold the request
  assign s_axi_awready = rst_n & ~address_held;
  assign s_axi_wready  = rst_n & ~data_held;
  assign s_axi_arready = rst_n & ~s_axi_rvalid;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_rresp   = 2'b00;

  // Write address and data, held until both are in
  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take    = s_axi_wvalid & s_axi_wready;
  assign have_address = address_held | address_take;
  assign have_data    = data_held | data_take;
  assign execute      = have_address & have_data & (~s_axi_bvalid | s_axi_bready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      address_held <= have_address & ~execute;
      data_held    <= have_data & ~execute;
      s_axi_bvalid <= execute | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always @(posedge clk) begin
    if (address_take) begin
      held_address <= s_axi_awaddr;
    end
    if (data_take) begin
      held_data   <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // Unaligned addresses are outside the map
  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_aligned = (write_address[1:0] == 2'b00);
  assign write_index   = write_address[7:2];
  assign write_value   = data_held ? held_data : s_axi_wdata;
  assign write_strobe  = data_held ? held_strobe : s_axi_wstrb;
  assign byte_mask     = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Expiry age as written, limited to the largest allowed value
  assign expiry_written = ({23'd0, cfg_expiry_age} & ~byte_mask) | (write_value & byte_mask);

  // Configuration registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hit_enable <= 8'hFF;
      cfg_window     <= 3'd7;
      cfg_hit_delay  <= 3'd7;
      cfg_expiry_age <= EXPIRY_MAX;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= execute & write_aligned & (write_index == ADDRESS_CTRL) & write_strobe[1] & write_value[8];
      if (execute & write_aligned & (write_index == ADDRESS_CTRL) & write_strobe[0]) begin
        cfg_hit_enable <= write_value[7:0];
      end
      if (execute & write_aligned & (write_index == ADDRESS_WINDOW) & write_strobe[0]) begin
        cfg_window <= write_value[2:0];
      end
      if (execute & write_aligned & (write_index == ADDRESS_HIT_DELAY) & write_strobe[0]) begin
        cfg_hit_delay <= write_value[2:0];
      end
      if (execute & write_aligned & (write_index == ADDRESS_EXPIRY_AGE)) begin
        if (expiry_written > {23'd0, EXPIRY_MAX}) begin
          cfg_expiry_age <= EXPIRY_MAX;
        end else begin
          cfg_expiry_age <= expiry_written[8:0];
        end
      end
    end
  end

  // Read the register at the edge of the address handshake
  assign read_take = s_axi_arvalid & s_axi_arready;

  always @(*) begin
    case (s_axi_araddr[7:2])
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_CTRL:        read_value = {24'd0, cfg_hit_enable};
      ADDRESS_WINDOW:      read_value = {29'd0, cfg_window};
      ADDRESS_HIT_DELAY:   read_value = {29'd0, cfg_hit_delay};
      ADDRESS_EXPIRY_AGE:  read_value = {23'd0, cfg_expiry_age};
      ADDRESS_STATUS:      read_value = {31'd0, status_bx_unsync};
      ADDRESS_TRIGGERS:    read_value = triggers;
      ADDRESS_EXPIRED:     read_value = expired;
      ADDRESS_DROPPED:     read_value = dropped;
      ADDRESS_TRUNCATED:   read_value = truncated;
      ADDRESS_HITS:        read_value = hits;
      ADDRESS_OVERWRITTEN: read_value = overwritten;
      ADDRESS_EVENTS:      read_value = events;
      ADDRESS_LATENCY_MAX: read_value = {15'd0, latency_max};
      ADDRESS_UNSYNCED:    read_value = unsynced;
      default:             read_value = 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= 32'd0;
    end else if (read_take) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= (s_axi_araddr[1:0] == 2'b00) ? read_value : 32'd0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
