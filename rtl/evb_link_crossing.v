// Link crossing and link port

module evb_link_crossing (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_power_on_n,
  input  wire        push_valid,
  input  wire [64:0] push_data,
  output wire        link_run,
  output wire [3:0]  link_space,
  output wire        link_flush_done,
  output wire        trailer_ack,
  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire        link_power_on_n,
  output reg         link_valid,
  output reg  [63:0] link_data,
  output reg         link_last,
  input  wire        link_ready
);

  localparam DEPTH = 8;

  // Core side
  reg  [64:0] storage [0:DEPTH-1];
  reg  [3:0]  write_gray;
  reg         core_fresh;
  reg         core_serving;
  reg         core_echo;
  reg         core_resync;
  reg  [3:0]  ack_seen;
  wire [3:0]  read_gray_core;
  wire [3:0]  read_binary_core;
  wire [3:0]  ack_gray_core;
  wire [3:0]  ack_binary_core;
  wire        token_core;
  wire        flush_start;
  wire [3:0]  write_binary;
  wire [3:0]  write_binary_next;
  wire [3:0]  used;
  wire        storage_free;

  // Link side
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;
  reg         flush_token;
  reg         flush_needed;
  reg         link_awake;
  reg         cut_pending;
  reg         event_open;
  reg  [7:0]  open_id;
  reg         word_counted;
  reg  [3:0]  ack_gray;
  wire [3:0]  write_gray_link;
  wire [3:0]  write_binary_link;
  wire        echo_link;
  wire        answered;
  wire        flush_raise;
  wire        fresh_link;
  wire        running;
  wire        transfer;
  wire        output_free;
  wire        open_after;
  wire [7:0]  id_after;
  wire        load_word;
  wire        send_cut;
  wire [64:0] read_word;
  wire [63:0] cut_word;
  wire [3:0]  read_binary_next;
  wire [3:0]  ack_binary;
  wire [3:0]  ack_binary_next;

  // Gray code conversions
  function [3:0] gray_to_binary;
    input [3:0] gray;
    begin
      gray_to_binary[3] = gray[3];
      gray_to_binary[2] = gray[3] ^ gray[2];
      gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
      gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  function [3:0] binary_to_gray;
    input [3:0] binary;
    begin
      binary_to_gray = binary ^ {1'b0, binary[3:1]};
    end
  endfunction

  // Signals from the link side. The read pointer, the trailer count and the
  // flush token are kept through a core reset alone, so that the FIFO fill
  // and the clear of the write pointer never change between clock edges as
  // the reset falls, and a flush in the first cycle after the reset finds
  // the trailer count already taken over.
  evb_sync #(.WIDTH(4)) u_read_sync (
    .clk      (core_clk),
    .rst_n    (core_power_on_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  evb_sync #(.WIDTH(4)) u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_power_on_n),
    .data_in  (ack_gray),
    .data_out (ack_gray_core)
  );

  evb_sync u_token_sync (
    .clk      (core_clk),
    .rst_n    (core_power_on_n),
    .data_in  (flush_token),
    .data_out (token_core)
  );

  assign read_binary_core = gray_to_binary(read_gray_core);
  assign ack_binary_core  = gray_to_binary(ack_gray_core);

  // Flush handshake, core half. A flush is asked for by a new value of the
  // link's token and answered by copying it into the echo. The echo and the
  // write pointer are kept through a core reset alone, so an answer is never
  // taken back and a request is answered whatever the core reset does: the
  // write pointer is cleared in the first cycle and the echo follows in the
  // second. After a core reset the core waits, fresh, for the next flush.
  assign flush_start = (token_core != core_echo) & ~core_serving;

  always @(posedge core_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      core_serving <= 1'b0;
      core_echo    <= 1'b0;
    end else if (core_serving) begin
      core_serving <= 1'b0;
      core_echo    <= token_core;
    end else if (flush_start) begin
      core_serving <= 1'b1;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_fresh  <= 1'b1;
      core_resync <= 1'b1;
    end else begin
      if (flush_start) begin
        core_fresh <= 1'b0;
      end
      if (core_serving) begin
        core_resync <= 1'b0;
      end
    end
  end

  assign link_run        = ~core_fresh & ~core_serving & (token_core == core_echo);
  assign link_flush_done = core_serving;

  // Write pointer. A core reset leaves it as it is, because the link side
  // may still be reading. It is cleared only at the start of a flush, while
  // the link side waits. It is held in Gray code alone, so that a push cut by
  // the core reset at a clock edge either moves it by one or leaves it.
  assign write_binary      = gray_to_binary(write_gray);
  assign write_binary_next = write_binary + 4'd1;
  assign used              = write_binary - read_binary_core;
  assign link_space        = link_run ? (4'd8 - used) : 4'd0;

  always @(posedge core_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      write_gray <= 4'd0;
    end else if (flush_start) begin
      write_gray <= 4'd0;
    end else if (link_run & push_valid) begin
      write_gray <= binary_to_gray(write_binary_next);
    end
  end

  // Write the word under the write pointer in every cycle in which the FIFO
  // has room, pushed or not. The link side reads it only once the pointer
  // has passed it. The write enable then depends on no flop of the core
  // reset, so a core reset at a push edge cannot leave a word half written
  // behind a pointer that has moved.
  assign storage_free = ~used[3];

  always @(posedge core_clk) begin
    if (storage_free) begin
      storage[write_binary[2:0]] <= push_data;
    end
  end

  // Trailer acknowledgements. Counts seen across a core reset are taken
  // over, not acknowledged, because the buffer they belonged to is gone.
  assign trailer_ack = ~core_resync & (ack_seen != ack_binary_core);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_seen <= 4'd0;
    end else if (core_resync) begin
      ack_seen <= ack_binary_core;
    end else if (trailer_ack) begin
      ack_seen <= ack_seen + 4'd1;
    end
  end

  // Signals from the core side
  evb_sync #(.WIDTH(4)) u_write_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_link)
  );

  evb_sync u_echo_sync (
    .clk      (link_clk),
    .rst_n    (link_power_on_n),
    .data_in  (core_echo),
    .data_out (echo_link)
  );

  evb_sync u_core_fresh_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (core_fresh),
    .data_out (fresh_link)
  );

  assign write_binary_link = gray_to_binary(write_gray_link);

  // Flush handshake, link half. A flush is needed after a link reset and
  // after the core was reset. It is asked for once the last request is
  // answered and the read pointer stands at zero, by turning the token over.
  // The token and its echo are kept through a link reset alone, so an
  // answer in flight still counts and a stale echo can never match.
  assign answered    = (flush_token == echo_link);
  assign running     = answered & ~flush_needed;
  assign flush_raise = link_awake & flush_needed & answered & (read_binary == 4'd0);

  always @(posedge link_clk or negedge link_power_on_n) begin
    if (!link_power_on_n) begin
      flush_token <= 1'b0;
    end else if (flush_raise) begin
      flush_token <= ~flush_token;
    end
  end

  // Ask for no flush while the link side is held in reset
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_awake   <= 1'b0;
      flush_needed <= 1'b1;
    end else begin
      link_awake <= 1'b1;
      if (flush_raise) begin
        flush_needed <= 1'b0;
      end else if (running & fresh_link) begin
        flush_needed <= 1'b1;
      end
    end
  end

  // Output register state
  assign transfer    = link_valid & link_ready;
  assign output_free = ~link_valid | transfer;
  assign open_after  = transfer ? ~link_last : event_open;
  assign id_after    = (transfer & (link_data[63:62] == 2'b10)) ? link_data[61:54] : open_id;
  assign send_cut    = cut_pending & output_free & open_after;
  assign load_word   = running & ~fresh_link & ~cut_pending & output_free & (read_binary != write_binary_link);
  assign read_word   = storage[read_binary[2:0]];
  assign cut_word    = {2'b11, id_after, 12'd0, 3'b001, 39'd0};

  // Read pointer, held at zero while flushed
  assign read_binary_next = read_binary + 4'd1;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (!running) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (load_word) begin
      read_binary <= read_binary_next;
      read_gray   <= binary_to_gray(read_binary_next);
    end
  end

  // Link port register
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_valid   <= 1'b0;
      link_last    <= 1'b0;
      word_counted <= 1'b0;
    end else if (load_word) begin
      link_valid   <= 1'b1;
      link_last    <= read_word[64];
      word_counted <= 1'b1;
    end else if (send_cut) begin
      link_valid   <= 1'b1;
      link_last    <= 1'b1;
      word_counted <= 1'b0;
    end else begin
      if (transfer) begin
        link_valid <= 1'b0;
      end
      if (running & fresh_link) begin
        word_counted <= 1'b0;
      end
    end
  end

  always @(posedge link_clk) begin
    if (load_word) begin
      link_data <= read_word[63:0];
    end else if (send_cut) begin
      link_data <= cut_word;
    end
  end

  // Open event and cut trailer after a core reset
  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      event_open  <= 1'b0;
      open_id     <= 8'd0;
      cut_pending <= 1'b0;
    end else begin
      if (transfer) begin
        event_open <= ~link_last;
        open_id    <= id_after;
      end
      if (running & fresh_link) begin
        cut_pending <= 1'b1;
      end else if (cut_pending & output_free) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // Trailers taken by the link, kept through a link reset alone. The count
  // is held in Gray code alone, so that a link reset at the edge of a
  // trailer either counts it or not, and never leaves the count torn.
  assign ack_binary      = gray_to_binary(ack_gray);
  assign ack_binary_next = ack_binary + 4'd1;

  always @(posedge link_clk or negedge link_power_on_n) begin
    if (!link_power_on_n) begin
      ack_gray <= 4'd0;
    end else if (transfer & link_last & word_counted) begin
      ack_gray <= binary_to_gray(ack_binary_next);
    end
  end

endmodule
