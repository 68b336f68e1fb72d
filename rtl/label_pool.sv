module label_pool
  import dace_spf_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  output logic alloc_valid,
  output label_t alloc_label,
  input  logic alloc_take,

  input  logic free_valid,
  input  label_t free_label
);

  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);
  localparam int WORD = 32;
  localparam int GROUPS = NUM_LABELS / WORD;
  localparam int BIT_W = $clog2(WORD);
  localparam int GROUP_W = $clog2(GROUPS);

  logic [NUM_LABELS-1:0] free_map;

  label_t [QUEUE_DEPTH-1:0] queue_label;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W:0] queue_count;

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [GROUP_W-1:0] group_index;
  logic [WORD-1:0] word;
  logic [WORD-1:0] word_first;
  logic [BIT_W-1:0] bit_index;
  label_t found_label;
  logic [GROUPS-1:0] take_group;
  logic [GROUPS-1:0] free_group;
  logic [WORD-1:0] free_bit;

  logic refill;
  logic take;

  // lowest free label: first group with a free bit, then its first bit
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = free_map[g*WORD +: WORD] != '0;
    end
    group_first = group_any & ~(group_any - 1'b1);
    group_index = '0;
    word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_index = group_index | GROUP_W'(g);
      end
      word = word | (free_map[g*WORD +: WORD] & {WORD{group_first[g]}});
    end
    word_first = word & ~(word - 1'b1);
    bit_index = '0;
    for (int k = 0; k < WORD; k++) begin
      if (word_first[k]) begin
        bit_index = bit_index | BIT_W'(k);
      end
    end
  end

  assign found_label = {group_index, bit_index};

  // prefetch queue
  assign alloc_valid = queue_count != '0;
  assign alloc_label = queue_label[queue_read];
  assign take = alloc_take && alloc_valid;
  assign refill = group_any != '0 && (queue_count != (QUEUE_W+1)'(QUEUE_DEPTH) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (refill) begin
        queue_write <= queue_write + 1'b1;
      end
      if (take) begin
        queue_read <= queue_read + 1'b1;
      end
      if (refill && !take) begin
        queue_count <= queue_count + 1'b1;
      end else if (take && !refill) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      queue_label[queue_write] <= found_label;
    end
  end

  // free map, set and clear decoded per group and bit
  assign take_group = group_first & {GROUPS{refill}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      free_group[g] = free_valid && free_label[LABEL_W-1 -: GROUP_W] == GROUP_W'(g);
    end
    for (int k = 0; k < WORD; k++) begin
      free_bit[k] = free_label[BIT_W-1:0] == BIT_W'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < WORD; k++) begin
          free_map[g*WORD+k] <= (free_map[g*WORD+k] && !(take_group[g] && word_first[k])) || (free_group[g] && free_bit[k]);
        end
      end
    end
  end

endmodule
