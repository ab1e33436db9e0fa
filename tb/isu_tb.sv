`timescale 1ns/1ps

module isu_tb;

  import isu_tb_pkg::*;

  localparam int ENTRIES = 24;

  // clock and inputs
  real          period_ns = 1.25;
  logic         clk_core = 0;
  logic         rst_n = 0;
  logic [3:0]   dec_valid = 0;
  logic [111:0] dec_op [4];
  logic [3:0]   res_valid = 0;
  logic [6:0]   res_tag [4];
  logic [3:0]   ret_valid = 0;
  logic [6:0]   ret_tag [4];
  logic         br_valid = 0;
  logic         br_mispredict = 0;
  logic [5:0]   br_ckpt = 0;

  // outputs of the block and of the model
  logic         dut_dec_ready;
  logic [3:0]   dut_iss_valid;
  logic [87:0]  dut_iss_op [4];
  logic [3:0]   dut_iss_dst_valid;
  logic [6:0]   dut_iss_dst [4];
  logic [6:0]   dut_iss_src1 [4];
  logic [6:0]   dut_iss_src2 [4];
  logic [5:0]   dut_iss_epoch [4];
  logic [3:0]   dut_iss_spec;
  logic         dut_rel_valid;
  logic [5:0]   dut_rel_ckpt;
  logic [7:0]   dut_err;
  logic [15:0]  scan_out;

  logic         model_dec_ready;
  logic [3:0]   model_iss_valid;
  logic [87:0]  model_iss_op [4];
  logic [3:0]   model_iss_dst_valid;
  logic [6:0]   model_iss_dst [4];
  logic [6:0]   model_iss_src1 [4];
  logic [6:0]   model_iss_src2 [4];
  logic [5:0]   model_iss_epoch [4];
  logic [3:0]   model_iss_spec;
  logic         model_rel_valid;
  logic [5:0]   model_rel_ckpt;
  logic [7:0]   model_err;
  logic         model_in_reset;
  logic [3:0]   model_iss_known;
  logic [3:0]   model_iss_op_known;
  logic [3:0]   model_rename_valid;
  logic [3:0]   model_rename_packet;
  logic [7:0]   model_free_count;
  logic [5:0]   model_ckpt_in_use;

  isu dut (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .dec0_valid (dec_valid[0]),
    .dec0_op (dec_op[0]),
    .dec1_valid (dec_valid[1]),
    .dec1_op (dec_op[1]),
    .dec2_valid (dec_valid[2]),
    .dec2_op (dec_op[2]),
    .dec3_valid (dec_valid[3]),
    .dec3_op (dec_op[3]),
    .dec_ready (dut_dec_ready),
    .iss0_valid (dut_iss_valid[0]),
    .iss0_op (dut_iss_op[0]),
    .iss0_dst_valid (dut_iss_dst_valid[0]),
    .iss0_dst (dut_iss_dst[0]),
    .iss0_src1 (dut_iss_src1[0]),
    .iss0_src2 (dut_iss_src2[0]),
    .iss0_epoch (dut_iss_epoch[0]),
    .iss0_spec (dut_iss_spec[0]),
    .iss1_valid (dut_iss_valid[1]),
    .iss1_op (dut_iss_op[1]),
    .iss1_dst_valid (dut_iss_dst_valid[1]),
    .iss1_dst (dut_iss_dst[1]),
    .iss1_src1 (dut_iss_src1[1]),
    .iss1_src2 (dut_iss_src2[1]),
    .iss1_epoch (dut_iss_epoch[1]),
    .iss1_spec (dut_iss_spec[1]),
    .iss2_valid (dut_iss_valid[2]),
    .iss2_op (dut_iss_op[2]),
    .iss2_dst_valid (dut_iss_dst_valid[2]),
    .iss2_dst (dut_iss_dst[2]),
    .iss2_src1 (dut_iss_src1[2]),
    .iss2_src2 (dut_iss_src2[2]),
    .iss2_epoch (dut_iss_epoch[2]),
    .iss2_spec (dut_iss_spec[2]),
    .iss3_valid (dut_iss_valid[3]),
    .iss3_op (dut_iss_op[3]),
    .iss3_dst_valid (dut_iss_dst_valid[3]),
    .iss3_dst (dut_iss_dst[3]),
    .iss3_src1 (dut_iss_src1[3]),
    .iss3_src2 (dut_iss_src2[3]),
    .iss3_epoch (dut_iss_epoch[3]),
    .iss3_spec (dut_iss_spec[3]),
    .res0_valid (res_valid[0]),
    .res0_tag (res_tag[0]),
    .res1_valid (res_valid[1]),
    .res1_tag (res_tag[1]),
    .res2_valid (res_valid[2]),
    .res2_tag (res_tag[2]),
    .res3_valid (res_valid[3]),
    .res3_tag (res_tag[3]),
    .ret0_valid (ret_valid[0]),
    .ret0_tag (ret_tag[0]),
    .ret1_valid (ret_valid[1]),
    .ret1_tag (ret_tag[1]),
    .ret2_valid (ret_valid[2]),
    .ret2_tag (ret_tag[2]),
    .ret3_valid (ret_valid[3]),
    .ret3_tag (ret_tag[3]),
    .br_valid (br_valid),
    .br_mispredict (br_mispredict),
    .br_ckpt (br_ckpt),
    .rel_valid (dut_rel_valid),
    .rel_ckpt (dut_rel_ckpt),
    .err_report (dut_err),
    .scan_en (1'b0),
    .scan_in (16'b0),
    .scan_out (scan_out)
  );

  isu_model model (
    .clk_core (clk_core),
    .rst_n (rst_n),
    .dec0_valid (dec_valid[0]),
    .dec0_op (dec_op[0]),
    .dec1_valid (dec_valid[1]),
    .dec1_op (dec_op[1]),
    .dec2_valid (dec_valid[2]),
    .dec2_op (dec_op[2]),
    .dec3_valid (dec_valid[3]),
    .dec3_op (dec_op[3]),
    .dec_ready (model_dec_ready),
    .iss0_valid (model_iss_valid[0]),
    .iss0_op (model_iss_op[0]),
    .iss0_dst_valid (model_iss_dst_valid[0]),
    .iss0_dst (model_iss_dst[0]),
    .iss0_src1 (model_iss_src1[0]),
    .iss0_src2 (model_iss_src2[0]),
    .iss0_epoch (model_iss_epoch[0]),
    .iss0_spec (model_iss_spec[0]),
    .iss1_valid (model_iss_valid[1]),
    .iss1_op (model_iss_op[1]),
    .iss1_dst_valid (model_iss_dst_valid[1]),
    .iss1_dst (model_iss_dst[1]),
    .iss1_src1 (model_iss_src1[1]),
    .iss1_src2 (model_iss_src2[1]),
    .iss1_epoch (model_iss_epoch[1]),
    .iss1_spec (model_iss_spec[1]),
    .iss2_valid (model_iss_valid[2]),
    .iss2_op (model_iss_op[2]),
    .iss2_dst_valid (model_iss_dst_valid[2]),
    .iss2_dst (model_iss_dst[2]),
    .iss2_src1 (model_iss_src1[2]),
    .iss2_src2 (model_iss_src2[2]),
    .iss2_epoch (model_iss_epoch[2]),
    .iss2_spec (model_iss_spec[2]),
    .iss3_valid (model_iss_valid[3]),
    .iss3_op (model_iss_op[3]),
    .iss3_dst_valid (model_iss_dst_valid[3]),
    .iss3_dst (model_iss_dst[3]),
    .iss3_src1 (model_iss_src1[3]),
    .iss3_src2 (model_iss_src2[3]),
    .iss3_epoch (model_iss_epoch[3]),
    .iss3_spec (model_iss_spec[3]),
    .res0_valid (res_valid[0]),
    .res0_tag (res_tag[0]),
    .res1_valid (res_valid[1]),
    .res1_tag (res_tag[1]),
    .res2_valid (res_valid[2]),
    .res2_tag (res_tag[2]),
    .res3_valid (res_valid[3]),
    .res3_tag (res_tag[3]),
    .ret0_valid (ret_valid[0]),
    .ret0_tag (ret_tag[0]),
    .ret1_valid (ret_valid[1]),
    .ret1_tag (ret_tag[1]),
    .ret2_valid (ret_valid[2]),
    .ret2_tag (ret_tag[2]),
    .ret3_valid (ret_valid[3]),
    .ret3_tag (ret_tag[3]),
    .br_valid (br_valid),
    .br_mispredict (br_mispredict),
    .br_ckpt (br_ckpt),
    .rel_valid (model_rel_valid),
    .rel_ckpt (model_rel_ckpt),
    .err_report (model_err),
    .model_in_reset (model_in_reset),
    .model_iss_known (model_iss_known),
    .model_iss_op_known (model_iss_op_known),
    .model_rename_valid (model_rename_valid),
    .model_rename_packet (model_rename_packet),
    .model_rename_dst_valid (),
    .model_rename_tag (),
    .model_rename_old_tag (),
    .model_rename_epoch (),
    .model_rename_spec (),
    .model_free_count (model_free_count),
    .model_ckpt_in_use (model_ckpt_in_use),
    .model_oldest_ckpt (),
    .model_next_ckpt (),
    .model_release (),
    .model_kill ()
  );

  isu_scoreboard sb = new();
  isu_spine      spine = new(sb);

  string        test = "workload";
  int unsigned  seed = 1;
  longint       cycle;
  longint       max_cycles = 20000;
  bit           started;
  bit           rst_before = 1;
  int           reset_left;
  longint       reset_low = -1;
  longint       err_from_cycle = 1 << 30;
  string        failure;

  // +case=NAME runs one directed case of a run alone, +case=none the run without them
  string        only_case;
  string        case_name;

  // expected error bits: set from a cycle, cleared from a cycle, or allowed at any time
  longint       err_set [8];
  longint       err_clear [8];
  bit [7:0]     err_allowed;

  // one-cycle inputs of a directed case, outside the spine's bookkeeping
  bit           raw_dec;
  bit [3:0]     raw_dec_valid;
  bit [111:0]   raw_dec_op [4];
  bit [3:0]     raw_ret_valid;
  bit [6:0]     raw_ret_tag [4];
  bit [3:0]     raw_res_valid;
  bit [6:0]     raw_res_tag [4];
  bit           raw_br;
  bit           raw_br_mispredict;
  bit [5:0]     raw_br_ckpt;

  // issue ports as last seen
  bit [3:0]     seen_fields;
  bit [3:0]     seen_op;
  logic [87:0]  last_op [4];
  logic [33:0]  last_fields [4];

  // figures
  longint       window_start = -1;
  longint       window_end = -1;
  int           window_renamed;
  int           window_issued;
  longint       mispredict_open = -1;
  bit           mispredict_offered;
  int           mispredict_to_rename = -1;
  bit           show_decode;
  bit           show_gap = 1;
  bit           show_mispredict;
  int           run_renamed;
  int           run_issued;
  longint       run_start;
  int           masked_events;
  int           mask_writes;
  int           reported_events;

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  function automatic void fail(string message);
    if (failure == "")
      failure = $sformatf("cycle %0d: %s%s", cycle, case_name == "" ? "" : {"case ", case_name, ": "}, message);
  endfunction

  function automatic logic [33:0] fields_of(int q, bit from_model);
    if (from_model)
      return {model_iss_dst_valid[q], model_iss_dst[q], model_iss_src1[q], model_iss_src2[q],
              model_iss_epoch[q], model_iss_spec[q]};
    return {dut_iss_dst_valid[q], dut_iss_dst[q], dut_iss_src1[q], dut_iss_src2[q],
            dut_iss_epoch[q], dut_iss_spec[q]};
  endfunction

  // the block against the model, every output in every cycle
  function automatic void compare();
    if (dut_dec_ready !== model_dec_ready)
      fail($sformatf("dec_ready is %b, the model gives %b", dut_dec_ready, model_dec_ready));
    if (dut_rel_valid !== model_rel_valid)
      fail($sformatf("rel_valid is %b, the model gives %b", dut_rel_valid, model_rel_valid));
    if (model_rel_valid === 1'b1 && dut_rel_ckpt !== model_rel_ckpt)
      fail($sformatf("rel_ckpt is %0d, the model gives %0d", dut_rel_ckpt, model_rel_ckpt));
    for (int q = 0; q < 4; q++) begin
      if (dut_iss_valid[q] !== model_iss_valid[q])
        fail($sformatf("iss%0d_valid is %b, the model gives %b", q, dut_iss_valid[q], model_iss_valid[q]));
      if (model_iss_known[q]) begin
        if (dut_iss_dst_valid[q] !== model_iss_dst_valid[q] || dut_iss_dst[q] !== model_iss_dst[q])
          fail($sformatf("iss%0d destination is %b/%0d, the model gives %b/%0d", q, dut_iss_dst_valid[q],
                         dut_iss_dst[q], model_iss_dst_valid[q], model_iss_dst[q]));
        if (dut_iss_src1[q] !== model_iss_src1[q] || dut_iss_src2[q] !== model_iss_src2[q])
          fail($sformatf("iss%0d sources are %0d %0d, the model gives %0d %0d", q, dut_iss_src1[q],
                         dut_iss_src2[q], model_iss_src1[q], model_iss_src2[q]));
        if (dut_iss_epoch[q] !== model_iss_epoch[q] || dut_iss_spec[q] !== model_iss_spec[q])
          fail($sformatf("iss%0d epoch and speculative bit are %0d %b, the model gives %0d %b", q,
                         dut_iss_epoch[q], dut_iss_spec[q], model_iss_epoch[q], model_iss_spec[q]));
      end
      if (model_iss_op_known[q] && !$isunknown(model_iss_op[q]) && dut_iss_op[q] !== model_iss_op[q])
        fail($sformatf("iss%0d_op is %h, the model gives %h", q, dut_iss_op[q], model_iss_op[q]));
    end
    if (cycle >= err_from_cycle && dut_err !== model_err)
      fail($sformatf("err_report is %b, the model gives %b", dut_err, model_err));
  endfunction

  // error bits against what this case injected
  function automatic void check_errors();
    for (int b = 0; b < 8; b++) begin
      bit expected = err_set[b] >= 0 && cycle >= err_set[b] && !(err_clear[b] > err_set[b] && cycle >= err_clear[b]);
      if (err_allowed[b]) continue;
      if (dut_err[b] !== expected)
        fail($sformatf("err_report bit %0d is %b, expected %b (%s)", b, dut_err[b], expected,
                       err_set[b] < 0 ? "nothing injected" : $sformatf("set from cycle %0d", err_set[b])));
    end
  endfunction

  function automatic void expect_error(int bit_index, longint from);
    if (err_set[bit_index] < 0 || err_clear[bit_index] > err_set[bit_index] && err_clear[bit_index] <= from)
      err_set[bit_index] = from;
  endfunction

  function automatic void expect_clear(longint from);
    for (int b = 0; b < 8; b++) if (err_set[b] >= 0 && err_clear[b] <= err_set[b]) err_clear[b] = from;
  endfunction

  function automatic void clear_expectations();
    for (int b = 0; b < 8; b++) begin
      err_set[b] = -1;
      err_clear[b] = -1;
    end
  endfunction

  // one issue port in cycle t: the selection of t - 1
  function automatic void observe_issue(int q);
    isu_op chosen = null;
    logic [33:0] fields = fields_of(q, 0);
    if (dut_iss_valid[q] === 1'b1) begin
      isu_op op = sb.op_of(int'(dut_iss_op[q][31:0]) - 1);
      bit drop;
      if (op == null || op.accepted < 0 || op.flushed || op.kind != 0) begin
        fail($sformatf("iss%0d carries operation bits %h that belong to no accepted operation", q, dut_iss_op[q]));
        return;
      end
      sb.selected(q, op, cycle - 1);
      sb.issued(q, op, cycle, dut_iss_dst[q], dut_iss_dst_valid[q], dut_iss_src1[q], dut_iss_src2[q],
                dut_iss_epoch[q], dut_iss_spec[q], dut_iss_op[q], drop);
      if (!drop) spine.on_issue(op, cycle);
      chosen = op;
      seen_fields[q] = 1;
      seen_op[q] = 1;
    end else if ((sb.mispredict_cycle == cycle - 2 || sb.mispredict_before == cycle - 2) && seen_op[q] && dut_iss_op[q] !== last_op[q]) begin
      isu_op op = sb.op_of(int'(dut_iss_op[q][31:0]) - 1);
      if (op == null || op.killed != cycle - 1) begin
        fail($sformatf("iss%0d shows a selection in the cycle after a mispredict (bits %h) that was not killed",
                       q, dut_iss_op[q]));
        return;
      end
      sb.selected(q, op, cycle - 1);
      chosen = op;
    end else begin
      if (seen_fields[q] && fields !== last_fields[q])
        fail($sformatf("iss%0d fields change while iss%0d_valid is low (%h to %h, op %h to %h, last mispredict %0d)", q, q, last_fields[q], fields, last_op[q], dut_iss_op[q], sb.mispredict_cycle));
      if (seen_op[q] && dut_iss_op[q] !== last_op[q])
        fail($sformatf("iss%0d_op changes while iss%0d_valid is low", q, q));
    end
    sb.bus_step(q, chosen, cycle - 1);
    last_op[q] = dut_iss_op[q];
    last_fields[q] = fields;
  endfunction

  // dispatch cycle of each operation, from the model's decisions of this cycle, which are settled by the
  // falling edge; the ports do not show it
  function automatic void note_dispatch();
    for (int q = 0; q < 4; q++)
      if (model.p_dispatch[q]) begin
        isu_op op = sb.op_of(int'(model.dispatch_op[model.p_dispatch_slot[q]].body[31:0]) - 1);
        if (op != null) op.dispatched = cycle;
      end
  endfunction

  // ordered pairs (older, younger) of entries that were the two oldest eligible entries of a queue, taken from the
  // model's entries, which follow the interface's allocation and age rules
  bit           pair_watch;
  bit           pair_seen [4][ENTRIES][ENTRIES];

  function automatic void note_age_pair();
    for (int q = 0; q < 4; q++) begin
      int first = -1;
      int second = -1;
      for (int i = 0; i < ENTRIES; i++) begin
        if (!(model.queue_entry[q][i].valid && model.queue_entry[q][i].src1_ready && model.queue_entry[q][i].src2_ready))
          continue;
        if (first < 0 || model.entry_age[q][i] < model.entry_age[q][first]) begin
          second = first;
          first = i;
        end else if (second < 0 || model.entry_age[q][i] < model.entry_age[q][second]) second = i;
      end
      if (second >= 0) pair_seen[q][first][second] = 1;
    end
  endfunction

  function automatic void dump_waiting();
    int shown = 0;
    $display("watchdog: %0d groups offered, %0d free tags in the shadow list, %0d live checkpoints",
             spine.offer.size() / 4, sb.free_count(), sb.live_ckpts.size());
    foreach (sb.order[i]) begin
      isu_op op = sb.ops[sb.order[i]];
      if (op.kind != 0 || op.wrong || op.issue_count > 0 || shown >= 6) continue;
      shown++;
      $display("  waiting: %s accepted %0d renamed %0d sources %0d/%0d from %0d/%0d, ready from %0d",
               op.describe(), op.accepted, op.renamed, op.src1_valid, op.src2_valid, op.src1_producer,
               op.src2_producer, sb.sources_ready(op));
    end
  endfunction

  // everything the bench sees at the end of cycle t
  function automatic void observe();
    bit in_reset = !rst_before;
    if (started && in_reset && (dut_dec_ready !== 1'b0 || dut_iss_valid !== 4'b0 || dut_rel_valid !== 1'b0))
      fail($sformatf("dec_ready %b, iss_valid %b and rel_valid %b while the logic is in reset", dut_dec_ready,
                     dut_iss_valid, dut_rel_valid));
    if (started) compare();
    if (started && cycle >= err_from_cycle) check_errors();

    // the release of the cycle before, from the scoreboard's own checkpoints
    if (started && !in_reset) begin
      bit expected = sb.release_cycle == cycle - 1;
      if (dut_rel_valid !== expected)
        fail($sformatf("rel_valid is %b, but %s", dut_rel_valid,
                       expected ? $sformatf("checkpoint %0d was released in cycle %0d", sb.release_ckpt, cycle - 1)
                                : $sformatf("no checkpoint was released in cycle %0d", cycle - 1)));
      else if (expected && dut_rel_ckpt !== sb.release_ckpt)
        fail($sformatf("rel_ckpt is %0d, but checkpoint %0d was released in cycle %0d", dut_rel_ckpt,
                       sb.release_ckpt, cycle - 1));
      if (dut_rel_valid === 1'b1) spine.released(dut_rel_ckpt);
    end

    if (started) begin
      if (sb.mispredict_cycle == cycle - 1) sb.flush_buffer();
      sb.renamed(model_rename_valid, model_rename_packet, cycle);
      if (window_start >= 0 && cycle >= window_start && cycle < window_end) begin
        window_renamed += $countones(model_rename_valid);
        window_issued += $countones(dut_iss_valid);
      end
      run_renamed += $countones(model_rename_valid);
      run_issued += $countones(dut_iss_valid);
      if ((model_rename_valid | model_rename_packet) != 0 && mispredict_open >= 0 && cycle > mispredict_open) begin
        if (mispredict_offered && int'(cycle - mispredict_open) > mispredict_to_rename)
          mispredict_to_rename = int'(cycle - mispredict_open);
        mispredict_open = -1;
      end
      if (dut_dec_ready === 1'b1 && spine.offered && dec_valid != 0) spine.accepted(cycle);
      for (int q = 0; q < 4; q++) observe_issue(q);
      if (spine.pending_mispredict >= 0) begin
        sb.mispredict(sb.ops[spine.pending_mispredict], cycle);
        spine.pending_mispredict = -1;
        spine.withdraw();
        mispredict_open = cycle;
        mispredict_offered = 0;
      end
      sb.release_step(cycle);
      sb.shadow_rename();
    end

    if (!rst_n) begin
      started = 1;
      sb.reset(cycle);
      spine.reset();
      clear_expectations();
      reset_low = cycle;
      seen_op = 0;
      seen_fields = 0;
      mispredict_open = -1;
      err_from_cycle = 1 << 30;
    end else if (!rst_before) begin
      err_from_cycle = cycle + 1;
    end
    rst_before = rst_n;
    if (failure == "" && sb.failure != "") fail(sb.failure);
    if (cycle >= max_cycles) begin
      dump_waiting();
      fail("watchdog: the run did not finish in time");
    end
  endfunction

  always @(posedge clk_core) begin
    observe();
    cycle++;
    if (failure != "") finish_run();
  end

  // inputs of the cycle that has just begun, in its middle
  always @(negedge clk_core) begin
    note_dispatch();
    if (pair_watch) note_age_pair();
    spine.drive(cycle);
    if (mispredict_open == cycle - 1 && spine.offered) mispredict_offered = 1;
    rst_n <= reset_left == 0;
    if (reset_left > 0) reset_left--;
    dec_valid <= raw_dec ? raw_dec_valid : spine.dec_valid;
    for (int s = 0; s < 4; s++) begin
      dec_op[s] <= raw_dec ? raw_dec_op[s] : spine.dec_op[s];
      res_tag[s] <= raw_res_valid[s] ? raw_res_tag[s] : spine.res_tag[s];
      ret_tag[s] <= raw_ret_valid[s] ? raw_ret_tag[s] : spine.ret_tag[s];
    end
    res_valid <= spine.res_valid | raw_res_valid;
    ret_valid <= spine.ret_valid | raw_ret_valid;
    br_valid <= raw_br | spine.br_valid;
    br_mispredict <= raw_br ? raw_br_mispredict : spine.br_mispredict;
    br_ckpt <= raw_br ? raw_br_ckpt : spine.br_ckpt;
    if (raw_dec) spine.offered = 0;
    raw_dec = 0;
    raw_res_valid = 0;
    raw_ret_valid = 0;
    raw_br = 0;
  end

  // test tasks, run just after the edge that ends a cycle
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk_core);
      #0.001;
    end
  endtask

  task automatic reset_block(int cycles);
    reset_left = cycles;
    step(cycles + 1);
  endtask

  task automatic wait_accepted(isu_op op, int limit = 200);
    repeat (limit) begin
      if (op.accepted >= 0) return;
      step();
    end
    fail($sformatf("%s was never accepted", op.describe()));
  endtask

  task automatic wait_issued(isu_op op, int limit = 400);
    repeat (limit) begin
      if (op.issue_count > 0 || op.dropped) return;
      step();
    end
    fail($sformatf("%s never left", op.describe()));
  endtask

  function automatic bit quiet();
    if (spine.offer.size() > 0 || spine.generate_left > 0) return 0;
    foreach (sb.order[i]) begin
      isu_op op = sb.ops[sb.order[i]];
      if (op.kind != 0 || op.wrong) continue;
      if (op.issue_count == 0) return 0;
      if (op.needs_result() && op.res_given < 0 && spine.results_auto) return 0;
      if (op.branch && op.resolved < 0 && spine.resolve_auto) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 3000);
    spine.generate_left = 0;
    repeat (limit) begin
      if (quiet()) begin
        step(12);
        return;
      end
      step();
    end
    dump_waiting();
    fail("the pipeline did not drain: some operation never left");
  endtask


  // building blocks of the directed cases
  function automatic isu_op alu(int q, int dst = -1, int src1 = -1, int src2 = -1);
    return spine.operation(q, 1, dst, src1, src2);
  endfunction

  function automatic isu_op mul(int q, int dst, int src1 = -1, int src2 = -1);
    return spine.operation(q, 0, dst, src1, src2);
  endfunction

  function automatic isu_op branch_op(int q, int src1 = -1, int src2 = -1);
    return spine.branch(q, src1, src2);
  endfunction

  function automatic isu_op packet(int command, int value, int q = 0);
    return spine.packet(command, value, q);
  endfunction

  function automatic void push(isu_op a, isu_op b = null, isu_op c = null, isu_op d = null);
    spine.push(a, b, c, d);
  endfunction

  function automatic void check(string what, longint actual, longint expected);
    if (actual != expected) fail($sformatf("%s: cycle %0d, expected %0d", what, actual, expected));
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target && failure == "") step();
  endtask

  // a wait that leaves the verdict to the case
  task automatic wait_left_by(isu_op op, longint last);
    while (op.issue_count == 0 && !op.dropped && cycle < last && failure == "") step();
  endtask

  function automatic bit wanted(string name);
    return only_case == "" || only_case == name;
  endfunction

  function automatic bit existing_cases();
    return only_case == "" || only_case == "none";
  endfunction

  // the spine's knobs as a directed case expects them
  function automatic void directed_knobs();
    spine.mode = 0;
    spine.generate_left = 0;
    spine.bubble_percent = 0;
    spine.mispredict_percent = 0;
    spine.resolve_any_order = 0;
    spine.resolve_min = 1;
    spine.resolve_max = 2;
    spine.result_min = 2;
    spine.result_max = 2;
  endfunction

  task automatic wait_quiet(int limit = 3000);
    repeat (limit) begin
      if (quiet() && (!spine.retire_auto || spine.retire_next >= sb.order.size())) begin
        step(4);
        return;
      end
      step();
    end
    dump_waiting();
    fail("the pipeline did not settle");
  endtask

  // a packet in an idle pipeline is renamed in the cycle after its acceptance
  task automatic apply_packet(isu_op op, output longint renamed);
    push(op);
    wait_accepted(op);
    renamed = op.accepted + 1;
  endtask

  task automatic clear_errors();
    longint renamed;
    isu_op clear = packet(2, spine.range(0, 255));
    wait_quiet();
    apply_packet(clear, renamed);
    expect_clear(renamed + 1);
    step(3);
    check("clear packet in an idle pipeline is applied", clear.renamed, renamed);
  endtask

  // a held result or resolution is given in the cycle being driven
  function automatic void give_result(isu_op op);
    op.res_due = cycle;
  endfunction

  function automatic void resolve(isu_op op, bit mispredict);
    op.resolve_due = cycle;
    op.resolve_mispredict = mispredict;
  endfunction

  function automatic void hold(isu_op op);
    if (op.needs_result()) op.plan_result = 1 << 20;
    if (op.branch) op.plan_resolve = 1 << 20;
  endfunction

  // accepted groups until dec_ready stays low
  task automatic count_accepted(int quiet_cycles, output int groups);
    int prior = spine.group_count;
    int idle = 0;
    groups = 0;
    while (idle < quiet_cycles && failure == "") begin
      step();
      if (spine.group_count != prior + groups) begin
        groups = spine.group_count - prior;
        idle = 0;
      end else idle++;
    end
  endtask

  task automatic finish_run();
    if (failure == "") sb.final_check();
    if (failure == "" && sb.failure != "") failure = sb.failure;
    if (failure == "") begin
      if (show_decode && sb.decode_samples > 0) $display("FIGURE decode_to_issue_cycles %0d", sb.decode_to_issue);
      if (show_gap && sb.gap_pairs > 0) $display("FIGURE dependent_issue_gap_cycles %0d", sb.dependent_gap);
      if (show_mispredict && mispredict_to_rename >= 0)
        $display("FIGURE mispredict_to_rename_cycles %0d", mispredict_to_rename);
      $display("run %s: %0d cycles, %0d operations renamed, %0d left on iss, %0d issue checks", test, cycle,
               run_renamed, run_issued, sb.checks);
      $display("BENCH PASS");
    end else begin
      $display("ERROR %s", failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sustained workload
  task automatic run_workload();
    spine.mode = 1;
    spine.generate_left = 1 << 30;
    spine.result_min = 2;
    spine.result_max = 2;
    spine.resolve_min = 1;
    spine.resolve_max = 2;
    show_decode = 1;
    show_gap = 1;
    show_mispredict = 1;
    step(100);
    window_start = cycle;
    window_end = cycle + 1000;
    step(1001);
    $display("FIGURE renamed_per_100_cycles %0.1f", window_renamed / 10.0);
    $display("FIGURE issued_per_100_cycles %0.1f", window_issued / 10.0);
    spine.mispredict_percent = 10;
    step(300);
    spine.mispredict_percent = 0;
    drain();
  endtask

  // random mix at high load
  task automatic run_random();
    int branch_slots [4] = '{0, 0, 0, 0};
    int behind_branch [$];
    int killed_behind = 0;
    int mispredicts = 0;
    spine.mode = 2;
    spine.generate_left = 2500;
    spine.result_min = 1;
    spine.result_max = 6;
    spine.resolve_min = 1;
    spine.resolve_max = 10;
    spine.resolve_any_order = 1;
    spine.mispredict_percent = 15;
    spine.random_packet_percent = 1;
    spine.bubble_percent = 5;
    spine.random_injections = 1;
    err_allowed = 8'b0011_0111;
    while (spine.generate_left > 0 && failure == "") begin
      step();
      for (int s = 0; s < 4; s++) begin
        if (model.p_rename_op[s] && model.buffer_op[0][s][5]) branch_slots[s]++;
        if (model.p_rename_op[s] && model.p_rename_after_branch[s])
          behind_branch.push_back(int'(model.buffer_op[0][s][55:24]) - 1);
      end
      if (model.p_mispredict) mispredicts++;
      masked_events += $countones(model.p_errors & model.error_mask);
      reported_events += $countones(model.p_errors & ~model.error_mask);
      for (int s = 0; s < 4; s++)
        if (model.p_rename_packet[s] && model.buffer_op[0][s][1:0] == 2'd1 && model.buffer_op[0][s][27:24] == 4'd7)
          mask_writes++;
      if (spine.range(0, 2499) == 0) begin
        reset_left = spine.range(1, 3);
        step(reset_left + 1);
      end
    end
    drain(6000);
    $display("random: %0d command 7 packets, %0d error events masked, %0d reported", mask_writes, masked_events,
             reported_events);
    foreach (behind_branch[i]) if (sb.ops[behind_branch[i]].wrong) killed_behind++;
    $display("random: branches renamed in slots 0 to 3: %0d %0d %0d %0d; %0d mispredicts; %0d operations behind the branch of their rename group, %0d of them killed",
             branch_slots[0], branch_slots[1], branch_slots[2], branch_slots[3], mispredicts, behind_branch.size(),
             killed_behind);
    if (branch_slots[0] == 0 || branch_slots[1] == 0 || branch_slots[2] == 0 || branch_slots[3] == 0 || killed_behind == 0)
      fail("the random run left a branch slot, or a mispredict behind a branch in its rename group, untried");
  endtask


  // R1: a single-cycle selection and a result tag on the two lanes of one bus in one cycle
  task automatic case_bus_conflict();
    isu_op producer = mul(0, 1);
    isu_op first, second, consumer;
    longint start;
    producer.plan_result = 1;
    push(producer);
    wait_accepted(producer);
    start = producer.accepted;
    wait_cycle(start + 3);
    first = alu(0, 2);
    second = alu(0, 3);
    consumer = alu(1, 4, 1);
    push(first, second, consumer);
    wait_quiet();
    check("multi-cycle producer leaves", producer.issued, start + 4);
    check("its result tag is given", producer.res_given, start + 5);
    check("single-cycle operation selected with the result on its bus leaves", first.issued, start + 7);
    check("consumer of the result tag leaves", consumer.issued, producer.res_given + 3);
    check("next single-cycle operation of the queue leaves", second.issued, start + 8);
  endtask

  // R1: eight result tags on one bus in a row, with single-cycle operations selected by its queue
  task automatic case_bus_burst();
    isu_op producers [8];
    isu_op consumers [8];
    isu_op first, add;
    longint start;
    for (int i = 0; i < 8; i++) begin
      producers[i] = mul(2, 8 + i);
      hold(producers[i]);
    end
    push(producers[0], producers[1], producers[2], producers[3]);
    push(producers[4], producers[5], producers[6], producers[7]);
    wait_issued(producers[7]);
    step(2);
    for (int i = 0; i < 8; i++) consumers[i] = alu(3, 24 + i / 2, 8 + i);
    first = alu(2, 20);
    add = alu(2, 21, 22, 23);
    push(first, consumers[0], consumers[1], consumers[2]);
    push(consumers[3], consumers[4], consumers[5], consumers[6]);
    push(add, consumers[7]);
    wait_accepted(first);
    start = first.accepted + 2;
    for (int i = 0; i < 8; i++) producers[i].res_due = start + i;
    wait_quiet();
    check("single-cycle operation sharing the bus with the first result leaves", first.issued, start + 2);
    for (int i = 0; i < 8; i++) begin
      check($sformatf("result %0d is given", i), producers[i].res_given, start + i);
      check($sformatf("consumer of result %0d leaves", i), consumers[i].issued, start + i + 3);
    end

    // the add's group is renamed when the dispatch register empties, so it leaves at the earliest in start + 9
    check("add renamed behind the consumers", add.renamed, start + 6);
    check("add that waits beside the results leaves", add.issued, add.renamed + 3);
    $display("burst: the add was renamed in cycle %0d and left in cycle %0d, %0d cycles after the last result",
             add.renamed, add.issued, add.issued - producers[7].res_given);
  endtask

  // R16: a res0 tag on the result lane while a single-cycle producer of queue 0 takes the select lane
  task automatic case_held_tag_gap();
    isu_op multi = mul(0, 1);
    isu_op producer, consumer, reader;
    case_name = "held_tag_gap";
    directed_knobs();
    wait_quiet();
    hold(multi);
    push(multi);
    wait_issued(multi);
    step(2);
    producer = alu(0, 2);
    consumer = alu(0, 3, 2);
    reader = alu(1, 4, 1);
    push(producer, consumer, reader);
    wait_accepted(producer);
    multi.res_due = producer.accepted + 2;
    wait_quiet();
    $display("held_tag_gap: res0 tag in cycle %0d, producer selected in %0d and left in %0d, consumer selected in %0d and left in %0d, gap %0d",
             multi.res_given, producer.selected, producer.issued, consumer.selected, consumer.issued,
             consumer.issued - producer.issued);
    check("res0 tag of the multi-cycle operation", multi.res_given, producer.accepted + 2);
    check("single-cycle producer selected the cycle after the res0 tag", producer.selected, multi.res_given + 1);
    if (consumer.issued - producer.issued != 1)
      fail($sformatf("%s left %0d cycles after its single-cycle producer %s, not 1: the producer was selected in cycle %0d with the res0 tag of cycle %0d on the result lane of bus 0",
                     consumer.describe(), consumer.issued - producer.issued, producer.describe(), producer.selected,
                     multi.res_given));
    check("reader of the res0 tag on queue 1", reader.issued, multi.res_given + 3);
    case_name = "";
  endtask

  // the select lane (single) or the result lane of bus p wakes both sources of waiting operations in every
  // queue; each round takes a new tag
  task automatic case_lane_wakeup(int p, bit single);
    isu_op gate = mul((p + 1) % 4, 20);
    isu_op producer = single ? alu(p, 21, 20) : mul(p, 21);
    isu_op first [4];
    isu_op second [4];
    longint woken;
    hold(gate);
    hold(producer);
    for (int q = 0; q < 4; q++) begin
      first[q] = alu(q, -1, 21);
      second[q] = alu(q, -1, -1, 21);
    end
    push(gate, producer);
    push(first[0], first[1], first[2], first[3]);
    push(second[0], second[1], second[2], second[3]);
    step(12);
    give_result(gate);
    if (!single) give_result(producer);
    wait_quiet();
    woken = single ? producer.selected : producer.res_given + 1;
    for (int q = 0; q < 4; q++) begin
      check($sformatf("reader by src1 on queue %0d of tag %0d on bus %0d", q, producer.dst_tag, p), first[q].issued,
            woken + 2);
      check($sformatf("reader by src2 on queue %0d of tag %0d on bus %0d", q, producer.dst_tag, p), second[q].issued,
            woken + 3);
    end
  endtask

  // every entry of every queue waits by both sources for one tag on one lane of bus p. The tag is the
  // free list's pop number k after a reset, 32 + k, so k = 95, 32 and 1 give tags 127, 64 and 33, whose
  // ones and zeros cover every bit of each compare. The waiters' own tags differ from round to round.
  task automatic case_entry_wakeup(int p, bit single, int pops);
    isu_op gate, producer;
    int fillers = single ? pops - 1 : pops;
    reset_block(2);
    for (int i = 0; i < fillers; i += 4)
      push(alu(0, 24), i + 1 < fillers ? alu(1, 25) : null, i + 2 < fillers ? alu(2, 26) : null,
           i + 3 < fillers ? alu(3, 27) : null);
    wait_quiet();
    gate = mul((p + 1) % 4, 20);
    producer = single ? alu(p, 21, 20) : mul(p, 21);
    hold(gate);
    hold(producer);
    if (single) push(gate, producer);
    else push(producer);
    for (int i = 0; i < ENTRIES; i++) push(alu(0, 28, 21, 21), alu(1, 29, 21, 21), alu(2, 30, 21, 21), alu(3, 31, 21, 21));
    step(ENTRIES + 8);
    if (producer.dst_tag != 7'(32 + pops)) fail($sformatf("the producer took tag %0d, not %0d", producer.dst_tag, 32 + pops));
    give_result(gate);
    if (!single) give_result(producer);
    wait_quiet();
  endtask

  // every entry of queue q holds a producer with a destination, entry i the producer of register i, and each has a
  // consumer waiting in the next queue. All producers wait for one gate. A single-cycle producer must wake its
  // consumer from its select lane, so the two leave one cycle apart; a multi-cycle one must leave its consumer
  // waiting until its result tag is given.
  task automatic case_entry_lanes(int q, bit single);
    isu_op gate = mul((q + 2) % 4, ENTRIES);
    isu_op producers [ENTRIES];
    isu_op consumers [ENTRIES];
    longint opened;
    hold(gate);
    push(gate);
    for (int i = 0; i < ENTRIES; i++) begin
      producers[i] = spine.operation(q, single, i, ENTRIES, -1);
      hold(producers[i]);
      consumers[i] = i % 2 == 0 ? alu((q + 1) % 4, -1, i) : alu((q + 1) % 4, -1, -1, i);
      push(producers[i], consumers[i]);
    end
    step(ENTRIES + 12);
    give_result(gate);
    opened = cycle;
    step(ENTRIES + 8);
    foreach (producers[i])
      check($sformatf("%s producer in entry %0d of queue %0d leaves", single ? "single-cycle" : "multi-cycle", i, q),
            producers[i].issued, opened + 3 + i);
    if (single) begin
      foreach (consumers[i])
        check($sformatf("consumer of the single-cycle producer in entry %0d of queue %0d leaves", i, q),
              consumers[i].issued, producers[i].issued + 1);
    end else begin
      foreach (consumers[i])
        if (consumers[i].issue_count > 0)
          fail($sformatf("the consumer of the multi-cycle producer in entry %0d of queue %0d left before its result", i, q));
      for (int i = 0; i < ENTRIES; i++) begin
        give_result(producers[i]);
        step();
      end
      step(6);
      foreach (consumers[i])
        check($sformatf("consumer of the multi-cycle producer in entry %0d of queue %0d leaves", i, q),
              consumers[i].issued, producers[i].res_given + 3);
    end
    wait_quiet();
  endtask

  task automatic case_all_entry_lanes();
    case_name = "entry_lanes";
    directed_knobs();
    wait_quiet();
    for (int q = 0; q < 4; q++) begin
      case_entry_lanes(q, 1);
      case_entry_lanes(q, 0);
    end
    case_name = "";
  endtask

  task automatic run_result_bus();
    int wakeup_pops [3] = '{95, 32, 1};
    if (existing_cases()) begin
      case_bus_conflict();
      case_bus_burst();
      repeat (2) for (int p = 0; p < 4; p++) begin
        case_lane_wakeup(p, 1);
        case_lane_wakeup(p, 0);
      end
      for (int p = 0; p < 4; p++)
        foreach (wakeup_pops[k]) begin
          case_entry_wakeup(p, 1, wakeup_pops[k]);
          case_entry_wakeup(p, 0, wakeup_pops[k]);
        end
      show_decode = 1;
      spine.mode = 1;
      spine.workload_multi = 35;
      spine.result_min = 1;
      spine.result_max = 4;
      spine.generate_left = 400;
      while (spine.generate_left > 0 && failure == "") step();
      drain();
    end
    if (wanted("held_tag_gap")) case_held_tag_gap();
    if (wanted("entry_lanes")) case_all_entry_lanes();
  endtask

  // R2: a long waiter in entry 8 of a full queue, while the entries around it drain and are taken by
  // younger operations; each select must follow dispatch order, not the entry number
  task automatic case_reused_entries(int q);
    isu_op long_producer = mul(q == 3 ? 0 : 3, 20);
    isu_op fill_producer = mul(q == 3 ? 0 : 3, 22);
    isu_op waiting_op;
    isu_op blocked [23];
    isu_op stalled [4];
    isu_op young [6];
    hold(long_producer);
    hold(fill_producer);
    push(long_producer, fill_producer);

    // every entry takes a new destination tag and a ready source from an earlier case
    for (int i = 0; i < 23; i++) begin
      int other = spine.range(0, 19);
      blocked[i] = i % 2 == 0 ? alu(q, 24 + i % 8, 22, other) : alu(q, 24 + i % 8, other, 22);
    end
    waiting_op = alu(q, 21, 20);
    push(blocked[0], blocked[1], blocked[2], blocked[3]);
    push(blocked[4], blocked[5], blocked[6], blocked[7]);
    push(waiting_op, blocked[8], blocked[9], blocked[10]);
    for (int i = 11; i < 23; i += 4) push(blocked[i], blocked[i + 1], blocked[i + 2], blocked[i + 3]);
    for (int i = 0; i < 4; i++) stalled[i] = alu(q, spine.range(0, 19));
    push(stalled[0], stalled[1], stalled[2], stalled[3]);
    step(80);
    if (waiting_op.issue_count > 0) fail("the long-waiting operation left before its producer's result");
    foreach (blocked[i]) if (blocked[i].issue_count > 0) fail("an operation left before its producer's result");
    foreach (stalled[i]) if (stalled[i].dispatched >= 0 || stalled[i].issue_count > 0)
      fail($sformatf("%s entered queue %0d while its %0d entries were valid", stalled[i].describe(), q, ENTRIES));

    // the ready operations take the entries freed below the blocked ones and still leave last
    give_result(fill_producer);
    step(60);
    foreach (blocked[i])
      check($sformatf("blocked operation %0d of queue %0d leaves", i, q), blocked[i].issued,
            fill_producer.res_given + 3 + i);
    foreach (stalled[i])
      check($sformatf("ready operation %0d dispatched into a freed entry leaves", i), stalled[i].issued,
            fill_producer.res_given + 26 + i);

    // younger waiters on the same tag below the long waiter
    for (int i = 0; i < 6; i++) young[i] = alu(q, -1, 20);
    push(young[0], young[1], young[2]);
    push(young[3], young[4], young[5]);
    step(20);
    give_result(long_producer);
    wait_quiet();
    check("long-waiting operation leaves", waiting_op.issued, long_producer.res_given + 3);
    foreach (young[i])
      check($sformatf("younger waiter %0d leaves after it", i), young[i].issued, long_producer.res_given + 4 + i);
  endtask

  // queue q filled, partly drained and filled again, so that age and entry number disagree, and then its
  // waiters released in groups by their producers a few cycles apart
  task automatic case_age_shuffle(int q);
    isu_op producers [8];
    for (int k = 0; k < 8; k++) begin
      producers[k] = mul((q + 1) % 4, 20 + k);
      hold(producers[k]);
    end
    push(producers[0], producers[1], producers[2], producers[3]);
    push(producers[4], producers[5], producers[6], producers[7]);
    for (int i = 0; i < 24; i++) begin
      int k = spine.range(0, 7);
      push(alu(q, 28 + i % 4, 20 + k));
    end
    step(40);
    for (int k = 0; k < 3; k++) begin
      give_result(producers[k]);
      step(1);
    end
    step(30);
    for (int i = 0; i < 16; i++) begin
      int k = spine.range(3, 7);
      push(alu(q, 28 + i % 4, 20 + k));
    end
    step(30);
    for (int k = 3; k < 8; k++) begin
      int gap = spine.range(1, 3);
      give_result(producers[k]);
      step(gap);
    end
    wait_quiet();
  endtask

  // every queue filled in age order, entry i waiting for producer i mod m, and the producers released one at a
  // time, so that each pair of entries m apart is once the oldest two eligible of its queue
  task automatic case_age_stride(int m);
    isu_op producers [$];
    for (int r = 0; r < m; r++) begin
      producers.push_back(mul(r % 4, r));
      hold(producers[r]);
    end
    for (int r = 0; r < m; r += 4)
      push(producers[r], r + 1 < m ? producers[r + 1] : null, r + 2 < m ? producers[r + 2] : null,
           r + 3 < m ? producers[r + 3] : null);
    wait_issued(producers[m - 1]);
    step(2);
    for (int i = 0; i < ENTRIES; i++) push(alu(0, -1, i % m), alu(1, -1, i % m), alu(2, -1, i % m), alu(3, -1, i % m));
    step(ENTRIES + 8);
    for (int r = 0; r < m; r++) begin
      give_result(producers[r]);
      step((ENTRIES - 1 - r) / m + 4);
    end
    wait_quiet();
  endtask

  // position m of the zigzag path k through the entries: k, k + 1, k - 1, k + 2, ... k + N / 2 (mod N). The N / 2
  // paths, each taken forward and backward, hold every ordered pair of entries once as neighbours.
  function automatic int zigzag(int k, int m, bit backward);
    int position = backward ? ENTRIES - 1 - m : m;
    int step = (position + 1) / 2;
    if (position == 0) return k;
    return position % 2 == 1 ? (k + step) % ENTRIES : (k - step + ENTRIES) % ENTRIES;
  endfunction

  // every queue filled with placeholders, entry i waiting for producer i. The producers are then released one at
  // a time in the order of the path, and each freed entry is taken by the next operation placed, so the age order
  // of the placed operations is the path. They all wait for one gate and leave in age order once it opens.
  task automatic case_age_order(int k, bit backward);
    isu_op producers [ENTRIES];
    isu_op gate = mul(0, ENTRIES);
    isu_op placed [ENTRIES][4];
    longint opened;
    for (int i = 0; i < ENTRIES; i++) begin
      producers[i] = mul(i % 4, i);
      hold(producers[i]);
    end
    hold(gate);
    for (int i = 0; i < ENTRIES; i += 4) push(producers[i], producers[i + 1], producers[i + 2], producers[i + 3]);
    push(gate);
    wait_issued(gate);
    foreach (producers[i]) wait_issued(producers[i]);
    step(2);

    for (int i = 0; i < ENTRIES; i++) push(alu(0, -1, i), alu(1, -1, -1, i), alu(2, -1, i, i), alu(3, -1, i));
    for (int m = 0; m < ENTRIES; m++) begin
      for (int q = 0; q < 4; q++) placed[m][q] = alu(q, -1, q % 2 == 0 ? ENTRIES : -1, q % 2 == 0 ? -1 : ENTRIES);
      push(placed[m][0], placed[m][1], placed[m][2], placed[m][3]);
    end
    step(ENTRIES + 8);

    // one entry of each queue freed every second cycle, so each placed group finds exactly one free entry
    for (int m = 0; m < ENTRIES; m++) begin
      give_result(producers[zigzag(k, m, backward)]);
      step(2);
    end
    step(4);
    foreach (producers[i])
      if (producers[i].res_given < 0) fail($sformatf("the result of producer %0d was not given", i));
    for (int m = 0; m < ENTRIES; m++)
      for (int q = 0; q < 4; q++)
        if (placed[m][q].issue_count > 0) fail($sformatf("%s left before its gate opened", placed[m][q].describe()));

    give_result(gate);
    opened = cycle;
    wait_quiet();
    for (int m = 0; m < ENTRIES; m++)
      for (int q = 0; q < 4; q++)
        check($sformatf("operation %0d placed on queue %0d in entry %0d of path %0d%s leaves", m, q,
                        zigzag(k, m, backward), k, backward ? " backward" : ""), placed[m][q].issued, opened + 3 + m);
  endtask

  // every ordered pair (i, j) of entries of every queue is once the two oldest eligible entries with i older
  task automatic case_age_pairs();
    int missing = 0;
    case_name = "age_pairs";
    directed_knobs();
    wait_quiet();
    pair_watch = 1;
    foreach (pair_seen[q, i, j]) pair_seen[q][i][j] = 0;
    for (int k = 0; k < ENTRIES / 2; k++) begin
      case_age_order(k, 0);
      case_age_order(k, 1);
    end
    pair_watch = 0;
    foreach (pair_seen[q, i, j])
      if (i != j && !pair_seen[q][i][j]) begin
        if (missing == 0)
          fail($sformatf("entries %0d and %0d of queue %0d were never the two oldest eligible entries, %0d the older", i,
                         j, q, i));
        missing++;
      end
    $display("age_pairs: %0d of %0d ordered pairs of entries were the two oldest eligible entries of their queue",
             4 * ENTRIES * (ENTRIES - 1) - missing, 4 * ENTRIES * (ENTRIES - 1));
    case_name = "";
  endtask

  // the entry last read is written again while its port is idle: iss{q}_op must hold
  task automatic case_rewrite_while_idle(int q);
    isu_op first_producer = mul((q + 1) % 4, 20);
    isu_op fill_producer = mul((q + 1) % 4, 22);
    isu_op first, again;
    hold(first_producer);
    hold(fill_producer);
    push(first_producer, fill_producer);
    first = alu(q, 21, 20);
    push(first);
    for (int i = 0; i < 15; i++) push(alu(q, spine.range(0, 19)));
    step(30);
    give_result(first_producer);
    wait_issued(first);
    for (int i = 0; i < 16; i += 4) push(alu(q, -1, 22), alu(q, -1, 22), alu(q, -1, 22), alu(q, -1, 22));
    again = alu(q, -1, 22);
    push(again);
    wait_accepted(again);
    step(12);
    if (again.issue_count > 0) fail("an operation left before its producer's result");
    give_result(fill_producer);
    wait_quiet();
  endtask

  // R15: X and Y wait in queue 0 for a load, 16 operations into the queue, while four-queue groups stream
  // behind them; rename must keep four a cycle through the 40 cycles of the wait
  task automatic case_section_stall();
    isu_op load = mul(3, 20);
    isu_op first, second;
    longint start;
    int renamed = 0;
    int stall = 0;
    int longest = 0;
    longint longest_from = -1;
    int fewest_tags = 96;
    int most_used = 0;
    case_name = "section_stall";
    directed_knobs();
    wait_quiet();
    reset_block(2);
    hold(load);
    push(load);

    // 15 ready operations of queue 0, then X
    for (int g = 0; g < 4; g++) begin
      isu_op slots [4];
      for (int s = 0; s < 4; s++) slots[s] = alu(0);
      if (g == 3) begin
        first = alu(0, -1, 20);
        slots[3] = first;
      end
      spine.push_slots(slots);
    end

    // Y, then groups on all four queues with two destinations each
    second = alu(0, -1, 20);
    push(second, alu(1, 8), alu(2), alu(3, 9));
    for (int g = 0; g < 44; g++) begin
      int base = 10 + (g % 4) * 2;
      if (g % 2 == 0) push(alu(0, base), alu(1, base + 1), alu(2), alu(3));
      else push(alu(0), alu(1), alu(2, base), alu(3, base + 1));
    end

    // X is the fourth queue-0 operation of its group, so it is dispatched four cycles after its rename
    while (first.renamed < 0 && failure == "") step();
    start = first.renamed + 4;
    load.res_due = start + 40;
    wait_cycle(start);
    for (int c = 0; c < 60 && failure == ""; c++) begin
      int count = $countones(model_rename_valid);
      int used = 0;
      bit room = 1;
      for (int q = 0; q < 4; q++) begin
        int in_queue = 0;
        for (int i = 0; i < sb.waiting[q].size(); i++) if (sb.ops[sb.waiting[q][i]].renamed >= 0) in_queue++;
        if (in_queue >= ENTRIES) room = 0;
        if (in_queue > used) used = in_queue;
      end
      if (c < 40) renamed += count;
      if (count == 0 && sb.buffer_left.size() > 0 && model_free_count >= 4 && room) begin
        stall++;
        if (stall > longest) begin
          longest = stall;
          longest_from = cycle - stall + 1;
        end
        if (int'(model_free_count) < fewest_tags) fewest_tags = model_free_count;
        if (used > most_used) most_used = used;
      end else stall = 0;
      step();
    end
    wait_quiet();
    if (first.dispatched != start || second.dispatched != start + 1)
      fail($sformatf("X was dispatched in cycle %0d and Y in cycle %0d, not in %0d and %0d", first.dispatched,
                     second.dispatched, start, start + 1));
    $display("section_stall: X dispatched in cycle %0d and Y in %0d, load result in %0d, X left in %0d, Y in %0d; %0d operations renamed in the 40 cycles of the wait (%0.2f a cycle); longest run without a rename %0d cycles from cycle %0d, with at least %0d free tags and at most %0d operations of a queue renamed and waiting",
             first.dispatched, second.dispatched, load.res_given, first.issued, second.issued, renamed, renamed / 40.0,
             longest, longest_from, fewest_tags, most_used);
    check("load result", load.res_given, start + 40);
    check("X leaves", first.issued, load.res_given + 3);
    check("Y leaves", second.issued, load.res_given + 4);
    if (renamed != 160) fail($sformatf("%0d operations renamed in the 40 cycles of the wait, not 160", renamed));
    if (longest > 0)
      fail($sformatf("renaming stopped for %0d cycles from cycle %0d with groups waiting, at least %0d tags free and at most %0d operations in any queue; %0d operations renamed in the 40 cycles, not 160",
                     longest, longest_from, fewest_tags, most_used, renamed));
    case_name = "";
  endtask

  task automatic run_sections();
    if (existing_cases()) begin
      repeat (2) for (int q = 0; q < 4; q++) case_reused_entries(q);
      repeat (3) for (int q = 0; q < 4; q++) case_age_shuffle(q);
      for (int m = 1; m < ENTRIES; m++) case_age_stride(m);
      reset_block(2);
      for (int q = 0; q < 4; q++) case_rewrite_while_idle(q);

      // random load crowding each queue in turn
      spine.mode = 2;
      spine.random_queue_skew = 60;
      spine.result_min = 1;
      spine.result_max = 30;
      spine.resolve_max = 8;
      for (int q = 0; q < 4; q++) begin
        spine.skewed_queue = q;
        spine.generate_left = 100;
        while (spine.generate_left > 0 && failure == "") step();
      end
      drain();
    end
    if (wanted("section_stall")) case_section_stall();
    if (wanted("age_pairs")) case_age_pairs();
  endtask

  // R3: wrong paths that pop every free tag, and the restore of head, lap and P
  task automatic push_destinations(int groups, ref isu_op ops [$]);
    for (int g = 0; g < groups; g++) begin
      isu_op slots [4];
      for (int s = 0; s < 4; s++) begin
        slots[s] = alu(s, spine.range(0, 31));
        ops.push_back(slots[s]);
      end
      push(slots[0], slots[1], slots[2], slots[3]);
    end
  endtask

  task automatic case_restore(int prior, string name);
    isu_op branch;
    isu_op wrong [$];
    isu_op right [$];
    longint mispredict;
    reset_block(2);
    spine.retire_auto = 1;
    if (prior > 0) begin
      push_destinations(prior, right);
      wait_quiet();
      right.delete();
    end
    spine.retire_auto = 0;
    branch = branch_op(0);
    hold(branch);
    push(branch);
    push_destinations(25, wrong);
    wait_issued(branch);
    step(40);
    foreach (wrong[i])
      if ((i < 96) != (wrong[i].renamed >= 0))
        fail($sformatf("%s: wrong-path %s %s", name, wrong[i].describe(), i < 96 ? "was not renamed" : "was renamed with no tag free"));
    resolve(branch, 1);
    mispredict = cycle;
    step();
    push_destinations(25, right);
    step(60);
    for (int i = 0; i < 96; i++)
      check($sformatf("%s: correct-path %s", name, right[i].describe()), right[i].issued, mispredict + 6 + i / 4);
    for (int i = 96; i < 100; i++)
      if (right[i].issue_count > 0) fail($sformatf("%s: %s left with no tag free", name, right[i].describe()));
    spine.retire_auto = 1;
    wait_quiet();
  endtask

  task automatic case_full_before_branch();
    isu_op branch;
    isu_op ops [$];
    reset_block(2);
    spine.retire_auto = 0;
    push_destinations(24, ops);
    branch = branch_op(1);
    hold(branch);
    push(branch);
    push_destinations(2, ops);
    wait_issued(branch);
    step(10);
    for (int i = 96; i < 104; i++)
      if (ops[i].renamed >= 0) fail($sformatf("%s was renamed with no tag free", ops[i].describe()));
    spine.retire_auto = 1;
    step(40);
    for (int i = 96; i < 104; i++)
      if (ops[i].issue_count == 0) fail($sformatf("%s did not take a returned tag", ops[i].describe()));
    resolve(branch, 1);
    step();
    ops.delete();
    push_destinations(30, ops);
    wait_quiet();
  endtask

  task automatic run_free_list();
    show_mispredict = 1;
    case_restore(0, "branch with head 0, lap 0 and P 0");
    case_full_before_branch();
    case_restore(10, "wrong path of exactly 96 tags");
    case_restore(22, "checkpoint with head 88 on lap 0");
    case_restore(46, "checkpoint with head 88 on lap 1");
  endtask

  // R4: epochs, reused checkpoint numbers and releases
  task automatic case_reused_number(output isu_op open);
    isu_op first, second, older, younger, after;
    longint mispredict;
    open = branch_op(0);
    hold(open);
    push(open, alu(1, 5), alu(2, 6));
    first = branch_op(1);
    hold(first);
    push(first, alu(2, 7, 5), alu(3, 8, 6));
    push(alu(0, 9, 7), mul(3, 10, 8), alu(1, 11), alu(2, 12, 10));
    push(alu(0, 13, 12), alu(1, 14), branch_op(2), alu(3, 15, 13));
    wait_issued(first);
    step(2);
    resolve(first, 1);
    step();
    second = branch_op(1);
    second.plan_resolve = 0;
    second.plan_mispredict = 1;
    push(second, alu(2, 16, 9), alu(3, 17, 16));
    push(alu(0, 18, 17), mul(3, 19, 18), alu(1, 20, 19));
    wait_issued(second);
    step(3);
    if (second.ckpt != first.ckpt) fail("the checkpoint number freed by the mispredict was not reused");
    push(alu(0, 21), alu(1, 22, 21));
    step(8);

    // a second mispredict, in the cycle after the first, on an older checkpoint
    older = branch_op(0);
    hold(older);
    younger = branch_op(1);
    hold(younger);
    push(older, alu(2, 23));
    push(younger, alu(3, 24, 23));
    push(alu(0, 25, 24), alu(1, 26));
    wait_issued(older);
    wait_issued(younger);
    step(2);
    younger.resolve_due = cycle;
    younger.resolve_mispredict = 1;
    older.resolve_due = cycle + 1;
    older.resolve_mispredict = 1;
    mispredict = cycle;
    step(2);
    after = alu(0, 27);
    push(after, alu(1, 28, 27));
    wait_issued(after);
    step(10);
    check("first group after a second mispredict in M + 1 leaves", after.issued, mispredict + 7);
    check("and is renamed", after.renamed, mispredict + 4);
  endtask

  task automatic case_release_in_dispatch();
    isu_op blocker_producer = mul(3, 5);
    isu_op consumer_producer = mul(3, 6);
    isu_op blocker, branch, consumer;
    isu_op last;
    push(packet(0, 1, 2));
    hold(blocker_producer);
    hold(consumer_producer);
    push(blocker_producer, consumer_producer);
    blocker = alu(2, -1, 5);
    branch = branch_op(0);
    hold(branch);
    push(blocker, branch);
    consumer = alu(2, 7, 6);
    push(consumer);
    step(12);
    if (consumer.renamed < 0) fail("the consumer was not renamed");
    resolve(branch, 0);
    step(6);
    give_result(blocker_producer);
    step(6);
    for (int i = 0; i < 33; i++) begin
      isu_op next = branch_op(i % 2);
      push(alu(3, 8 + i % 8), next);
      if (i == 32) begin
        next.plan_mispredict = 1;
        last = next;
      end
    end
    push(alu(0, 16, 7), alu(1, 17), alu(3, 18));
    wait_issued(last);
    step(4);
    if (6'(branch.ckpt - last.ckpt) >= 32)
      fail($sformatf("checkpoint %0d of the mispredict does not take in epoch %0d", last.ckpt, branch.ckpt));
    if (consumer.wrong) fail("the bench marked the waiting consumer as wrong path");
    give_result(consumer_producer);
    wait_quiet();
    check("consumer of the delayed tag leaves", consumer.issued, consumer_producer.res_given + 3);
    push(packet(0, ENTRIES, 2));
    wait_quiet();
  endtask

  // R12: a branch with a destination, mispredicted while its result is outstanding, and a reader on the
  // correct path
  task automatic case_branch_link(bit single);
    isu_op open = branch_op(1);
    isu_op link = spine.operation(2, single, 5, 4, -1);
    isu_op reader, after;
    longint mispredict;
    case_name = single ? "branch_link single-cycle" : "branch_link multi-cycle";
    directed_knobs();
    spine.lost_checked = 1;
    wait_quiet();
    link.branch = 1;
    link.plan_result = 8;
    link.plan_resolve = 2;
    link.plan_mispredict = 1;

    // an older open checkpoint makes the branch speculative, so only its epoch keeps it out of the rule
    hold(open);
    push(open);
    push(alu(0, 6), link, alu(1, 5), alu(3, 7, 5));
    wait_issued(link);
    if (!link.left_spec) fail("the branch-and-link left without its speculative bit");
    while (!link.mispredicted && cycle < link.issued + 40 && failure == "") step();
    if (!link.mispredicted) fail("the branch-and-link was never resolved");
    mispredict = link.resolved;
    reader = alu(0, 8, 5);
    after = alu(1, 9, 8);
    push(reader, after);
    wait_left_by(after, mispredict + 64);
    $display("%s: branch left in cycle %0d with epoch %0d, speculative %0d; mispredict in %0d; result due in %0d, given in %0d, cancelled in %0d; reader of r5 renamed in %0d, left in %0d; its consumer left in %0d",
             case_name, link.issued, link.left_epoch, link.left_spec, mispredict, link.res_due, link.res_given,
             link.cancelled, reader.renamed, reader.issued, after.issued);
    if (!single && link.res_given < 0)
      fail($sformatf("the result tag %0d of the branch-and-link %s was never given: the spine cancelled it in cycle %0d by the kill rule of its own mispredict on checkpoint %0d (it left with epoch %0d, speculative %0d)",
                     link.dst_tag, link.describe(), link.cancelled, link.ckpt, link.left_epoch, link.left_spec));
    if (reader.issue_count == 0)
      fail($sformatf("the correct-path reader %s of tag %0d did not leave within 64 cycles of the mispredict in cycle %0d",
                     reader.describe(), reader.src1_tag, mispredict));
    if (after.issue_count == 0)
      fail($sformatf("%s, a consumer of that reader, did not leave within 64 cycles of the mispredict", after.describe()));
    check("reader of the link register leaves", reader.issued, single ? reader.renamed + 3 : link.res_given + 3);
    spine.lost_checked = 0;
    resolve(open, 0);
    wait_quiet();
    case_name = "";
  endtask

  // R13: a load that outlives its released epoch while 32 more checkpoints are released, then a mispredict
  task automatic case_epoch_alias();
    isu_op first = branch_op(0);
    isu_op load = mul(3, 20);
    isu_op waiting = alu(1, 21, 20);
    isu_op kill, reader;
    isu_op branches [$];
    longint mispredict;
    case_name = "epoch_alias";
    directed_knobs();
    spine.lost_checked = 1;
    wait_quiet();
    hold(first);
    hold(load);
    push(first);
    push(load, waiting);
    wait_issued(first);
    wait_issued(load);
    if (!load.left_spec || load.left_epoch != first.ckpt)
      fail($sformatf("the load left with epoch %0d and speculative bit %0d, not on checkpoint %0d", load.left_epoch,
                     load.left_spec, first.ckpt));
    resolve(first, 0);
    while (first.released < 0 && cycle < load.issued + 40 && failure == "") step();
    if (first.released < 0) fail("the load's checkpoint was not released");

    // 32 branches renamed, resolved and released while the load is outstanding
    for (int i = 0; i < 32; i++) begin
      isu_op branch = branch_op(i % 3);
      branch.plan_resolve = 1;
      branch.plan_mispredict = 0;
      branches.push_back(branch);
      push(branch);
    end
    while (branches[31].released < 0 && cycle < first.released + 400 && failure == "") step();
    if (branches[31].released < 0) fail("the 32 branches after the load were not all released");

    kill = branch_op(1);
    kill.plan_resolve = 2;
    kill.plan_mispredict = 1;
    push(kill, alu(2, 20), alu(0, 23, 20));
    while (!kill.mispredicted && cycle < branches[31].released + 100 && failure == "") step();
    if (!kill.mispredicted) fail("the younger branch was never resolved");
    mispredict = kill.resolved;
    reader = alu(0, 22, 20);
    push(reader);
    step(3);
    give_result(load);
    wait_left_by(reader, mispredict + 64);
    wait_left_by(waiting, mispredict + 64);
    $display("epoch_alias: load left in cycle %0d with epoch %0d, speculative %0d; checkpoint %0d released in %0d, checkpoints %0d to %0d released by %0d; mispredict on checkpoint %0d in %0d, (epoch - checkpoint) mod 64 = %0d; load result given in %0d, cancelled in %0d; waiting consumer left in %0d, correct-path reader in %0d",
             load.issued, load.left_epoch, load.left_spec, first.ckpt, first.released, branches[0].ckpt,
             branches[31].ckpt, branches[31].released, kill.ckpt, mispredict, 6'(load.left_epoch - kill.ckpt),
             load.res_given, load.cancelled, waiting.issued, reader.issued);
    if (load.res_given < 0)
      fail($sformatf("the result tag %0d of the load %s was never given: the spine cancelled it in cycle %0d by the kill rule of the mispredict on checkpoint %0d, since it left with epoch %0d and speculative bit %0d",
                     load.dst_tag, load.describe(), load.cancelled, kill.ckpt, load.left_epoch, load.left_spec));
    if (waiting.issue_count == 0)
      fail($sformatf("%s, waiting for the load since cycle %0d, did not leave within 64 cycles of the mispredict",
                     waiting.describe(), waiting.renamed));
    if (reader.issue_count == 0)
      fail($sformatf("the correct-path reader %s of the load's tag did not leave within 64 cycles of the mispredict",
                     reader.describe()));
    spine.lost_checked = 0;
    wait_quiet();
    case_name = "";
  endtask

  task automatic run_epochs();
    isu_op open;
    int most = 0;
    if (existing_cases()) begin
      case_reused_number(open);
      resolve(open, 0);
      wait_quiet();
      case_release_in_dispatch();

      // random run at the checkpoint limit, killed operations dropped by the rule
      spine.mode = 2;
      spine.random_branch_percent = 45;
      spine.resolve_min = 10;
      spine.resolve_max = 40;
      spine.resolve_any_order = 1;
      spine.mispredict_percent = 6;
      spine.result_min = 1;
      spine.result_max = 5;
      spine.generate_left = 900;
      while (spine.generate_left > 0 && failure == "") begin
        step();
        if (model_ckpt_in_use > most) most = model_ckpt_in_use;
      end
      drain();
      if (most != 32) fail($sformatf("the random part reached %0d checkpoints in use, not the limit of 32", most));
    end
    if (wanted("branch_link")) begin
      case_branch_link(1);
      case_branch_link(0);
    end
    if (wanted("epoch_alias")) case_epoch_alias();
  endtask

  // R5: groups that leave over several cycles, and result to issue timing
  task automatic case_four_branches();
    isu_op branches [4];
    for (int q = 0; q < 4; q++) branches[q] = branch_op(q);
    push(branches[0], branches[1], branches[2], branches[3]);
    wait_quiet();
    for (int s = 0; s < 4; s++)
      check($sformatf("branch in slot %0d of a group of four branches leaves", s), branches[s].issued,
            branches[0].accepted + 4 + s);
  endtask

  task automatic case_one_queue(int q);
    isu_op ops [4];
    for (int s = 0; s < 4; s++) ops[s] = alu(q, 10 + s);
    push(ops[0], ops[1], ops[2], ops[3]);
    wait_quiet();
    for (int s = 0; s < 4; s++)
      check($sformatf("slot %0d of four ready operations on queue %0d leaves", s, q), ops[s].issued,
            ops[0].accepted + 4 + s);
  endtask

  task automatic case_result_timing(int q);
    isu_op producer = mul(q, 12);
    isu_op here = alu(q, 13, 12);
    isu_op there = alu((q + 1) % 4, 14, -1, 12);
    producer.plan_result = 3 + q;
    push(producer);
    push(here, there);
    wait_quiet();
    check($sformatf("consumer on queue %0d of result tag %0d", q, q), here.issued, producer.res_given + 3);
    check($sformatf("consumer on queue %0d of result tag %0d", (q + 1) % 4, q), there.issued, producer.res_given + 3);
  endtask

  // a tag popped in each slot stays busy for a consumer of a later group
  task automatic case_busy_after_pop(int slot);
    isu_op ops [4];
    isu_op producer, consumer, early;
    for (int s = 0; s < 4; s++) ops[s] = s == slot ? mul(s, 16 + s) : alu(s, 16 + s);
    producer = ops[slot];
    hold(producer);
    push(ops[0], ops[1], ops[2], ops[3]);
    consumer = alu((slot + 1) % 4, 20, 16 + slot);
    early = alu((slot + 2) % 4, 21, 16 + (slot + 1) % 4);
    push(early);
    push(alu(slot, 22), consumer);
    step(14);
    if (consumer.issue_count > 0) fail($sformatf("consumer of the tag popped in slot %0d left before its result", slot));
    give_result(producer);
    wait_quiet();
    check($sformatf("consumer of the tag popped in slot %0d", slot), consumer.issued, producer.res_given + 3);
  endtask

  // a tag broadcast on each bus is ready for a consumer dispatched later
  task automatic case_busy_wakeup(int q);
    for (int i = 0; i < 8; i++) begin
      isu_op producer = alu(q, 24 + i % 4);
      isu_op consumer = alu((q + 1 + i) % 4, -1, 24 + i % 4);
      push(producer);
      push(alu((q + 2) % 4, 28));
      push(alu((q + 3) % 4, 29));
      push(consumer);
      wait_quiet();
      check($sformatf("consumer dispatched after bus %0d carried its tag %0d", q, producer.dst_tag), consumer.issued,
            consumer.accepted + 4);
    end
  endtask

  // a tag popped and broadcast in one cycle ends busy (a faulty spine)
  task automatic case_pop_and_wakeup();
    isu_op producers [4];
    isu_op consumers [4];
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      producers[s] = mul(s, 8 + s);
      hold(producers[s]);
      consumers[s] = alu((s + 1) % 4, 12 + s, 8 + s);
    end
    push(producers[0], producers[1], producers[2], producers[3]);
    for (int s = 0; s < 4; s++) begin
      raw_res_valid[s] = 1;
      raw_res_tag[s] = sb.free_tags[(sb.head + s) % 96];
    end
    step(1);
    check("group of four held producers in an idle pipeline is accepted", producers[0].accepted, cycle - 1);
    foreach (producers[s])
      if (producers[s].dst_tag != raw_res_tag[s]) fail("the tags given differ from the free list's next four");
    push(consumers[0]);
    push(consumers[1], consumers[2], consumers[3]);
    step(16);
    foreach (consumers[s])
      if (consumers[s].issue_count > 0) fail($sformatf("%s took a tag woken in the cycle it was given", consumers[s].describe()));
    foreach (producers[s]) give_result(producers[s]);
    wait_quiet();
  endtask

  // held tags stay busy while many other tags are broadcast on every bus
  task automatic case_busy_alias();
    isu_op held [8];
    isu_op consumers [8];
    for (int i = 0; i < 8; i++) begin
      held[i] = mul(i % 4, i);
      hold(held[i]);
    end
    push(held[0], held[1], held[2], held[3]);
    push(held[4], held[5], held[6], held[7]);
    for (int g = 0; g < 12; g++)
      push(alu(0, 8 + (4 * g) % 16), alu(1, 9 + (4 * g) % 16), alu(2, 10 + (4 * g) % 16), alu(3, 11 + (4 * g) % 16));
    for (int i = 0; i < 8; i++) consumers[i] = alu((i + 1) % 4, 24 + i, i);
    push(consumers[0], consumers[1], consumers[2], consumers[3]);
    push(consumers[4], consumers[5], consumers[6], consumers[7]);
    step(30);
    foreach (consumers[i])
      if (consumers[i].issue_count > 0) fail($sformatf("%s left before its held result", consumers[i].describe()));
    foreach (held[i]) give_result(held[i]);
    wait_quiet();
  endtask

  // R6: two branches a group
  task automatic case_two_branches();
    longint start;
    int renamed;
    for (int g = 0; g < 150; g++) begin
      int q = g % 4;
      int first = spine.range(0, 31);
      int second = spine.range(0, 31);
      push(alu(q, first), branch_op((q + 1) % 4), alu((q + 2) % 4, second), branch_op((q + 3) % 4));
    end
    step(50);
    start = cycle;
    renamed = run_renamed;
    step(200);
    $display("FIGURE two_branch_renamed_per_100_cycles %0.1f", (run_renamed - renamed) / 2.0);
    wait_quiet();
  endtask

  // a branch in slot 0, 1 or 2 of every group, each source from the group before
  task automatic case_branch_rate();
    int sources [4];
    int bank = 0;
    real renamed_rate, issued_rate;
    case_name = "branch_rate";
    wait_quiet();
    reset_block(4);
    spine.resolve_min = 1;
    spine.resolve_max = 3;
    foreach (sources[s]) sources[s] = -1;
    window_renamed = 0;
    window_issued = 0;
    window_start = cycle + 100;
    window_end = window_start + 1000;

    // registers alternate between two banks, so that no slot reads a register of its own group
    while (cycle <= window_end && failure == "") begin
      while (spine.offer.size() < 16) begin
        int queues [4] = '{0, 1, 2, 3};
        int written [4];
        isu_op slots [4];
        int branch_slot = spine.range(0, 2);
        for (int i = 3; i > 0; i--) begin
          int j = spine.range(0, i);
          int swap = queues[i];
          queues[i] = queues[j];
          queues[j] = swap;
        end
        for (int s = 0; s < 4; s++) begin
          int src1 = sources[spine.range(0, 3)];
          int src2 = sources[spine.range(0, 3)];
          written[s] = 16 * bank + spine.range(0, 15);
          slots[s] = alu(queues[s], written[s], src1, src2);
          slots[s].branch = s == branch_slot;
        end
        sources = written;
        bank = 1 - bank;
        push(slots[0], slots[1], slots[2], slots[3]);
      end
      step();
    end

    renamed_rate = window_renamed / 10.0;
    issued_rate = window_issued / 10.0;
    window_start = -1;
    $display("FIGURE branch_group_renamed_per_100_cycles %0.1f", renamed_rate);
    $display("FIGURE branch_group_issued_per_100_cycles %0.1f", issued_rate);
    if (renamed_rate < 400 || issued_rate < 400)
      fail($sformatf("with a branch in slot 0, 1 or 2 of every group, %0.1f renamed and %0.1f issued per 100 cycles, not 400",
                     renamed_rate, issued_rate));
    spine.resolve_max = 2;
    wait_quiet();
    case_name = "";
  endtask

  // two branches in a group of four: the slots before the second branch are renamed in A + 1, the rest in A + 2
  task automatic case_branch_pairs();
    case_name = "branch_pairs";
    for (int first = 0; first < 3; first++)
      for (int second = first + 1; second < 4; second++) begin
        isu_op slots [4];
        wait_quiet();
        for (int s = 0; s < 4; s++) slots[s] = s == first || s == second ? branch_op(s) : alu(s, 8 + s);
        push(slots[0], slots[1], slots[2], slots[3]);
        wait_quiet();
        for (int s = 0; s < 4; s++)
          check($sformatf("slot %0d of a group with branches in slots %0d and %0d renamed", s, first, second),
                slots[s].renamed, slots[0].accepted + (s < second ? 1 : 2));
      end
    case_name = "";
  endtask

  // a group with its branch in slot k renames in one cycle, and the slots after the branch write r20, which an
  // earlier slot (or the branch itself, in slot 0) writes, and r21 and r22. The branch is mispredicted, and the
  // correct path must read r20 to r22 and take tags as they stood just after the branch's slot.
  task automatic case_restore_after_branch(int k);
    isu_op slots [4];
    isu_op branch, writer, first_after, reader, other;
    int after = 0;
    longint mispredict;
    bit [6:0] before_21, before_22;
    case_name = $sformatf("restore_after_branch slot %0d", k);
    wait_quiet();
    before_21 = sb.map_tag[21];
    before_22 = sb.map_tag[22];
    for (int s = 0; s < 4; s++) begin
      if (s < k) slots[s] = alu(s, s == k - 1 ? 20 : 23);
      else if (s == k) slots[s] = spine.operation(s, 1, k == 0 ? 20 : -1, -1, -1);
      else begin
        slots[s] = alu(s, 20 + after, 23);
        after++;
      end
    end
    branch = slots[k];
    branch.branch = 1;
    writer = slots[k == 0 ? 0 : k - 1];
    first_after = slots[k + 1];
    hold(branch);
    push(slots[0], slots[1], slots[2], slots[3]);
    wait_issued(branch);
    step(2);
    for (int s = 0; s < 4; s++)
      check($sformatf("slot %0d of a group with its branch in slot %0d renamed", s, k), slots[s].renamed,
            slots[0].accepted + 1);
    for (int s = k + 1; s < 4; s++)
      if (slots[s].issue_count == 0 || slots[s].left_epoch != branch.ckpt || !slots[s].left_spec)
        fail($sformatf("%s after the branch left %0d times, with epoch %0d and speculative bit %0d, not once on checkpoint %0d, speculative",
                       slots[s].describe(), slots[s].issue_count, slots[s].left_epoch, slots[s].left_spec, branch.ckpt));
    resolve(branch, 1);
    mispredict = cycle;
    step();
    reader = alu(0, 24, 20, 21);
    other = alu(1, 25, 22);
    push(reader, other);
    wait_quiet();
    if (reader.issue_count == 0 || other.issue_count == 0) fail("a correct-path reader did not leave");
    if (reader.src1_tag != writer.dst_tag)
      fail($sformatf("the correct-path reader of r20 took tag %0d, not %0d of %s", reader.src1_tag, writer.dst_tag,
                     writer.describe()));
    if (reader.src2_tag != before_21)
      fail($sformatf("the correct-path reader of r21 took tag %0d, not %0d from before the group", reader.src2_tag,
                     before_21));
    if (other.src1_tag != before_22)
      fail($sformatf("the correct-path reader of r22 took tag %0d, not %0d from before the group", other.src1_tag,
                     before_22));
    if (reader.dst_tag != first_after.dst_tag)
      fail($sformatf("the first correct-path destination took tag %0d, not %0d, the first popped after the branch",
                     reader.dst_tag, first_after.dst_tag));
    $display("%s: mispredict in %0d, r20 read as %0d, r21 as %0d, r22 as %0d, first tag %0d", case_name, mispredict,
             reader.src1_tag, reader.src2_tag, other.src1_tag, reader.dst_tag);
    case_name = "";
  endtask

  // a packet after the branch of its decode group starts a rename group that waits for the branch's release
  task automatic case_packet_after_branch(int variant);
    isu_op slots [4];
    isu_op branch, setting, first, second;
    int at;
    longint resolution;
    case_name = $sformatf("packet_after_branch variant %0d", variant);
    wait_quiet();
    branch = branch_op(variant);
    setting = packet(0, ENTRIES - 4, 3);
    first = alu(variant == 1 ? 0 : 1, 3);
    second = alu(variant == 2 ? 3 : 2, 4);
    case (variant)
      0: slots = '{branch, first, setting, second};
      1: slots = '{first, branch, second, setting};
      default: slots = '{branch, setting, first, second};
    endcase
    for (int s = 0; s < 4; s++) if (slots[s] == setting) at = s;
    hold(branch);
    push(slots[0], slots[1], slots[2], slots[3]);
    wait_issued(branch);
    step(6);
    for (int s = 0; s < at; s++)
      check($sformatf("slot %0d, before the packet in slot %0d, renamed", s, at), slots[s].renamed,
            slots[0].accepted + 1);
    if (setting.renamed >= 0) fail("the packet after the branch was renamed while the branch's checkpoint was in use");
    resolve(branch, 0);
    resolution = cycle;
    wait_quiet();
    for (int s = at; s < 4; s++)
      check($sformatf("slot %0d, from the packet on, renamed after the branch's release", s), slots[s].renamed,
            resolution + 3);
    apply_in_idle(packet(0, ENTRIES, 3));
    case_name = "";
  endtask

  task automatic run_decode_groups();
    show_decode = 1;
    if (existing_cases()) begin
      case_four_branches();
      for (int q = 0; q < 4; q++) case_one_queue(q);
      for (int q = 0; q < 4; q++) case_result_timing(q);
      for (int slot = 0; slot < 4; slot++) case_busy_after_pop(slot);
      for (int q = 0; q < 4; q++) case_busy_wakeup(q);
      case_pop_and_wakeup();
      repeat (4) case_busy_alias();
      case_two_branches();
    end
    if (wanted("branch_pairs")) case_branch_pairs();
    if (wanted("restore_after_branch"))
      for (int k = 0; k < 3; k++) case_restore_after_branch(k);
    if (wanted("packet_after_branch"))
      for (int variant = 0; variant < 3; variant++) case_packet_after_branch(variant);
    if (wanted("branch_rate")) case_branch_rate();
  endtask

  // R7: resets
  task automatic case_reset_in_stream();
    longint low;
    int prior;
    spine.mode = 1;
    spine.generate_left = 1 << 30;
    step(60);
    low = cycle;
    reset_left = 3;
    step(2);
    prior = spine.group_count;
    step(2);
    if (spine.group_count != prior) fail("a group was accepted while the logic was in reset");
    step(40);
    spine.generate_left = 0;
    wait_quiet();
    spine.mode = 0;
  endtask

  task automatic case_inputs_around_reset(int after);
    longint high;
    isu_op first;
    reset_left = 2;
    step(1);
    raw_ret_valid = 4'b0101;
    raw_ret_tag[0] = 7'd50;
    raw_ret_tag[2] = 7'd51;
    raw_br = 1;
    raw_br_mispredict = 1;
    raw_br_ckpt = 6'd3;
    step(1);
    high = cycle + after;
    wait_cycle(high);
    first = alu(1, -1, 3);
    if (after == 0) begin
      raw_dec = 1;
      raw_dec_valid = 4'b0001;
      raw_dec_op[0] = first.encode();
    end
    raw_ret_valid = 4'b0001;
    raw_ret_tag[0] = 7'd60;
    raw_br = 1;
    raw_br_mispredict = 0;
    raw_br_ckpt = 6'd0;
    expect_error(3, high + 2);
    expect_error(7, high + 2);
    push(first);
    wait_quiet();
    check("first group offered after the reset is accepted", first.accepted, after == 0 ? high + 1 : high);
    check("and leaves", first.issued, first.accepted + 4);
    clear_errors();
  endtask

  task automatic case_idle_reset();
    reset_left = 2;
    for (int c = 0; c < 2; c++) begin
      raw_res_valid = 4'b1111;
      raw_ret_valid = 4'b1111;
      raw_br = 1;
      raw_br_mispredict = c[0];
      raw_br_ckpt = 6'(c + 1);
      for (int s = 0; s < 4; s++) begin
        raw_res_tag[s] = 7'(40 + s);
        raw_ret_tag[s] = 7'(40 + s);
      end
      step(1);
    end
    step(6);
    push(alu(0, 1), alu(1, 2, 1), alu(2, 3, 2), alu(3, 4, 3));
    wait_quiet();
  endtask

  // reset in the cycle an operation leaves with nothing selected behind it
  task automatic case_reset_while_leaving(int q);
    isu_op op = alu(q, 5);
    push(op);
    wait_accepted(op);
    wait_cycle(op.accepted + 4);
    reset_left = 2;
    step(6);
    check("operation leaving in the first cycle of the reset", op.issued, op.accepted + 4);
  endtask

  task automatic run_reset();
    for (int q = 0; q < 4; q++) case_reset_while_leaving(q);
    case_reset_in_stream();
    case_inputs_around_reset(0);
    case_inputs_around_reset(1);
    case_idle_reset();
  endtask

  // R14: a wrong-path group W offered while dec_ready is low in the mispredict cycle, which decode withdraws
  // in M + 1 for the first correct-path group
  task automatic case_wrong_path();
    isu_op producer = mul(3, 20);
    isu_op branch = branch_op(1);
    isu_op wrong [4];
    isu_op right [4];
    longint mispredict;
    longint first_refused = -1;
    int refused = 0;
    int withdrawn;
    bit ready_in_mispredict;
    case_name = "wrong_path";
    directed_knobs();
    wait_quiet();

    // a watermark of 1 on queue 0 stalls dispatch behind a waiting operation, so the input buffer fills
    apply_in_idle(packet(0, 1, 0));
    hold(producer);
    hold(branch);
    push(producer, branch);
    push(alu(0, -1, 20), alu(2, 3));
    push(alu(0, -1, 20), alu(2, 4));
    push(alu(1, 5), alu(2, 6));
    push(alu(3, 7), alu(1, 8));
    for (int s = 0; s < 4; s++) wrong[s] = alu(s, 10 + s, 5);
    push(wrong[0], wrong[1], wrong[2], wrong[3]);
    wait_issued(branch);
    while (refused < 3 && cycle < branch.issued + 60 && failure == "") begin
      if (spine.offer.size() > 0 && spine.offer[0] == wrong[0].id && dut_dec_ready === 1'b0) begin
        if (first_refused < 0) first_refused = cycle;
        refused++;
      end else refused = 0;
      step();
    end
    if (refused < 3) fail("the group W was never held off by dec_ready low");

    withdrawn = spine.withdrawn;
    resolve(branch, 1);
    mispredict = cycle;
    ready_in_mispredict = dut_dec_ready;
    step();
    if (spine.offer.size() > 0 || spine.withdrawn != withdrawn + 4)
      fail($sformatf("the spine withdrew %0d operations at the end of the mispredict cycle and still holds %0d slots, not W alone",
                     spine.withdrawn - withdrawn, spine.offer.size()));
    for (int s = 0; s < 4; s++) right[s] = alu(s, 14 + s, s % 2 == 1 ? 13 + s : -1);
    push(right[0], right[1], right[2], right[3]);
    step(30);
    give_result(producer);
    wait_quiet();
    $display("wrong_path: W offered from cycle %0d, dec_ready %0d in the mispredict cycle %0d; W accepted in %0d; the correct-path group offered in %0d, accepted in %0d, renamed in %0d (M + %0d), left in %0d",
             first_refused, ready_in_mispredict, mispredict, wrong[0].accepted, right[0].offered, right[0].accepted,
             right[0].renamed, right[0].renamed - mispredict, right[0].issued);
    if (ready_in_mispredict) fail("dec_ready was high in the mispredict cycle");
    foreach (wrong[s])
      if (wrong[s].accepted >= 0)
        fail($sformatf("wrong-path %s, offered while dec_ready was low in the mispredict cycle %0d, was accepted in cycle %0d",
                       wrong[s].describe(), mispredict, wrong[s].accepted));
    check("first correct-path group offered", right[0].offered, mispredict + 1);
    check("and renamed", right[0].renamed, mispredict + 3);
    apply_in_idle(packet(0, ENTRIES, 0));
    case_name = "";
  endtask

  task automatic run_mispredicts();
    show_mispredict = 1;
    show_decode = 0;
    if (existing_cases()) begin
      run_killed_positions();
      repeat (2) case_killed_in_select();
    end
    if (wanted("wrong_path")) case_wrong_path();
  endtask

  // wrong-path readers of a correct-path result on every queue, eligible from M + 1, so that each queue
  // selects a killed operation in M + 1 and shows it with iss_valid low
  task automatic case_killed_in_select();
    isu_op producer = mul(3, 20);
    isu_op branch = branch_op(2);
    isu_op wrong [4];
    longint mispredict;
    hold(producer);
    hold(branch);
    for (int q = 0; q < 4; q++) wrong[q] = alu(q, 21 + q, 20);
    push(producer, branch);
    push(wrong[0], wrong[1], wrong[2], wrong[3]);
    wait_issued(branch);
    step(6);
    give_result(producer);
    step();
    resolve(branch, 1);
    mispredict = cycle;
    step();
    push(alu(0, 21), alu(1, 22), alu(2, 23), alu(3, 24));
    wait_quiet();
    foreach (wrong[q])
      check($sformatf("wrong-path reader on queue %0d selected", q), wrong[q].selected, mispredict + 1);
  endtask

  // mispredicts with the killed path at every position of the pipeline
  task automatic run_killed_positions();
    int left_in_m1 = 0;
    int selected_in_m1 = 0;
    int waiting = 0;
    int buffered = 0;
    for (int d = 0; d < 10; d++) begin
      isu_op branch = branch_op(d % 4);
      isu_op producer = mul(3, 30);
      isu_op wrong [$];
      isu_op branch_group [4];
      branch.plan_resolve = d;
      branch.plan_mispredict = 1;
      hold(producer);
      push(producer, alu(0, 1), alu(1, 2, 1));

      // the branch in slot d mod 4, the slots after it on the wrong path in its own rename group
      for (int s = 0; s < 4; s++) begin
        if (s == d % 4) branch_group[s] = branch;
        else if (s < d % 4) branch_group[s] = alu(s, 3 + s);
        else begin
          branch_group[s] = alu(s, 3 + s, s == d % 4 + 1 ? 30 : 3);
          wrong.push_back(branch_group[s]);
        end
      end
      push(branch_group[0], branch_group[1], branch_group[2], branch_group[3]);
      for (int g = 0; g < 8; g++) begin
        isu_op slots [4];
        for (int s = 0; s < 4; s++) begin
          int q = g == 3 ? 1 : (s + g) % 4;
          slots[s] = (s == 1 && g % 2 == 0) ? alu(q, 4 + s, 30) : alu(q, 4 + s + g % 3, 4 + (s + 1) % 4);
          wrong.push_back(slots[s]);
        end
        push(slots[0], slots[1], slots[2], slots[3]);
      end
      wait_issued(branch);
      step(d + 4);
      push(alu(0, 10, 3), alu(1, 11, 10, 4), alu(2, 12, 5), alu(3, 13, 12, 6));
      step(4);
      give_result(producer);
      wait_quiet();
      foreach (wrong[i]) begin
        if (!wrong[i].wrong) continue;
        if (wrong[i].dropped) left_in_m1++;
        else if (wrong[i].selected == wrong[i].killed) selected_in_m1++;
        else if (wrong[i].renamed >= 0 && wrong[i].selected < 0) waiting++;
        else if (wrong[i].accepted >= 0 && wrong[i].renamed < 0) buffered++;
      end
    end
    $display("killed operations: %0d left in M + 1, %0d selected in M + 1, %0d renamed and waiting, %0d in the input buffer",
             left_in_m1, selected_in_m1, waiting, buffered);
    if (left_in_m1 == 0 || selected_in_m1 == 0 || waiting == 0 || buffered == 0)
      fail("some position of a killed operation was never reached");
  endtask

  // configuration packets
  task automatic apply_in_idle(isu_op op, int error_bit = -1);
    longint renamed;
    wait_quiet();
    apply_packet(op, renamed);
    if (error_bit >= 0) expect_error(error_bit, renamed + 1);
    step(3);
    check($sformatf("packet %0d with value %0d in an idle pipeline is applied", op.body[3:0], op.body[11:4]),
          op.renamed, renamed);
  endtask

  task automatic case_watermark(int q, int value, int setting = -1);
    isu_op producer;
    int groups;
    if (setting < 0) apply_in_idle(packet(0, value, q));
    producer = mul(q == 3 ? 0 : 3, 9);
    hold(producer);
    push(producer);
    wait_accepted(producer);
    for (int i = 0; i < 40; i++) push(alu(q, -1, 9));
    count_accepted(12, groups);
    check($sformatf("groups accepted with queue %0d blocked at watermark %0d", q, setting < 0 ? value : setting),
          groups, (setting < 0 ? value : setting) + 3);
    give_result(producer);
    wait_quiet();
  endtask

  task automatic case_limit(int value);
    isu_op branches [$];
    int groups;
    apply_in_idle(packet(1, value));
    for (int i = 0; i < 40; i++) begin
      isu_op branch = branch_op(i % 4);
      hold(branch);
      branches.push_back(branch);
      push(branch);
    end
    count_accepted(12, groups);
    check($sformatf("groups of one held branch accepted at checkpoint limit %0d", value), groups, value + 2);
    foreach (branches[i]) branches[i].plan_resolve = 1;
    foreach (branches[i]) if (branches[i].issue_count > 0) resolve(branches[i], 0);
    wait_quiet();
  endtask

  // with the watermark left at N a blocked queue takes N operations
  task automatic case_watermark_unchanged(int q);
    isu_op producer = mul(q == 3 ? 0 : 3, 11);
    int groups;
    hold(producer);
    push(producer);
    wait_accepted(producer);
    for (int i = 0; i < 40; i++) push(alu(q, -1, 11));
    count_accepted(12, groups);
    check($sformatf("groups accepted with queue %0d blocked at watermark %0d", q, ENTRIES), groups, ENTRIES + 3);
    give_result(producer);
    wait_quiet();
  endtask

  // branches held until 33 are accepted, with the limit at 32
  task automatic case_limit_traffic();
    isu_op branches [$];
    int groups;
    for (int i = 0; i < 36; i++) begin
      isu_op branch = branch_op(i % 4);
      hold(branch);
      branches.push_back(branch);
      push(branch);
    end
    count_accepted(12, groups);
    check("groups of one held branch accepted at checkpoint limit 32", groups, 34);
    foreach (branches[i]) branches[i].plan_resolve = 1;
    foreach (branches[i]) if (branches[i].issue_count > 0) resolve(branches[i], 0);
    wait_quiet();
  endtask

  task automatic case_packet_with_branch();
    isu_op older = branch_op(0);
    isu_op first, last;
    longint resolution;
    hold(older);
    push(older, alu(1, 3));
    wait_issued(older);
    first = alu(2, 4);
    last = branch_op(1);
    push(first, packet(0, 1, 3), alu(3, 5), last);
    step(12);
    if (first.renamed >= 0) fail("a group with a packet was renamed while a checkpoint was in use");
    resolve(older, 0);
    resolution = cycle;
    wait_quiet();
    check("group with a packet and a branch is renamed after the release", first.renamed, resolution + 3);
    check("and its operations leave", first.issued, resolution + 6);
    apply_in_idle(packet(0, ENTRIES, 3));
  endtask

  task automatic run_config();
    case_watermark(0, ENTRIES);
    case_watermark(1, 3);
    case_watermark(2, 1);
    case_watermark(3, 16);
    apply_in_idle(packet(0, 0, 1), 5);
    clear_errors();
    apply_in_idle(packet(0, ENTRIES + 1, 2), 5);
    clear_errors();
    case_watermark(2, 0, 1);
    wait_quiet();
    push(packet(0, 2, 1), packet(0, 5, 1));
    case_watermark(1, 0, 5);
    for (int q = 0; q < 4; q++) apply_in_idle(packet(0, ENTRIES, q));
    case_limit(2);
    case_limit(1);
    case_limit(32);
    apply_in_idle(packet(1, 0), 5);
    clear_errors();
    apply_in_idle(packet(1, 33), 5);
    clear_errors();
    case_limit(32);
    case_packet_with_branch();
    apply_in_idle(packet(2, 255));
    apply_in_idle(packet(7, 0));
    for (int command = 8; command < 16; command++) begin
      int value = spine.range(0, 255);
      apply_in_idle(packet(command, value, spine.range(0, 3)), 5);
      clear_errors();
    end
    // reserved kinds with every command and a value that would act, then traffic that shows any effect
    for (int kind = 2; kind < 4; kind++)
      for (int command = 0; command < 8; command++) begin
        isu_op reserved = packet(command, command == 3 ? 9 : 1, command % 4);
        reserved.kind = 2'(kind);
        apply_in_idle(reserved, 5);
        push(alu(0, -1, 9, 9));
        wait_quiet();
        case_watermark_unchanged(command % 4);
        case_limit_traffic();
        push(alu(command % 4, 10));
        wait_quiet();
        clear_errors();
      end
    begin
      isu_op illegal = packet(9, 0);
      isu_op clear = packet(2, 0);
      longint renamed;
      wait_quiet();
      push(illegal, clear);
      wait_accepted(illegal);
      renamed = illegal.accepted + 1;
      expect_error(5, renamed + 1);
      step(3);
      check("an illegal packet and a clear in one group", clear.renamed, renamed);
      clear_errors();
    end
  endtask

  // every error class, from the ports, with its first cycle and the clear
  task automatic case_map_parity();
    isu_op quiet_read, read, write, bypass;
    apply_in_idle(packet(3, 7));
    quiet_read = alu(0, 12);
    quiet_read.src1_reg = 7;
    quiet_read.src2_reg = 7;
    push(quiet_read);
    wait_quiet();
    read = alu(1, -1, 3, 7);
    push(read);
    wait_accepted(read);
    expect_error(0, read.accepted + 2);
    wait_quiet();
    clear_errors();
    push(alu(3, 7));
    apply_in_idle(packet(3, 8));
    write = alu(0, 8);
    bypass = alu(1, -1, 8);
    push(write, bypass);
    wait_quiet();
    push(alu(2, -1, 8, 8));
    wait_quiet();
    apply_in_idle(packet(3, 32), 5);
    clear_errors();
  endtask

  // each map entry in turn, with a read of every register after it
  task automatic read_all_registers();
    for (int r = 0; r < 32; r += 8)
      push(alu(0, -1, r, r + 1), alu(1, -1, r + 2, r + 3), alu(2, -1, r + 4, r + 5), alu(3, -1, r + 6, r + 7));
    wait_quiet();
  endtask

  task automatic case_map_parity_every_entry();
    for (int r = 0; r < 32; r++) begin
      isu_op read;
      apply_in_idle(packet(3, r));
      read = alu(r % 4, -1, r);
      push(read);
      wait_accepted(read);
      expect_error(0, read.accepted + 2);
      wait_quiet();
      clear_errors();
      push(alu((r + 1) % 4, r));
      read_all_registers();
    end
  endtask

  task automatic case_checkpoint_parity();
    isu_op branch;
    longint mispredict;
    for (int round = 0; round < 2; round++) begin
      if (round == 0) apply_in_idle(packet(4, spine.range(0, 255)));
      branch = branch_op(round);
      hold(branch);
      push(alu(3, 4), branch);
      push(alu(0, 5, 4), alu(1, 6));
      wait_issued(branch);
      step(2);
      resolve(branch, 1);
      mispredict = cycle;
      if (round == 0) expect_error(1, mispredict + 3);
      step(1);
      push(alu(2, 7, 4));
      wait_quiet();
      clear_errors();
    end
  endtask

  task automatic case_signature();
    longint renamed;
    isu_op injection = packet(6, spine.range(0, 255));
    wait_quiet();
    apply_packet(injection, renamed);
    expect_error(2, renamed + 2);
    step(10);
    push(alu(0, 3), alu(1, 4));
    wait_quiet();
    clear_errors();
    step(10);
  endtask

  task automatic case_overflow();
    isu_op op;
    wait_quiet();
    raw_ret_valid = 4'b0001;
    raw_ret_tag[0] = 7'd45;
    expect_error(3, cycle + 2);
    step(4);
    clear_errors();
    spine.retire_auto = 0;
    op = alu(0, 20);
    push(op);
    wait_issued(op);
    step(4);
    raw_ret_valid = 4'b0101;
    raw_ret_tag[0] = op.old_tag;
    raw_ret_tag[2] = 7'd46;
    sb.push_tag(op.old_tag);
    spine.retire_next = sb.order.size();
    expect_error(3, cycle + 2);
    step(4);
    spine.retire_auto = 1;
    clear_errors();
  endtask

  task automatic case_payload_parity(int q);
    isu_op other, target;
    apply_in_idle(packet(5, spine.range(0, 255), q));
    other = alu((q + 1) % 4, 3);
    push(other);
    wait_quiet();
    target = q == 3 ? mul(q, 4) : alu(q, 4);
    push(target);
    wait_accepted(target);
    expect_error(4, target.accepted + 5);
    wait_quiet();
    check("operation with the inverted payload parity leaves", target.issued, target.accepted + 4);
    push(alu(q, 5));
    wait_quiet();
    clear_errors();
  endtask

  task automatic case_resolution_errors();
    isu_op open, younger, freed;
    longint mispredict;
    for (int k = 0; k < 3; k++) push(alu(k, 10 + k), alu(3, 14 + k, 10 + k));
    raw_br = 1;
    raw_br_mispredict = 1;
    raw_br_ckpt = 6'd40;
    expect_error(6, cycle + 2);
    wait_quiet();
    clear_errors();
    raw_br = 1;
    raw_br_mispredict = 0;
    raw_br_ckpt = 6'd9;
    expect_error(7, cycle + 2);
    wait_quiet();
    clear_errors();

    // already resolved: the younger of two, kept in use by the older
    open = branch_op(0);
    younger = branch_op(1);
    hold(open);
    hold(younger);
    push(open, alu(2, 3));
    push(younger);
    wait_issued(younger);
    step(1);
    resolve(younger, 0);
    step(4);
    raw_br = 1;
    raw_br_mispredict = 0;
    raw_br_ckpt = younger.ckpt;
    expect_error(7, cycle + 2);
    step(3);
    resolve(open, 0);
    wait_quiet();
    clear_errors();

    // freed by a mispredict
    freed = branch_op(2);
    hold(freed);
    push(freed, alu(0, 4));
    push(alu(1, 5, 4));
    wait_issued(freed);
    step(1);
    resolve(freed, 1);
    mispredict = cycle;
    step(3);
    raw_br = 1;
    raw_br_mispredict = 0;
    raw_br_ckpt = freed.ckpt;
    expect_error(7, mispredict + 5);
    wait_quiet();
    clear_errors();
  endtask

  task automatic run_errors();
    case_map_parity();
    case_map_parity_every_entry();
    case_checkpoint_parity();
    case_signature();
    case_overflow();
    for (int q = 0; q < 4; q++) case_payload_parity(q);
    case_resolution_errors();
  endtask

  // error mask
  function automatic void expect_clear_except(longint from, bit [7:0] kept);
    for (int b = 0; b < 8; b++)
      if (!kept[b] && err_set[b] >= 0 && err_clear[b] <= err_set[b]) err_clear[b] = from;
  endfunction

  // Pad the slots with explicit nulls. Verilator inlines this function and keeps a local array of
  // handles from one call to the next, so an empty slot would offer an operation of an earlier group.
  function automatic void push_list(isu_op slots [$]);
    while (slots.size() < 4) slots.push_back(null);
    push(slots[0], slots[1], slots[2], slots[3]);
  endfunction

  function automatic void check_report(string what, bit [7:0] expected);
    if (dut_err !== expected) fail($sformatf("%s: err_report is %b, expected %b", what, dut_err, expected));
  endfunction

  // a reserved kind, an illegal command or an out-of-range value
  function automatic isu_op illegal_packet();
    isu_op op;
    int pick = spine.range(0, 4);
    int value = spine.range(0, 255);
    int q = spine.range(0, 3);
    case (pick)
      0: op = packet(8 + value % 8, value, q);
      1: op = packet(0, value <= ENTRIES ? 0 : value, q);
      2: op = packet(1, value <= 32 ? 0 : value, q);
      3: op = packet(3, 32 + value % 224, q);
      default: begin
        op = packet(value % 8, value, q);
        op.kind = 2'(2 + value % 2);
      end
    endcase
    return op;
  endfunction

  // one event of class c in an idle pipeline, reported unless masked
  task automatic error_event(int c, bit masked);
    int q = spine.range(0, 3);
    int value = spine.range(0, 255);
    longint high;
    wait_quiet();
    case (c)
      0: begin
        int r = spine.range(0, 31);
        isu_op read;
        apply_in_idle(packet(3, r));
        read = alu(q, -1, r);
        push(read);
        wait_accepted(read);
        high = read.accepted + 2;
        if (!masked) expect_error(0, high);
        wait_quiet();
        push(alu(q, r));
      end
      1: begin
        isu_op branch = branch_op(q);
        apply_in_idle(packet(4, value));
        hold(branch);
        push(alu(3, 4), branch);
        push(alu(0, 5, 4), alu(1, 6));
        wait_issued(branch);
        step(2);
        resolve(branch, 1);
        high = cycle + 3;
        if (!masked) expect_error(1, high);
        step(1);
        push(alu(2, 7, 4));
      end
      2: begin
        longint renamed;
        apply_packet(packet(6, value), renamed);
        high = renamed + 2;
        if (!masked) expect_error(2, high);
      end
      3: begin
        raw_ret_valid = 4'b0001 << q;
        raw_ret_tag[q] = 7'(value);
        high = cycle + 2;
        if (!masked) expect_error(3, high);
      end
      4: begin
        isu_op target = q == 3 ? mul(q, 4) : alu(q, 4);
        apply_in_idle(packet(5, value, q));
        push(target);
        wait_accepted(target);
        high = target.accepted + 5;
        if (!masked) expect_error(4, high);
        wait_quiet();
        check("operation with the inverted payload parity leaves", target.issued, target.accepted + 4);
      end
      5: begin
        longint renamed;
        apply_packet(illegal_packet(), renamed);
        high = renamed + 1;
        if (!masked) expect_error(5, high);
      end
      default: begin
        raw_br = 1;
        raw_br_mispredict = c == 6;
        raw_br_ckpt = 6'(value);
        high = cycle + 2;
        if (!masked) expect_error(c, high);
      end
    endcase
    wait_cycle(high + 1);
    wait_quiet();
  endtask

  // each mask bit alone, then every bit but one
  task automatic case_mask_bits();
    case_name = "mask_bits";
    for (int i = 0; i < 8; i++) begin
      apply_in_idle(packet(7, 1 << i));
      for (int c = 0; c < 8; c++) error_event(c, c == i);
      check_report($sformatf("every class but %0d with mask %b", i, 8'(1 << i)), ~(8'd1 << i));
      clear_errors();
      apply_in_idle(packet(7, ~(1 << i) & 255));
      error_event(i, 0);
      error_event((i + 1) % 8, 1);
      check_report($sformatf("class %0d alone with mask %b", i, ~(8'd1 << i)), 8'd1 << i);
      clear_errors();
    end
    apply_in_idle(packet(7, 0));
    case_name = "";
  endtask

  // set bits survive the mask, masked events are dropped, not kept
  task automatic case_mask_sticky();
    case_name = "mask_sticky";
    for (int c = 0; c < 8; c++) error_event(c, 0);
    apply_in_idle(packet(7, 255));
    for (int c = 0; c < 8; c++) error_event(c, 1);
    check_report("bits set before the mask", 8'hff);
    clear_errors();
    for (int c = 0; c < 8; c++) error_event(c, 1);
    apply_in_idle(packet(7, 0));
    step(10);
    check_report("masked events after the unmasking", 8'h00);
    for (int c = 0; c < 8; c++) error_event(c, 0);
    check_report("events after the unmasking", 8'hff);
    clear_errors();
    case_name = "";
  endtask

  // An event of class c that would set its bit at the end of cycle rm + offset, around a command 7
  // renamed in rm that flips mask bit c. With a clear in the group of the command 7, bit c is set
  // beforehand so that the clear shows.
  task automatic case_mask_edge(int c, int offset, bit old_bit, bit with_clear);
    int q = spine.range(0, 3);
    int r = spine.range(0, 31);
    int value = spine.range(0, 255);
    int others = spine.range(0, 255);
    int old_mask = others & ~(1 << c) | int'(old_bit) << c;
    int new_mask = ~others & ~(1 << c) & 255 | int'(!old_bit) << c;
    bit judged = offset <= 0 ? old_bit : !old_bit;
    isu_op write = packet(7, new_mask);
    isu_op clear = packet(2, value);
    isu_op item;
    longint rm, event_cycle, item_accepted;
    string extra = "";
    if (with_clear) extra = ", with a clear";
    case_name = $sformatf("mask_edge class %0d, event at Rm %s %0d, mask bit %0d to %0d%s", c, offset < 0 ? "-" : "+",
                          offset < 0 ? -offset : offset, old_bit, !old_bit, extra);

    if (with_clear) begin
      apply_in_idle(packet(7, 0));
      error_event(c, 0);
    end
    apply_in_idle(packet(7, old_mask));
    if (c == 0) apply_in_idle(packet(3, r));
    if (c == 4) apply_in_idle(packet(5, value, q));
    wait_quiet();

    rm = cycle + 8;
    event_cycle = rm + offset;
    item_accepted = -1;
    case (c)
      0: begin
        item = alu(q, -1, r);
        item_accepted = event_cycle - 1;
      end
      2: begin
        item = packet(6, value);
        item_accepted = event_cycle - 2;
      end
      4: begin
        item = q == 3 ? mul(q, 4) : alu(q, 4);
        item_accepted = event_cycle - 4;
      end
      5: begin
        item = illegal_packet();
        item_accepted = event_cycle - 1;
      end
      default: ;
    endcase

    if (with_clear) begin
      if (event_cycle == rm && !judged) expect_clear_except(rm + 1, 8'd1 << c);
      else expect_clear(rm + 1);
    end
    // a set after the clear can only be expected once the clear is in
    if (!judged && !(with_clear && event_cycle > rm)) expect_error(c, event_cycle + 1);

    for (longint t = rm - 6; t <= rm + 2; t++) begin
      isu_op slots [$];
      wait_cycle(t);
      if (t == rm + 1 && !judged && with_clear && event_cycle > rm) expect_error(c, event_cycle + 1);
      if (t == rm - 1) begin
        slots.push_back(write);
        if (with_clear) begin
          if (value[0]) slots.push_front(clear);
          else slots.push_back(clear);
        end
      end
      if (t == item_accepted) begin
        if (old_bit) slots.push_front(item);
        else slots.push_back(item);
      end
      if (slots.size() > 0) push_list(slots);
      if (t == event_cycle - 1) begin
        case (c)
          3: begin
            raw_ret_valid = 4'b0001 << q;
            raw_ret_tag[q] = 7'(value);
          end
          6, 7: begin
            raw_br = 1;
            raw_br_mispredict = c == 6;
            raw_br_ckpt = 6'(others);
          end
          default: ;
        endcase
      end
    end
    wait_quiet();

    check("command 7 renamed", write.renamed, rm);
    if (with_clear) check("clear renamed", clear.renamed, rm);
    case (c)
      0, 5: check("event renamed", item.renamed, event_cycle);
      2: check("command 6 renamed", item.renamed, event_cycle - 1);
      4: check("operation with the inverted payload parity leaves", item.issued, event_cycle);
      default: ;
    endcase
    if (c == 0) begin
      push(alu(q, r));
      wait_quiet();
    end
    clear_errors();
    case_name = "";
  endtask

  // a checkpoint restore read in M + 2, with rename held in M + 1 and M + 2
  task automatic case_mask_edge_restore(int variant, bit old_bit);
    int q = spine.range(0, 3);
    int value = spine.range(0, 255);
    int others = spine.range(0, 255);
    int old_mask = others & ~2 | int'(old_bit) << 1;
    int new_mask = ~others & ~2 & 255 | int'(!old_bit) << 1;
    bit judged = variant == 2 ? !old_bit : old_bit;
    isu_op write = packet(7, new_mask);
    isu_op branch = branch_op(q);
    longint mispredict, rm;
    case_name = $sformatf("mask_edge_restore variant %0d, mask bit %0d to %0d", variant, old_bit, !old_bit);

    apply_in_idle(packet(7, old_mask));
    apply_in_idle(packet(4, value));
    hold(branch);
    if (variant == 2) push(write, alu(3, 4), branch);
    else push(alu(3, 4), branch);
    push(alu(0, 5, 4), alu(1, 6));
    wait_issued(branch);
    step(2);
    resolve(branch, 1);
    mispredict = cycle;
    if (!judged) expect_error(1, mispredict + 3);
    step(1);
    case (variant)
      0: begin
        push(write);
        push(alu(2, 7, 4));
        rm = mispredict + 3;
      end
      1: begin
        step(2);
        push(write);
        push(alu(2, 7, 4));
        rm = mispredict + 4;
      end
      default: begin
        push(alu(2, 7, 4));
        rm = branch.renamed;
      end
    endcase
    wait_quiet();
    check("command 7 renamed", write.renamed, rm);
    if (variant == 2) check("with the branch", write.renamed, branch.renamed);
    clear_errors();
    case_name = "";
  endtask

  // a command 7 and an illegal packet in one rename group
  task automatic case_mask_illegal(bit old_bit, bit write_low, bit new_bit);
    int others = spine.range(0, 255);
    int old_mask = others & ~32 | int'(old_bit) << 5;
    int new_mask = ~others & ~32 & 255 | int'(new_bit) << 5;
    isu_op write = packet(7, new_mask);
    isu_op illegal = illegal_packet();
    isu_op slots [$];
    longint rm;
    string position = "higher";
    if (write_low) position = "lower";
    case_name = $sformatf("mask_illegal mask bit 5 from %0d to %0d, command 7 in the %s slot", old_bit, new_bit, position);
    apply_in_idle(packet(7, old_mask));
    wait_quiet();
    slots = '{write, illegal};
    if (!write_low) slots = '{illegal, write};
    if (others[0]) slots.push_front(null);
    if (others[1]) slots.insert(slots.size() - 1, alu(others % 4, 9));
    push_list(slots);
    wait_accepted(write);
    rm = write.accepted + 1;
    if (!old_bit) expect_error(5, rm + 1);
    wait_quiet();
    check("command 7 renamed", write.renamed, rm);
    check("illegal packet renamed", illegal.renamed, rm);
    check_report("after the group", old_bit ? 8'h00 : 8'h20);
    clear_errors();
    error_event(5, new_bit);
    clear_errors();
    case_name = "";
  endtask

  // the higher slot's value is written
  task automatic case_two_masks(int variant);
    int value = spine.range(0, 255);
    isu_op lower = packet(7, ~value & 255);
    isu_op higher = packet(7, value);
    case_name = $sformatf("two_masks variant %0d, value %b", variant, 8'(value));
    wait_quiet();
    case (variant)
      0: push(lower, higher);
      1: push(lower, alu(1, 3), null, higher);
      default: push(null, lower, higher, alu(2, -1, 3));
    endcase
    wait_quiet();
    check("two command 7 packets renamed together", higher.renamed, lower.renamed);
    for (int c = 0; c < 8; c++) error_event(c, value[c]);
    check_report("events after two command 7 packets", ~8'(value));
    clear_errors();
    apply_in_idle(packet(7, 0));
    case_name = "";
  endtask

  // a reset in traffic with every class masked; the first events after it are reported
  task automatic case_mask_reset();
    longint low;
    int value = spine.range(0, 63);
    case_name = "mask_reset";
    error_event(5, 0);
    apply_in_idle(packet(7, 255));
    error_event(2, 1);
    spine.mode = 1;
    spine.generate_left = 1 << 30;
    step(60);
    low = cycle;
    reset_left = 2;
    step(2);
    raw_ret_valid = 4'b0100;
    raw_ret_tag[2] = 7'(value);
    raw_br = 1;
    raw_br_mispredict = 1;
    raw_br_ckpt = 6'(value);
    expect_error(3, low + 4);
    expect_error(6, low + 4);
    step(40);
    spine.generate_left = 0;
    wait_quiet();
    spine.mode = 0;
    check_report("after the reset and traffic", 8'h48);
    clear_errors();
    for (int c = 0; c < 8; c++) error_event(c, 0);
    check_report("events after a reset with the mask set", 8'hff);
    clear_errors();
    case_name = "";
  endtask

  // a command 7 offered in the reset is the first group accepted after it
  task automatic case_mask_first_after_reset();
    longint low;
    int value = spine.range(0, 255);
    isu_op write = packet(7, value);
    case_name = "mask_first_after_reset";
    apply_in_idle(packet(7, ~value & 255));
    wait_quiet();
    low = cycle;
    reset_left = 2;
    step(2);
    push(write);
    wait_quiet();
    check("command 7 offered in the reset accepted", write.accepted, low + 3);
    check("and renamed", write.renamed, low + 4);
    for (int c = 0; c < 8; c++) error_event(c, value[c]);
    check_report("events after the first command 7", ~8'(value));
    clear_errors();
    apply_in_idle(packet(7, 0));
    case_name = "";
  endtask

  task automatic run_error_mask();
    if (wanted("bits")) case_mask_bits();
    if (wanted("sticky")) case_mask_sticky();
    if (wanted("edges"))
      for (int c = 0; c < 8; c++)
        for (int offset = -1; offset <= 2; offset++)
          for (int old_bit = 0; old_bit < 2; old_bit++)
            for (int with_clear = 0; with_clear < 2; with_clear++)
              if (c != 1) case_mask_edge(c, offset, old_bit, with_clear);
    if (wanted("restore_edges"))
      for (int variant = 0; variant < 3; variant++)
        for (int old_bit = 0; old_bit < 2; old_bit++) case_mask_edge_restore(variant, old_bit);
    if (wanted("illegal"))
      for (int k = 0; k < 8; k++) case_mask_illegal(k[0], k[1], k[2]);
    if (wanted("two_masks"))
      for (int variant = 0; variant < 3; variant++) case_two_masks(variant);
    if (wanted("reset")) case_mask_reset();
    if (wanted("first_after_reset")) case_mask_first_after_reset();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", only_case));
    spine.seed(seed);
    spine.queue_entries = ENTRIES;
    spine.trace = $test$plusargs("trace");
    sb.trace = spine.trace;
    clear_expectations();
    for (int s = 0; s < 4; s++) begin
      dec_op[s] = 0;
      res_tag[s] = 0;
      ret_tag[s] = 0;
    end
    reset_left = 4;
    step(6);
    case (test)
      "workload": run_workload();
      "random": run_random();
      "result_bus": run_result_bus();
      "sections": run_sections();
      "free_list": run_free_list();
      "epochs": run_epochs();
      "decode_groups": run_decode_groups();
      "reset": run_reset();
      "mispredicts": run_mispredicts();
      "config": run_config();
      "errors": begin
        run_errors();
        reset_block(4);
        run_error_mask();
      end
      "error_mask": run_error_mask();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
