// Loop start encoder

module engine_start_encoder (
  input  logic         clk,
  input  logic [127:0] set_map,
  output logic [6:0]   first,
  output logic [6:0]   second
);

  // Tree node: at least one and at least two clear bits below it, and the
  // positions of the lowest two
  typedef struct packed {
    logic       one;
    logic       two;
    logic [6:0] first;
    logic [6:0] second;
  } node_t;

  function automatic node_t merge(node_t low, node_t high, logic [6:0] offset);
    node_t node;
    node.one = low.one || high.one;
    node.two = low.two || high.two || (low.one && high.one);
    node.first = low.one ? low.first : (high.first | offset);
    if (low.two) begin
      node.second = low.second;
    end else if (low.one) begin
      node.second = high.first | offset;
    end else begin
      node.second = high.second | offset;
    end
    return node;
  endfunction

  logic [7:0]  group_one;
  logic [7:0]  group_two;
  logic [3:0]  group_first [8];
  logic [3:0]  group_second [8];
  node_t       group_node [8];
  node_t       merged [4];
  node_t       merged_pair [2];
  node_t       whole;

  // Encode each group of 16 map bits
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      node_t level [16];
      for (int b = 0; b < 16; b++) begin
        level[b] = '{one: !set_map[16*g+b], two: 1'b0, first: 7'd0, second: 7'd0};
      end
      for (int span = 1; span < 16; span = 2 * span) begin
        for (int b = 0; b < 16; b = b + 2 * span) begin
          level[b] = merge(level[b], level[b+span], 7'(span));
        end
      end
      group_one[g] <= level[0].one;
      group_two[g] <= level[0].two;
      group_first[g] <= level[0].first[3:0];
      group_second[g] <= level[0].second[3:0];
    end
  end

  // Merge the eight groups
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_node[g] = '{one: group_one[g], two: group_two[g], first: {3'd0, group_first[g]},
                        second: {3'd0, group_second[g]}};
    end
    for (int q = 0; q < 4; q++) begin
      merged[q] = merge(group_node[2*q], group_node[2*q+1], 7'd16);
    end
    for (int q = 0; q < 2; q++) begin
      merged_pair[q] = merge(merged[2*q], merged[2*q+1], 7'd32);
    end
    whole = merge(merged_pair[0], merged_pair[1], 7'd64);
  end

  always_ff @(posedge clk) begin
    first <= whole.first;
    second <= whole.second;
  end

endmodule
