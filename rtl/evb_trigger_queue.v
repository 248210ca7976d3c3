// Trigger queue

module evb_trigger_queue #(
  parameter SLICES      = 4,
  parameter ORDER_WIDTH = 43
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   trig_valid,
  input  wire [7:0]             trig_id,
  input  wire [9:0]             trig_bx,
  input  wire [9:0]             bx_count,
  input  wire                   bx_tick,
  input  wire                   bx_restart,
  input  wire                   bx_first_half,
  input  wire                   bx_unsync,
  input  wire [2:0]             cfg_window,
  input  wire [2:0]             cfg_hit_delay,
  input  wire [8:0]             cfg_expiry_age,
  input  wire [SLICES-1:0]      dsp_credit,
  output reg  [SLICES-1:0]      dsp_valid,
  output reg  [SLICES*8-1:0]    dsp_id,
  output reg  [SLICES*10-1:0]   dsp_bx,
  output reg  [SLICES*3-1:0]    dsp_window,
  output reg  [SLICES*3-1:0]    dsp_delay,
  input  wire                   order_ready,
  output reg                    order_push,
  output reg  [ORDER_WIDTH-1:0] order_entry,
  input  wire                   order_pop,
  output reg  [15:0]            cycle_count,
  output wire [1:0]             stamp_wraps,
  output reg                    count_trigger,
  output reg                    count_expired,
  output reg                    count_dropped,
  output reg                    count_unsynced
);

  localparam ENTRIES     = 16;
  localparam ENTRY_WIDTH = ORDER_WIDTH - 1;

  // Entry fields, shared with the merge's order entry
  localparam ID_LSB      = 0;
  localparam BX_LSB      = 8;
  localparam BX_MSB      = 17;
  localparam WINDOW_LSB  = 18;
  localparam DELAY_LSB   = 21;

  reg                   port_valid;
  reg [7:0]             port_id;
  reg [9:0]             port_bx;
  reg [ENTRY_WIDTH-1:0] entry_data [0:ENTRIES-1];
  reg [ENTRIES-1:0]     entry_stale;
  reg [ENTRIES-1:0]     stale_next;
  reg [3:0]             write_pointer;
  reg [3:0]             read_pointer;
  reg [4:0]             fill;
  reg                   dropped_pending;
  reg                   head_valid;
  reg                   head_stale;
  reg [ENTRY_WIDTH-1:0] head_entry;
  reg [SLICES-1:0]      credit_pulse;
  reg [SLICES*4-1:0]    credit;
  reg [SLICES-1:0]      credit_available;
  reg [5:0]             wraps_none;
  reg [5:0]             wraps_one;
  reg [5:0]             wraps_two;
  reg [5:0]             wraps_more;
  reg [5:0]             left_none;
  reg [5:0]             left_one;
  reg [5:0]             left_two;
  reg [5:0]             left_more;

  wire                   queue_full;
  wire                   accept;
  wire                   drop;
  wire [9:0]             write_age;
  wire                   write_before_restart;
  wire                   write_stale;
  wire [ENTRY_WIDTH-1:0] write_entry;
  wire [ENTRY_WIDTH-1:0] read_entry;
  wire [9:0]             read_age;
  wire                   head_expires;
  wire                   dispatch;
  wire                   expire;
  wire                   pop;
  wire                   stale_load;
  wire                   head_load;
  wire                   count_wrap;
  integer                index;

  // Trigger port register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= trig_valid;
    end
  end

  // Take the trigger fields only with their valid, since no other cycle
  // reads them
  always @(posedge clk) begin
    if (trig_valid) begin
      port_id <= trig_id;
      port_bx <= trig_bx;
    end
  end

  // Free-running cycle count for the latency stamp
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Wraps of the cycle count since each stamp. Triggers leave in the order
  // of their stamps, from the trigger queue through the merge's order FIFO,
  // and the merge pops each one after its trailer. So it suffices to count
  // the triggers between the accept and that pop by the number of wraps
  // since their stamp: none, one, two, or three and more. The trigger at the
  // merge is the oldest, and stamp_wraps gives its wraps, which extend its
  // 16-bit stamp difference to the full latency up to 3 x 65,536 cycles and
  // mark anything older. A stamp taken at the edge of a wrap has seen it.
  // At most 16 + 1 + 16 triggers are counted at a time.
  assign count_wrap  = &cycle_count;
  assign stamp_wraps = (wraps_more != 6'd0) ? 2'd3 :
                       (wraps_two  != 6'd0) ? 2'd2 :
                       (wraps_one  != 6'd0) ? 2'd1 : 2'd0;

  always @(*) begin
    left_none = wraps_none - {5'd0, order_pop & (stamp_wraps == 2'd0)};
    left_one  = wraps_one  - {5'd0, order_pop & (stamp_wraps == 2'd1)};
    left_two  = wraps_two  - {5'd0, order_pop & (stamp_wraps == 2'd2)};
    left_more = wraps_more - {5'd0, order_pop & (stamp_wraps == 2'd3)};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wraps_none <= 6'd0;
      wraps_one  <= 6'd0;
      wraps_two  <= 6'd0;
      wraps_more <= 6'd0;
    end else if (count_wrap) begin
      wraps_none <= 6'd0;
      wraps_one  <= left_none + {5'd0, accept};
      wraps_two  <= left_one;
      wraps_more <= left_two + left_more;
    end else begin
      wraps_none <= left_none + {5'd0, accept};
      wraps_one  <= left_one;
      wraps_two  <= left_two;
      wraps_more <= left_more;
    end
  end

  // Accept or drop. The entry keeps the configuration in force now.
  assign queue_full  = fill[4];
  assign accept      = port_valid & ~queue_full;
  assign drop        = port_valid & queue_full;
  assign write_entry = {cycle_count, bx_unsync, dropped_pending, cfg_hit_delay, cfg_window, port_bx, port_id};

  // Expire on entry what is already too old. While the count is below 512
  // after a restart, a trigger BX above the count is a BX before the restart,
  // which its modular age would show as young.
  assign write_age            = bx_count - port_bx;
  assign write_before_restart = bx_first_half & (port_bx > bx_count);
  assign write_stale          = (write_age >= 10'd512) | write_before_restart | bx_restart;

  // The drop mark and the write pointer change only with a trigger at the
  // port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_pending <= 1'b0;
      write_pointer   <= 4'd0;
    end else if (port_valid) begin
      dropped_pending <= queue_full;
      write_pointer   <= write_pointer + {3'd0, ~queue_full};
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      entry_data[write_pointer] <= write_entry;
    end
  end

  // Mark stale entries. An entry turns stale when its age reaches 512 BX, or
  // when the count restarts, and stays stale, so its 10-bit age never wraps.
  // The marks load together on a write, a restart or a BX tick, the only
  // cycles in which one of them can change
  assign stale_load = accept | bx_restart | bx_tick;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      stale_next[index] = entry_stale[index] | bx_restart
                          | (bx_tick && bx_count == {~entry_data[index][BX_MSB], entry_data[index][BX_MSB-1:BX_LSB]});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_stale <= {ENTRIES{1'b0}};
    end else if (stale_load) begin
      for (index = 0; index < ENTRIES; index = index + 1) begin
        entry_stale[index] <= (accept && write_pointer == index[3:0]) ? write_stale : stale_next[index];
      end
    end
  end

  // Head register, idle for one cycle after a pop. The expiry check is made
  // on the way into it. The entry loads where it differs from the slot under
  // the read pointer, and also after each accepted trigger, which ends the
  // unknown value that it holds from power-up in a four-state simulation.
  assign read_entry = entry_data[read_pointer];
  assign read_age   = bx_count - read_entry[BX_MSB:BX_LSB];
  assign head_load  = (read_entry != head_entry) | count_trigger;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_stale <= 1'b0;
    end else begin
      head_valid <= (fill != 5'd0) & ~pop;
      head_stale <= entry_stale[read_pointer] | bx_restart | (read_age > {1'b0, cfg_expiry_age});
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_entry <= read_entry;
    end
  end

  // Dispatch the head to all slices, or expire it
  assign head_expires = head_stale | bx_restart;
  assign dispatch     = head_valid & ~head_expires & (&credit_available) & order_ready;
  assign expire       = head_valid & head_expires & order_ready;
  assign pop          = dispatch | expire;

  // Read pointer and fill level
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      fill         <= 5'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (accept & ~pop) begin
        fill <= fill + 5'd1;
      end else if (pop & ~accept) begin
        fill <= fill - 5'd1;
      end
    end
  end

  // Context credits of the slices
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse     <= {SLICES{1'b0}};
      credit_available <= {SLICES{1'b0}};
      credit           <= {SLICES*4{1'b0}};
    end else begin
      credit_pulse <= dsp_credit;
      for (index = 0; index < SLICES; index = index + 1) begin
        if (credit_pulse[index] & ~dispatch) begin
          credit[index*4 +: 4]    <= credit[index*4 +: 4] + 4'd1;
          credit_available[index] <= 1'b1;
        end else if (dispatch & ~credit_pulse[index]) begin
          credit[index*4 +: 4]    <= credit[index*4 +: 4] - 4'd1;
          credit_available[index] <= (credit[index*4 +: 4] != 4'd1);
        end
      end
    end
  end

  // Dispatch register, one copy per slice
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= {SLICES{1'b0}};
    end else begin
      dsp_valid <= {SLICES{dispatch}};
    end
  end

  always @(posedge clk) begin
    if (dispatch) begin
      dsp_id     <= {SLICES{head_entry[ID_LSB +: 8]}};
      dsp_bx     <= {SLICES{head_entry[BX_LSB +: 10]}};
      dsp_window <= {SLICES{head_entry[WINDOW_LSB +: 3]}};
      dsp_delay  <= {SLICES{head_entry[DELAY_LSB +: 3]}};
    end
  end

  // Order entry to the merge, with the expired flag on top
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_push <= 1'b0;
    end else begin
      order_push <= pop;
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      order_entry <= {expire, head_entry};
    end
  end

  // Counter events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_trigger  <= 1'b0;
      count_expired  <= 1'b0;
      count_dropped  <= 1'b0;
      count_unsynced <= 1'b0;
    end else begin
      count_trigger  <= accept;
      count_expired  <= expire;
      count_dropped  <= drop;
      count_unsynced <= accept & bx_unsync;
    end
  end

endmodule
