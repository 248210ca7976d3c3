// Core reset edges of the registers that an AXI read samples

`timescale 1ns/1ps

module reset_edges_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINK_PERIOD_NS = 12.5;
  localparam int  ROUNDS         = 24;
  localparam int  REGISTERS      = 10;
  localparam int  MAX_REPORTS    = 8;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  wire  axi_clk_out;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  // Hits and triggers
  logic [31:0] hit_data [8];
  logic [7:0]  hit_valid = '0;
  logic        trig_valid = 1'b0;
  logic [7:0]  trig_id = '0;
  logic [9:0]  trig_bx = '0;
  logic        trig_bx_reset = 1'b0;

  // AXI4-Lite, idle
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  // Event port and scan
  wire  [63:0] link_data;
  wire         link_valid;
  wire         link_last;
  wire  [11:0] scan_out;

  imola_evb dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .axi_clk_out   (axi_clk_out),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .link_rst_n    (link_rst_n),
    .hit0_data     (hit_data[0]),
    .hit0_valid    (hit_valid[0]),
    .hit1_data     (hit_data[1]),
    .hit1_valid    (hit_valid[1]),
    .hit2_data     (hit_data[2]),
    .hit2_valid    (hit_valid[2]),
    .hit3_data     (hit_data[3]),
    .hit3_valid    (hit_valid[3]),
    .hit4_data     (hit_data[4]),
    .hit4_valid    (hit_valid[4]),
    .hit5_data     (hit_data[5]),
    .hit5_valid    (hit_valid[5]),
    .hit6_data     (hit_data[6]),
    .hit6_valid    (hit_valid[6]),
    .hit7_data     (hit_data[7]),
    .hit7_valid    (hit_valid[7]),
    .trig_valid    (trig_valid),
    .trig_id       (trig_id),
    .trig_bx       (trig_bx),
    .trig_bx_reset (trig_bx_reset),
    .s_axi_awaddr  (8'h00),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (8'h00),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_last     (link_last),
    .link_ready    (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.1);
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  // The values that the AXI read mux selects from
  wire [31:0] watched [REGISTERS];
  assign watched[0] = dut.u_axi_regs.triggers;
  assign watched[1] = dut.u_axi_regs.expired;
  assign watched[2] = dut.u_axi_regs.dropped;
  assign watched[3] = dut.u_axi_regs.truncated;
  assign watched[4] = dut.u_axi_regs.hits;
  assign watched[5] = dut.u_axi_regs.overwritten;
  assign watched[6] = dut.u_axi_regs.events;
  assign watched[7] = dut.u_axi_regs.unsynced;
  assign watched[8] = {15'd0, dut.u_axi_regs.latency_max};
  assign watched[9] = {31'd0, dut.u_axi_regs.status_bx_unsync};

  string names [REGISTERS] = '{"TRIGGERS", "EXPIRED", "DROPPED", "TRUNCATED", "HITS", "OVERWRITTEN", "EVENTS",
                               "UNSYNCED", "LATENCY_MAX", "STATUS"};

  function automatic logic [31:0] cleared_value(int index);
    return (index == 9) ? 32'd1 : 32'd0;
  endfunction

  // Every change must fall at a rising edge of core_clk
  realtime last_rise = -1.0;
  bit armed = 1'b0;
  int unsigned changes = 0;
  int unsigned off_edge = 0;
  int unsigned errors = 0;
  int unsigned third_edge_clears = 0;
  int unsigned fourth_edge_clears = 0;

  always @(posedge core_clk) last_rise = $realtime;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_watch
    always @(watched[index]) begin
      if (armed) begin
        changes++;
        if ($realtime != last_rise) begin
          off_edge++;
          if (off_edge <= MAX_REPORTS)
            $display("reset_edges: %s changed to %0h at %0t, %0.3f ns after the last rising edge of core_clk",
                     names[index], watched[index], $realtime, $realtime - last_rise);
        end
      end
    end
  end

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("reset_edges: %s", text);
  endtask

  // BX count of the bench, restarted with each trig_bx_reset
  int bx = 0;
  int phase = 0;
  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    phase = (phase == 2) ? 0 : phase + 1;
    if (phase == 0) bx = (bx + 1) % 1024;
  end

  task automatic restart_bx();
    @(negedge core_clk);
    trig_bx_reset = 1'b1;
    @(negedge core_clk);
    trig_bx_reset = 1'b0;
    phase = 0;
    bx = 1023;
  endtask

  // Hits on every channel while the traffic runs
  initial begin
    for (int channel = 0; channel < 8; channel++) hit_data[channel] = '0;
    forever begin
      @(negedge core_clk);
      for (int channel = 0; channel < 8; channel++) begin
        hit_valid[channel] = traffic && ($urandom_range(2) == 0);
        hit_data[channel] = {9'(channel * 64 + $urandom_range(63)), 9'($urandom_range(511)), 4'($urandom_range(15)),
                             10'(bx)};
      end
    end
  end

  task automatic send_trigger(input int age);
    @(negedge core_clk);
    trig_valid = 1'b1;
    trig_id = trig_id + 8'd1;
    trig_bx = 10'((bx + 1024 - age) % 1024);
    @(negedge core_clk);
    trig_valid = 1'b0;
  endtask

  // Core reset that falls offset_ns after a rising AXI clock edge, with the
  // registers checked at the first four core edges after the fall
  task automatic reset_round(input int round, input real offset_ns);
    logic [31:0] prior [REGISTERS];
    bit early [REGISTERS];
    realtime fall;
    @(posedge axi_clk_out);
    #(offset_ns);
    prior = watched;
    fall = $realtime;
    core_rst_n = 1'b0;

    // First and second edges: nothing is cleared yet
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(posedge core_clk);
      #0.01;
      for (int index = 0; index < REGISTERS; index++)
        if (prior[index] != cleared_value(index) && watched[index] == cleared_value(index) && !early[index]) begin
          early[index] = 1'b1;
          report($sformatf("round %0d: %s cleared at core edge %0d after the fall at %0t", round, names[index],
                           edge_number, fall));
        end
    end

    // Third edge: count the registers cleared
    @(posedge core_clk);
    #0.01;
    for (int index = 0; index < REGISTERS; index++)
      if (prior[index] != cleared_value(index) && !early[index]) begin
        if (watched[index] == cleared_value(index)) third_edge_clears++;
        else fourth_edge_clears++;
      end

    // Fourth edge: all are cleared
    @(posedge core_clk);
    #0.01;
    for (int index = 0; index < REGISTERS; index++)
      if (watched[index] != cleared_value(index))
        report($sformatf("round %0d: %s reads %0h four core edges after the fall at %0t", round, names[index],
                         watched[index], fall));
    if (prior[4] == 0 || prior[0] == 0 || prior[8] == 0)
      report($sformatf("round %0d: HITS, TRIGGERS or LATENCY_MAX was 0 before the reset", round));

    // Release at another point of the cycle
    repeat (4) @(posedge core_clk);
    #(0.2 + (CORE_PERIOD_NS - 0.4) * (round % 7) / 7.0);
    core_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    armed = 1'b1;
    $display("reset_edges: %0d core resets, falling across one AXI cycle in steps of %0.3f ns", ROUNDS,
             (2.0 * CORE_PERIOD_NS - 0.6) / ROUNDS);

    for (int round = 0; round < ROUNDS; round++) begin
      real offset_ns = 0.18 + round * (2.0 * CORE_PERIOD_NS - 0.6) / ROUNDS;

      // Fill the counters, LATENCY_MAX and STATUS: a trigger before the BX
      // reset, one with hits and one for a BX before the restart
      repeat (6) @(posedge core_clk);
      send_trigger(0);
      restart_bx();
      traffic = 1'b1;
      repeat (60) @(posedge core_clk);
      send_trigger(16);
      repeat (60) @(posedge core_clk);
      send_trigger(600);
      repeat (90) @(posedge core_clk);
      traffic = 1'b0;
      repeat (10) @(posedge core_clk);

      reset_round(round, offset_ns);
      if (round % 6 == 5)
        $display("reset_edges: %0d rounds done, %0d register changes seen, %0d off a rising edge", round + 1, changes,
                 off_edge);
    end

    // Report
    $display("reset_edges: %0d register changes seen, %0d off a rising edge of core_clk, %0d other faults", changes,
             off_edge, errors);
    $display("reset_edges: %0d registers cleared at the third core edge after the fall, %0d at the fourth",
             third_edge_clears, fourth_edge_clears);
    if (off_edge != 0 || errors != 0) begin
      $error("registers read by the AXI port changed between core clock edges or were cleared at the wrong edge");
      $display("RESET EDGES FAIL");
    end else if (changes < 10 * ROUNDS) begin
      $error("too few register changes were seen to judge the resets");
      $display("RESET EDGES FAIL");
    end else begin
      $display("RESET EDGES PASS");
    end
    $finish;
  end

endmodule
