module isu_checkpoint
  import isu_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      br_valid,
  input  logic      br_mispredict,
  input  logic [5:0] br_ckpt,
  input  logic      alloc,
  input  logic      stage_valid,
  input  logic [4:0] stage_index,
  input  logic      stage_lap,
  input  snapshot_t stage,
  input  logic [5:0] limit,
  input  logic      inject,
  output logic [5:0] next_ckpt,
  output logic      below_limit,
  output logic      none_in_use,
  output logic      spec_after_release,
  output logic      kill_valid,
  output logic [5:0] kill_ckpt,
  output logic      release_valid,
  output logic [5:0] release_ckpt,
  output logic      rename_block,
  output logic      restore,
  output snapshot_t restore_data,
  output logic      restore_lap,
  output logic      parity_error,
  output logic      mispredict_error,
  output logic      resolution_error
);

  logic [5:0]  oldest;
  logic [31:0] resolved;
  logic [31:0] lap;
  logic        restore_pending;
  logic [4:0]  restore_index;
  logic        inject_armed;

  // resolution input register, not taken while rst_n is low
  logic       br_valid_q;
  logic       br_mispredict_q;
  logic [5:0] br_ckpt_q;

  always_ff @(posedge clk) begin
    br_valid_q <= br_valid & rst_n;
    br_mispredict_q <= br_mispredict;
    br_ckpt_q <= br_ckpt;
  end

  // checkpoints in use: oldest up to next - 1
  logic [5:0] in_use;
  logic       br_in_use;
  logic       br_resolved;
  logic       resolve;

  assign in_use = next_ckpt - oldest;
  assign br_in_use = 6'(br_ckpt_q - oldest) < in_use;
  assign br_resolved = resolved[br_ckpt_q[4:0]];

  assign kill_ckpt = br_ckpt_q;
  assign resolve = br_valid_q & ~br_mispredict_q & br_in_use & ~br_resolved;
  assign mispredict_error = br_valid_q & br_mispredict_q & ~br_in_use;
  assign resolution_error = br_valid_q & ~br_mispredict_q & ~(br_in_use & ~br_resolved);

  // in-order release, one a cycle
  // A release of the checkpoint that is killed in the same cycle is held back, so
  // the oldest pointer never passes the restored allocation pointer.
  assign release_valid = (in_use != 6'd0) & resolved[oldest[4:0]] & ~(kill_valid & (br_ckpt_q == oldest));
  assign release_ckpt = oldest;

  assign none_in_use = in_use == 6'd0;
  assign below_limit = in_use < limit;
  assign spec_after_release = (in_use - 6'(release_valid)) != 6'd0;

  // restore in the cycle after the kill, rename held in both
  assign rename_block = kill_valid | restore_pending;
  assign restore = restore_pending;
  assign restore_lap = lap[restore_index];

  // storage
  logic       ram_write;
  logic [4:0] ram_address;
  logic       ram_parity_error;

  assign ram_write = stage_valid & ~kill_valid;
  assign ram_address = kill_valid ? br_ckpt_q[4:0] : stage_index;

  isu_ckpt_ram u_ram (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write       (ram_write),
    .read        (kill_valid),
    .address     (ram_address),
    .write_data  (stage),
    .inject      (inject_armed),
    .read_data   (restore_data),
    .parity_error(ram_parity_error)
  );

  assign parity_error = restore_pending & ram_parity_error;

  // The kill fans out to every queue entry, so the in-use test of a mispredict is
  // made against the pointers of the next cycle and the kill leaves a flip-flop.
  logic [5:0] oldest_after;
  logic [5:0] next_after;
  logic       kill_next;

  assign oldest_after = oldest + 6'(release_valid);
  assign next_after = kill_valid ? br_ckpt_q : next_ckpt;
  assign kill_next = br_valid & rst_n & br_mispredict & ~reset
                   & ((6'(br_ckpt - oldest_after) < 6'(next_after - oldest_after)) | (alloc & (br_ckpt == next_ckpt)));

  always_ff @(posedge clk) begin
    kill_valid <= kill_next;
  end

  // state
  logic [31:0] resolved_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      resolved_next[i] = resolved[i];
      if (resolve & (br_ckpt_q[4:0] == 5'(i))) begin
        resolved_next[i] = 1'b1;
      end
      if (release_valid & (oldest[4:0] == 5'(i))) begin
        resolved_next[i] = 1'b0;
      end
      if (alloc & (next_ckpt[4:0] == 5'(i))) begin
        resolved_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ckpt <= '0;
      oldest <= '0;
      resolved <= '0;
      restore_pending <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      // The killed checkpoints are freed at the end of the kill cycle already, so a
      // resolution judged in the restore cycle finds them out of use.
      if (kill_valid) begin
        next_ckpt <= br_ckpt_q;
      end else if (alloc) begin
        next_ckpt <= next_ckpt + 6'd1;
      end
      if (release_valid) begin
        oldest <= oldest + 6'd1;
      end
      resolved <= resolved_next;
      restore_pending <= kill_valid;
      inject_armed <= inject | (inject_armed & ~ram_write);
    end
  end

  always_ff @(posedge clk) begin
    restore_index <= br_ckpt_q[4:0];
    if (ram_write) begin
      lap[stage_index] <= stage_lap;
    end
  end

  a_in_use_range: assert property (@(posedge clk) disable iff (reset) in_use <= 6'd32);
  a_kill_in_use: assert property (@(posedge clk) disable iff (reset) kill_valid == (br_valid_q & br_mispredict_q & br_in_use));
  a_no_kill_alloc: assert property (@(posedge clk) disable iff (reset) kill_valid |-> ~alloc);

endmodule
