module isu_decode_in (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       dec_valid,
  input  logic [3:0][111:0] dec_op,
  input  logic             flush,
  input  logic             rename_fire,
  output logic             dec_ready,
  output logic [3:0]       slot_left,
  output logic [3:0]       group_slot,
  output logic [3:0][111:0] slot_op,
  output logic [3:0]       slot_branch,
  output logic [3:0]       slot_dst,
  output logic [3:0][3:0]  src1_same,
  output logic [3:0][3:0]  src2_same
);

  // pair p of slots (s, j), j < s, is numbered s * (s - 1) / 2 + j
  function automatic int pair(input int s, input int j);
    return s * (s - 1) / 2 + j;
  endfunction

  // accept-cycle predecode
  logic [3:0] in_branch;
  logic [3:0] in_dst;
  logic [5:0] in_src1_same;
  logic [5:0] in_src2_same;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_branch[s] = (dec_op[s][1:0] == 2'd0) & dec_op[s][5];
      in_dst[s] = (dec_op[s][1:0] == 2'd0) & dec_op[s][11];
    end
    for (int s = 1; s < 4; s++) begin
      for (int j = 0; j < s; j++) begin
        in_src1_same[pair(s, j)] = dec_op[j][10:6] == dec_op[s][16:12];
        in_src2_same[pair(s, j)] = dec_op[j][10:6] == dec_op[s][22:18];
      end
    end
  end

  // two group entries
  logic                  head;
  logic                  tail;
  logic [1:0][3:0]       left;
  logic [1:0][3:0][111:0] entry_op;
  logic [1:0][3:0]       entry_branch;
  logic [1:0][3:0]       entry_dst;
  logic [1:0][5:0]       entry_src1_same;
  logic [1:0][5:0]       entry_src2_same;
  logic [1:0]            entry_write;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic              entry_clk;
    logic [3:0][111:0] op_q;
    logic [3:0]        branch_q;
    logic [3:0]        dst_q;
    logic [5:0]        src1_same_q;
    logic [5:0]        src2_same_q;

    assign entry_write[e] = dec_ready & (tail == 1'(e));

    isu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[e] | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op_q <= dec_op;
      branch_q <= in_branch;
      dst_q <= in_dst;
      src1_same_q <= in_src1_same;
      src2_same_q <= in_src2_same;
    end

    assign entry_op[e] = op_q;
    assign entry_branch[e] = branch_q;
    assign entry_dst[e] = dst_q;
    assign entry_src1_same[e] = src1_same_q;
    assign entry_src2_same[e] = src2_same_q;
  end

  // oldest group with slots left
  assign slot_left = left[head];
  assign slot_op = entry_op[head];
  assign slot_branch = entry_branch[head];
  assign slot_dst = entry_dst[head];

  always_comb begin
    src1_same = '0;
    src2_same = '0;
    for (int s = 1; s < 4; s++) begin
      for (int j = 0; j < s; j++) begin
        src1_same[s][j] = entry_src1_same[head][pair(s, j)];
        src2_same[s][j] = entry_src2_same[head][pair(s, j)];
      end
    end
  end

  // rename group: the slots left up to, not including, the first one after a branch that is a
  // second branch or not an operation (a packet or a reserved kind); each group holds one branch
  // at most, and a packet never follows a branch in its group
  logic [3:0] slot_stop;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_stop[s] = slot_left[s] & (slot_branch[s] | (slot_op[s][1:0] != 2'd0))
                   & |(slot_left & slot_branch & ((4'd1 << s) - 4'd1));
    end
    for (int s = 0; s < 4; s++) begin
      group_slot[s] = slot_left[s] & ~|(slot_stop & ((4'd2 << s) - 4'd1));
    end
  end

  // slots left at the end of the cycle
  logic [1:0][3:0] left_next;
  logic            accept;
  logic            finished;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (reset) begin
        left_next[e] = '0;
      end else if (entry_write[e]) begin
        left_next[e] = dec_valid;
      end else if (flush) begin
        left_next[e] = '0;
      end else if (head == 1'(e)) begin
        left_next[e] = left[e] & ~(group_slot & {4{rename_fire}});
      end else begin
        left_next[e] = left[e];
      end
    end
  end

  assign accept = dec_ready & |dec_valid;
  assign finished = |left[head] & ~|left_next[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      left <= '0;
    end else begin
      tail <= tail ^ accept;
      if (flush) begin
        head <= tail;
      end else if (finished) begin
        head <= ~head;
      end
      left <= left_next;
    end
  end

  // the raw rst_n keeps dec_ready low through the first reset cycle
  always_ff @(posedge clk) begin
    dec_ready <= rst_n & ~(|left_next[0] & |left_next[1]);
  end

  a_write_free: assert property (@(posedge clk) disable iff (reset) dec_ready |-> ~|left[tail]);
  a_take_left: assert property (@(posedge clk) disable iff (reset) rename_fire |-> |group_slot);

endmodule
