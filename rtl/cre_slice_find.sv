// First four set bits of a row, lowest first, found in parallel.
// Each group of eight bits comes with its count, saturated at four and
// thermometer coded. A prefix network over the groups gives the count below
// every group, which tells the group that holds the k-th set bit. The place
// of each rank inside every group is found in parallel with the prefix.
module cre_slice_find #(
  parameter int WIDTH = 512,
  parameter int INDEX_BITS = 9
) (
  input  logic [WIDTH - 1:0]      bits,
  input  logic [3:0]              group_count [WIDTH / 8],
  input  logic [2:0]              limit,
  output logic [INDEX_BITS - 1:0] position [4],
  output logic [3:0]              found,
  output logic [2:0]              count
);

  localparam int GROUPS = WIDTH / 8;
  localparam int GROUP_BITS = INDEX_BITS - 3;

  // Sum of two thermometer counts, saturated at four
  function automatic logic [3:0] combine(input logic [3:0] low, input logic [3:0] high);
    logic [3:0] sum;
    sum[0] = low[0] | high[0];
    sum[1] = low[1] | high[1] | (low[0] & high[0]);
    sum[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
    sum[3] = low[3] | high[3] | (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    return sum;
  endfunction

  // Inclusive prefix over the groups, Kogge-Stone to keep the fan-out low
  logic [3:0] prefix [GROUP_BITS + 1][GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      prefix[0][g] = group_count[g];
    end
    for (int l = 0; l < GROUP_BITS; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << l)) begin
          prefix[l + 1][g] = combine(prefix[l][g - (1 << l)], prefix[l][g]);
        end else begin
          prefix[l + 1][g] = prefix[l][g];
        end
      end
    end
  end

  logic [3:0] below [GROUPS];
  logic [3:0] total;

  always_comb begin
    below[0] = 4'd0;
    for (int g = 1; g < GROUPS; g++) begin
      below[g] = prefix[GROUP_BITS][g - 1];
    end
  end

  assign total = prefix[GROUP_BITS][GROUPS - 1];

  // Place of the m-th set bit inside each group, worked out beside the prefix
  logic [2:0] local_place [GROUPS][4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < 4; m++) begin
        local_place[g][m] = 3'd0;
        for (int i = 0; i < 8; i++) begin
          if (bits[8 * g + i] && (count_below(bits[8 * g +: 8], i) == 3'(m))) begin
            local_place[g][m] = local_place[g][m] | 3'(i);
          end
        end
      end
    end
  end

  // Set bits below place i of an 8-bit group
  function automatic logic [2:0] count_below(input logic [7:0] group_bits, input int place);
    logic [2:0] sum;
    sum = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (i < place) begin
        sum = sum + {2'b00, group_bits[i]};
      end
    end
    return sum;
  endfunction

  // The group holding the k-th set bit gives the position; inside it the
  // k-th bit is the one of rank k less the count below the group
  logic [1:0]              rank [GROUPS][4];
  logic [INDEX_BITS - 1:0] chosen [4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < 4; k++) begin
        rank[g][k] = 2'(k) - 2'(below[g][0]) - 2'(below[g][1]) - 2'(below[g][2]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chosen[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (!below[g][k] && prefix[GROUP_BITS][g][k]) begin
          chosen[k] = chosen[k] | {GROUP_BITS'(g), local_place[g][rank[g][k]]};
        end
      end
    end
  end

  // Results, as far as the limit allows
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position[k] = chosen[k];
      found[k] = total[k] && (3'(k) < limit);
    end
    count = {2'b00, found[0]} + {2'b00, found[1]} + {2'b00, found[2]} + {2'b00, found[3]};
  end

endmodule
