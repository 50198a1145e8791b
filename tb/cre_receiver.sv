// Credit receiver for the rtx or wnd port
module cre_receiver #(
  parameter string NAME = "rtx"
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       valid,
  input  logic [7:0] strap,
  output logic       credit
);

  // Set by the test
  int delay = 2;
  int jitter = 0;
  bit hold = 1'b0;

  int outstanding = 0;
  int limit = 0;
  int errors = 0;
  longint words = 0;
  int dropped = 0;
  longint cycle = 0;
  longint release_at [$];

  initial credit = 1'b0;

  // Edges of the last core reset that sampled rst_core_n low, and edges
  // since its release
  int low_edges = 0;
  int high_edges = 0;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      low_edges <= high_edges != 0 ? 1 : low_edges + 1;
      high_edges <= 0;
    end else begin
      high_edges <= high_edges + 1;
    end

  // The receiver is reset with rst_core_n and drops what it holds, so words
  // that leave in the cycles before the core's own reset acts are not counted.
  // After a pin low at a single edge the core reloads its credits from the
  // straps only after edge 1, so a word taken at edge 1 is dropped too.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= 0;
      limit <= strap;
      release_at.delete();
      credit <= 1'b0;
    end else begin
      int now_outstanding;
      cycle <= cycle + 1;
      now_outstanding = outstanding;
      credit <= 1'b0;

      if (!hold && release_at.size() != 0 && release_at[0] <= cycle) begin
        void'(release_at.pop_front());
        credit <= 1'b1;
        now_outstanding--;
      end

      if (valid && high_edges == 0 && low_edges == 1) begin
        dropped <= dropped + 1;
      end else if (valid) begin
        words <= words + 1;
        now_outstanding++;
        release_at.push_back(cycle + delay + (jitter > 0 ? $urandom % (jitter + 1) : 0));
        if (now_outstanding > limit) begin
          errors <= errors + 1;
          $display("ERROR %s receiver: %0d words outstanding against a strap of %0d",
                   NAME, now_outstanding, limit);
        end
      end
      outstanding <= now_outstanding;
    end
  end

endmodule
