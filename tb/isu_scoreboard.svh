class isu_scoreboard;

  isu_op     ops [$];
  int        order [$];
  int        waiting [4][$];
  string     failure;
  bit        trace;
  int        checks;

  // shadow rename state
  bit [6:0]  map_tag [32];
  int        map_producer [32];
  bit [6:0]  free_tags [96];
  int        head;
  int        tail;
  bit        in_use [128];
  bit [5:0]  next_ckpt;
  int        ckpt_owner [64];
  int        live_ckpts [$];
  int        shadow_next;

  // result lanes, and the selections of each queue
  int        res_log [4][longint];
  int        recent_id [4][$];
  longint    recent_cycle [4][$];

  // groups in the block's input buffer, after the model's rename outputs
  int        buffer_ids [$];
  longint    buffer_accepted [$];
  bit [3:0]  buffer_left [$];

  // last mispredict taken by the block, and the last release
  longint    mispredict_cycle = -10;
  longint    mispredict_before = -10;
  bit [5:0]  mispredict_ckpt;
  longint    release_cycle = -10;
  bit [5:0]  release_ckpt;

  // figures
  int        decode_to_issue = -1;
  int        dependent_gap = -1;
  int        gap_pairs;
  int        decode_samples;
  longint    last_issue_cycle;

  function new();
    reset(0);
  endfunction

  function void fail(string message);
    if (failure == "") failure = message;
  endfunction

  function isu_op op_of(int id);
    if (id < 0 || id >= ops.size()) return null;
    return ops[id];
  endfunction

  function isu_op new_op();
    isu_op op = new();
    op.id = ops.size();
    ops.push_back(op);
    return op;
  endfunction

  // reset of the block: everything in flight is gone
  function void reset(longint cycle);
    foreach (order[i]) begin
      isu_op op = ops[order[i]];
      if (op.issue_count == 0 || op.kind != 0) op.flushed = 1;
    end
    order.delete();
    for (int q = 0; q < 4; q++) begin
      waiting[q].delete();
      res_log[q].delete();
      recent_id[q].delete();
      recent_cycle[q].delete();
    end
    for (int r = 0; r < 32; r++) begin
      map_tag[r] = 7'(r);
      map_producer[r] = -1;
    end
    for (int i = 0; i < 96; i++) free_tags[i] = 7'(32 + i);
    head = 0;
    tail = 96;
    for (int t = 0; t < 128; t++) in_use[t] = t < 32;
    next_ckpt = 0;
    foreach (ckpt_owner[n]) ckpt_owner[n] = -1;
    live_ckpts.delete();
    shadow_next = 0;
    buffer_ids.delete();
    buffer_accepted.delete();
    buffer_left.delete();
    mispredict_cycle = -10;
    mispredict_before = -10;
  endfunction

  function int free_count();
    return (tail - head + 192) % 192;
  endfunction

  // the rename group of the slots left: up to, not including, the first slot after a branch that is
  // a second branch, a packet or a reserved kind
  function bit [3:0] rename_group(bit [3:0] slots_left, int ids [$]);
    bit [3:0] slots = 0;
    bit seen = 0;
    bit ended = 0;
    for (int s = 0; s < 4; s++) begin
      if (slots_left[s]) begin
        isu_op op;
        op = ops[ids[s]];
        if (seen && (op.kind != 0 || op.branch)) ended = 1;
        if (!ended) slots[s] = 1;
        if (op.kind == 0 && op.branch) seen = 1;
      end
    end
    return slots;
  endfunction

  // acceptance of a decode group in cycle A
  function void accept(int ids [4], bit [3:0] valid, longint cycle, int group);
    bit [3:0] left = 0;
    int groups = 0;
    bit seen = 0;
    for (int s = 0; s < 4; s++) begin
      isu_op op;
      buffer_ids.push_back(valid[s] ? ids[s] : -1);
      if (!valid[s]) continue;
      op = ops[ids[s]];
      left[s] = 1;
      op.accepted = cycle;
      op.group = group;
      op.slot = s;
      op.seq = order.size();
      if (seen && (op.kind != 0 || op.branch)) begin
        groups++;
        seen = 0;
      end
      if (op.kind == 0 && op.branch) seen = 1;
      op.rename_index = groups;
      order.push_back(ids[s]);
      if (ops[ids[s]].kind == 0) waiting[ops[ids[s]].queue].push_back(ids[s]);
    end
    buffer_accepted.push_back(cycle);
    buffer_left.push_back(left);
  endfunction

  // the model's view of which slots of the oldest buffered group are renamed
  function void renamed(bit [3:0] op_mask, bit [3:0] packet_mask, longint cycle);
    bit [3:0] mask = op_mask | packet_mask;
    if (mask == 0) return;
    if (buffer_left.size() == 0) begin
      fail($sformatf("the model renames slots %b with no group buffered", mask));
      return;
    end
    if ((mask & ~buffer_left[0]) != 0) begin
      fail($sformatf("the model renames slots %b of a group whose slots %b are left", mask, buffer_left[0]));
      return;
    end
    if (mask != rename_group(buffer_left[0], buffer_ids))
      fail($sformatf("the model renames slots %b of a group whose slots %b are left, but its rename group is %b",
                     mask, buffer_left[0], rename_group(buffer_left[0], buffer_ids)));
    for (int s = 0; s < 4; s++) begin
      isu_op op;
      if (!mask[s]) continue;
      op = ops[buffer_ids[s]];
      op.renamed = cycle;
      if (op_mask[s] != (op.kind == 0))
        fail($sformatf("the model renames %s as %s", op.describe(), op_mask[s] ? "an operation" : "a packet"));
    end
    buffer_left[0] &= ~mask;
    if (buffer_left[0] == 0) pop_buffered();
  endfunction

  function void pop_buffered();
    for (int s = 0; s < 4; s++) void'(buffer_ids.pop_front());
    void'(buffer_accepted.pop_front());
    void'(buffer_left.pop_front());
  endfunction

  function void flush_buffer();
    while (buffer_left.size() > 0) pop_buffered();
  endfunction

  // shadow rename: every accepted operation, in order order, as far as tags allow
  function void shadow_rename();
    while (shadow_next < order.size()) begin
      isu_op op = ops[order[shadow_next]];
      if (op.wrong || op.flushed || op.kind != 0) begin
        shadow_next++;
        continue;
      end
      if (op.dst_valid && free_count() == 0) break;
      op.src1_tag = map_tag[op.src1_reg];
      op.src1_producer = map_producer[op.src1_reg];
      op.src2_tag = map_tag[op.src2_reg];
      op.src2_producer = map_producer[op.src2_reg];
      op.dst_tag = 0;
      op.epoch = next_ckpt - 1;
      op.epoch_owner = ckpt_owner[6'(next_ckpt - 1)];
      if (op.dst_valid) begin
        bit [6:0] tag = free_tags[head % 96];
        head = (head + 1) % 192;
        if (in_use[tag]) fail($sformatf("tag %0d would be given to %s while still in use", tag, op.describe()));
        in_use[tag] = 1;
        op.dst_tag = tag;
        op.old_tag = map_tag[op.dst_reg];
        map_tag[op.dst_reg] = tag;
        map_producer[op.dst_reg] = op.id;
      end
      if (op.branch) begin
        op.ckpt = next_ckpt;
        ckpt_owner[next_ckpt] = op.id;
        next_ckpt++;
        op.ckpt_map = map_tag;
        op.ckpt_producer = map_producer;
        op.ckpt_head = head;
        live_ckpts.push_back(op.id);
      end
      op.shadow_done = 1;
      shadow_next++;
    end
  endfunction

  // retirement returns a tag to the tail of the shadow list
  function void push_tag(bit [6:0] tag);
    if (!in_use[tag]) fail($sformatf("tag %0d returned while free", tag));
    if (free_count() == 96) fail($sformatf("tag %0d returned to a full list", tag));
    in_use[tag] = 0;
    free_tags[tail % 96] = tag;
    tail = (tail + 1) % 192;
  endfunction

  // a mispredict taken in cycle M on the checkpoint of branch b
  function void mispredict(isu_op b, longint cycle);
    int keep [$];
    b.resolved = cycle;
    b.mispredicted = 1;
    mispredict_before = mispredict_cycle;
    mispredict_cycle = cycle;
    mispredict_ckpt = b.ckpt;
    foreach (order[i]) begin
      isu_op op = ops[order[i]];
      if (op.seq <= b.seq || op.wrong) continue;
      op.wrong = 1;
      if (op.killed < 0) op.killed = cycle + 1;
      if (op.shadow_done && op.dst_valid) in_use[op.dst_tag] = 0;
    end
    map_tag = b.ckpt_map;
    map_producer = b.ckpt_producer;
    head = b.ckpt_head;
    next_ckpt = b.ckpt;
    foreach (live_ckpts[i]) if (ops[live_ckpts[i]].seq < b.seq) keep.push_back(live_ckpts[i]);
    live_ckpts = keep;
  endfunction

  // release of the oldest checkpoint, one a cycle from two cycles after its resolution
  function void release_step(longint cycle);
    isu_op b;
    for (int q = 0; q < 4; q++)
      for (int i = waiting[q].size() - 1; i >= 0; i--)
        if (ops[waiting[q][i]].killed >= 0 && ops[waiting[q][i]].killed < cycle) waiting[q].delete(i);
    if (live_ckpts.size() == 0) return;
    b = ops[live_ckpts[0]];
    if (b.resolved >= 0 && !b.mispredicted && b.resolved <= cycle - 2) begin
      b.released = cycle;
      release_cycle = cycle;
      release_ckpt = b.ckpt;
      void'(live_ckpts.pop_front());
    end
  endfunction

  function bit expected_spec(isu_op op, longint select_cycle);
    isu_op owner;
    if (op.epoch_owner < 0) return 0;
    owner = ops[op.epoch_owner];
    return !(owner.released >= 0 && owner.released <= select_cycle);
  endfunction

  // a tag is ready from the cycle after its producer's broadcast
  function longint ready_from(bit valid, int producer);
    if (!valid || producer < 0) return -1000;
    if (ops[producer].bus < 0) return 64'h7fff_ffff_ffff;
    return ops[producer].bus + 1;
  endfunction

  function longint sources_ready(isu_op op);
    longint r1 = ready_from(op.src1_valid, op.src1_producer);
    longint r2 = ready_from(op.src2_valid, op.src2_producer);
    return r1 > r2 ? r1 : r2;
  endfunction

  function bit eligible(isu_op op, longint cycle);
    return sources_ready(op) <= cycle;
  endfunction

  // selection by queue q in cycle S, seen on iss{q} in S + 1
  function void selected(int q, isu_op op, longint cycle);
    int index = -1;
    for (int i = 0; i < waiting[q].size(); i++) begin
      isu_op older = ops[waiting[q][i]];
      if (older.id == op.id) begin
        index = i;
        break;
      end
      if (older.selected >= 0 || older.wrong && older.killed < cycle || !older.shadow_done) continue;
      if (eligible(older, cycle))
        fail($sformatf("queue %0d selects %s in cycle %0d and passes over the older eligible %s",
                       q, op.describe(), cycle, older.describe()));
    end
    if (index < 0) begin
      fail($sformatf("queue %0d selects %s in cycle %0d, which is not waiting in that queue", q, op.describe(), cycle));
      return;
    end
    waiting[q].delete(index);
    if (op.selected >= 0)
      fail($sformatf("%s is selected again in cycle %0d (first in %0d)", op.describe(), cycle, op.selected));
    op.selected = cycle;
    recent_id[q].push_back(op.id);
    recent_cycle[q].push_back(cycle);
    if (recent_id[q].size() > 48) begin
      void'(recent_id[q].pop_front());
      void'(recent_cycle[q].pop_front());
    end
    if (sources_ready(op) > cycle)
      fail($sformatf("%s is selected in cycle %0d before its sources are ready (cycle %0d)",
                     op.describe(), cycle, sources_ready(op)));
  endfunction

  // both lanes of bus q in cycle t, once the selection of cycle t is known
  function void bus_step(int q, isu_op chosen, longint cycle);
    if (chosen != null && chosen.broadcasts_on_select()) chosen.bus = cycle;
    if (res_log[q].exists(cycle - 1)) begin
      ops[res_log[q][cycle - 1]].bus = cycle;
      res_log[q].delete(cycle - 1);
    end
  endfunction

  // operation leaving on iss{q} in cycle I with valid high
  function void issued(int q, isu_op op, longint cycle, bit [6:0] dst, bit dst_valid,
                       bit [6:0] src1, bit [6:0] src2, bit [5:0] epoch, bit spec, bit [87:0] body,
                       output bit drop);
    drop = 0;
    checks++;
    if (!op.shadow_done) begin
      fail($sformatf("%s leaves on iss%0d in cycle %0d but cannot have been renamed yet", op.describe(), q, cycle));
      return;
    end
    if (op.queue != q) fail($sformatf("%s leaves on iss%0d", op.describe(), q));
    op.left_epoch = epoch;
    op.left_spec = spec;
    op.held_spec = spec;
    if (op.issue_count > 0) fail($sformatf("%s leaves again in cycle %0d (first in %0d)", op.describe(), cycle, op.issued));
    if (op.killed >= 0 && cycle > op.killed)
      fail($sformatf("%s leaves in cycle %0d although a mispredict killed it in cycle %0d", op.describe(), cycle, op.killed));
    if (dst_valid != op.dst_valid || dst != op.dst_tag)
      fail($sformatf("%s leaves with destination %0d/%0d, expected %0d/%0d", op.describe(), dst_valid, dst,
                     op.dst_valid, op.dst_tag));
    if (src1 != op.src1_tag || src2 != op.src2_tag)
      fail($sformatf("%s leaves with sources %0d %0d, expected %0d %0d", op.describe(), src1, src2,
                     op.src1_tag, op.src2_tag));
    if (epoch != op.epoch)
      fail($sformatf("%s leaves with epoch %0d, expected %0d", op.describe(), epoch, op.epoch));
    if (spec != expected_spec(op, cycle - 1))
      fail($sformatf("%s leaves in cycle %0d with speculative bit %0d, expected %0d", op.describe(), cycle, spec,
                     expected_spec(op, cycle - 1)));
    if (body != op.body) fail($sformatf("%s leaves with operation bits %h, expected %h", op.describe(), body, op.body));

    // the interface rule for the cycle after a mispredict
    if (mispredict_cycle == cycle - 1) begin
      bit rule = spec && 6'(epoch - mispredict_ckpt) < 32;
      bit killed_here = op.killed == cycle;
      if (rule != killed_here)
        fail($sformatf("%s leaves in cycle %0d after a mispredict on checkpoint %0d: the rule says %s, the order says %s",
                       op.describe(), cycle, mispredict_ckpt, rule ? "killed" : "kept", killed_here ? "killed" : "kept"));
      drop = rule;
    end
    if (drop) begin
      op.dropped = 1;
      return;
    end
    op.issued = cycle;
    op.issue_count++;
    last_issue_cycle = cycle;
    measure(op);
  endfunction

  // last cycle in which an older operation of the same queue (of an older group,
  // when by_group is set) was selected; never when one still waits
  function longint older_selected_until(isu_op op, bit by_group);
    longint last = -1;
    for (int i = 0; i < waiting[op.queue].size(); i++) begin
      isu_op older = ops[waiting[op.queue][i]];
      if (older.seq >= op.seq) break;
      if (older.wrong || by_group && older.group >= op.group) continue;
      return 64'h7fff_ffff_ffff;
    end
    for (int i = 0; i < recent_id[op.queue].size(); i++) begin
      isu_op older = ops[recent_id[op.queue][i]];
      if (older.seq >= op.seq || older.wrong || by_group && older.group >= op.group) continue;
      if (recent_cycle[op.queue][i] > last) last = recent_cycle[op.queue][i];
    end
    return last;
  endfunction

  // an operation of the same queue older than op was selected in one of these cycles
  function bit older_selected_in(isu_op op, longint first, longint last);
    for (int i = 0; i < recent_id[op.queue].size(); i++)
      if (recent_cycle[op.queue][i] >= first && recent_cycle[op.queue][i] <= last
          && ops[recent_id[op.queue][i]].seq < op.seq) return 1;
    return 0;
  endfunction

  // decode to issue and dependent issue gap, each under its own conditions
  function void measure(isu_op op);
    if (op.renamed >= 0 && op.renamed == op.accepted + 1 + op.rename_index
        && sources_ready(op) <= op.renamed + 2 && older_selected_until(op, 1) <= op.renamed + 1) begin
      int value = int'(op.issued - op.accepted);
      decode_samples++;
      if (trace && value > 4)
        $display("trace: %s accepted %0d, renamed %0d, left %0d, %0d cycles", op.describe(), op.accepted, op.renamed,
                 op.issued, value);
      if (value > decode_to_issue) decode_to_issue = value;
    end

    for (int k = 0; k < 2; k++) begin
      int p = k == 0 ? (op.src1_valid ? op.src1_producer : -1) : (op.src2_valid ? op.src2_producer : -1);
      int other = k == 0 ? (op.src2_valid ? op.src2_producer : -1) : (op.src1_valid ? op.src1_producer : -1);
      isu_op producer;
      if (p < 0) continue;
      producer = ops[p];
      if (!producer.broadcasts_on_select() || producer.issue_count == 0) continue;
      if (op.dispatched < 0 || op.dispatched > producer.selected) continue;
      if (ready_from(other >= 0, other) > producer.selected + 1) continue;
      if (older_selected_in(op, producer.selected + 1, op.selected)) continue;
      gap_pairs++;
      if (trace && op.issued - producer.issued > 1)
        $display("trace: %s left %0d cycles after its single-cycle producer %s, selected in %0d", op.describe(),
                 op.issued - producer.issued, producer.describe(), producer.selected);
      if (int'(op.issued - producer.issued) > dependent_gap) dependent_gap = int'(op.issued - producer.issued);
    end
  endfunction

  // at the end of a run: every correct-path operation left exactly once
  function void final_check();
    foreach (order[i]) begin
      isu_op op = ops[order[i]];
      if (op.kind != 0 || op.wrong) continue;
      if (op.issue_count != 1) begin
        fail($sformatf("%s, accepted in cycle %0d, left %0d times", op.describe(), op.accepted, op.issue_count));
        return;
      end
    end
  endfunction

endclass
