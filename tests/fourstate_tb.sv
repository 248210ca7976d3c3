// Control outputs in four states

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINK_PERIOD_NS = 12.5;
  localparam int  MAX_REPORTS    = 5;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  wire  axi_clk_out;
  logic core_rst_n;
  logic axi_rst_n;
  logic link_rst_n;

  // Hits and triggers
  logic [31:0] hit_data [8];
  logic [7:0]  hit_valid = '0;
  logic        trig_valid = 1'b0;
  logic [7:0]  trig_id = '0;
  logic [9:0]  trig_bx = '0;
  logic        trig_bx_reset = 1'b0;

  // AXI4-Lite
  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // Event port and scan
  wire  [63:0] link_data;
  wire         link_valid;
  wire         link_last;
  logic        link_ready = 1'b0;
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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_last     (link_last),
    .link_ready    (link_ready),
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

  // Check every control output at every edge once the resets have acted
  bit checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknowns = 0;

  task automatic check_outputs(input string edge_name);
    logic [23:0] control;
    if (!checking) begin
      return;
    end
    samples++;
    control = {link_valid, link_last, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
               s_axi_bresp, s_axi_rresp, axi_clk_out, scan_out};
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("fourstate: %0t at %s: link_valid %b link_last %b awready %b wready %b arready %b bvalid %b",
                 $realtime, edge_name, link_valid, link_last, s_axi_awready, s_axi_wready, s_axi_arready,
                 s_axi_bvalid);
        $display("fourstate:   rvalid %b bresp %b rresp %b axi_clk_out %b scan_out %b", s_axi_rvalid, s_axi_bresp,
                 s_axi_rresp, axi_clk_out, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) check_outputs("core_clk");
  always @(posedge link_clk) check_outputs("link_clk");
  always @(posedge axi_clk_out) check_outputs("axi_clk_out");

  // Count what the traffic reached
  int unsigned events_out = 0;
  int unsigned words_out = 0;
  int unsigned writes_done = 0;
  int unsigned reads_done = 0;

  always @(posedge link_clk) begin
    if (link_valid === 1'b1 && link_ready) begin
      words_out++;
      if (link_last === 1'b1) begin
        events_out++;
      end
    end
  end

  // BX count of the bench, restarted with each trig_bx_reset
  int bx = 0;
  int phase = 0;
  bit traffic = 1'b0;

  always @(posedge core_clk) begin
    phase = (phase == 2) ? 0 : phase + 1;
    if (phase == 0) begin
      bx = (bx + 1) % 1024;
    end
  end

  task automatic restart_bx();
    @(negedge core_clk);
    trig_bx_reset = 1'b1;
    @(negedge core_clk);
    trig_bx_reset = 1'b0;
    phase = 0;
    bx = 1023;
  endtask

  // Hits and triggers on core_clk
  initial begin
    static int unsigned next_trigger = 40;
    static int unsigned cycle = 0;
    for (int channel = 0; channel < 8; channel++) begin
      hit_data[channel] = '0;
    end
    forever begin
      @(negedge core_clk);
      cycle++;
      for (int channel = 0; channel < 8; channel++) begin
        hit_valid[channel] = traffic && ($urandom_range(2) == 0);
        hit_data[channel] = {9'(channel * 64 + $urandom_range(63)), 9'($urandom_range(511)), 4'($urandom_range(15)),
                             10'(bx)};
      end
      trig_valid = 1'b0;
      if (traffic && cycle >= next_trigger) begin
        trig_valid = 1'b1;
        trig_id = trig_id + 8'd1;
        trig_bx = 10'((bx + 1024 - 16) % 1024);
        next_trigger = cycle + 30 + $urandom_range(60);
      end
    end
  end

  // AXI master on axi_clk_out, giving up a transfer that an AXI reset cuts short
  typedef enum {WRITE_ADDRESS, WRITE_DATA, WRITE_RESPONSE, READ_ADDRESS, READ_DATA} channel_t;

  function automatic logic handshake(input channel_t channel);
    case (channel)
      WRITE_ADDRESS:  return s_axi_awvalid & s_axi_awready;
      WRITE_DATA:     return s_axi_wvalid & s_axi_wready;
      WRITE_RESPONSE: return s_axi_bready & s_axi_bvalid;
      READ_ADDRESS:   return s_axi_arvalid & s_axi_arready;
      default:        return s_axi_rready & s_axi_rvalid;
    endcase
  endfunction

  task automatic axi_wait(input channel_t channel, output bit done);
    done = 1'b0;
    for (int count = 0; count < 16 && !done; count++) begin
      @(posedge axi_clk_out);
      done = (handshake(channel) === 1'b1);
    end
    #1;
    case (channel)
      WRITE_ADDRESS:  s_axi_awvalid = 1'b0;
      WRITE_DATA:     s_axi_wvalid = 1'b0;
      WRITE_RESPONSE: s_axi_bready = 1'b0;
      READ_ADDRESS:   s_axi_arvalid = 1'b0;
      default:        s_axi_rready = 1'b0;
    endcase
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    fork
      axi_wait(WRITE_ADDRESS, address_done);
      axi_wait(WRITE_DATA, data_done);
    join
    s_axi_bready = 1'b1;
    axi_wait(WRITE_RESPONSE, response_done);
    if (response_done) begin
      writes_done++;
    end
  endtask

  task automatic axi_read(input logic [7:0] address);
    bit address_done;
    bit data_done;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    axi_wait(READ_ADDRESS, address_done);
    repeat ($urandom_range(2)) @(posedge axi_clk_out);
    #1;
    s_axi_rready = 1'b1;
    axi_wait(READ_DATA, data_done);
    if (data_done) begin
      reads_done++;
    end
  endtask

  initial begin
    static logic [7:0] registers [6] = '{8'h00, 8'h04, 8'h14, 8'h20, 8'h30, 8'h38};
    wait (traffic);
    forever begin
      @(posedge axi_clk_out);
      #1;
      case ($urandom_range(3))
        0: axi_write(8'h08, 32'($urandom_range(7)));
        1: axi_write(8'h0C, 32'($urandom_range(7)));
        default: axi_read(registers[$urandom_range(5)]);
      endcase
    end
  end

  // Link consumer
  always @(negedge link_clk) begin
    link_ready <= traffic && ($urandom_range(3) != 0);
  end

  // Resets, traffic and the resets of one domain alone
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge link_clk);
    checking = 1'b1;
    $display("fourstate: resets asserted, checking from %0t", $realtime);
    repeat (12) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    link_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    restart_bx();
    traffic = 1'b1;
    $display("fourstate: resets released, traffic from %0t", $realtime);
    repeat (500) @(posedge core_clk);

    $display("fourstate: core reset alone at %0t", $realtime);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    restart_bx();
    repeat (250) @(posedge core_clk);

    $display("fourstate: link reset alone at %0t", $realtime);
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (6) @(negedge link_clk);
    link_rst_n = 1'b1;
    repeat (250) @(posedge core_clk);

    $display("fourstate: AXI reset alone at %0t", $realtime);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    axi_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);

    // Report
    $display("fourstate: %0d edges sampled, %0d with an unknown control output", samples, unknowns);
    $display("fourstate: %0d AXI writes and %0d reads answered, %0d link words and %0d events out",
             writes_done, reads_done, words_out, events_out);
    if (unknowns != 0) begin
      $error("control outputs were unknown at %0d sampled edges", unknowns);
      $display("FOURSTATE FAIL");
    end else if (writes_done < 4 || reads_done < 4 || events_out < 2) begin
      $error("the traffic did not reach the AXI and link outputs");
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
