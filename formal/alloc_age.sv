// Trigger age at allocation

// Count the index words written since the last core reset or BX reset, at
// most 512, as the index write of a slice counts them
module written_count (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       bx_start,
  input  wire       bx_reset,
  input  wire [9:0] bx_count,
  input  wire       first_half,
  input  wire       alloc_valid,
  input  wire [9:0] alloc_age
);

  reg       bx_seen;
  reg [9:0] written;
  reg [9:0] written_next;

  always @* begin
    written_next = written;
    if (bx_start & bx_reset) begin
      written_next = 10'd0;
    end else if (bx_start & bx_seen & (written != 10'd512)) begin
      written_next = written + 10'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 10'd0;
      bx_seen <= 1'b0;
    end else begin
      written <= written_next;
      if (bx_start) begin
        bx_seen <= 1'b1;
      end
    end
  end

  // Check that no allocated trigger is older than the written index, and
  // show one that is exactly as old
  always @* begin
    if (rst_n) begin
      assert (!(alloc_valid && alloc_age > written_next));
      cover (alloc_valid && alloc_age == written_next && alloc_age != 10'd0);
    end
  end

`ifndef ALLOCATION_ONLY
  // Check the count against the slice's BX count, with the first-half flag
  // delayed as the count is
  always @* begin
    if (rst_n) begin
      assert (written <= 10'd512);
      if (!bx_seen) begin
        assert (written == 10'd0);
        assert (bx_count == 10'd0);
        assert (bx_start);
      end
      if (first_half) begin
        assert (written_next >= bx_count);
        assert (bx_count < 10'd512);
      end else begin
        assert (written_next == 10'd512);
      end
    end
  end
`endif

endmodule

module alloc_age_check (
  input  wire        core_clk,
  input  wire        link_clk,
  input  wire        core_rst_n,
  input  wire        axi_rst_n,
  input  wire        link_rst_n,
  input  wire [31:0] hit0_data,
  input  wire        hit0_valid,
  input  wire [31:0] hit1_data,
  input  wire        hit1_valid,
  input  wire [31:0] hit2_data,
  input  wire        hit2_valid,
  input  wire [31:0] hit3_data,
  input  wire        hit3_valid,
  input  wire [31:0] hit4_data,
  input  wire        hit4_valid,
  input  wire [31:0] hit5_data,
  input  wire        hit5_valid,
  input  wire [31:0] hit6_data,
  input  wire        hit6_valid,
  input  wire [31:0] hit7_data,
  input  wire        hit7_valid,
  input  wire        trig_valid,
  input  wire [7:0]  trig_id,
  input  wire [9:0]  trig_bx,
  input  wire        trig_bx_reset,
  input  wire [7:0]  s_axi_awaddr,
  input  wire        s_axi_awvalid,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  input  wire        s_axi_bready,
  input  wire [7:0]  s_axi_araddr,
  input  wire        s_axi_arvalid,
  input  wire        s_axi_rready,
  input  wire        link_ready,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [11:0] scan_in
);

  wire        axi_clk_out;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [63:0] link_data;
  wire        link_valid;
  wire        link_last;
  wire [11:0] scan_out;

  imola_evb dut (.*);

  // Start in a core reset, in mission mode
  reg first = 1'b1;

  always @(posedge core_clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!core_rst_n);
    end
    assume (!test_mode);
    assume (!scan_en);
  end

  // Delay the first-half flag as the BX count is delayed into the slices
  reg first_half_port;
  reg first_half_slice;

  always @(posedge core_clk or negedge dut.core_reset_n) begin
    if (!dut.core_reset_n) begin
      first_half_port  <= 1'b1;
      first_half_slice <= 1'b1;
    end else begin
      first_half_port  <= dut.bx_first_half;
      first_half_slice <= first_half_port;
    end
  end

  written_count u_count0 (
    .clk         (core_clk),
    .rst_n       (dut.core_reset_n),
    .bx_start    (dut.u_slice0.bx_start),
    .bx_reset    (dut.u_slice0.bx_reset_port),
    .bx_count    (dut.u_slice0.u_trigger_receive.bx_count_port),
    .first_half  (first_half_slice),
    .alloc_valid (dut.u_slice0.alloc_valid),
    .alloc_age   (dut.u_slice0.alloc_age)
  );

  written_count u_count1 (
    .clk         (core_clk),
    .rst_n       (dut.core_reset_n),
    .bx_start    (dut.u_slice1.bx_start),
    .bx_reset    (dut.u_slice1.bx_reset_port),
    .bx_count    (dut.u_slice1.u_trigger_receive.bx_count_port),
    .first_half  (first_half_slice),
    .alloc_valid (dut.u_slice1.alloc_valid),
    .alloc_age   (dut.u_slice1.alloc_age)
  );

  written_count u_count2 (
    .clk         (core_clk),
    .rst_n       (dut.core_reset_n),
    .bx_start    (dut.u_slice2.bx_start),
    .bx_reset    (dut.u_slice2.bx_reset_port),
    .bx_count    (dut.u_slice2.u_trigger_receive.bx_count_port),
    .first_half  (first_half_slice),
    .alloc_valid (dut.u_slice2.alloc_valid),
    .alloc_age   (dut.u_slice2.alloc_age)
  );

  written_count u_count3 (
    .clk         (core_clk),
    .rst_n       (dut.core_reset_n),
    .bx_start    (dut.u_slice3.bx_start),
    .bx_reset    (dut.u_slice3.bx_reset_port),
    .bx_count    (dut.u_slice3.u_trigger_receive.bx_count_port),
    .first_half  (first_half_slice),
    .alloc_valid (dut.u_slice3.alloc_valid),
    .alloc_age   (dut.u_slice3.alloc_age)
  );

`ifndef ALLOCATION_ONLY
  // The checks below hold in every reachable state and make the check
  // inductive, and they are proved with it

  // Check the queue's pointers and fill level
  wire [3:0] read_pointer  = dut.u_trigger_queue.read_pointer;
  wire [3:0] write_pointer = dut.u_trigger_queue.write_pointer;
  wire [4:0] fill          = dut.u_trigger_queue.fill;

  always @* begin
    if (dut.core_reset_n) begin
      assert (fill <= 5'd16);
      assert (fill[3:0] == write_pointer - read_pointer);
    end
  end

  // Check that every queued entry that is not stale lies at or below the
  // count in the first half after a restart
  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire [3:0] position = entry[3:0] - read_pointer;
      wire       queued   = {1'b0, position} < fill;
      wire [9:0] bx       = dut.u_trigger_queue.entry_data[entry][17:8];

      always @* begin
        if (dut.core_reset_n && queued && !dut.u_trigger_queue.entry_stale[entry]) begin
          assert (!dut.bx_first_half || bx <= dut.bx_count);
        end
      end
    end
  endgenerate

  // Check the head that may be dispatched, against the count now
  wire [9:0] head_bx  = dut.u_trigger_queue.head_entry[17:8];
  wire [9:0] head_age = dut.bx_count - head_bx;

  always @* begin
    if (dut.core_reset_n && dut.u_trigger_queue.head_valid && !dut.u_trigger_queue.head_stale) begin
      assert (head_age <= 10'd512);
      assert (!dut.bx_first_half || head_bx <= dut.bx_count);
    end
  end

  // Check each dispatch register against the count broadcast with it
  genvar slice;

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
      wire [9:0] count = dut.slice_bx_count[slice*10 +: 10];
      wire [9:0] bx    = dut.dsp_bx[slice*10 +: 10];
      wire [9:0] age   = count - bx;

      always @* begin
        if (dut.core_reset_n && dut.dsp_valid[slice]) begin
          assert (age <= 10'd512);
          assert (!first_half_port || bx <= count);
        end
      end
    end
  endgenerate

`endif

endmodule
