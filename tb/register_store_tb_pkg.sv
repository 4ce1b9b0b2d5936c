package register_store_tb_pkg;

  localparam logic [1:0] FileNone = 2'b00;
  localparam logic [1:0] FileTemp = 2'b01;
  localparam logic [1:0] FileAttr = 2'b10;
  localparam logic [1:0] FileOutput = 2'b10;
  localparam logic [1:0] FileMarker = 2'b11;
  localparam logic [1:0] FileReserved = 2'b11;

  localparam logic [10:0] NoOperand = 11'd0;

  localparam int MaxRecords = 32768;
  localparam int BistRunCycles = 2567;
  localparam int SnapshotPlaces = 32;

  typedef struct packed {
    logic [3:0]   slot;
    logic [10:0]  destination;
    logic [10:0]  source0;
    logic [10:0]  source1;
    logic [10:0]  source2;
    logic [47:0]  control;
    logic         marker;
    logic [511:0] expect0;
    logic [511:0] expect1;
    logic [511:0] expect2;
    logic [15:0]  known0;
    logic [15:0]  known1;
    logic [15:0]  known2;
    logic [3:0]   dispatched;
    logic [3:0]   returned;
    logic [1:0]   index;
    logic         index_valid;
    logic         abandoned;
  } record_t;

  typedef struct packed {
    logic [95:0] instruction;
    int          attr_before;
  } dec_item_t;

  typedef struct packed {
    logic [7:0]   row;
    logic [511:0] data;
    int           dec_before;
  } attr_item_t;

  typedef struct packed {
    longint       due;
    logic [127:0] data;
    logic [3:0]   mask;
    logic [16:0]  tag;
  } alu_result_t;

  function automatic logic [10:0] temp(int index);
    return {FileTemp, index[8:0]};
  endfunction

  function automatic logic [10:0] attr(int row);
    return {FileAttr, 1'b0, row[7:0]};
  endfunction

  function automatic logic [10:0] out(int row);
    return {FileOutput, 1'b0, row[7:0]};
  endfunction

  function automatic logic [95:0] instruction(int slot, logic [10:0] destination, logic [10:0] source0,
                                              logic [10:0] source1, logic [10:0] source2, logic [31:0] constant,
                                              logic [15:0] mask);
    return {slot[3:0], destination, source2, source1, source0, constant, mask};
  endfunction

  function automatic logic [95:0] tile_marker(int slot);
    return {slot[3:0], FileMarker, 9'd0, 33'd0, 48'd0};
  endfunction

  function automatic logic [31:0] lane_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c, logic [31:0] constant);
    return a + b + (c ^ constant);
  endfunction

endpackage
