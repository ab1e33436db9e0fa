class isu_op;

  // decode fields
  int          id;
  int          group = -1;
  int          slot;
  bit [1:0]    kind;
  bit [1:0]    queue;
  bit          single;
  bit          branch;
  bit          dst_valid;
  bit [4:0]    dst_reg;
  bit          src1_valid;
  bit [4:0]    src1_reg;
  bit          src2_valid;
  bit [4:0]    src2_reg;
  bit [87:0]   body;

  // handshake and rename as the block sees them
  longint      offered = -1;
  longint      accepted = -1;
  int          seq = -1;
  longint      renamed = -1;
  longint      dispatched = -1;
  int          rename_index;
  bit          flushed;

  // shadow rename, in program order
  bit          shadow_done;
  bit [6:0]    src1_tag;
  bit [6:0]    src2_tag;
  bit [6:0]    dst_tag;
  bit [6:0]    old_tag;
  int          src1_producer = -1;
  int          src2_producer = -1;
  bit [5:0]    epoch;
  int          epoch_owner = -1;

  // checkpoint of a branch, as renamed
  bit [5:0]    ckpt;
  bit [6:0]    ckpt_map [32];
  int          ckpt_producer [32];
  int          ckpt_head;

  // issue, results and retirement
  longint      issued = -1;
  int          issue_count;
  bit          dropped;
  bit          wrong;
  longint      killed = -1;
  longint      selected = -1;
  longint      bus = -1;
  longint      res_given = -1;
  longint      res_due = -1;
  bit          retired;

  // epoch and speculative bit as seen on iss*, the bit as the spine holds it after rel*,
  // and the cycle in which the spine dropped the operation by the kill rule
  bit [5:0]    left_epoch;
  bit          left_spec;
  bit          held_spec;
  longint      cancelled = -1;

  // plans of a directed test; -1 leaves them to the spine
  int          plan_result = -1;
  int          plan_resolve = -1;
  int          plan_mispredict = -1;

  // resolution of a branch
  longint      resolve_due = -1;
  bit          resolve_mispredict;
  longint      resolved = -1;
  bit          mispredicted;
  longint      released = -1;

  function bit [111:0] encode();
    return {body, src2_valid, src2_reg, src1_valid, src1_reg, dst_valid, dst_reg,
            branch, single, queue, kind};
  endfunction

  function bit has_tag();
    return kind == 0 && dst_valid;
  endfunction

  function bit broadcasts_on_select();
    return kind == 0 && single && dst_valid;
  endfunction

  function bit needs_result();
    return kind == 0 && !single && dst_valid;
  endfunction

  // string variables, because a conditional of two literals is padded to the wider one
  function string describe();
    string flags = "";
    if (branch) flags = {flags, ", branch"};
    if (single) flags = {flags, ", single"};
    return $sformatf("op %0d (group %0d slot %0d, queue %0d%s)", id, group, slot, queue, flags);
  endfunction

endclass
