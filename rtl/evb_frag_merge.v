// Fragment merge

module evb_frag_merge #(
  parameter SLICES      = 4,
  parameter ORDER_WIDTH = 43
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire [SLICES*64-1:0]   frag_data,
  input  wire [SLICES-1:0]      frag_valid,
  input  wire [SLICES-1:0]      frag_last,
  output reg  [SLICES-1:0]      frag_credit,
  input  wire                   order_push,
  input  wire [ORDER_WIDTH-1:0] order_entry,
  output wire                   order_ready,
  output reg                    order_pop,
  input  wire                   write_ready,
  output reg                    merge_valid,
  output reg                    merge_header,
  output reg                    merge_cluster,
  output reg                    merge_trailer,
  output reg  [63:0]            merge_word,
  output reg  [7:0]             merge_id,
  output reg                    merge_truncated,
  output reg                    merge_overwritten,
  output reg                    merge_expired,
  output reg  [15:0]            merge_stamp
);

  localparam INGRESS_DEPTH = 8;
  localparam ORDER_DEPTH   = 16;

  // Order entry fields, as the trigger queue writes them
  localparam ID_LSB      = 0;
  localparam BX_LSB      = 8;
  localparam WINDOW_LSB  = 18;
  localparam DELAY_LSB   = 21;
  localparam DROPPED_BIT = 24;
  localparam UNSYNC_BIT  = 25;
  localparam STAMP_LSB   = 26;
  localparam EXPIRED_BIT = 42;

  reg  [SLICES-1:0]      link_valid;
  reg  [SLICES-1:0]      link_last;
  reg  [SLICES*64-1:0]   link_data;
  reg  [SLICES*4-1:0]    credit_pending;
  reg                    state_start;
  reg                    state_slices;
  reg                    state_close;
  reg  [1:0]             slice_index;
  reg                    event_truncated;
  reg                    event_overwritten;

  wire [SLICES-1:0]      link_load;
  wire [SLICES*65-1:0]   ingress_head;
  wire [SLICES-1:0]      ingress_valid;
  wire [SLICES*4-1:0]    ingress_count;
  reg  [SLICES-1:0]      ingress_pop;
  wire [ORDER_WIDTH-1:0] order_head;
  wire                   order_valid;
  wire [4:0]             order_count;
  wire [64:0]            slice_head;
  wire                   slice_valid;
  wire                   slice_end;
  wire                   end_truncated;
  wire                   end_overwritten;
  wire [63:0]            header_word;
  reg                    emit_header;
  reg                    emit_cluster;
  reg                    emit_trailer;
  reg                    start_next;
  reg                    slices_next;
  reg                    close_next;
  reg  [1:0]             slice_index_next;
  reg                    truncated_next;
  reg                    overwritten_next;
  genvar                 slice;
  integer                index;

  // Link end registers and ingress FIFOs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= {SLICES{1'b0}};
    end else begin
      link_valid <= frag_valid;
    end
  end

  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_ingress
      // Load the link end register with a word, or where the link differs
      // from it, which the slice's own output register allows only with a
      // word or just after an end word. The valid term also ends the unknown
      // value from power-up in a four-state simulation.
      assign link_load[slice] = frag_valid[slice] | (frag_last[slice] != link_last[slice])
                                | (frag_data[slice*64 +: 64] != link_data[slice*64 +: 64]);

      always @(posedge clk) begin
        if (link_load[slice]) begin
          link_last[slice]             <= frag_last[slice];
          link_data[slice*64 +: 64]    <= frag_data[slice*64 +: 64];
        end
      end

      evb_word_fifo #(
        .WIDTH     (65),
        .ADDR_BITS (3)
      ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (1'b0),
        .push       (link_valid[slice]),
        .push_data  ({link_last[slice], link_data[slice*64 +: 64]}),
        .pop        (ingress_pop[slice]),
        .head_data  (ingress_head[slice*65 +: 65]),
        .count      (ingress_count[slice*4 +: 4])
      );

      assign ingress_valid[slice] = (ingress_count[slice*4 +: 4] != 4'd0);
    end
  endgenerate

  // Return one credit per freed slot, and the whole depth after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_credit <= {SLICES{1'b0}};
      credit_pending <= {SLICES{INGRESS_DEPTH[3:0]}};
    end else begin
      for (index = 0; index < SLICES; index = index + 1) begin
        frag_credit[index] <= (credit_pending[index*4 +: 4] != 4'd0);
        if (ingress_pop[index] & (credit_pending[index*4 +: 4] == 4'd0)) begin
          credit_pending[index*4 +: 4] <= 4'd1;
        end else if (~ingress_pop[index] & (credit_pending[index*4 +: 4] != 4'd0)) begin
          credit_pending[index*4 +: 4] <= credit_pending[index*4 +: 4] - 4'd1;
        end
      end
    end
  end

  // Order FIFO, one entry per dispatched or expired trigger
  evb_word_fifo #(
    .WIDTH     (ORDER_WIDTH),
    .ADDR_BITS (4)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .push       (order_push),
    .push_data  (order_entry),
    .pop        (order_pop),
    .head_data  (order_head),
    .count      (order_count)
  );

  assign order_valid = (order_count != 5'd0);

  // Leave room for the entry already on its way
  assign order_ready = ({1'b0, order_count} + {5'd0, order_push}) < ORDER_DEPTH[5:0];

  // Header word of the trigger in turn
  assign header_word = {2'b10, order_head[ID_LSB +: 8], order_head[BX_LSB +: 10], order_head[WINDOW_LSB +: 3],
                        order_head[DELAY_LSB +: 3], order_head[EXPIRED_BIT], order_head[DROPPED_BIT],
                        order_head[UNSYNC_BIT], 35'd0};

  // Head of the slice in turn
  assign slice_head      = ingress_head[slice_index*65 +: 65];
  assign slice_valid     = ingress_valid[slice_index];
  assign slice_end       = slice_head[64];
  assign end_truncated   = slice_head[9];
  assign end_overwritten = slice_head[8];

  // Choose the next word: the header, the clusters of slices 0 to 3, then
  // the trailer. An end word is not forwarded, and the last one closes the
  // event in the same cycle.
  always @(*) begin
    emit_header      = 1'b0;
    emit_cluster     = 1'b0;
    emit_trailer     = 1'b0;
    order_pop        = 1'b0;
    ingress_pop      = {SLICES{1'b0}};
    start_next       = state_start;
    slices_next      = state_slices;
    close_next       = state_close;
    slice_index_next = slice_index;
    truncated_next   = event_truncated;
    overwritten_next = event_overwritten;

    if (state_start) begin
      truncated_next   = 1'b0;
      overwritten_next = 1'b0;
      slice_index_next = 2'd0;
      if (order_valid & write_ready) begin
        emit_header = 1'b1;
        start_next  = 1'b0;
        slices_next = ~order_head[EXPIRED_BIT];
        close_next  = order_head[EXPIRED_BIT];
      end
    end

    if (state_slices & slice_valid & write_ready) begin
      ingress_pop[slice_index] = 1'b1;
      if (!slice_end) begin
        emit_cluster = 1'b1;
      end else begin
        truncated_next   = event_truncated | end_truncated;
        overwritten_next = event_overwritten | end_overwritten;
        slice_index_next = slice_index + 2'd1;
        if (slice_index == 2'd3) begin
          emit_trailer = 1'b1;
          order_pop    = 1'b1;
          start_next   = 1'b1;
          slices_next  = 1'b0;
        end
      end
    end

    if (state_close & write_ready) begin
      emit_trailer = 1'b1;
      order_pop    = 1'b1;
      start_next   = 1'b1;
      close_next   = 1'b0;
    end
  end

  // Merge state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_start       <= 1'b1;
      state_slices      <= 1'b0;
      state_close       <= 1'b0;
      slice_index       <= 2'd0;
      event_truncated   <= 1'b0;
      event_overwritten <= 1'b0;
      merge_valid       <= 1'b0;
      merge_header      <= 1'b0;
      merge_cluster     <= 1'b0;
      merge_trailer     <= 1'b0;
    end else begin
      state_start       <= start_next;
      state_slices      <= slices_next;
      state_close       <= close_next;
      slice_index       <= slice_index_next;
      event_truncated   <= truncated_next;
      event_overwritten <= overwritten_next;
      merge_valid       <= emit_header | emit_cluster | emit_trailer;
      merge_header      <= emit_header;
      merge_cluster     <= emit_cluster;
      merge_trailer     <= emit_trailer;
    end
  end

  // Merge output register. The word is loaded in every cycle, so that its
  // select depends on the state alone and not on the FIFO heads.
  always @(posedge clk) begin
    merge_word        <= state_start ? header_word : slice_head[63:0];
    merge_id          <= order_head[ID_LSB +: 8];
    merge_truncated   <= truncated_next;
    merge_overwritten <= overwritten_next;
    merge_expired     <= order_head[EXPIRED_BIT];
    if (state_start) begin
      merge_stamp <= order_head[STAMP_LSB +: 16];
    end
  end

endmodule
