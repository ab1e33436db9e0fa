class isu_spine;

  isu_scoreboard sb;
  bit [63:0]  seed_state = 64'h9e37_79b9_7f4a_7c15;
  bit [63:0]  seed_value;

  // groups waiting to be offered, four slots each (-1 is an empty slot)
  int         offer [$];
  int         group_count;

  // generation of groups: 0 directed only, 1 workload, 2 random
  int         mode;
  int         generate_left;
  int         gen_group;
  int         writer_group [32];
  bit         writer_single [32];

  // knobs
  bit         enabled = 1;
  bit         trace;
  int         bubble_percent;
  int         result_min = 2;
  int         result_max = 2;
  bit         results_auto = 1;
  bit         resolve_auto = 1;
  int         resolve_min = 1;
  int         resolve_max = 2;
  int         mispredict_percent;
  bit         resolve_any_order;
  bit         retire_auto = 1;
  int         retire_lag;
  int         retire_width = 4;
  int         random_branch_percent = 25;
  int         random_packet_percent;
  int         random_slot_percent = 90;
  int         random_single_percent = 70;
  int         random_queue_skew;
  int         skewed_queue;
  int         workload_multi;
  bit         random_injections;
  int         queue_entries = 24;

  // pending results, resolutions and retirement
  int         results [4][$];
  int         branches [$];
  int         retire_next;
  int         pending_mispredict = -1;

  // last mispredict given, for the kill rule on what has left on iss*
  longint     mispredict_cycle = -10;
  bit [5:0]   mispredict_ckpt;
  int         mispredict_branch = -1;
  bit         lost_checked;

  // slots offered up to the mispredict cycle and not accepted, withdrawn at its end
  int         stale_slots;
  int         withdrawn;

  // inputs for the current cycle
  bit [3:0]   dec_valid;
  bit [111:0] dec_op [4];
  int         dec_id [4];
  bit         offered;
  bit [3:0]   res_valid;
  bit [6:0]   res_tag [4];
  bit [3:0]   ret_valid;
  bit [6:0]   ret_tag [4];
  bit         br_valid;
  bit         br_mispredict;
  bit [5:0]   br_ckpt;

  function new(isu_scoreboard scoreboard);
    sb = scoreboard;
    foreach (writer_group[r]) writer_group[r] = -100;
  endfunction

  // xorshift64*, the same sequence in every simulator
  function int unsigned next32();
    seed_state ^= seed_state >> 12;
    seed_state ^= seed_state << 25;
    seed_state ^= seed_state >> 27;
    return 32'((seed_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function void seed(int unsigned value);
    seed_value = 64'(value);
    seed_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) << 17) ^ 64'(value);
    repeat (4) void'(next32());
  endfunction

  // Simulators evaluate the arguments of a call in different orders (right to left in Verilator), so
  // an operation takes its random bits from its number (splitmix64) and not from the sequence, and
  // every draw from the sequence stands in a statement of its own
  function bit [63:0] bits_of(int id, int word);
    bit [63:0] value = seed_value * 64'h1_0000_0001 + 64'(id) * 4 + 64'(word) + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function int range(int low, int high);
    if (high <= low) return low;
    return low + int'(next32() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return int'(next32() % 100) < percent;
  endfunction

  // a register, or -1 for a field that is not valid
  function int register(int percent);
    if (!chance(percent)) return -1;
    return range(0, 31);
  endfunction

  // everything in flight is gone with a reset of the block
  function void reset();
    foreach (results[q]) results[q].delete();
    branches.delete();
    retire_next = 0;
    pending_mispredict = -1;
    mispredict_cycle = -10;
    stale_slots = 0;
    offer.delete();
  endfunction

  // building operations
  function isu_op make(bit [1:0] kind, bit [1:0] queue);
    isu_op op = sb.new_op();
    bit [63:0] random = bits_of(op.id, 0);
    op.kind = kind;
    op.queue = queue;
    op.body = {random[55:0], 32'(op.id + 1)};
    return op;
  endfunction

  // fields that are not valid still carry a register
  function isu_op operation(int queue, bit single, int dst, int src1, int src2);
    isu_op op = make(0, 2'(queue));
    bit [63:0] spare = bits_of(op.id, 1);
    op.single = single;
    op.dst_valid = dst >= 0;
    op.dst_reg = dst >= 0 ? 5'(dst) : spare[4:0];
    op.src1_valid = src1 >= 0;
    op.src1_reg = src1 >= 0 ? 5'(src1) : spare[12:8];
    op.src2_valid = src2 >= 0;
    op.src2_reg = src2 >= 0 ? 5'(src2) : spare[20:16];
    return op;
  endfunction

  function isu_op branch(int queue, int src1, int src2);
    isu_op op = operation(queue, 1, -1, src1, src2);
    op.branch = 1;
    return op;
  endfunction

  function isu_op packet(int command, int value, int queue);
    isu_op op = make(1, 2'(queue));
    bit [63:0] flags = bits_of(op.id, 1);
    op.body[3:0] = 4'(command);
    op.body[11:4] = 8'(value);
    op.single = flags[0];
    op.branch = flags[1];
    return op;
  endfunction

  function void push(isu_op a, isu_op b = null, isu_op c = null, isu_op d = null);
    offer.push_back(a == null ? -1 : a.id);
    offer.push_back(b == null ? -1 : b.id);
    offer.push_back(c == null ? -1 : c.id);
    offer.push_back(d == null ? -1 : d.id);
  endfunction

  function void push_slots(isu_op slots [4]);
    foreach (slots[s]) offer.push_back(slots[s] == null ? -1 : slots[s].id);
  endfunction

  // workload: four operations on four queues, at most one branch, in any slot,
  // queue 3 is the multi-cycle pipe, sources ready or from single-cycle producers
  function int pick_source(int group);
    for (int tries = 0; tries < 8; tries++) begin
      int r = range(0, 31);
      if (writer_single[r] && writer_group[r] <= group - 1) return r;
      if (!writer_single[r] && writer_group[r] <= group - 6) return r;
    end
    return -1;
  endfunction

  function void generate_workload();
    int queues [4] = '{0, 1, 2, 3};
    isu_op slots [4];
    int group = gen_group++;
    int branch_slot;
    for (int i = 3; i > 0; i--) begin
      int j = range(0, i);
      int swap = queues[i];
      queues[i] = queues[j];
      queues[j] = swap;
    end
    branch_slot = chance(50) ? range(0, 3) : -1;
    for (int s = 0; s < 4; s++) begin
      bit is_branch = s == branch_slot;
      int q = queues[s];
      int src1 = chance(75) ? pick_source(group) : -1;
      int src2 = chance(60) ? pick_source(group) : -1;
      if (is_branch) slots[s] = branch(q, src1, src2);
      else begin
        bit single = q != 3 && !chance(workload_multi);
        int dst = q == 3 || chance(90) ? range(0, 31) : -1;
        slots[s] = operation(q, single, dst, src1, src2);
      end
      if (slots[s].dst_valid) begin
        writer_group[slots[s].dst_reg] = group;
        writer_single[slots[s].dst_reg] = slots[s].single;
      end
    end
    push_slots(slots);
  endfunction

  // random: any mix of slots, kinds, queues and dependencies
  function void generate_random();
    isu_op slots [4];
    for (int s = 0; s < 4; s++) begin
      int q = random_queue_skew > 0 && chance(random_queue_skew) ? skewed_queue : range(0, 3);
      if (!chance(random_slot_percent)) continue;
      if (chance(random_packet_percent)) begin
        int pick = range(0, 9);
        case (pick)
          0, 1: slots[s] = packet(0, range(4, queue_entries), q);
          2: slots[s] = packet(1, range(4, 32), q);
          3: slots[s] = packet(2, range(0, 255), q);
          4: begin
            int command = range(3, 6);
            slots[s] = random_injections ? packet(command, range(0, 40), q) : packet(0, queue_entries, q);
          end
          5: begin
            int command = range(7, 15);
            slots[s] = random_injections ? packet(command, range(0, 255), q) : packet(1, 32, q);
          end
          6: begin
            slots[s] = packet(0, range(0, 40), q);
            if (random_injections) slots[s].kind = 2'(range(2, 3));
          end
          7, 8: begin
            int value = 0;
            if (random_injections) value = range(0, 255);
            if (random_injections && chance(25)) value = 0;
            slots[s] = random_injections ? packet(7, value, q) : packet(0, queue_entries, q);
          end
          default: slots[s] = packet(0, queue_entries, q);
        endcase
        continue;
      end
      if (chance(random_branch_percent)) begin
        int src1 = register(60);
        int src2 = register(40);
        slots[s] = branch(q, src1, src2);
      end else begin
        bit single = chance(random_single_percent);
        int dst = register(80);
        int src1 = register(70);
        int src2 = register(50);
        slots[s] = operation(q, single, dst, src1, src2);
      end
    end
    push_slots(slots);
  endfunction

  // the interface's kill rule, on the epoch an operation left with and its bit after rel*
  function bit kill_rule(isu_op op, bit [5:0] ckpt);
    return op.held_spec && 6'(op.left_epoch - ckpt) < 32;
  endfunction

  // no result or resolution for an operation the rule takes in; a correct-path one is lost
  function void cancel(isu_op op, longint cycle);
    op.cancelled = cycle;
    if (op.wrong || op.flushed || op.seq > sb.ops[mispredict_branch].seq) return;
    if (!lost_checked)
      sb.fail($sformatf("the kill rule of the mispredict on checkpoint %0d in cycle %0d takes in %s, which is on the correct path (left with epoch %0d, speculative)%s",
                        mispredict_ckpt, mispredict_cycle, op.describe(), op.left_epoch,
                        op.needs_result() ? $sformatf(": its result tag %0d is never given", op.dst_tag) : ""));
  endfunction

  // a wrong-path operation still held must have been dropped by the rule
  function bit gone(isu_op op);
    if (op.flushed) return 1;
    if (!op.wrong) return op.cancelled >= 0;
    if (op.cancelled < 0)
      sb.fail($sformatf("%s is on the wrong path of a mispredict but left in cycle %0d with epoch %0d and speculative bit %0d, which the kill rule of the mispredict on checkpoint %0d in cycle %0d does not take in",
                        op.describe(), op.issued, op.left_epoch, op.held_spec, mispredict_ckpt, mispredict_cycle));
    return 1;
  endfunction

  // a release given on rel*: the bit of every operation of that epoch that the spine holds is cleared
  function void released(bit [5:0] ckpt);
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < results[q].size(); i++)
        if (sb.ops[results[q][i]].left_epoch == ckpt) sb.ops[results[q][i]].held_spec = 0;
    foreach (branches[i]) if (sb.ops[branches[i]].left_epoch == ckpt) sb.ops[branches[i]].held_spec = 0;
  endfunction

  // an operation has left on iss* and was not dropped
  function void on_issue(isu_op op, longint cycle);
    if (cycle == mispredict_cycle && kill_rule(op, mispredict_ckpt)) begin
      cancel(op, cycle);
      return;
    end
    if (op.needs_result()) begin
      if (op.plan_result >= 0) op.res_due = cycle + op.plan_result;
      else if (results_auto) op.res_due = cycle + range(result_min, result_max);
      results[op.queue].push_back(op.id);
    end
    if (op.branch) begin
      if (op.plan_resolve >= 0) op.resolve_due = cycle + op.plan_resolve;
      else if (resolve_auto) op.resolve_due = cycle + range(resolve_min, resolve_max);
      if (op.plan_mispredict >= 0) op.resolve_mispredict = op.plan_mispredict[0];
      else op.resolve_mispredict = chance(mispredict_percent);
      branches.push_back(op.id);
    end
  endfunction

  function bit complete(isu_op op, longint cycle);
    if (op.issue_count == 0) return 0;
    if (op.needs_result()) return op.res_given >= 0 && cycle > op.res_given + retire_lag;
    return cycle > op.issued + retire_lag;
  endfunction

  // inputs of cycle t
  function void drive(longint cycle);
    int slots = 0;
    dec_valid = 0;
    res_valid = 0;
    ret_valid = 0;
    br_valid = 0;
    br_mispredict = 0;
    br_ckpt = 0;
    offered = 0;
    foreach (dec_op[s]) begin
      bit [127:0] noise;
      for (int w = 0; w < 4; w++) noise[32 * w +: 32] = next32();
      dec_op[s] = noise[111:0];
      dec_id[s] = -1;
      res_tag[s] = 7'(next32());
      ret_tag[s] = 7'(next32());
    end
    if (!enabled) return;

    // decode group
    if (offer.size() == 0 && generate_left > 0) begin
      if (mode == 1) generate_workload();
      else if (mode == 2) generate_random();
      generate_left--;
    end
    while (offer.size() >= 4 && offer[0] < 0 && offer[1] < 0 && offer[2] < 0 && offer[3] < 0)
      repeat (4) void'(offer.pop_front());
    if (offer.size() >= 4 && !chance(bubble_percent)) begin
      offered = 1;
      for (int s = 0; s < 4; s++) begin
        dec_id[s] = offer[s];
        if (offer[s] >= 0) begin
          isu_op op = sb.ops[offer[s]];
          dec_valid[s] = 1;
          dec_op[s] = op.encode();
          if (op.offered < 0) op.offered = cycle;
          a_withdrawn: assert (!(op.offered <= mispredict_cycle && cycle > mispredict_cycle))
            else sb.fail($sformatf("the spine offers %s in cycle %0d, after the mispredict of cycle %0d, although it was first offered in %0d",
                                   op.describe(), cycle, mispredict_cycle, op.offered));
        end
      end
    end

    // results, at most one a queue
    for (int q = 0; q < 4; q++) begin
      int best = -1;
      for (int i = results[q].size() - 1; i >= 0; i--)
        if (gone(sb.ops[results[q][i]])) results[q].delete(i);
      for (int i = results[q].size() - 1; i >= 0; i--) begin
        isu_op op = sb.ops[results[q][i]];
        if (op.res_due < 0 || op.res_due > cycle) continue;
        if (best < 0 || op.res_due < sb.ops[results[q][best]].res_due
            || op.res_due == sb.ops[results[q][best]].res_due && op.seq < sb.ops[results[q][best]].seq) best = i;
      end
      if (best >= 0) begin
        isu_op op = sb.ops[results[q][best]];
        res_valid[q] = 1;
        res_tag[q] = op.dst_tag;
        op.res_given = cycle;
        sb.res_log[q][cycle] = op.id;
        results[q].delete(best);
      end
    end

    // retirement in program order, only what no mispredict can take back
    while (retire_auto && retire_next < sb.order.size() && slots < retire_width) begin
      isu_op op = sb.ops[sb.order[retire_next]];
      if (op.wrong || op.flushed || op.kind != 0) begin
        retire_next++;
        continue;
      end
      if (!complete(op, cycle)) break;
      if (op.branch && (op.resolved < 0 || op.resolved >= cycle)) break;
      if (op.dst_valid) begin
        ret_valid[slots] = 1;
        ret_tag[slots] = op.old_tag;
        sb.push_tag(op.old_tag);
        slots++;
      end
      op.retired = 1;
      retire_next++;
    end

    // one resolution a cycle
    begin
      int best = -1;
      for (int i = branches.size() - 1; i >= 0; i--)
        if (gone(sb.ops[branches[i]]) || sb.ops[branches[i]].resolved >= 0) branches.delete(i);
      for (int i = branches.size() - 1; i >= 0; i--) begin
        isu_op op = sb.ops[branches[i]];
        if (op.resolve_due < 0 || op.resolve_due > cycle) continue;
        if (best < 0) best = i;
        else if (resolve_any_order ? chance(50)
                 : op.resolve_due < sb.ops[branches[best]].resolve_due
                   || op.resolve_due == sb.ops[branches[best]].resolve_due && op.seq < sb.ops[branches[best]].seq) best = i;
      end
      // a branch's checkpoint is the one after the epoch it left with
      if (best >= 0) begin
        isu_op op = sb.ops[branches[best]];
        br_valid = 1;
        br_mispredict = op.resolve_mispredict;
        br_ckpt = op.left_epoch + 1;
        if (br_ckpt != op.ckpt)
          sb.fail($sformatf("%s left with epoch %0d, so the spine resolves checkpoint %0d, but it was renamed with checkpoint %0d",
                            op.describe(), op.left_epoch, br_ckpt, op.ckpt));
        if (trace)
          $display("trace: cycle %0d resolves %s, checkpoint %0d, %s", cycle, op.describe(), br_ckpt,
                   op.resolve_mispredict ? "mispredicted" : "correct");
        branches.delete(best);
        if (op.resolve_mispredict) begin
          pending_mispredict = op.id;
          mispredict_cycle = cycle;
          mispredict_ckpt = br_ckpt;
          mispredict_branch = op.id;
          stale_slots = offer.size();
          for (int q = 0; q < 4; q++)
            for (int i = 0; i < results[q].size(); i++)
              if (kill_rule(sb.ops[results[q][i]], br_ckpt)) cancel(sb.ops[results[q][i]], cycle);
          foreach (branches[i]) if (kill_rule(sb.ops[branches[i]], br_ckpt)) cancel(sb.ops[branches[i]], cycle);
        end else op.resolved = cycle;
      end
    end
  endfunction

  // the group offered in this cycle was accepted
  function void accepted(longint cycle);
    int ids [4];
    bit [3:0] valid;
    for (int s = 0; s < 4; s++) begin
      ids[s] = offer[s];
      valid[s] = offer[s] >= 0;
    end
    sb.accept(ids, valid, cycle, group_count++);
    repeat (4) void'(offer.pop_front());
    if (stale_slots > 0) stale_slots -= 4;
  endfunction

  // at the end of the mispredict cycle: decode gives only correct-path groups from M + 1
  function void withdraw();
    while (stale_slots > 0 && offer.size() > 0) begin
      if (offer[0] >= 0) withdrawn++;
      void'(offer.pop_front());
      stale_slots--;
    end
    stale_slots = 0;
  endfunction

endclass
