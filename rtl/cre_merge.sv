// Round-robin merge of several queue heads into one output register
//
// A head moves only when the register is empty or is being emptied in the
// same cycle, so a word is taken only where a free place waits for it.

module cre_merge #(
  parameter int COUNT = 2,
  parameter int WIDTH = 64
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [COUNT-1:0]            in_valid,
  input  logic [COUNT-1:0][WIDTH-1:0] in_data,
  output logic [COUNT-1:0]            in_pop,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  input  logic                        out_ready
);

  logic             load;
  logic [COUNT-1:0] grant;
  logic [WIDTH-1:0] selected;

  assign load = (in_valid != '0) && (!out_valid || out_ready);
  assign in_pop = grant & {COUNT{load}};

  cre_round_robin #(
    .COUNT(COUNT)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(in_valid),
    .advance(load),
    .grant(grant)
  );

  // One-hot select
  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNT; index++) begin
      selected = selected | (in_data[index] & {WIDTH{grant[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load || (out_valid && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= selected;
    end
  end

endmodule
