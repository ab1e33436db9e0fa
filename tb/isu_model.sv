module isu_model #(
  parameter int IQ_ENTRIES = 24
) (
  input  logic              clk_core,
  input  logic              rst_n,

  input  logic              dec0_valid,
  input  logic [111:0]      dec0_op,
  input  logic              dec1_valid,
  input  logic [111:0]      dec1_op,
  input  logic              dec2_valid,
  input  logic [111:0]      dec2_op,
  input  logic              dec3_valid,
  input  logic [111:0]      dec3_op,
  output logic              dec_ready,

  output logic              iss0_valid,
  output logic [87:0]       iss0_op,
  output logic              iss0_dst_valid,
  output logic [6:0]        iss0_dst,
  output logic [6:0]        iss0_src1,
  output logic [6:0]        iss0_src2,
  output logic [5:0]        iss0_epoch,
  output logic              iss0_spec,
  output logic              iss1_valid,
  output logic [87:0]       iss1_op,
  output logic              iss1_dst_valid,
  output logic [6:0]        iss1_dst,
  output logic [6:0]        iss1_src1,
  output logic [6:0]        iss1_src2,
  output logic [5:0]        iss1_epoch,
  output logic              iss1_spec,
  output logic              iss2_valid,
  output logic [87:0]       iss2_op,
  output logic              iss2_dst_valid,
  output logic [6:0]        iss2_dst,
  output logic [6:0]        iss2_src1,
  output logic [6:0]        iss2_src2,
  output logic [5:0]        iss2_epoch,
  output logic              iss2_spec,
  output logic              iss3_valid,
  output logic [87:0]       iss3_op,
  output logic              iss3_dst_valid,
  output logic [6:0]        iss3_dst,
  output logic [6:0]        iss3_src1,
  output logic [6:0]        iss3_src2,
  output logic [5:0]        iss3_epoch,
  output logic              iss3_spec,

  input  logic              res0_valid,
  input  logic [6:0]        res0_tag,
  input  logic              res1_valid,
  input  logic [6:0]        res1_tag,
  input  logic              res2_valid,
  input  logic [6:0]        res2_tag,
  input  logic              res3_valid,
  input  logic [6:0]        res3_tag,

  input  logic              ret0_valid,
  input  logic [6:0]        ret0_tag,
  input  logic              ret1_valid,
  input  logic [6:0]        ret1_tag,
  input  logic              ret2_valid,
  input  logic [6:0]        ret2_tag,
  input  logic              ret3_valid,
  input  logic [6:0]        ret3_tag,

  input  logic              br_valid,
  input  logic              br_mispredict,
  input  logic [5:0]        br_ckpt,

  output logic              rel_valid,
  output logic [5:0]        rel_ckpt,

  output logic [7:0]        err_report,

  // model outputs, for the testbench's checks and figures:
  //   model_in_reset          the logic is in reset in this cycle, also before the first reset
  //   model_iss_known[q]      iss{q} fields other than iss{q}_op are defined (0 from a reset until the next selection)
  //   model_iss_op_known[q]   iss{q}_op is defined, at present exactly when model_iss_known[q] is
  //   model_rename_valid[s]   slot s of the oldest buffered group is an operation renamed in this cycle
  //   model_rename_packet[s]  slot s is a configuration packet or reserved kind applied in this cycle
  //   model_rename_dst_valid  the operation of slot s takes a tag
  //   model_rename_tag[s]     the tag it takes
  //   model_rename_old_tag[s] the tag that its destination replaces, returned when it retires
  //   model_rename_epoch[s]   its epoch
  //   model_rename_spec[s]    its speculative bit
  //   model_free_count        free tags at the start of this cycle (0 to 96)
  //   model_ckpt_in_use       checkpoints in use at the start of this cycle (0 to 32)
  //   model_oldest_ckpt       the oldest checkpoint in use, when one is
  //   model_next_ckpt         the next checkpoint number to be allocated
  //   model_release           the oldest checkpoint is released in this cycle
  //   model_kill              this cycle is M + 1 of a mispredict on a checkpoint in use
  output logic              model_in_reset,
  output logic [3:0]        model_iss_known,
  output logic [3:0]        model_iss_op_known,
  output logic [3:0]        model_rename_valid,
  output logic [3:0]        model_rename_packet,
  output logic [3:0]        model_rename_dst_valid,
  output logic [3:0][6:0]   model_rename_tag,
  output logic [3:0][6:0]   model_rename_old_tag,
  output logic [3:0][5:0]   model_rename_epoch,
  output logic [3:0]        model_rename_spec,
  output logic [7:0]        model_free_count,
  output logic [5:0]        model_ckpt_in_use,
  output logic [5:0]        model_oldest_ckpt,
  output logic [5:0]        model_next_ckpt,
  output logic              model_release,
  output logic              model_kill
);

  localparam int N = IQ_ENTRIES;
  localparam int LIST = 96;

  typedef struct packed {
    logic        valid;
    logic [1:0]  queue;
    logic        single;
    logic        dst_valid;
    logic [6:0]  dst;
    logic        src1_valid;
    logic [6:0]  src1;
    logic        src2_valid;
    logic [6:0]  src2;
    logic [5:0]  epoch;
    logic        spec;
    logic [87:0] body;
  } operation_t;

  typedef struct packed {
    logic        valid;
    logic        single;
    logic        dst_valid;
    logic [6:0]  dst;
    logic [6:0]  src1;
    logic        src1_ready;
    logic [6:0]  src2;
    logic        src2_ready;
    logic [5:0]  epoch;
    logic        spec;
    logic [87:0] body;
    logic        bad;
  } entry_t;

  // ports as arrays
  wire [3:0]         dec_valid_in = {dec3_valid, dec2_valid, dec1_valid, dec0_valid};
  wire [3:0][111:0]  dec_op_in    = {dec3_op, dec2_op, dec1_op, dec0_op};
  wire [3:0]         res_valid_in = {res3_valid, res2_valid, res1_valid, res0_valid};
  wire [3:0][6:0]    res_tag_in   = {res3_tag, res2_tag, res1_tag, res0_tag};
  wire [3:0]         ret_valid_in = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  wire [3:0][6:0]    ret_tag_in   = {ret3_tag, ret2_tag, ret1_tag, ret0_tag};

  // input registers
  logic              rst_q;
  logic [3:0]        res_q_valid;
  logic [3:0][6:0]   res_q_tag;
  logic [3:0]        ret_q_valid;
  logic [3:0][6:0]   ret_q_tag;
  logic              br_q_valid;
  logic              br_q_mispredict;
  logic [5:0]        br_q_ckpt;

  // input buffer, group 0 is the oldest
  int                buffer_count;
  logic [3:0]        buffer_left [2];
  logic [3:0][111:0] buffer_op [2];
  logic              ready_q;

  // rename map
  logic [6:0]        map_tag [32];
  logic              map_parity [32];

  // free list, pointers read as 96 x lap + index
  logic [6:0]        list_tag [LIST];
  int                list_head;
  int                list_tail;
  logic [6:0]        signature;
  logic [6:0]        popped_xor;

  // busy table
  logic              tag_ready [128];

  // checkpoints
  logic [5:0]        ckpt_oldest;
  logic [5:0]        ckpt_next;
  int                ckpt_limit;
  logic              ckpt_resolved [32];
  logic [6:0]        ckpt_map_tag [32][32];
  logic              ckpt_map_parity [32][32];
  int                ckpt_head [32];
  logic [6:0]        ckpt_popped [32];
  logic              ckpt_bad [32];
  logic              ckpt_write_pending;
  logic [5:0]        ckpt_write_number;
  logic [6:0]        stage_map_tag [32];
  logic              stage_map_parity [32];
  int                stage_head;
  logic [6:0]        stage_popped;
  logic              restore_pending;
  logic [5:0]        restore_number;

  // dispatch register, in program order
  operation_t        dispatch_op [4];

  // issue queues
  entry_t            queue_entry [4][IQ_ENTRIES];
  int unsigned       entry_age [4][IQ_ENTRIES];
  int unsigned       next_age [4];
  int                watermark [4];

  // release register
  logic              release_valid;
  logic [5:0]        release_number;

  // issue registers
  logic [3:0]        issue_valid;
  entry_t            issue_entry [4];
  logic [3:0]        issue_known;
  logic [3:0]        issue_op_known;

  // errors and pending injections
  logic [7:0]        errors;
  logic [7:0]        error_mask;
  logic              inject_ckpt;
  logic              inject_payload [4];

  // decisions of the current cycle

  logic [7:0]        p_errors;
  logic              p_resolve;
  logic [5:0]        p_resolve_number;
  logic              p_mispredict;
  logic [5:0]        p_mispredict_number;
  logic              p_release;
  logic [5:0]        p_release_number;
  logic              p_signature_reload;

  logic [3:0]        p_select;
  int                p_select_index [4];
  logic [3:0]        p_select_killed;
  logic [3:0]        p_select_lane;
  logic [6:0]        p_select_tag [4];

  logic [3:0]        p_dispatch;
  int                p_dispatch_slot [4];
  int                p_dispatch_index [4];
  logic [3:0]        p_dispatch_ready1;
  logic [3:0]        p_dispatch_ready2;

  logic              p_rename;
  logic [3:0]        p_rename_slots;
  logic              p_rename_branch;
  logic [3:0]        p_rename_after_branch;
  logic [3:0]        p_rename_op;
  logic [3:0]        p_rename_packet;
  logic [3:0]        p_rename_dst_valid;
  logic [3:0][6:0]   p_rename_tag;
  logic [3:0][6:0]   p_rename_old_tag;
  logic [3:0][5:0]   p_rename_epoch;
  logic [3:0]        p_rename_spec;
  operation_t        p_rename_operation [4];
  int                p_pops;
  int                p_ckpt_pops;

  logic [3:0]        p_push;

  function automatic int free_count();
    return (list_tail - list_head + 2 * LIST) % (2 * LIST);
  endfunction

  function automatic logic [6:0] list_at(int pointer);
    return list_tag[(pointer % (2 * LIST)) % LIST];
  endfunction

  function automatic int ckpt_count();
    return int'(6'(ckpt_next - ckpt_oldest));
  endfunction

  function automatic logic ckpt_in_use(logic [5:0] number);
    return int'(6'(number - ckpt_oldest)) < ckpt_count();
  endfunction

  function automatic logic is_killed(logic spec, logic [5:0] epoch);
    logic [5:0] distance;
    distance = epoch - p_mispredict_number;
    return p_mispredict && spec && !distance[5];
  endfunction

  function automatic logic spec_after_release(logic spec, logic [5:0] epoch);
    return spec && !(p_release && epoch == p_release_number);
  endfunction

  // both lanes of the four result-tag buses
  function automatic logic on_bus(logic [6:0] tag);
    logic hit;
    hit = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (p_select_lane[q] && p_select_tag[q] == tag) hit = 1'b1;
      if (res_q_valid[q] && res_q_tag[q] == tag) hit = 1'b1;
    end
    return hit;
  endfunction

  function automatic int occupancy(int q);
    int count;
    count = 0;
    for (int i = 0; i < N; i++)
      if (queue_entry[q][i].valid) count++;
    return count;
  endfunction

  function automatic logic eligible(int q, int i);
    entry_t e;
    e = queue_entry[q][i];
    return e.valid && e.src1_ready && e.src2_ready;
  endfunction

  function automatic logic packet_legal(logic [111:0] op);
    int value;
    value = int'(op[35:28]);
    if (op[1:0] != 2'd1) return 1'b0;
    case (op[27:24])
      4'd0:                 return value >= 1 && value <= N;
      4'd1:                 return value >= 1 && value <= 32;
      4'd3:                 return value <= 31;
      4'd2, 4'd4, 4'd5, 4'd6, 4'd7: return 1'b1;
      default:              return 1'b0;
    endcase
  endfunction

  function automatic logic is_operation(logic [111:0] op);
    return op[1:0] == 2'd0;
  endfunction

  // reset values

  task automatic reset_state();
    buffer_count = 0;
    for (int g = 0; g < 2; g++) begin
      buffer_left[g] = '0;
      buffer_op[g] = '0;
    end

    for (int r = 0; r < 32; r++) begin
      map_tag[r] = 7'(r);
      map_parity[r] = ^7'(r);
    end

    for (int i = 0; i < LIST; i++) list_tag[i] = 7'(32 + i);
    list_head = 0;
    list_tail = LIST;
    signature = '0;
    popped_xor = '0;

    for (int t = 0; t < 128; t++) tag_ready[t] = 1'b1;

    ckpt_oldest = '0;
    ckpt_next = '0;
    ckpt_limit = 32;
    for (int c = 0; c < 32; c++) ckpt_resolved[c] = 1'b0;
    ckpt_write_pending = 1'b0;
    restore_pending = 1'b0;

    for (int s = 0; s < 4; s++) dispatch_op[s].valid = 1'b0;

    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < N; i++) queue_entry[q][i].valid = 1'b0;
      next_age[q] = 0;
      watermark[q] = N;
      inject_payload[q] = 1'b0;
    end

    errors = '0;
    error_mask = '0;
    inject_ckpt = 1'b0;
  endtask

  task automatic evaluate();
    p_errors = '0;
    p_resolve = 1'b0;
    p_resolve_number = '0;
    p_mispredict = 1'b0;
    p_mispredict_number = '0;
    p_release = 1'b0;
    p_release_number = ckpt_oldest;
    p_signature_reload = 1'b0;
    p_select = '0;
    p_select_killed = '0;
    p_select_lane = '0;
    p_dispatch = '0;
    p_dispatch_ready1 = '0;
    p_dispatch_ready2 = '0;
    p_rename = 1'b0;
    p_rename_slots = '0;
    p_rename_branch = 1'b0;
    p_rename_after_branch = '0;
    p_rename_op = '0;
    p_rename_packet = '0;
    p_rename_dst_valid = '0;
    p_rename_tag = '0;
    p_rename_old_tag = '0;
    p_rename_epoch = '0;
    p_rename_spec = '0;
    p_pops = 0;
    p_ckpt_pops = 0;
    p_push = '0;
    for (int q = 0; q < 4; q++) begin
      p_select_index[q] = 0;
      p_select_tag[q] = '0;
      p_dispatch_slot[q] = 0;
      p_dispatch_index[q] = 0;
      p_rename_operation[q] = '0;
    end

    if (!rst_q) return;

    // branch resolution
    if (br_q_valid) begin
      if (br_q_mispredict) begin
        if (ckpt_in_use(br_q_ckpt)) begin
          p_mispredict = 1'b1;
          p_mispredict_number = br_q_ckpt;
        end else begin
          p_errors[6] = 1'b1;
        end
      end else begin
        if (ckpt_in_use(br_q_ckpt) && !ckpt_resolved[br_q_ckpt[4:0]]) begin
          p_resolve = 1'b1;
          p_resolve_number = br_q_ckpt;
        end else begin
          p_errors[7] = 1'b1;
        end
      end
    end

    // release
    p_release = ckpt_count() != 0 && ckpt_resolved[ckpt_oldest[4:0]];

    // checkpoint parity at restore
    if (restore_pending && ckpt_bad[restore_number[4:0]]) p_errors[1] = 1'b1;

    // payload parity of the operations leaving now
    for (int q = 0; q < 4; q++)
      if (issue_valid[q] && issue_entry[q].bad) p_errors[4] = 1'b1;

    // select, the oldest eligible entry by dispatch order
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < N; i++) begin
        if (eligible(q, i) && (!p_select[q] || entry_age[q][i] < entry_age[q][p_select_index[q]])) begin
          p_select[q] = 1'b1;
          p_select_index[q] = i;
        end
      end
      if (p_select[q])
        p_select_killed[q] = is_killed(queue_entry[q][p_select_index[q]].spec,
                                       queue_entry[q][p_select_index[q]].epoch);
    end

    // select lanes; the result lanes are the registered res inputs
    for (int q = 0; q < 4; q++) begin
      entry_t e;
      e = queue_entry[q][p_select_index[q]];
      if (p_select[q] && e.single && e.dst_valid) begin
        p_select_lane[q] = 1'b1;
        p_select_tag[q] = e.dst;
      end
    end

    // dispatch, one operation per queue, in order within a queue
    for (int q = 0; q < 4; q++) begin
      int slot;
      slot = -1;
      for (int s = 0; s < 4; s++)
        if (slot < 0 && dispatch_op[s].valid && dispatch_op[s].queue == 2'(q)) slot = s;

      if (slot >= 0 && !is_killed(dispatch_op[slot].spec, dispatch_op[slot].epoch) &&
          occupancy(q) < watermark[q]) begin
        operation_t o;
        o = dispatch_op[slot];
        p_dispatch[q] = 1'b1;
        p_dispatch_slot[q] = slot;
        p_dispatch_ready1[q] = !o.src1_valid || tag_ready[o.src1] || on_bus(o.src1);
        p_dispatch_ready2[q] = !o.src2_valid || tag_ready[o.src2] || on_bus(o.src2);

        // lowest free entry, which exists below the watermark
        for (int i = N - 1; i >= 0; i--)
          if (!queue_entry[q][i].valid) p_dispatch_index[q] = i;
      end
    end

    // rename
    if (buffer_count > 0) begin
      logic       dispatch_clear;
      logic       has_packet;
      int         destinations;
      logic [5:0] shared_epoch;
      logic       shared_spec;

      // rename group: cut before a second branch, or before a packet or reserved kind after the branch
      begin
        logic cut;
        cut = 1'b0;
        for (int s = 0; s < 4; s++) begin
          logic [111:0] op;
          logic         is_branch;
          op = buffer_op[0][s];
          is_branch = is_operation(op) && op[5];
          if (buffer_left[0][s] && p_rename_branch && (is_branch || !is_operation(op))) cut = 1'b1;
          if (buffer_left[0][s] && !cut) begin
            p_rename_slots[s] = 1'b1;
            p_rename_after_branch[s] = p_rename_branch;
            if (is_branch) p_rename_branch = 1'b1;
          end
        end
      end

      destinations = 0;
      has_packet = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (p_rename_slots[s]) begin
          if (!is_operation(buffer_op[0][s])) has_packet = 1'b1;
          else if (buffer_op[0][s][11]) destinations++;
        end
      end

      dispatch_clear = 1'b1;
      for (int s = 0; s < 4; s++) begin
        logic leaves;
        leaves = 1'b0;
        for (int q = 0; q < 4; q++)
          if (p_dispatch[q] && p_dispatch_slot[q] == s) leaves = 1'b1;
        if (dispatch_op[s].valid && !leaves) dispatch_clear = 1'b0;
      end

      p_rename = destinations <= free_count() &&
                 (!p_rename_branch || ckpt_count() < ckpt_limit) &&
                 (!has_packet || ckpt_count() == 0) &&
                 dispatch_clear && !p_mispredict && !restore_pending;

      if (!p_rename) begin
        p_rename_slots = '0;
        p_rename_branch = 1'b0;
        p_rename_after_branch = '0;
      end

      shared_epoch = ckpt_next - 6'd1;
      shared_spec = (ckpt_count() - int'(p_release)) != 0;

      for (int s = 0; s < 4; s++) begin
        logic [111:0] op;
        op = buffer_op[0][s];
        if (p_rename_slots[s] && !is_operation(op)) begin
          p_rename_packet[s] = 1'b1;
          if (!packet_legal(op)) p_errors[5] = 1'b1;
        end else if (p_rename_slots[s]) begin
          operation_t o;
          logic [6:0] tag1, tag2, old_tag;
          logic       bypass1, bypass2;

          // sources and the replaced tag, bypassed from earlier slots of the group
          tag1 = map_tag[op[16:12]];
          tag2 = map_tag[op[22:18]];
          old_tag = map_tag[op[10:6]];
          bypass1 = 1'b0;
          bypass2 = 1'b0;
          for (int e = 0; e < s; e++) begin
            if (p_rename_op[e] && p_rename_dst_valid[e]) begin
              if (buffer_op[0][e][10:6] == op[16:12]) begin
                tag1 = p_rename_tag[e];
                bypass1 = 1'b1;
              end
              if (buffer_op[0][e][10:6] == op[22:18]) begin
                tag2 = p_rename_tag[e];
                bypass2 = 1'b1;
              end
              if (buffer_op[0][e][10:6] == op[10:6]) begin
                old_tag = p_rename_tag[e];
              end
            end
          end

          // map parity
          if (op[17] && !bypass1 && (^map_tag[op[16:12]]) != map_parity[op[16:12]]) p_errors[0] = 1'b1;
          if (op[23] && !bypass2 && (^map_tag[op[22:18]]) != map_parity[op[22:18]]) p_errors[0] = 1'b1;

          p_rename_op[s] = 1'b1;
          p_rename_dst_valid[s] = op[11];
          if (op[11]) begin
            p_rename_tag[s] = list_at(list_head + p_pops);
            p_rename_old_tag[s] = old_tag;
            p_pops++;
          end
          // the slots after the branch are in the epoch of its new checkpoint
          p_rename_epoch[s] = p_rename_after_branch[s] ? ckpt_next : shared_epoch;
          p_rename_spec[s] = p_rename_after_branch[s] || shared_spec;
          if (!p_rename_after_branch[s]) p_ckpt_pops = p_pops;

          o.valid = 1'b1;
          o.queue = op[3:2];
          o.single = op[4];
          o.dst_valid = op[11];
          o.dst = p_rename_tag[s];
          o.src1_valid = op[17];
          o.src1 = tag1;
          o.src2_valid = op[23];
          o.src2 = tag2;
          o.epoch = p_rename_epoch[s];
          o.spec = p_rename_spec[s];
          o.body = op[111:24];
          p_rename_operation[s] = o;
        end
      end
    end

    // retire pushes against the count after this cycle's pops
    begin
      int held;
      held = free_count() - p_pops;
      for (int s = 0; s < 4; s++) begin
        if (ret_q_valid[s]) begin
          if (held + 1 > LIST) begin
            p_errors[3] = 1'b1;
          end else begin
            p_push[s] = 1'b1;
            held++;
          end
        end
      end
    end

    // free-list signature
    begin
      logic [6:0] stored;
      stored = '0;
      for (int i = 0; i < free_count(); i++) stored ^= list_at(list_head + i);
      if (stored != signature) begin
        p_errors[2] = 1'b1;
        p_signature_reload = 1'b1;
      end
    end
  endtask

  task automatic commit_normal();
    logic       clear_errors;
    logic       invert_signature;
    logic       restoring;
    logic       mask_write;
    logic [7:0] mask_value;

    clear_errors = 1'b0;
    invert_signature = 1'b0;
    mask_write = 1'b0;
    mask_value = '0;
    restoring = restore_pending;

    // checkpoint of the branch group renamed in the cycle before; the restore read wins over it
    if (ckpt_write_pending && !p_mispredict) begin
      int index;
      index = int'(ckpt_write_number[4:0]);
      for (int r = 0; r < 32; r++) begin
        ckpt_map_tag[index][r] = stage_map_tag[r];
        ckpt_map_parity[index][r] = stage_map_parity[r];
      end
      ckpt_head[index] = stage_head;
      ckpt_popped[index] = stage_popped;
      ckpt_bad[index] = inject_ckpt;
      inject_ckpt = 1'b0;
    end
    ckpt_write_pending = 1'b0;

    // select into the issue registers
    for (int q = 0; q < 4; q++) begin
      if (p_select[q]) begin
        entry_t e;
        e = queue_entry[q][p_select_index[q]];
        e.spec = spec_after_release(e.spec, e.epoch);
        issue_entry[q] = e;
        issue_known[q] = 1'b1;
        issue_op_known[q] = 1'b1;
        queue_entry[q][p_select_index[q]].valid = 1'b0;
      end
    end

    // wakeup from both lanes of every bus
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < N; i++)
        if (queue_entry[q][i].valid) begin
          if (on_bus(queue_entry[q][i].src1)) queue_entry[q][i].src1_ready = 1'b1;
          if (on_bus(queue_entry[q][i].src2)) queue_entry[q][i].src2_ready = 1'b1;
        end
    for (int q = 0; q < 4; q++) begin
      if (p_select_lane[q]) tag_ready[p_select_tag[q]] = 1'b1;
      if (res_q_valid[q]) tag_ready[res_q_tag[q]] = 1'b1;
    end

    // release
    if (p_release) begin
      for (int s = 0; s < 4; s++)
        if (dispatch_op[s].valid && dispatch_op[s].epoch == p_release_number) dispatch_op[s].spec = 1'b0;
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < N; i++)
          if (queue_entry[q][i].valid && queue_entry[q][i].epoch == p_release_number)
            queue_entry[q][i].spec = 1'b0;
      ckpt_oldest = ckpt_oldest + 6'd1;
    end

    // kill
    if (p_mispredict) begin
      for (int s = 0; s < 4; s++)
        if (dispatch_op[s].valid && is_killed(dispatch_op[s].spec, dispatch_op[s].epoch))
          dispatch_op[s].valid = 1'b0;
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < N; i++)
          if (queue_entry[q][i].valid && is_killed(queue_entry[q][i].spec, queue_entry[q][i].epoch))
            queue_entry[q][i].valid = 1'b0;
    end

    // dispatch into the queues
    for (int q = 0; q < 4; q++) begin
      if (p_dispatch[q]) begin
        operation_t o;
        entry_t     e;
        o = dispatch_op[p_dispatch_slot[q]];
        e.valid = 1'b1;
        e.single = o.single;
        e.dst_valid = o.dst_valid;
        e.dst = o.dst;
        e.src1 = o.src1;
        e.src1_ready = p_dispatch_ready1[q];
        e.src2 = o.src2;
        e.src2_ready = p_dispatch_ready2[q];
        e.epoch = o.epoch;
        e.spec = spec_after_release(o.spec, o.epoch);
        e.body = o.body;
        e.bad = inject_payload[q];
        inject_payload[q] = 1'b0;
        queue_entry[q][p_dispatch_index[q]] = e;
        entry_age[q][p_dispatch_index[q]] = next_age[q];
        next_age[q]++;
        dispatch_op[p_dispatch_slot[q]].valid = 1'b0;
      end
    end

    // resolution
    if (p_resolve) ckpt_resolved[p_resolve_number[4:0]] = 1'b1;

    // rename
    if (p_rename) begin
      for (int s = 0; s < 4; s++) dispatch_op[s] = p_rename_operation[s];

      // the checkpoint takes head and P after the pops up to the branch
      stage_popped = popped_xor;
      for (int i = 0; i < p_pops; i++) begin
        logic [6:0] tag;
        tag = list_at(list_head + i);
        tag_ready[tag] = 1'b0;
        popped_xor ^= tag;
        signature ^= tag;
        if (i < p_ckpt_pops) stage_popped = popped_xor;
      end
      stage_head = (list_head + p_ckpt_pops) % (2 * LIST);
      list_head = (list_head + p_pops) % (2 * LIST);

      // and the map after the branch's slot
      for (int s = 0; s < 4; s++) begin
        if (p_rename_op[s] && p_rename_dst_valid[s] && !p_rename_after_branch[s]) begin
          map_tag[buffer_op[0][s][10:6]] = p_rename_tag[s];
          map_parity[buffer_op[0][s][10:6]] = ^p_rename_tag[s];
        end
      end
      stage_map_tag = map_tag;
      stage_map_parity = map_parity;
      for (int s = 0; s < 4; s++) begin
        if (p_rename_op[s] && p_rename_dst_valid[s] && p_rename_after_branch[s]) begin
          map_tag[buffer_op[0][s][10:6]] = p_rename_tag[s];
          map_parity[buffer_op[0][s][10:6]] = ^p_rename_tag[s];
        end
      end

      if (p_rename_branch) begin
        ckpt_write_pending = 1'b1;
        ckpt_write_number = ckpt_next;
        ckpt_resolved[ckpt_next[4:0]] = 1'b0;
        ckpt_next = ckpt_next + 6'd1;
      end

      // configuration packets, in slot order
      for (int s = 0; s < 4; s++) begin
        logic [111:0] op;
        op = buffer_op[0][s];
        if (p_rename_packet[s] && packet_legal(op)) begin
          case (op[27:24])
            4'd0: watermark[op[3:2]] = int'(op[35:28]);
            4'd1: ckpt_limit = int'(op[35:28]);
            4'd2: clear_errors = 1'b1;
            // no packet follows the branch of its group, so the checkpoint takes every flip
            4'd3: begin
              map_parity[op[32:28]] = !map_parity[op[32:28]];
              stage_map_parity[op[32:28]] = !stage_map_parity[op[32:28]];
            end
            4'd4: inject_ckpt = 1'b1;
            4'd5: inject_payload[op[3:2]] = 1'b1;
            4'd6: invert_signature = !invert_signature;
            4'd7: begin
              mask_write = 1'b1;
              mask_value = op[35:28];
            end
            default: ;
          endcase
        end
      end

      buffer_left[0] &= ~p_rename_slots;
      if (buffer_left[0] == '0) begin
        buffer_left[0] = buffer_left[1];
        buffer_op[0] = buffer_op[1];
        buffer_left[1] = '0;
        buffer_count--;
      end
    end

    // mispredict, wrong-path groups dropped
    if (p_mispredict) begin
      buffer_count = 0;
      buffer_left[0] = '0;
      buffer_left[1] = '0;
    end

    if (restoring) begin
      int index;
      index = int'(restore_number[4:0]);
      for (int r = 0; r < 32; r++) begin
        map_tag[r] = ckpt_map_tag[index][r];
        map_parity[r] = ckpt_map_parity[index][r];
      end
      list_head = ckpt_head[index];
      popped_xor = ckpt_popped[index];
      // a checkpoint already released by a faulty spine frees every younger one
      if (6'(restore_number - ckpt_oldest) <= 6'(ckpt_next - ckpt_oldest))
        ckpt_next = restore_number;
      else
        ckpt_next = ckpt_oldest;
    end
    restore_pending = p_mispredict;
    restore_number = p_mispredict_number;

    // retire pushes
    for (int s = 0; s < 4; s++) begin
      if (p_push[s]) begin
        list_tag[list_tail % LIST] = ret_q_tag[s];
        list_tail = (list_tail + 1) % (2 * LIST);
        signature ^= ret_q_tag[s];
      end
    end

    // signature reload after a mismatch or a restore
    if (p_signature_reload || restoring) begin
      signature = '0;
      for (int i = 0; i < free_count(); i++) signature ^= list_at(list_head + i);
    end
    if (invert_signature) signature[0] = !signature[0];

    // events of this cycle are judged by the mask held in it, the write takes effect next cycle
    errors = (clear_errors ? 8'h00 : errors) | (p_errors & ~error_mask);
    if (mask_write) error_mask = mask_value;
  endtask

  task automatic drive_outputs();
    dec_ready <= ready_q;
    err_report <= errors;
    rel_valid <= release_valid;
    rel_ckpt <= release_valid ? release_number : 'x;

    iss0_valid <= issue_valid[0];
    iss1_valid <= issue_valid[1];
    iss2_valid <= issue_valid[2];
    iss3_valid <= issue_valid[3];
    iss0_op <= issue_op_known[0] ? issue_entry[0].body : 'x;
    iss1_op <= issue_op_known[1] ? issue_entry[1].body : 'x;
    iss2_op <= issue_op_known[2] ? issue_entry[2].body : 'x;
    iss3_op <= issue_op_known[3] ? issue_entry[3].body : 'x;
    iss0_dst_valid <= issue_known[0] ? issue_entry[0].dst_valid : 'x;
    iss1_dst_valid <= issue_known[1] ? issue_entry[1].dst_valid : 'x;
    iss2_dst_valid <= issue_known[2] ? issue_entry[2].dst_valid : 'x;
    iss3_dst_valid <= issue_known[3] ? issue_entry[3].dst_valid : 'x;
    iss0_dst <= issue_known[0] ? issue_entry[0].dst : 'x;
    iss1_dst <= issue_known[1] ? issue_entry[1].dst : 'x;
    iss2_dst <= issue_known[2] ? issue_entry[2].dst : 'x;
    iss3_dst <= issue_known[3] ? issue_entry[3].dst : 'x;
    iss0_src1 <= issue_known[0] ? issue_entry[0].src1 : 'x;
    iss1_src1 <= issue_known[1] ? issue_entry[1].src1 : 'x;
    iss2_src1 <= issue_known[2] ? issue_entry[2].src1 : 'x;
    iss3_src1 <= issue_known[3] ? issue_entry[3].src1 : 'x;
    iss0_src2 <= issue_known[0] ? issue_entry[0].src2 : 'x;
    iss1_src2 <= issue_known[1] ? issue_entry[1].src2 : 'x;
    iss2_src2 <= issue_known[2] ? issue_entry[2].src2 : 'x;
    iss3_src2 <= issue_known[3] ? issue_entry[3].src2 : 'x;
    iss0_epoch <= issue_known[0] ? issue_entry[0].epoch : 'x;
    iss1_epoch <= issue_known[1] ? issue_entry[1].epoch : 'x;
    iss2_epoch <= issue_known[2] ? issue_entry[2].epoch : 'x;
    iss3_epoch <= issue_known[3] ? issue_entry[3].epoch : 'x;
    iss0_spec <= issue_known[0] ? issue_entry[0].spec : 'x;
    iss1_spec <= issue_known[1] ? issue_entry[1].spec : 'x;
    iss2_spec <= issue_known[2] ? issue_entry[2].spec : 'x;
    iss3_spec <= issue_known[3] ? issue_entry[3].spec : 'x;

    model_in_reset <= !rst_q;
    model_iss_known <= issue_known;
    model_iss_op_known <= issue_op_known;
    model_rename_valid <= p_rename_op;
    model_rename_packet <= p_rename_packet;
    model_rename_dst_valid <= p_rename_dst_valid;
    model_rename_tag <= p_rename_tag;
    model_rename_old_tag <= p_rename_old_tag;
    model_rename_epoch <= p_rename_epoch;
    model_rename_spec <= p_rename_spec;
    model_free_count <= 8'(free_count());
    model_ckpt_in_use <= 6'(ckpt_count());
    model_oldest_ckpt <= ckpt_oldest;
    model_next_ckpt <= ckpt_next;
    model_release <= p_release;
    model_kill <= p_mispredict;
  endtask

  initial begin
    reset_state();
    rst_q = 1'b0;
    ready_q = 1'b0;
    res_q_valid = '0;
    res_q_tag = '0;
    ret_q_valid = '0;
    ret_q_tag = '0;
    br_q_valid = 1'b0;
    br_q_mispredict = 1'b0;
    br_q_ckpt = '0;
    issue_valid = '0;
    release_valid = 1'b0;
    release_number = '0;
    issue_known = '0;
    issue_op_known = '0;
    for (int q = 0; q < 4; q++) issue_entry[q] = 'x;
    evaluate();
    drive_outputs();
  end

  // Each edge commits the cycle that ends there and then works out the next
  // cycle's decisions, which depend only on state and registered inputs. So the
  // model outputs show the current cycle, and every port is driven with a
  // nonblocking assignment to keep the testbench's sampling free of races.
  always @(posedge clk_core) begin
    logic [3:0] next_issue_valid;
    logic       next_release_valid;

    // the reset forces iss*_valid and rel_valid low already in its first cycle
    for (int q = 0; q < 4; q++)
      next_issue_valid[q] = rst_q && rst_n && p_select[q] && !p_select_killed[q];
    next_release_valid = rst_q && rst_n && p_release;
    release_number = p_release_number;

    if (!rst_q) reset_state();
    else commit_normal();
    issue_valid = next_issue_valid;
    release_valid = next_release_valid;

    // iss fields undefined from a reset until the next selection
    if (!rst_n) begin
      issue_known = '0;
      issue_op_known = '0;
    end

    // input registers
    if (ready_q && dec_valid_in != '0) begin
      buffer_left[buffer_count] = dec_valid_in;
      buffer_op[buffer_count] = dec_op_in;
      buffer_count++;
    end
    ready_q = rst_n && buffer_count <= 1;
    res_q_valid = rst_n ? res_valid_in : '0;
    res_q_tag = res_tag_in;
    ret_q_valid = rst_n ? ret_valid_in : '0;
    ret_q_tag = ret_tag_in;
    br_q_valid = rst_n && br_valid;
    br_q_mispredict = br_mispredict;
    br_q_ckpt = br_ckpt;
    rst_q = rst_n;

    evaluate();
    drive_outputs();
  end

endmodule
