module isu_dispatch
  import isu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              load,
  input  logic [3:0]        load_valid,
  input  logic [3:0]        load_spec,
  input  renamed_op_t [3:0] load_op,
  input  logic [3:0]        can_dispatch,
  input  logic              kill_valid,
  input  logic [5:0]        kill_ckpt,
  input  logic              release_valid,
  input  logic [5:0]        release_ckpt,
  output logic [7:0][6:0]   read_tag,
  input  logic [7:0]        read_ready,
  output logic              drained,
  output logic [3:0]        disp_valid,
  output logic [3:0][6:0]   disp_src1_tag,
  output logic [3:0][6:0]   disp_src2_tag,
  output logic [3:0]        disp_src1_ready,
  output logic [3:0]        disp_src2_ready,
  output logic [3:0]        disp_dst_valid,
  output logic [3:0][6:0]   disp_dst_tag,
  output logic [3:0]        disp_single,
  output logic [3:0]        disp_branch,
  output logic [3:0][5:0]   disp_epoch,
  output logic [3:0]        disp_spec,
  output logic [3:0][87:0]  disp_body
);

  logic [3:0]        valid;
  logic [3:0]        spec;
  renamed_op_t [3:0] op;

  // operation fields, loaded once per rename group
  logic op_clk;

  isu_clock_gate u_gate (
    .clk        (clk),
    .enable     (load | reset),
    .test_enable(scan_en),
    .gated_clk  (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= load_op;
  end

  // busy-table read of every source
  logic [3:0] src1_ready;
  logic [3:0] src2_ready;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_tag[2 * s] = op[s].src1;
      read_tag[2 * s + 1] = op[s].src2;
      src1_ready[s] = ~op[s].src1_valid | read_ready[2 * s];
      src2_ready[s] = ~op[s].src2_valid | read_ready[2 * s + 1];
    end
  end

  // oldest operation of each queue
  logic [3:0][3:0] first;
  logic [3:0]      go;
  logic [3:0]      killed;
  logic [3:0]      released;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] named;
      for (int s = 0; s < 4; s++) begin
        named[s] = valid[s] & op[s].queue_hot[q];
      end
      for (int s = 0; s < 4; s++) begin
        first[q][s] = named[s] & ~|(named & ((4'd1 << s) - 4'd1));
      end
    end
    for (int s = 0; s < 4; s++) begin
      go[s] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        go[s] = go[s] | (first[q][s] & can_dispatch[q]);
      end
      killed[s] = kill_valid & spec[s] & (6'(op[s].epoch - kill_ckpt) < 6'd32);
      released[s] = release_valid & (op[s].epoch == release_ckpt);
    end
  end

  // a new group may enter when every operation left goes in this cycle
  assign drained = &(~valid | go);

  // steering
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      disp_valid[q] = can_dispatch[q] & |(first[q] & ~killed);
      disp_src1_tag[q] = '0;
      disp_src2_tag[q] = '0;
      disp_src1_ready[q] = 1'b0;
      disp_src2_ready[q] = 1'b0;
      disp_dst_valid[q] = 1'b0;
      disp_dst_tag[q] = '0;
      disp_single[q] = 1'b0;
      disp_branch[q] = 1'b0;
      disp_epoch[q] = '0;
      disp_spec[q] = 1'b0;
      disp_body[q] = '0;
      for (int s = 0; s < 4; s++) begin
        disp_src1_tag[q] = disp_src1_tag[q] | ({7{first[q][s]}} & op[s].src1);
        disp_src2_tag[q] = disp_src2_tag[q] | ({7{first[q][s]}} & op[s].src2);
        disp_src1_ready[q] = disp_src1_ready[q] | (first[q][s] & src1_ready[s]);
        disp_src2_ready[q] = disp_src2_ready[q] | (first[q][s] & src2_ready[s]);
        disp_dst_valid[q] = disp_dst_valid[q] | (first[q][s] & op[s].dst_valid);
        disp_dst_tag[q] = disp_dst_tag[q] | ({7{first[q][s]}} & op[s].dst);
        disp_single[q] = disp_single[q] | (first[q][s] & op[s].single);
        disp_branch[q] = disp_branch[q] | (first[q][s] & op[s].branch);
        disp_epoch[q] = disp_epoch[q] | ({6{first[q][s]}} & op[s].epoch);
        disp_spec[q] = disp_spec[q] | (first[q][s] & spec[s] & ~released[s]);
        disp_body[q] = disp_body[q] | ({88{first[q][s]}} & op[s].body);
      end
    end
  end

  // valid and speculative bits
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (load) begin
      valid <= load_valid;
    end else begin
      valid <= valid & ~(go | killed);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      spec <= load_spec;
    end else begin
      spec <= spec & ~released;
    end
  end

  a_load_drained: assert property (@(posedge clk) disable iff (reset) load |-> drained);
  a_no_load_kill: assert property (@(posedge clk) disable iff (reset) load |-> ~kill_valid);

endmodule
