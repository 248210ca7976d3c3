// Cluster store, one channel

module evb_cluster_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hit_read,
  output wire        room,
  input  wire        merge_read,
  input  wire        merge_kept,
  input  wire [24:0] merge_hit,
  input  wire [3:0]  frontier,
  input  wire [2:0]  delay,
  input  wire        range_done,
  input  wire        pop,
  output wire        head_final,
  output wire        empty,
  output reg  [38:0] head_word
);

  // While the head (opened by a hit that arrived at offset a, with
  // timestamp offset j <= a) is not final, no BX past j + D <= a + D has
  // passed the merge, so every entry was opened by one of the at most
  // 3 (D + 1) = 24 hits that arrived in a to a + D. A full store therefore
  // always has a final head, and only the fragment credits can hold it.
  localparam ENTRIES = 24;

  reg [4:0] head;
  reg [4:0] tail;
  reg [4:0] claims;

  // Split the hit into its key, map bit and ToT field
  wire [18:0] hit_key   = {merge_hit[24:9], merge_hit[2:0]};
  wire [1:0]  hit_row   = merge_hit[8:7];
  wire [3:0]  row_bit   = 4'b0001 << hit_row;
  wire [15:0] tot_field = {12'd0, merge_hit[6:3]} << {hit_row, 2'b00};

  // Compare the hit with every entry. At most one valid entry of a key is
  // joinable, and the hit joins it while its row is free.
  wire [ENTRIES-1:0]    entry_valid;
  wire [ENTRIES*39-1:0] entry_word;
  wire [ENTRIES-1:0]    same_key;
  wire [ENTRIES-1:0]    join_entry;
  wire                  open_entry = merge_kept & ~|join_entry;
  wire                  flag_load  = open_entry | pop;

  genvar e;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg        valid;
      reg        joinable;
      reg [18:0] key;
      reg [3:0]  map;
      reg [15:0] tot;

      wire write = open_entry & (tail == e);

      assign same_key[e]            = valid & joinable & (key == hit_key);
      assign join_entry[e]          = merge_kept & same_key[e] & ~|(map & row_bit);
      assign entry_valid[e]         = valid;
      assign entry_word[e*39 +: 39] = {key, map, tot};

      // Open at the tail and join
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          key <= 19'd0;
          map <= 4'd0;
          tot <= 16'd0;
        end else if (write) begin
          key <= hit_key;
          map <= row_bit;
          tot <= tot_field;
        end else if (join_entry[e]) begin
          map <= map | row_bit;
          tot <= tot | tot_field;
        end
      end

      // Open, close to joins, and close at the head. Every flag of the
      // store loads on flag_load, and the next values are kept, so
      // synthesis gates all of them on that one enable.
      (* keep *) wire valid_new    = write | (valid & ~(pop & (head == e)));
      (* keep *) wire joinable_new = write | (joinable & ~(open_entry & same_key[e]));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid    <= 1'b0;
          joinable <= 1'b0;
        end else if (flag_load) begin
          valid    <= valid_new;
          joinable <= joinable_new;
        end
      end
    end
  endgenerate

  // Step the pointers
  wire [4:0] head_next = (head == ENTRIES - 1) ? 5'd0 : head + 5'd1;
  wire [4:0] tail_next = (tail == ENTRIES - 1) ? 5'd0 : tail + 5'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (open_entry) begin
        tail <= tail_next;
      end
    end
  end

  // Read the head entry
  reg head_valid;

  integer slot;

  always @* begin
    head_valid = 1'b0;
    head_word  = 39'd0;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      if (head == slot[4:0]) begin
        head_valid = head_valid | entry_valid[slot];
        head_word  = head_word | entry_word[slot*39 +: 39];
      end
    end
  end

  // Release the head once no hit that arrives later can join it
  wire [3:0] head_last = {1'b0, head_word[22:20]} + {1'b0, delay};

  assign empty      = ~head_valid;
  assign head_final = head_valid & (range_done | (frontier > head_last));

  // Count the entries and the reads in flight. A read whose hit is
  // dropped or joins an entry gives its claim back at the merge.
  wire release_claim = merge_read & ~open_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claims <= 5'd0;
    end else begin
      claims <= claims + {4'd0, hit_read} - {4'd0, release_claim} - {4'd0, pop};
    end
  end

  // Leave room for a read in the next cycle without counting what this
  // cycle frees
  assign room = ({1'b0, claims} + {5'd0, hit_read}) < ENTRIES;

endmodule
