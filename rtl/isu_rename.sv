module isu_rename
  import isu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        slot_left,
  input  logic [3:0]        group_slot,
  input  logic [3:0][111:0] slot_op,
  input  logic [3:0]        slot_branch,
  input  logic [3:0]        slot_dst,
  input  logic [3:0][3:0]   src1_same,
  input  logic [3:0][3:0]   src2_same,
  input  logic [3:0][6:0]   free_tag,
  input  logic [4:1]        free_at_least,
  input  logic [7:0]        ckpt_head,
  input  logic [6:0]        ckpt_popped,
  input  logic [5:0]        next_ckpt,
  input  logic              below_limit,
  input  logic              none_in_use,
  input  logic              spec_after_release,
  input  logic              rename_block,
  input  logic              dispatch_drained,
  input  logic              restore,
  input  logic [31:0][7:0]  restore_map,
  input  logic [31:0]       map_flip,
  output logic              fire,
  output logic [2:0]        pop_count,
  output logic [2:0]        ckpt_pop_count,
  output logic [3:0]        op_valid,
  output logic [3:0]        op_spec,
  output renamed_op_t [3:0] op,
  output logic [3:0]        packet_valid,
  output logic              alloc,
  output logic              stage_valid,
  output logic [4:0]        stage_index,
  output logic              stage_lap,
  output snapshot_t         stage,
  output logic              parity_error
);

  logic [31:0][7:0] map;

  // group summary
  logic [3:0] is_op;
  logic       group_branch;
  logic       group_packet;
  logic       free_ok;
  logic [3:0] after_branch;
  logic [3:0] upto_branch;

  // the slots of the group after its branch, and those up to and including it
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      is_op[s] = slot_op[s][1:0] == 2'd0;
      after_branch[s] = |(group_slot & slot_branch & ((4'd1 << s) - 4'd1));
    end
    upto_branch = group_slot & ~after_branch;
    pop_count = '0;
    ckpt_pop_count = '0;
    for (int s = 0; s < 4; s++) begin
      pop_count = pop_count + 3'(group_slot[s] & slot_dst[s]);
      ckpt_pop_count = ckpt_pop_count + 3'(upto_branch[s] & slot_dst[s]);
    end
  end

  assign group_branch = |(group_slot & slot_branch);
  assign group_packet = |(group_slot & ~is_op);

  always_comb begin
    case (pop_count)
      3'd0: free_ok = 1'b1;
      3'd1: free_ok = free_at_least[1];
      3'd2: free_ok = free_at_least[2];
      3'd3: free_ok = free_at_least[3];
      default: free_ok = free_at_least[4];
    endcase
  end

  assign fire = |group_slot & free_ok & (~group_branch | below_limit) & (~group_packet | none_in_use)
              & dispatch_drained & ~rename_block & ~reset;
  assign alloc = fire & group_branch;
  assign op_valid = group_slot & is_op;
  assign packet_valid = group_slot & ~is_op & {4{fire}};

  // new tags in slot order from the free-list head
  logic [3:0][3:0] offset;
  logic [3:0][6:0] new_tag;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] earlier;
      earlier = '0;
      for (int i = 0; i < j; i++) begin
        earlier = earlier + 2'(slot_left[i] & slot_dst[i]);
      end
      offset[j] = 4'd1 << earlier;
      new_tag[j] = '0;
      for (int k = 0; k < 4; k++) begin
        new_tag[j] = new_tag[j] | ({7{offset[j][k]}} & free_tag[k]);
      end
    end
  end

  // map read and group bypass
  logic [31:0]     map_bad;
  logic [3:0][6:0] src1_tag;
  logic [3:0][6:0] src2_tag;
  logic [3:0]      src1_bad;
  logic [3:0]      src2_bad;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      map_bad[r] = ^map[r];
    end
    for (int s = 0; s < 4; s++) begin
      logic [3:0] hit1;
      logic [3:0] hit2;
      logic [6:0] read1;
      logic [6:0] read2;
      hit1 = src1_same[s] & slot_left & slot_dst;
      hit2 = src2_same[s] & slot_left & slot_dst;
      read1 = map[slot_op[s][16:12]][6:0];
      read2 = map[slot_op[s][22:18]][6:0];
      src1_tag[s] = {7{~|hit1}} & read1;
      src2_tag[s] = {7{~|hit2}} & read2;
      for (int j = 0; j < s; j++) begin
        logic [3:0] younger;
        younger = 4'hf << (j + 1);
        src1_tag[s] = src1_tag[s] | ({7{hit1[j] & ~|(hit1 & younger)}} & new_tag[j]);
        src2_tag[s] = src2_tag[s] | ({7{hit2[j] & ~|(hit2 & younger)}} & new_tag[j]);
      end
      src1_bad[s] = slot_op[s][17] & ~|hit1 & map_bad[slot_op[s][16:12]];
      src2_bad[s] = slot_op[s][23] & ~|hit2 & map_bad[slot_op[s][22:18]];
    end
  end

  assign parity_error = fire & |(group_slot & is_op & (src1_bad | src2_bad));

  // renamed operations
  // The branch and the slots before it take the epoch before the branch's checkpoint, so
  // that a mispredict on that checkpoint keeps the branch and its destination tag; the
  // slots after it take the branch's checkpoint, which is in use, so they are speculative.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      op[s].queue_hot = 4'd1 << slot_op[s][3:2];
      op[s].single = slot_op[s][4];
      op[s].branch = slot_op[s][5];
      op[s].dst_valid = slot_op[s][11];
      op[s].dst = {7{slot_dst[s]}} & new_tag[s];
      op[s].src1_valid = slot_op[s][17];
      op[s].src1 = src1_tag[s];
      op[s].src2_valid = slot_op[s][23];
      op[s].src2 = src2_tag[s];
      op[s].epoch = after_branch[s] ? next_ckpt : next_ckpt - 6'd1;
      op[s].body = slot_op[s][111:24];
      op_spec[s] = after_branch[s] | spec_after_release;
    end
  end

  // map write, the youngest writer wins; the checkpoint takes the map after the branch's
  // slot (a packet never follows the branch in its group, so the parity flips are in both)
  logic [31:0][7:0] map_after;
  logic [31:0][7:0] map_ckpt;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      map_after[r] = map[r];
      map_ckpt[r] = map[r];
      for (int j = 0; j < 4; j++) begin
        if (group_slot[j] & slot_dst[j] & (slot_op[j][10:6] == 5'(r))) begin
          map_after[r] = {^new_tag[j], new_tag[j]};
        end
        if (upto_branch[j] & slot_dst[j] & (slot_op[j][10:6] == 5'(r))) begin
          map_ckpt[r] = {^new_tag[j], new_tag[j]};
        end
      end
      map_after[r][7] = map_after[r][7] ^ map_flip[r];
      map_ckpt[r][7] = map_ckpt[r][7] ^ map_flip[r];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int r = 0; r < 32; r++) begin
        map[r] <= {^7'(r), 7'(r)};
      end
    end else if (restore) begin
      map <= restore_map;
    end else if (fire) begin
      map <= map_after;
    end
  end

  // checkpoint staging, written to the SRAMs in the next cycle
  logic stage_clk;

  isu_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (alloc | reset),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage.map <= map_ckpt;
    stage.head <= ckpt_head[6:0];
    stage.popped <= ckpt_popped;
    stage_lap <= ckpt_head[7];
    stage_index <= next_ckpt[4:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= alloc;
    end
  end

  a_one_branch: assert property (@(posedge clk) disable iff (reset) $onehot0(group_slot & slot_branch));
  a_no_restore_rename: assert property (@(posedge clk) disable iff (reset) restore |-> ~fire);

endmodule
