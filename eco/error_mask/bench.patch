diff --git a/tb/isu_model.sv b/tb/isu_model.sv
index 0d1a0a0..12269d3 100644
--- a/tb/isu_model.sv
+++ b/tb/isu_model.sv
@@ -216,6 +216,7 @@ module isu_model #(
 
   // errors and pending injections
   logic [7:0]        errors;
+  logic [7:0]        error_mask;
   logic              inject_ckpt;
   logic              inject_payload [4];
 
@@ -316,7 +317,7 @@ module isu_model #(
       4'd0:                 return value >= 1 && value <= N;
       4'd1:                 return value >= 1 && value <= 32;
       4'd3:                 return value <= 31;
-      4'd2, 4'd4, 4'd5, 4'd6: return 1'b1;
+      4'd2, 4'd4, 4'd5, 4'd6, 4'd7: return 1'b1;
       default:              return 1'b0;
     endcase
   endfunction
@@ -364,6 +365,7 @@ module isu_model #(
     end
 
     errors = '0;
+    error_mask = '0;
     inject_ckpt = 1'b0;
   endtask
 
@@ -620,9 +622,13 @@ module isu_model #(
     logic       clear_errors;
     logic       invert_signature;
     logic       restoring;
+    logic       mask_write;
+    logic [7:0] mask_value;
 
     clear_errors = 1'b0;
     invert_signature = 1'b0;
+    mask_write = 1'b0;
+    mask_value = '0;
     restoring = restore_pending;
 
     // checkpoint of the branch group renamed in the cycle before; the restore read wins over it
@@ -756,6 +762,10 @@ module isu_model #(
             4'd4: inject_ckpt = 1'b1;
             4'd5: inject_payload[op[3:2]] = 1'b1;
             4'd6: invert_signature = !invert_signature;
+            4'd7: begin
+              mask_write = 1'b1;
+              mask_value = op[35:28];
+            end
             default: ;
           endcase
         end
@@ -811,7 +821,9 @@ module isu_model #(
     end
     if (invert_signature) signature[0] = !signature[0];
 
-    errors = (clear_errors ? 8'h00 : errors) | p_errors;
+    // events of this cycle are judged by the mask held in it, the write takes effect next cycle
+    errors = (clear_errors ? 8'h00 : errors) | (p_errors & ~error_mask);
+    if (mask_write) error_mask = mask_value;
   endtask
 
   task automatic drive_outputs();
diff --git a/tb/isu_spine.svh b/tb/isu_spine.svh
index 8c6ef0b..3746540 100644
--- a/tb/isu_spine.svh
+++ b/tb/isu_spine.svh
@@ -239,6 +239,12 @@ class isu_spine;
             slots[s] = packet(0, range(0, 40), q);
             if (random_injections) slots[s].kind = 2'(range(2, 3));
           end
+          7, 8: begin
+            int value = 0;
+            if (random_injections) value = range(0, 255);
+            if (random_injections && chance(25)) value = 0;
+            slots[s] = random_injections ? packet(7, value, q) : packet(0, queue_entries, q);
+          end
           default: slots[s] = packet(0, queue_entries, q);
         endcase
         continue;
diff --git a/tb/isu_tb.sv b/tb/isu_tb.sv
index bcf9320..879c443 100644
--- a/tb/isu_tb.sv
+++ b/tb/isu_tb.sv
@@ -265,6 +265,9 @@ module isu_tb;
   int           run_renamed;
   int           run_issued;
   longint       run_start;
+  int           masked_events;
+  int           mask_writes;
+  int           reported_events;
 
   // clock
   initial begin
@@ -751,12 +754,19 @@ module isu_tb;
     err_allowed = 8'b0011_0111;
     while (spine.generate_left > 0 && failure == "") begin
       step();
+      masked_events += $countones(model.p_errors & model.error_mask);
+      reported_events += $countones(model.p_errors & ~model.error_mask);
+      for (int s = 0; s < 4; s++)
+        if (model.p_rename_packet[s] && model.buffer_op[0][s][1:0] == 2'd1 && model.buffer_op[0][s][27:24] == 4'd7)
+          mask_writes++;
       if (spine.range(0, 2499) == 0) begin
         reset_left = spine.range(1, 3);
         step(reset_left + 1);
       end
     end
     drain(6000);
+    $display("random: %0d command 7 packets, %0d error events masked, %0d reported", mask_writes, masked_events,
+             reported_events);
   endtask
 
 
@@ -2130,7 +2140,8 @@ module isu_tb;
     case_limit(32);
     case_packet_with_branch();
     apply_in_idle(packet(2, 255));
-    for (int command = 7; command < 16; command++) begin
+    apply_in_idle(packet(7, 0));
+    for (int command = 8; command < 16; command++) begin
       int value = spine.range(0, 255);
       apply_in_idle(packet(command, value, spine.range(0, 3)), 5);
       clear_errors();
@@ -2353,6 +2364,436 @@ module isu_tb;
     case_resolution_errors();
   endtask
 
+  // error mask
+  function automatic void expect_clear_except(longint from, bit [7:0] kept);
+    for (int b = 0; b < 8; b++)
+      if (!kept[b] && err_set[b] >= 0 && err_clear[b] <= err_set[b]) err_clear[b] = from;
+  endfunction
+
+  // Pad the slots with explicit nulls. Verilator inlines this function and keeps a local array of
+  // handles from one call to the next, so an empty slot would offer an operation of an earlier group.
+  function automatic void push_list(isu_op slots [$]);
+    while (slots.size() < 4) slots.push_back(null);
+    push(slots[0], slots[1], slots[2], slots[3]);
+  endfunction
+
+  function automatic void check_report(string what, bit [7:0] expected);
+    if (dut_err !== expected) fail($sformatf("%s: err_report is %b, expected %b", what, dut_err, expected));
+  endfunction
+
+  // a reserved kind, an illegal command or an out-of-range value
+  function automatic isu_op illegal_packet();
+    isu_op op;
+    int pick = spine.range(0, 4);
+    int value = spine.range(0, 255);
+    int q = spine.range(0, 3);
+    case (pick)
+      0: op = packet(8 + value % 8, value, q);
+      1: op = packet(0, value <= ENTRIES ? 0 : value, q);
+      2: op = packet(1, value <= 32 ? 0 : value, q);
+      3: op = packet(3, 32 + value % 224, q);
+      default: begin
+        op = packet(value % 8, value, q);
+        op.kind = 2'(2 + value % 2);
+      end
+    endcase
+    return op;
+  endfunction
+
+  // one event of class c in an idle pipeline, reported unless masked
+  task automatic error_event(int c, bit masked);
+    int q = spine.range(0, 3);
+    int value = spine.range(0, 255);
+    longint high;
+    wait_quiet();
+    case (c)
+      0: begin
+        int r = spine.range(0, 31);
+        isu_op read;
+        apply_in_idle(packet(3, r));
+        read = alu(q, -1, r);
+        push(read);
+        wait_accepted(read);
+        high = read.accepted + 2;
+        if (!masked) expect_error(0, high);
+        wait_quiet();
+        push(alu(q, r));
+      end
+      1: begin
+        isu_op branch = branch_op(q);
+        apply_in_idle(packet(4, value));
+        hold(branch);
+        push(alu(3, 4), branch);
+        push(alu(0, 5, 4), alu(1, 6));
+        wait_issued(branch);
+        step(2);
+        resolve(branch, 1);
+        high = cycle + 3;
+        if (!masked) expect_error(1, high);
+        step(1);
+        push(alu(2, 7, 4));
+      end
+      2: begin
+        longint renamed;
+        apply_packet(packet(6, value), renamed);
+        high = renamed + 2;
+        if (!masked) expect_error(2, high);
+      end
+      3: begin
+        raw_ret_valid = 4'b0001 << q;
+        raw_ret_tag[q] = 7'(value);
+        high = cycle + 2;
+        if (!masked) expect_error(3, high);
+      end
+      4: begin
+        isu_op target = q == 3 ? mul(q, 4) : alu(q, 4);
+        apply_in_idle(packet(5, value, q));
+        push(target);
+        wait_accepted(target);
+        high = target.accepted + 5;
+        if (!masked) expect_error(4, high);
+        wait_quiet();
+        check("operation with the inverted payload parity leaves", target.issued, target.accepted + 4);
+      end
+      5: begin
+        longint renamed;
+        apply_packet(illegal_packet(), renamed);
+        high = renamed + 1;
+        if (!masked) expect_error(5, high);
+      end
+      default: begin
+        raw_br = 1;
+        raw_br_mispredict = c == 6;
+        raw_br_ckpt = 6'(value);
+        high = cycle + 2;
+        if (!masked) expect_error(c, high);
+      end
+    endcase
+    wait_cycle(high + 1);
+    wait_quiet();
+  endtask
+
+  // each mask bit alone, then every bit but one
+  task automatic case_mask_bits();
+    case_name = "mask_bits";
+    for (int i = 0; i < 8; i++) begin
+      apply_in_idle(packet(7, 1 << i));
+      for (int c = 0; c < 8; c++) error_event(c, c == i);
+      check_report($sformatf("every class but %0d with mask %b", i, 8'(1 << i)), ~(8'd1 << i));
+      clear_errors();
+      apply_in_idle(packet(7, ~(1 << i) & 255));
+      error_event(i, 0);
+      error_event((i + 1) % 8, 1);
+      check_report($sformatf("class %0d alone with mask %b", i, ~(8'd1 << i)), 8'd1 << i);
+      clear_errors();
+    end
+    apply_in_idle(packet(7, 0));
+    case_name = "";
+  endtask
+
+  // set bits survive the mask, masked events are dropped, not kept
+  task automatic case_mask_sticky();
+    case_name = "mask_sticky";
+    for (int c = 0; c < 8; c++) error_event(c, 0);
+    apply_in_idle(packet(7, 255));
+    for (int c = 0; c < 8; c++) error_event(c, 1);
+    check_report("bits set before the mask", 8'hff);
+    clear_errors();
+    for (int c = 0; c < 8; c++) error_event(c, 1);
+    apply_in_idle(packet(7, 0));
+    step(10);
+    check_report("masked events after the unmasking", 8'h00);
+    for (int c = 0; c < 8; c++) error_event(c, 0);
+    check_report("events after the unmasking", 8'hff);
+    clear_errors();
+    case_name = "";
+  endtask
+
+  // An event of class c that would set its bit at the end of cycle rm + offset, around a command 7
+  // renamed in rm that flips mask bit c. With a clear in the group of the command 7, bit c is set
+  // beforehand so that the clear shows.
+  task automatic case_mask_edge(int c, int offset, bit old_bit, bit with_clear);
+    int q = spine.range(0, 3);
+    int r = spine.range(0, 31);
+    int value = spine.range(0, 255);
+    int others = spine.range(0, 255);
+    int old_mask = others & ~(1 << c) | int'(old_bit) << c;
+    int new_mask = ~others & ~(1 << c) & 255 | int'(!old_bit) << c;
+    bit judged = offset <= 0 ? old_bit : !old_bit;
+    isu_op write = packet(7, new_mask);
+    isu_op clear = packet(2, value);
+    isu_op item;
+    longint rm, event_cycle, item_accepted;
+    string extra = "";
+    if (with_clear) extra = ", with a clear";
+    case_name = $sformatf("mask_edge class %0d, event at Rm %s %0d, mask bit %0d to %0d%s", c, offset < 0 ? "-" : "+",
+                          offset < 0 ? -offset : offset, old_bit, !old_bit, extra);
+
+    if (with_clear) begin
+      apply_in_idle(packet(7, 0));
+      error_event(c, 0);
+    end
+    apply_in_idle(packet(7, old_mask));
+    if (c == 0) apply_in_idle(packet(3, r));
+    if (c == 4) apply_in_idle(packet(5, value, q));
+    wait_quiet();
+
+    rm = cycle + 8;
+    event_cycle = rm + offset;
+    item_accepted = -1;
+    case (c)
+      0: begin
+        item = alu(q, -1, r);
+        item_accepted = event_cycle - 1;
+      end
+      2: begin
+        item = packet(6, value);
+        item_accepted = event_cycle - 2;
+      end
+      4: begin
+        item = q == 3 ? mul(q, 4) : alu(q, 4);
+        item_accepted = event_cycle - 4;
+      end
+      5: begin
+        item = illegal_packet();
+        item_accepted = event_cycle - 1;
+      end
+      default: ;
+    endcase
+
+    if (with_clear) begin
+      if (event_cycle == rm && !judged) expect_clear_except(rm + 1, 8'd1 << c);
+      else expect_clear(rm + 1);
+    end
+    // a set after the clear can only be expected once the clear is in
+    if (!judged && !(with_clear && event_cycle > rm)) expect_error(c, event_cycle + 1);
+
+    for (longint t = rm - 6; t <= rm + 2; t++) begin
+      isu_op slots [$];
+      wait_cycle(t);
+      if (t == rm + 1 && !judged && with_clear && event_cycle > rm) expect_error(c, event_cycle + 1);
+      if (t == rm - 1) begin
+        slots.push_back(write);
+        if (with_clear) begin
+          if (value[0]) slots.push_front(clear);
+          else slots.push_back(clear);
+        end
+      end
+      if (t == item_accepted) begin
+        if (old_bit) slots.push_front(item);
+        else slots.push_back(item);
+      end
+      if (slots.size() > 0) push_list(slots);
+      if (t == event_cycle - 1) begin
+        case (c)
+          3: begin
+            raw_ret_valid = 4'b0001 << q;
+            raw_ret_tag[q] = 7'(value);
+          end
+          6, 7: begin
+            raw_br = 1;
+            raw_br_mispredict = c == 6;
+            raw_br_ckpt = 6'(others);
+          end
+          default: ;
+        endcase
+      end
+    end
+    wait_quiet();
+
+    check("command 7 renamed", write.renamed, rm);
+    if (with_clear) check("clear renamed", clear.renamed, rm);
+    case (c)
+      0, 5: check("event renamed", item.renamed, event_cycle);
+      2: check("command 6 renamed", item.renamed, event_cycle - 1);
+      4: check("operation with the inverted payload parity leaves", item.issued, event_cycle);
+      default: ;
+    endcase
+    if (c == 0) begin
+      push(alu(q, r));
+      wait_quiet();
+    end
+    clear_errors();
+    case_name = "";
+  endtask
+
+  // a checkpoint restore read in M + 2, with rename held in M + 1 and M + 2
+  task automatic case_mask_edge_restore(int variant, bit old_bit);
+    int q = spine.range(0, 3);
+    int value = spine.range(0, 255);
+    int others = spine.range(0, 255);
+    int old_mask = others & ~2 | int'(old_bit) << 1;
+    int new_mask = ~others & ~2 & 255 | int'(!old_bit) << 1;
+    bit judged = variant == 2 ? !old_bit : old_bit;
+    isu_op write = packet(7, new_mask);
+    isu_op branch = branch_op(q);
+    longint mispredict, rm;
+    case_name = $sformatf("mask_edge_restore variant %0d, mask bit %0d to %0d", variant, old_bit, !old_bit);
+
+    apply_in_idle(packet(7, old_mask));
+    apply_in_idle(packet(4, value));
+    hold(branch);
+    if (variant == 2) push(write, alu(3, 4), branch);
+    else push(alu(3, 4), branch);
+    push(alu(0, 5, 4), alu(1, 6));
+    wait_issued(branch);
+    step(2);
+    resolve(branch, 1);
+    mispredict = cycle;
+    if (!judged) expect_error(1, mispredict + 3);
+    step(1);
+    case (variant)
+      0: begin
+        push(write);
+        push(alu(2, 7, 4));
+        rm = mispredict + 3;
+      end
+      1: begin
+        step(2);
+        push(write);
+        push(alu(2, 7, 4));
+        rm = mispredict + 4;
+      end
+      default: begin
+        push(alu(2, 7, 4));
+        rm = branch.renamed;
+      end
+    endcase
+    wait_quiet();
+    check("command 7 renamed", write.renamed, rm);
+    if (variant == 2) check("with the branch", write.renamed, branch.renamed);
+    clear_errors();
+    case_name = "";
+  endtask
+
+  // a command 7 and an illegal packet in one rename group
+  task automatic case_mask_illegal(bit old_bit, bit write_low, bit new_bit);
+    int others = spine.range(0, 255);
+    int old_mask = others & ~32 | int'(old_bit) << 5;
+    int new_mask = ~others & ~32 & 255 | int'(new_bit) << 5;
+    isu_op write = packet(7, new_mask);
+    isu_op illegal = illegal_packet();
+    isu_op slots [$];
+    longint rm;
+    string position = "higher";
+    if (write_low) position = "lower";
+    case_name = $sformatf("mask_illegal mask bit 5 from %0d to %0d, command 7 in the %s slot", old_bit, new_bit, position);
+    apply_in_idle(packet(7, old_mask));
+    wait_quiet();
+    slots = '{write, illegal};
+    if (!write_low) slots = '{illegal, write};
+    if (others[0]) slots.push_front(null);
+    if (others[1]) slots.insert(slots.size() - 1, alu(others % 4, 9));
+    push_list(slots);
+    wait_accepted(write);
+    rm = write.accepted + 1;
+    if (!old_bit) expect_error(5, rm + 1);
+    wait_quiet();
+    check("command 7 renamed", write.renamed, rm);
+    check("illegal packet renamed", illegal.renamed, rm);
+    check_report("after the group", old_bit ? 8'h00 : 8'h20);
+    clear_errors();
+    error_event(5, new_bit);
+    clear_errors();
+    case_name = "";
+  endtask
+
+  // the higher slot's value is written
+  task automatic case_two_masks(int variant);
+    int value = spine.range(0, 255);
+    isu_op lower = packet(7, ~value & 255);
+    isu_op higher = packet(7, value);
+    case_name = $sformatf("two_masks variant %0d, value %b", variant, 8'(value));
+    wait_quiet();
+    case (variant)
+      0: push(lower, higher);
+      1: push(lower, alu(1, 3), null, higher);
+      default: push(null, lower, higher, alu(2, -1, 3));
+    endcase
+    wait_quiet();
+    check("two command 7 packets renamed together", higher.renamed, lower.renamed);
+    for (int c = 0; c < 8; c++) error_event(c, value[c]);
+    check_report("events after two command 7 packets", ~8'(value));
+    clear_errors();
+    apply_in_idle(packet(7, 0));
+    case_name = "";
+  endtask
+
+  // a reset in traffic with every class masked; the first events after it are reported
+  task automatic case_mask_reset();
+    longint low;
+    int value = spine.range(0, 63);
+    case_name = "mask_reset";
+    error_event(5, 0);
+    apply_in_idle(packet(7, 255));
+    error_event(2, 1);
+    spine.mode = 1;
+    spine.generate_left = 1 << 30;
+    step(60);
+    low = cycle;
+    reset_left = 2;
+    step(2);
+    raw_ret_valid = 4'b0100;
+    raw_ret_tag[2] = 7'(value);
+    raw_br = 1;
+    raw_br_mispredict = 1;
+    raw_br_ckpt = 6'(value);
+    expect_error(3, low + 4);
+    expect_error(6, low + 4);
+    step(40);
+    spine.generate_left = 0;
+    wait_quiet();
+    spine.mode = 0;
+    check_report("after the reset and traffic", 8'h48);
+    clear_errors();
+    for (int c = 0; c < 8; c++) error_event(c, 0);
+    check_report("events after a reset with the mask set", 8'hff);
+    clear_errors();
+    case_name = "";
+  endtask
+
+  // a command 7 offered in the reset is the first group accepted after it
+  task automatic case_mask_first_after_reset();
+    longint low;
+    int value = spine.range(0, 255);
+    isu_op write = packet(7, value);
+    case_name = "mask_first_after_reset";
+    apply_in_idle(packet(7, ~value & 255));
+    wait_quiet();
+    low = cycle;
+    reset_left = 2;
+    step(2);
+    push(write);
+    wait_quiet();
+    check("command 7 offered in the reset accepted", write.accepted, low + 3);
+    check("and renamed", write.renamed, low + 4);
+    for (int c = 0; c < 8; c++) error_event(c, value[c]);
+    check_report("events after the first command 7", ~8'(value));
+    clear_errors();
+    apply_in_idle(packet(7, 0));
+    case_name = "";
+  endtask
+
+  task automatic run_error_mask();
+    if (wanted("bits")) case_mask_bits();
+    if (wanted("sticky")) case_mask_sticky();
+    if (wanted("edges"))
+      for (int c = 0; c < 8; c++)
+        for (int offset = -1; offset <= 2; offset++)
+          for (int old_bit = 0; old_bit < 2; old_bit++)
+            for (int with_clear = 0; with_clear < 2; with_clear++)
+              if (c != 1) case_mask_edge(c, offset, old_bit, with_clear);
+    if (wanted("restore_edges"))
+      for (int variant = 0; variant < 3; variant++)
+        for (int old_bit = 0; old_bit < 2; old_bit++) case_mask_edge_restore(variant, old_bit);
+    if (wanted("illegal"))
+      for (int k = 0; k < 8; k++) case_mask_illegal(k[0], k[1], k[2]);
+    if (wanted("two_masks"))
+      for (int variant = 0; variant < 3; variant++) case_two_masks(variant);
+    if (wanted("reset")) case_mask_reset();
+    if (wanted("first_after_reset")) case_mask_first_after_reset();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -2380,7 +2821,12 @@ module isu_tb;
       "reset": run_reset();
       "mispredicts": run_mispredicts();
       "config": run_config();
-      "errors": run_errors();
+      "errors": begin
+        run_errors();
+        reset_block(4);
+        run_error_mask();
+      end
+      "error_mask": run_error_mask();
       default: fail($sformatf("no run named %s", test));
     endcase
     finish_run();
