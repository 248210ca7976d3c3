// Link crossing and link port of release 2.0, kept for the refusals of the flush proof and sweep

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
  reg         core_ack;
  reg         core_resync;
  reg  [3:0]  ack_seen;
  wire [3:0]  read_gray_core;
  wire [3:0]  read_binary_core;
  wire [3:0]  ack_gray_core;
  wire [3:0]  ack_binary_core;
  wire        request_core;
  wire [3:0]  write_binary;
  wire [3:0]  write_binary_next;
  wire [3:0]  used;
  wire        storage_free;

  // Link side
  reg  [3:0]  read_binary;
  reg  [3:0]  read_gray;
  reg         flush_request;
  reg         flush_wait;
  reg         cut_pending;
  reg         event_open;
  reg  [7:0]  open_id;
  reg         word_counted;
  reg  [3:0]  ack_gray;
  wire [3:0]  write_gray_link;
  wire [3:0]  write_binary_link;
  wire        ack_link;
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

  // Signals from the link side. The read pointer and the flush request are
  // kept through a core reset alone, so that the FIFO fill and the clear of
  // the write pointer never change between clock edges as the reset falls.
  evb_sync #(.WIDTH(4)) u_read_sync (
    .clk      (core_clk),
    .rst_n    (core_power_on_n),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  evb_sync #(.WIDTH(4)) u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (ack_gray),
    .data_out (ack_gray_core)
  );

  evb_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_power_on_n),
    .data_in  (flush_request),
    .data_out (request_core)
  );

  assign read_binary_core = gray_to_binary(read_gray_core);
  assign ack_binary_core  = gray_to_binary(ack_gray_core);

  // Flush handshake, core half. After a core reset the core waits for a
  // flush, so that both pointers restart from zero together.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_fresh  <= 1'b1;
      core_ack    <= 1'b0;
      core_resync <= 1'b1;
    end else if (request_core) begin
      core_fresh <= 1'b0;
      core_ack   <= 1'b1;
    end else if (core_ack) begin
      core_ack    <= 1'b0;
      core_resync <= 1'b0;
    end
  end

  assign link_run        = ~core_fresh & ~core_ack & ~request_core;
  assign link_flush_done = core_ack & ~request_core;

  // Write pointer. A core reset leaves it as it is, because the link side
  // may still be reading. It is cleared only during the flush, while the
  // link side waits. It is held in Gray code alone, so that a push cut by
  // the core reset at a clock edge either moves it by one or leaves it.
  assign write_binary      = gray_to_binary(write_gray);
  assign write_binary_next = write_binary + 4'd1;
  assign used              = write_binary - read_binary_core;
  assign link_space        = link_run ? (4'd8 - used) : 4'd0;

  always @(posedge core_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      write_gray <= 4'd0;
    end else if (request_core) begin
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

  evb_sync u_core_ack_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (core_ack),
    .data_out (ack_link)
  );

  evb_sync u_core_fresh_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (core_fresh),
    .data_out (fresh_link)
  );

  assign write_binary_link = gray_to_binary(write_gray_link);

  // Flush handshake, link half: request, wait for the core to drop its
  // acknowledge, then run
  assign running = ~flush_request & ~flush_wait;

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      flush_request <= 1'b1;
      flush_wait    <= 1'b0;
    end else if (flush_request) begin
      if (ack_link) begin
        flush_request <= 1'b0;
        flush_wait    <= 1'b1;
      end
    end else if (flush_wait) begin
      if (!ack_link) begin
        flush_request <= fresh_link;
        flush_wait    <= 1'b0;
      end
    end else if (fresh_link) begin
      flush_request <= 1'b1;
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
