// Global registers, their reads and the unknown-kind counter
//
// Writes arrive from dispatch once the slices have settled. A read is answered
// here in the cycle it is taken and waits in a two-entry response FIFO for the
// window-update merge. Dispatch takes a read only while the FIFO has room.

module cre_config
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   write_enable,
  input  logic                   read_enable,
  input  logic                   unknown_taken,
  input  logic [7:0]             address,
  input  logic [WINDOW_BITS-1:0] write_value,
  input  logic [7:0]             tag,
  input  logic [TIME_BITS-1:0]   time_now,
  output logic [WINDOW_BITS-1:0] init_window,
  output logic [WINDOW_BITS-1:0] min_window,
  output logic [2:0]             md_shift,
  output logic [4:0]             sweep_bit,
  output logic                   response_room,
  output logic                   response_valid,
  output logic [63:0]            response_data,
  input  logic                   response_pop
);

  localparam logic [4:0] SWEEP_BIT_LIMIT = 5'd19;

  logic [15:0] unknown_count;
  logic [31:0] read_value;
  logic [39:0] responses [2];
  logic        response_write_pointer;
  logic        response_read_pointer;
  logic [1:0]  response_count;
  logic [1:0]  response_count_next;

  // Registers
  always_ff @(posedge clk) begin
    if (reset) begin
      init_window <= INIT_WINDOW_RESET;
      min_window <= MIN_WINDOW_RESET;
      md_shift <= MD_SHIFT_RESET;
      sweep_bit <= SWEEP_BIT_RESET;
    end else if (write_enable) begin
      case (address)
        REG_INIT_WINDOW: init_window <= write_value;
        REG_MIN_WINDOW: min_window <= write_value;
        REG_MD_SHIFT: md_shift <= write_value[2:0];
        REG_SWEEP_BIT: sweep_bit <= (write_value[4:0] > SWEEP_BIT_LIMIT) ? SWEEP_BIT_LIMIT : write_value[4:0];
        default: ;
      endcase
    end
  end

  // Unknown kinds
  always_ff @(posedge clk) begin
    if (reset) begin
      unknown_count <= '0;
    end else if (unknown_taken) begin
      unknown_count <= unknown_count + 16'd1;
    end
  end

  // Read data
  always_comb begin
    case (address)
      REG_INIT_WINDOW: read_value = {16'd0, init_window};
      REG_MIN_WINDOW: read_value = {16'd0, min_window};
      REG_MD_SHIFT: read_value = {29'd0, md_shift};
      REG_SWEEP_BIT: read_value = {27'd0, sweep_bit};
      REG_UNKNOWN_COUNT: read_value = {16'd0, unknown_count};
      REG_TIME_NOW: read_value = {12'd0, time_now};
      default: read_value = '0;
    endcase
  end

  // Response FIFO
  assign response_count_next = response_count + {1'b0, read_enable} - {1'b0, response_pop};

  always_ff @(posedge clk) begin
    if (read_enable) begin
      responses[response_write_pointer] <= {tag, read_value};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_write_pointer <= 1'b0;
      response_read_pointer <= 1'b0;
      response_count <= '0;
      response_valid <= 1'b0;
      response_room <= 1'b1;
    end else begin
      response_write_pointer <= response_write_pointer ^ read_enable;
      response_read_pointer <= response_read_pointer ^ response_pop;
      response_count <= response_count_next;
      response_valid <= response_count_next != 2'd0;
      response_room <= response_count_next != 2'd2;
    end
  end

  assign response_data = {TYPE_GLOBAL_RESPONSE, responses[response_read_pointer][39:32], 20'd0,
                          responses[response_read_pointer][31:0]};

endmodule
