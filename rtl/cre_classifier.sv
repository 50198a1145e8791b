// Notification classifier: decodes the kind and builds the slice operation word

module cre_classifier
  import cre_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_pop,
  output logic         word_valid,
  input  logic         word_taken,
  output logic         is_operation,
  output logic         is_global_write,
  output logic         is_global_read,
  output logic [1:0]   slice,
  output logic [63:0]  operation,
  output logic [7:0]   address,
  output logic [WINDOW_BITS-1:0] write_value
);

  logic [3:0]  kind;
  logic        known_operation;
  logic [1:0]  operation_code;
  logic [63:0] operation_word;
  logic        load;

  assign kind = head_data[NTF_KIND_HI:NTF_KIND_LO];

  // Slice operation code
  always_comb begin
    known_operation = 1'b1;
    operation_code = OP_TRIM;
    case (kind)
      KIND_TRIM: operation_code = OP_TRIM;
      KIND_FLOW_WRITE: operation_code = OP_FLOW_WRITE;
      KIND_FLOW_READ: operation_code = OP_FLOW_READ;
      KIND_COUNTER_READ: operation_code = OP_COUNTER_READ;
      default: known_operation = 1'b0;
    endcase
  end

  // Operation word, reserved bits zero
  always_comb begin
    operation_word = '0;
    operation_word[OP_CODE_HI:OP_CODE_LO] = operation_code;
    operation_word[OP_SELECT] = head_data[NTF_SELECT];
    operation_word[OP_TAG_HI:OP_TAG_LO] = head_data[NTF_TAG_HI:NTF_TAG_LO];
    operation_word[OP_FLOW_HI:OP_FLOW_LO] = head_data[NTF_FLOW_HI:NTF_FLOW_LO+2];
    operation_word[OP_WINDOW_HI:OP_WINDOW_LO] = head_data[NTF_WINDOW_HI:NTF_WINDOW_LO];
    operation_word[OP_SEQ_HI:OP_SEQ_LO] = head_data[NTF_SEQ_HI:NTF_SEQ_LO];
  end

  // Stage register, held while dispatch waits
  assign load = head_valid && (!word_valid || word_taken);
  assign head_pop = load;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      is_operation <= known_operation;
      is_global_write <= (kind == KIND_GLOBAL_WRITE);
      is_global_read <= (kind == KIND_GLOBAL_READ);
      slice <= head_data[NTF_FLOW_LO+1:NTF_FLOW_LO];
      operation <= operation_word;
      address <= head_data[NTF_ADDR_HI:NTF_ADDR_LO];
      write_value <= head_data[NTF_VALUE_LO+WINDOW_BITS-1:NTF_VALUE_LO];
    end
  end

endmodule
