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
  longint cycle = 0;
  longint release_at [$];

  initial credit = 1'b0;

  // The receiver is reset with rst_core_n and drops what it holds, so words
  // that leave in the cycles before the core's own reset acts are not counted.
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

      if (valid) begin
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
