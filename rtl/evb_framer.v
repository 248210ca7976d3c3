// Event framer

module evb_framer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        merge_valid,
  input  wire        merge_header,
  input  wire        merge_cluster,
  input  wire        merge_trailer,
  input  wire [63:0] merge_word,
  input  wire [7:0]  merge_id,
  input  wire        merge_truncated,
  input  wire        merge_overwritten,
  input  wire        merge_expired,
  input  wire [15:0] merge_stamp,
  input  wire [15:0] cycle_count,
  input  wire [1:0]  stamp_wraps,
  output reg         write_valid,
  output reg  [63:0] write_data,
  output reg         count_event,
  output reg         count_truncated,
  output reg         count_overwritten,
  output reg         latency_valid,
  output reg  [16:0] latency
);

  reg  [15:0] crc;
  reg  [11:0] word_count;
  reg         first_cluster;

  wire [15:0] crc_seed;
  wire [15:0] crc_next;
  wire [11:0] trailer_count;
  wire [17:0] latency_full;

  // Restart the CRC at each header
  assign crc_seed = merge_header ? 16'hFFFF : crc;

  evb_crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (merge_word),
    .crc_out (crc_next)
  );

  assign trailer_count = word_count + 12'd1;

  // CRC and word count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc           <= 16'hFFFF;
      word_count    <= 12'd0;
      first_cluster <= 1'b0;
    end else begin
      if (merge_header | merge_cluster) begin
        crc <= crc_next;
      end
      if (merge_header) begin
        word_count    <= 12'd1;
        first_cluster <= 1'b1;
      end else if (merge_cluster) begin
        word_count    <= word_count + 12'd1;
        first_cluster <= 1'b0;
      end
    end
  end

  // Write register, with count and CRC filled into the trailer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always @(posedge clk) begin
    if (merge_trailer) begin
      write_data <= {2'b11, merge_id, trailer_count, merge_truncated, merge_overwritten, 1'b0, merge_expired, 22'd0, crc};
    end else if (merge_valid) begin
      write_data <= merge_word;
    end
  end

  // Counter events and first-word latency. The first cluster word is written
  // into the SRAM two edges after the cycle count read here, hence the 2.
  // The latency loads on cluster words alone, as only the first is read.
  // The count's wraps since the stamp extend the 16-bit difference, and a
  // latency above 131,071 cycles, or one of three wraps and more, saturates
  // at 131,071.
  assign latency_full = {stamp_wraps, cycle_count} - {2'd0, merge_stamp} + 18'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_event       <= 1'b0;
      count_truncated   <= 1'b0;
      count_overwritten <= 1'b0;
      latency_valid     <= 1'b0;
      latency           <= 17'd0;
    end else begin
      count_event       <= merge_trailer;
      count_truncated   <= merge_trailer & merge_truncated;
      count_overwritten <= merge_trailer & merge_overwritten;
      latency_valid     <= merge_cluster & first_cluster;
      if (merge_cluster) begin
        latency <= ((&stamp_wraps) | latency_full[17]) ? 17'h1FFFF : latency_full[16:0];
      end
    end
  end

endmodule
