// Time base: clk_ts counter, Gray crossing and core-side stability filter
//
// A 20-bit binary counter runs on clk_ts and is copied into a Gray register,
// which is the only clk_ts signal seen by clk_core. rst_ts_n is synchronized
// here and clears both on one clk_ts edge. The core synchronizes each
// bit, accepts a value once it has been equal in two consecutive cycles, and
// converts it back to binary. The core side has no reset on purpose, because
// a core reset must leave the time base running.

module cre_time_base
  import cre_pkg::*;
(
  input  logic                 clk_ts,
  input  logic                 rst_ts_n,
  input  logic                 clk_core,
  output logic [TIME_BITS-1:0] time_now
);

  logic                 ts_released;
  logic [TIME_BITS-1:0] count;
  logic [TIME_BITS-1:0] count_next;
  logic [TIME_BITS-1:0] gray_ts;
  logic [TIME_BITS-1:0] gray_synced;
  logic [TIME_BITS-1:0] gray_previous;
  logic [TIME_BITS-1:0] gray_accepted;
  logic [TIME_BITS-1:0] binary;

  // Time-base reset synchronizer
  cre_sync #(
    .WIDTH(1)
  ) u_reset_sync (
    .clk(clk_ts),
    .data_in(rst_ts_n),
    .data_out(ts_released)
  );

  // clk_ts counter
  assign count_next = count + 1'b1;

  // Count and Gray copy reset on the same edge, so every bit moves at once
  always_ff @(posedge clk_ts) begin
    if (!ts_released) begin
      count <= '0;
      gray_ts <= '0;
    end else begin
      count <= count_next;
      gray_ts <= count_next ^ (count_next >> 1);
    end
  end

  // Crossing into clk_core
  cre_sync #(
    .WIDTH(TIME_BITS)
  ) u_sync (
    .clk(clk_core),
    .data_in(gray_ts),
    .data_out(gray_synced)
  );

  // Stability filter
  always_ff @(posedge clk_core) begin
    gray_previous <= gray_synced;
    if (gray_synced == gray_previous) begin
      gray_accepted <= gray_synced;
    end
  end

  // Gray to binary
  always_comb begin
    binary[TIME_BITS-1] = gray_accepted[TIME_BITS-1];
    for (int bit_index = TIME_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray_accepted[bit_index];
    end
  end

  always_ff @(posedge clk_core) begin
    time_now <= binary;
  end

endmodule
