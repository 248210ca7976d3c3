// Fragment out

module evb_fragment_out #(
  parameter CONTEXTS = 8
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                frag_credit,
  output reg  [63:0]         frag_data,
  output reg                 frag_valid,
  output reg                 frag_last,
  output reg  [CONTEXTS-1:0] oldest,
  input  wire                oldest_busy,
  input  wire [7:0]          oldest_id,
  input  wire                oldest_truncated,
  input  wire                oldest_overwritten,
  input  wire [9:0]          oldest_bx,
  input  wire [1:0]          range_done,
  input  wire [1:0]          cluster_final,
  input  wire [1:0]          cluster_empty,
  input  wire [38:0]         cluster_word0,
  input  wire [38:0]         cluster_word1,
  output wire [1:0]          pop,
  output wire                free
);

  reg       credit_port;
  reg [7:0] credit_count;
  reg [6:0] word_count;

  // Register the credit port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= frag_credit;
    end
  end

  // Drain the oldest context. A final cluster of channel 0 goes first,
  // then one of channel 1, then the end word once both ranges are done
  // and both stores are empty.
  wire        credit_ready = credit_count != 8'd0;
  wire        can_send     = oldest_busy & credit_ready;
  wire        send_end     = can_send & (range_done == 2'b11) & (cluster_empty == 2'b11);
  wire        send         = (can_send & (cluster_final != 2'b00)) | send_end;
  wire [38:0] cluster      = cluster_final[0] ? cluster_word0 : cluster_word1;
  wire [63:0] end_word     = {2'b11, oldest_id, 44'd0, oldest_truncated, oldest_overwritten, 1'b0, word_count};

  // Rebuild the cluster BX. A store keeps it as a 3-bit offset from the
  // trigger BX, which saves 7 bits in every entry.
  wire [9:0]  cluster_bx = oldest_bx + {7'd0, cluster[22:20]};
  wire [63:0] data_word  = {2'b01, cluster[38:23], cluster_bx, cluster[19:16], 16'd0, cluster[15:0]};

  assign pop[0] = can_send & cluster_final[0];
  assign pop[1] = can_send & ~cluster_final[0] & cluster_final[1];
  assign free   = send_end;

  // Send the word and count credits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 8'd0;
      word_count   <= 7'd0;
      oldest       <= {{(CONTEXTS-1){1'b0}}, 1'b1};
      frag_valid   <= 1'b0;
      frag_last    <= 1'b0;
      frag_data    <= 64'd0;
    end else begin
      credit_count <= credit_count + {7'd0, credit_port} - {7'd0, send};
      frag_valid   <= send;
      frag_last    <= send_end;
      if (send) begin
        frag_data <= send_end ? end_word : data_word;
      end
      if (send_end) begin
        word_count <= 7'd0;
        oldest     <= {oldest[CONTEXTS-2:0], oldest[CONTEXTS-1]};
      end else if (send) begin
        word_count <= word_count + 7'd1;
      end
    end
  end

endmodule
