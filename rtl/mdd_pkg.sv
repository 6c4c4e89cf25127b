package mdd_pkg;

  // entry fields as lifted by an extractor
  typedef struct packed {
    logic [3:0]  msg_num;
    logic        feed;
    logic [7:0]  price_level;
    logic [7:0]  update_action;
    logic [7:0]  entry_type;
    logic [31:0] quantity;
    logic [63:0] price;
    logic [31:0] seq;
    logic [31:0] sid;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);
  localparam int RECORD_BITS = 192;

  // record classes
  localparam logic [1:0] CLASS_IN_ORDER = 2'd0;
  localparam logic [1:0] CLASS_GAP = 2'd1;
  localparam logic [1:0] CLASS_UNTRACKED = 2'd2;

  // table command opcodes
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  function automatic logic [10:0] table_index(input logic [31:0] sid);
    table_index = sid[10:0] ^ sid[21:11] ^ {1'b0, sid[31:22]};
  endfunction

endpackage
