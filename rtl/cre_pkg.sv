// Shared sizes, field positions and codes
package cre_pkg;

  // Sizing parameter: tracked window per flow, 256 or 512 only
  localparam int TRACK_WINDOW = 512;

  localparam int SEQ_BITS = 24;
  localparam int WINDOW_BITS = 16;
  localparam int TIME_BITS = 20;
  localparam int PENDING_BITS = 10;
  localparam int FLOW_BITS = 10;
  localparam int LOCAL_FLOW_BITS = 8;
  localparam int SLICE_FLOWS = 256;
  localparam int SLICES = 4;

  // Credits between top and slice
  localparam int SLICE_QUEUE_DEPTH = 64;
  localparam int STRIP_FIFO_DEPTH = 8;
  localparam int SLICE_REQ_FIFO_DEPTH = 16;
  localparam int SLICE_UPD_FIFO_DEPTH = 8;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 20;

  // Notification word kinds
  localparam logic [3:0] KIND_TRIM = 4'd1;
  localparam logic [3:0] KIND_GLOBAL_WRITE = 4'd2;
  localparam logic [3:0] KIND_GLOBAL_READ = 4'd3;
  localparam logic [3:0] KIND_FLOW_WRITE = 4'd4;
  localparam logic [3:0] KIND_FLOW_READ = 4'd5;
  localparam logic [3:0] KIND_COUNTER_READ = 4'd6;

  // Notification word fields
  localparam int NTF_KIND_HI = 127;
  localparam int NTF_KIND_LO = 124;
  localparam int NTF_TAG_HI = 119;
  localparam int NTF_TAG_LO = 112;
  localparam int NTF_FLOW_HI = 105;
  localparam int NTF_FLOW_LO = 96;
  localparam int NTF_SEQ_HI = 87;
  localparam int NTF_SEQ_LO = 64;
  localparam int NTF_WINDOW_HI = 63;
  localparam int NTF_WINDOW_LO = 48;
  localparam int NTF_SELECT = 40;
  localparam int NTF_ADDR_HI = 39;
  localparam int NTF_ADDR_LO = 32;
  localparam int NTF_VALUE_HI = 31;
  localparam int NTF_VALUE_LO = 0;

  // Slice operation codes and fields
  localparam logic [1:0] OP_TRIM = 2'd0;
  localparam logic [1:0] OP_FLOW_WRITE = 2'd1;
  localparam logic [1:0] OP_FLOW_READ = 2'd2;
  localparam logic [1:0] OP_COUNTER_READ = 2'd3;
  localparam int OP_CODE_HI = 63;
  localparam int OP_CODE_LO = 62;
  localparam int OP_SELECT = 61;
  localparam int OP_TAG_HI = 60;
  localparam int OP_TAG_LO = 53;
  localparam int OP_FLOW_HI = 52;
  localparam int OP_FLOW_LO = 45;
  localparam int OP_WINDOW_HI = 39;
  localparam int OP_WINDOW_LO = 24;
  localparam int OP_SEQ_HI = 23;
  localparam int OP_SEQ_LO = 0;

  // Output word types
  localparam logic [3:0] TYPE_WINDOW_UPDATE = 4'd1;
  localparam logic [3:0] TYPE_RETRANSMIT = 4'd2;
  localparam logic [3:0] TYPE_GLOBAL_RESPONSE = 4'd3;
  localparam logic [3:0] TYPE_FLOW_RESPONSE = 4'd4;
  localparam logic [3:0] TYPE_COUNTER_RESPONSE = 4'd5;

  // Global register addresses and reset values
  localparam logic [7:0] REG_INIT_WINDOW = 8'h00;
  localparam logic [7:0] REG_MIN_WINDOW = 8'h01;
  localparam logic [7:0] REG_MD_SHIFT = 8'h02;
  localparam logic [7:0] REG_SWEEP_BIT = 8'h03;
  localparam logic [7:0] REG_UNKNOWN_COUNT = 8'h04;
  localparam logic [7:0] REG_TIME_NOW = 8'h05;
  localparam logic [15:0] INIT_WINDOW_RESET = 16'd256;
  localparam logic [15:0] MIN_WINDOW_RESET = 16'd8;
  localparam logic [2:0] MD_SHIFT_RESET = 3'd1;
  localparam logic [4:0] SWEEP_BIT_RESET = 5'd19;

endpackage
