`timescale 1ns/1ps

module isu_tb;

  import isu_tb_pkg::*;

  localparam int ENTRIES = 32;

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
  logic [7:0]   model_err;
  logic         model_in_reset;
  logic [3:0]   model_iss_known;
  logic [3:0]   model_iss_op_known;
  logic [3:0]   model_rename_valid;
  logic [3:0]   model_rename_packet;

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
    .model_free_count (),
    .model_ckpt_in_use (),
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
  bit           show_gap;
  bit           show_mispredict;
  int           run_renamed;
  int           run_issued;
  longint       run_start;

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  function automatic void fail(string message);
    if (failure == "") failure = $sformatf("cycle %0d: %s", cycle, message);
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
    for (int b = 0; b < 8; b++) if (err_set[b] >= 0) err_clear[b] = from;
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
    if (started && in_reset && (dut_dec_ready !== 1'b0 || dut_iss_valid !== 4'b0))
      fail($sformatf("dec_ready %b and iss_valid %b while the logic is in reset", dut_dec_ready, dut_iss_valid));
    if (started) compare();
    if (started && cycle >= err_from_cycle) check_errors();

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
        mispredict_open = cycle;
        mispredict_offered = 0;
      end
      sb.release_step(cycle);
      sb.shadow_rename();
    end

    if (!rst_n) begin
      if (!started) begin
        started = 1;
        seen_fields = 0;
      end
      sb.reset(cycle);
      spine.reset();
      clear_expectations();
      reset_low = cycle;
      seen_op = 0;
      mispredict_open = -1;
      err_from_cycle = 1 << 30;
    end else if (!rst_before) begin
      err_from_cycle = cycle + 1;
    end
    rst_before = rst_n;
    if (failure == "" && sb.failure != "") failure = $sformatf("cycle %0d: %s", cycle, sb.failure);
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

  // test helpers, run just after the edge that ends a cycle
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
    fail("the pipeline did not drain: some operation never left");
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
    while (spine.generate_left > 0 && failure == "") step();
    drain(6000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    spine.seed(seed);
    spine.trace = $test$plusargs("trace");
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
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
