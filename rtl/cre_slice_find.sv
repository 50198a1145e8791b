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

  // A thermometer count that holds exactly n
  function automatic logic exactly(input logic [3:0] count, input int n);
    if (n == 0) begin
      return !count[0];
    end
    return count[n - 1] && !count[n];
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

  // Place of the m-th set bit inside each group, worked out beside the prefix.
  // The count below each place is a thermometer from a small prefix network
  // of its own, because an adder chain here was slower than the group prefix.
  logic [3:0] place_prefix [GROUPS][4][8];
  logic [3:0] place_below [GROUPS][8];
  logic [2:0] local_place [GROUPS][4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        place_prefix[g][0][i] = {3'b000, bits[8 * g + i]};
      end
      for (int l = 0; l < 3; l++) begin
        for (int i = 0; i < 8; i++) begin
          if (i >= (1 << l)) begin
            place_prefix[g][l + 1][i] = combine(place_prefix[g][l][i - (1 << l)], place_prefix[g][l][i]);
          end else begin
            place_prefix[g][l + 1][i] = place_prefix[g][l][i];
          end
        end
      end
      place_below[g][0] = 4'd0;
      for (int i = 1; i < 8; i++) begin
        place_below[g][i] = place_prefix[g][3][i - 1];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < 4; m++) begin
        local_place[g][m] = 3'd0;
        for (int i = 0; i < 8; i++) begin
          if (bits[8 * g + i] && exactly(place_below[g][i], m)) begin
            local_place[g][m] = local_place[g][m] | 3'(i);
          end
        end
      end
    end
  end

  // The group holding the k-th set bit gives the position. Inside it, the
  // k-th bit is the one of rank m when exactly k - m set bits lie below the
  // group.
  logic [INDEX_BITS - 1:0] chosen [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chosen[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 0; m <= k; m++) begin
          if (!below[g][k] && prefix[GROUP_BITS][g][k] && exactly(below[g], k - m)) begin
            chosen[k] = chosen[k] | {GROUP_BITS'(g), local_place[g][m]};
          end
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
