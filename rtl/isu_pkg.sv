package isu_pkg;

  // a renamed operation as it waits in the dispatch register
  typedef struct packed {
    logic [3:0]  queue_hot;
    logic        single;
    logic        branch;
    logic        dst_valid;
    logic [6:0]  dst;
    logic        src1_valid;
    logic [6:0]  src1;
    logic        src2_valid;
    logic [6:0]  src2;
    logic [5:0]  epoch;
    logic [87:0] body;
  } renamed_op_t;

  // a checkpoint: map, free-list head index and popped-tag xor
  typedef struct packed {
    logic [6:0]       popped;
    logic [6:0]       head;
    logic [31:0][7:0] map;
  } snapshot_t;

endpackage
