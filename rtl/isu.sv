module isu
  import isu_pkg::*;
#(
  parameter int IQ_ENTRIES = 24
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         dec0_valid,
  input  logic [111:0] dec0_op,
  input  logic         dec1_valid,
  input  logic [111:0] dec1_op,
  input  logic         dec2_valid,
  input  logic [111:0] dec2_op,
  input  logic         dec3_valid,
  input  logic [111:0] dec3_op,
  output logic         dec_ready,
  output logic         iss0_valid,
  output logic [87:0]  iss0_op,
  output logic         iss0_dst_valid,
  output logic [6:0]   iss0_dst,
  output logic [6:0]   iss0_src1,
  output logic [6:0]   iss0_src2,
  output logic [5:0]   iss0_epoch,
  output logic         iss0_spec,
  output logic         iss1_valid,
  output logic [87:0]  iss1_op,
  output logic         iss1_dst_valid,
  output logic [6:0]   iss1_dst,
  output logic [6:0]   iss1_src1,
  output logic [6:0]   iss1_src2,
  output logic [5:0]   iss1_epoch,
  output logic         iss1_spec,
  output logic         iss2_valid,
  output logic [87:0]  iss2_op,
  output logic         iss2_dst_valid,
  output logic [6:0]   iss2_dst,
  output logic [6:0]   iss2_src1,
  output logic [6:0]   iss2_src2,
  output logic [5:0]   iss2_epoch,
  output logic         iss2_spec,
  output logic         iss3_valid,
  output logic [87:0]  iss3_op,
  output logic         iss3_dst_valid,
  output logic [6:0]   iss3_dst,
  output logic [6:0]   iss3_src1,
  output logic [6:0]   iss3_src2,
  output logic [5:0]   iss3_epoch,
  output logic         iss3_spec,
  input  logic         res0_valid,
  input  logic [6:0]   res0_tag,
  input  logic         res1_valid,
  input  logic [6:0]   res1_tag,
  input  logic         res2_valid,
  input  logic [6:0]   res2_tag,
  input  logic         res3_valid,
  input  logic [6:0]   res3_tag,
  input  logic         ret0_valid,
  input  logic [6:0]   ret0_tag,
  input  logic         ret1_valid,
  input  logic [6:0]   ret1_tag,
  input  logic         ret2_valid,
  input  logic [6:0]   ret2_tag,
  input  logic         ret3_valid,
  input  logic [6:0]   ret3_tag,
  input  logic         br_valid,
  input  logic         br_mispredict,
  input  logic [5:0]   br_ckpt,
  output logic         rel_valid,
  output logic [5:0]   rel_ckpt,
  output logic [7:0]   err_report,
  input  logic         scan_en,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic rst_q;
  logic reset;

  assign scan_out = '0;

  // registered reset
  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // ports as arrays
  logic [3:0]        dec_valid;
  logic [3:0][111:0] dec_op;
  logic [3:0]        res_valid;
  logic [3:0][6:0]   res_tag;
  logic [3:0]        ret_valid;
  logic [3:0][6:0]   ret_tag;

  assign dec_valid = {dec3_valid, dec2_valid, dec1_valid, dec0_valid};
  assign dec_op = {dec3_op, dec2_op, dec1_op, dec0_op};
  assign res_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_tag = {res3_tag, res2_tag, res1_tag, res0_tag};
  assign ret_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
  assign ret_tag = {ret3_tag, ret2_tag, ret1_tag, ret0_tag};

  // decode input
  logic              flush;
  logic              fire;
  logic [3:0]        slot_left;
  logic [3:0]        group_slot;
  logic [3:0][111:0] slot_op;
  logic [3:0]        slot_branch;
  logic [3:0]        slot_dst;
  logic [3:0][3:0]   src1_same;
  logic [3:0][3:0]   src2_same;

  isu_decode_in u_decode (
    .clk        (clk_core),
    .reset      (reset),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .dec_valid  (dec_valid),
    .dec_op     (dec_op),
    .flush      (flush),
    .rename_fire(fire),
    .dec_ready  (dec_ready),
    .slot_left  (slot_left),
    .group_slot (group_slot),
    .slot_op    (slot_op),
    .slot_branch(slot_branch),
    .slot_dst   (slot_dst),
    .src1_same  (src1_same),
    .src2_same  (src2_same)
  );

  // rename
  logic [3:0][6:0]   free_tag;
  logic [4:1]        free_at_least;
  logic [7:0]        ckpt_head;
  logic [6:0]        ckpt_popped;
  logic [5:0]        next_ckpt;
  logic              below_limit;
  logic              none_in_use;
  logic              spec_after_release;
  logic              rename_block;
  logic              drained;
  logic              restore;
  snapshot_t         restore_data;
  logic              restore_lap;
  logic [31:0]       map_flip;
  logic [2:0]        pop_count;
  logic [2:0]        ckpt_pop_count;
  logic [3:0]        op_valid;
  logic [3:0]        op_spec;
  renamed_op_t [3:0] op;
  logic [3:0]        packet_valid;
  logic              alloc;
  logic              stage_valid;
  logic [4:0]        stage_index;
  logic              stage_lap;
  snapshot_t         stage;
  logic              map_parity_error;

  isu_rename u_rename (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .slot_left         (slot_left),
    .group_slot        (group_slot),
    .slot_op           (slot_op),
    .slot_branch       (slot_branch),
    .slot_dst          (slot_dst),
    .src1_same         (src1_same),
    .src2_same         (src2_same),
    .free_tag          (free_tag),
    .free_at_least     (free_at_least),
    .ckpt_head         (ckpt_head),
    .ckpt_popped       (ckpt_popped),
    .next_ckpt         (next_ckpt),
    .below_limit       (below_limit),
    .none_in_use       (none_in_use),
    .spec_after_release(spec_after_release),
    .rename_block      (rename_block),
    .dispatch_drained  (drained),
    .restore           (restore),
    .restore_map       (restore_data.map),
    .map_flip          (map_flip),
    .fire              (fire),
    .pop_count         (pop_count),
    .ckpt_pop_count    (ckpt_pop_count),
    .op_valid          (op_valid),
    .op_spec           (op_spec),
    .op                (op),
    .packet_valid      (packet_valid),
    .alloc             (alloc),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .stage_lap         (stage_lap),
    .stage             (stage),
    .parity_error      (map_parity_error)
  );

  // free list
  logic       signature_flip;
  logic [3:0] pop_valid;
  logic       signature_error;
  logic       overflow_error;

  isu_freelist u_freelist (
    .clk            (clk_core),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .pop            (fire),
    .pop_count      (pop_count),
    .ckpt_count     (ckpt_pop_count),
    .restore        (restore),
    .restore_head   (restore_data.head),
    .restore_lap    (restore_lap),
    .restore_popped (restore_data.popped),
    .signature_flip (signature_flip),
    .head_tag       (free_tag),
    .free_at_least  (free_at_least),
    .pop_valid      (pop_valid),
    .ckpt_head      (ckpt_head),
    .ckpt_popped    (ckpt_popped),
    .signature_error(signature_error),
    .overflow_error (overflow_error)
  );

  // checkpoints
  logic [5:0] limit;
  logic       ckpt_inject;
  logic       kill_valid;
  logic [5:0] kill_ckpt;
  logic       release_valid;
  logic [5:0] release_ckpt;
  logic       ckpt_parity_error;
  logic       mispredict_error;
  logic       resolution_error;

  isu_checkpoint u_checkpoint (
    .clk               (clk_core),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .br_valid          (br_valid),
    .br_mispredict     (br_mispredict),
    .br_ckpt           (br_ckpt),
    .alloc             (alloc),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .stage_lap         (stage_lap),
    .stage             (stage),
    .limit             (limit),
    .inject            (ckpt_inject),
    .next_ckpt         (next_ckpt),
    .below_limit       (below_limit),
    .none_in_use       (none_in_use),
    .spec_after_release(spec_after_release),
    .kill_valid        (kill_valid),
    .kill_ckpt         (kill_ckpt),
    .release_valid     (release_valid),
    .release_ckpt      (release_ckpt),
    .rename_block      (rename_block),
    .restore           (restore),
    .restore_data      (restore_data),
    .restore_lap       (restore_lap),
    .parity_error      (ckpt_parity_error),
    .mispredict_error  (mispredict_error),
    .resolution_error  (resolution_error)
  );

  // the input buffer drops the wrong path in the kill cycle
  assign flush = kill_valid;

  // release port, quiet in the first cycle of a reset like the issue ports
  always_ff @(posedge clk_core) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= rst_n & release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rel_ckpt <= release_ckpt;
  end

  // result-tag buses: select lanes 0 to 3 from the queues, result lanes 4 to 7
  // from the res inputs, which are not taken while rst_n is low
  logic [3:0]      select_valid;
  logic [3:0][6:0] select_tag;
  logic [3:0]      res_valid_q;
  logic [3:0][6:0] res_tag_q;
  logic [7:0]      bus_valid;
  logic [7:0][6:0] bus_tag;

  always_ff @(posedge clk_core) begin
    res_valid_q <= res_valid & {4{rst_n}};
    res_tag_q <= res_tag;
  end

  assign bus_valid = {res_valid_q, select_valid};
  assign bus_tag = {res_tag_q, select_tag};

  // busy table
  logic [7:0][6:0] read_tag;
  logic [7:0]      read_ready;

  isu_busy_table u_busy (
    .clk       (clk_core),
    .reset     (reset),
    .pop_valid (pop_valid),
    .pop_tag   (free_tag),
    .bus_valid (bus_valid),
    .bus_tag   (bus_tag),
    .read_tag  (read_tag),
    .read_ready(read_ready)
  );

  // dispatch
  logic [3:0]       can_dispatch;
  logic [3:0]       disp_valid;
  logic [3:0][6:0]  disp_src1_tag;
  logic [3:0][6:0]  disp_src2_tag;
  logic [3:0]       disp_src1_ready;
  logic [3:0]       disp_src2_ready;
  logic [3:0]       disp_dst_valid;
  logic [3:0][6:0]  disp_dst_tag;
  logic [3:0]       disp_single;
  logic [3:0]       disp_branch;
  logic [3:0][5:0]  disp_epoch;
  logic [3:0]       disp_spec;
  logic [3:0][87:0] disp_body;

  isu_dispatch u_dispatch (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .load           (fire),
    .load_valid     (op_valid),
    .load_spec      (op_spec),
    .load_op        (op),
    .can_dispatch   (can_dispatch),
    .kill_valid     (kill_valid),
    .kill_ckpt      (kill_ckpt),
    .release_valid  (release_valid),
    .release_ckpt   (release_ckpt),
    .read_tag       (read_tag),
    .read_ready     (read_ready),
    .drained        (drained),
    .disp_valid     (disp_valid),
    .disp_src1_tag  (disp_src1_tag),
    .disp_src2_tag  (disp_src2_tag),
    .disp_src1_ready(disp_src1_ready),
    .disp_src2_ready(disp_src2_ready),
    .disp_dst_valid (disp_dst_valid),
    .disp_dst_tag   (disp_dst_tag),
    .disp_single    (disp_single),
    .disp_branch    (disp_branch),
    .disp_epoch     (disp_epoch),
    .disp_spec      (disp_spec),
    .disp_body      (disp_body)
  );

  // errors and configuration
  logic [3:0][35:0] packet_field;
  logic [3:0][5:0]  watermark;
  logic [3:0]       payload_inject;
  logic [3:0]       payload_error;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      packet_field[s] = slot_op[s][35:0];
    end
  end

  isu_error_report #(
    .ENTRIES(IQ_ENTRIES)
  ) u_error (
    .clk              (clk_core),
    .reset            (reset),
    .packet_valid     (packet_valid),
    .packet_field     (packet_field),
    .map_parity_error (map_parity_error),
    .ckpt_parity_error(ckpt_parity_error),
    .signature_error  (signature_error),
    .overflow_error   (overflow_error),
    .payload_error    (payload_error),
    .mispredict_error (mispredict_error),
    .resolution_error (resolution_error),
    .err_report       (err_report),
    .watermark        (watermark),
    .limit            (limit),
    .map_flip         (map_flip),
    .ckpt_inject      (ckpt_inject),
    .payload_inject   (payload_inject),
    .signature_flip   (signature_flip)
  );

  // issue queues
  logic [3:0]       iss_valid;
  logic [3:0][87:0] iss_op;
  logic [3:0]       iss_dst_valid;
  logic [3:0][6:0]  iss_dst;
  logic [3:0][6:0]  iss_src1;
  logic [3:0][6:0]  iss_src2;
  logic [3:0][5:0]  iss_epoch;
  logic [3:0]       iss_spec;

  for (genvar q = 0; q < 4; q++) begin : g_queue
    isu_issue_queue #(
      .ENTRIES(IQ_ENTRIES)
    ) u_queue (
      .clk            (clk_core),
      .reset          (reset),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .watermark      (watermark[q]),
      .can_dispatch   (can_dispatch[q]),
      .disp_valid     (disp_valid[q]),
      .disp_src1_tag  (disp_src1_tag[q]),
      .disp_src2_tag  (disp_src2_tag[q]),
      .disp_src1_ready(disp_src1_ready[q]),
      .disp_src2_ready(disp_src2_ready[q]),
      .disp_dst_valid (disp_dst_valid[q]),
      .disp_dst_tag   (disp_dst_tag[q]),
      .disp_single    (disp_single[q]),
      .disp_branch    (disp_branch[q]),
      .disp_epoch     (disp_epoch[q]),
      .disp_spec      (disp_spec[q]),
      .disp_body      (disp_body[q]),
      .bus_valid      (bus_valid),
      .bus_tag        (bus_tag),
      .own_bus_valid  (select_valid[q]),
      .own_bus_tag    (select_tag[q]),
      .kill_valid     (kill_valid),
      .kill_ckpt      (kill_ckpt),
      .release_valid  (release_valid),
      .release_ckpt   (release_ckpt),
      .inject_payload (payload_inject[q]),
      .iss_valid      (iss_valid[q]),
      .iss_op         (iss_op[q]),
      .iss_dst_valid  (iss_dst_valid[q]),
      .iss_dst        (iss_dst[q]),
      .iss_src1       (iss_src1[q]),
      .iss_src2       (iss_src2[q]),
      .iss_epoch      (iss_epoch[q]),
      .iss_spec       (iss_spec[q]),
      .payload_error  (payload_error[q])
    );
  end

  assign iss0_valid = iss_valid[0];
  assign iss0_op = iss_op[0];
  assign iss0_dst_valid = iss_dst_valid[0];
  assign iss0_dst = iss_dst[0];
  assign iss0_src1 = iss_src1[0];
  assign iss0_src2 = iss_src2[0];
  assign iss0_epoch = iss_epoch[0];
  assign iss0_spec = iss_spec[0];

  assign iss1_valid = iss_valid[1];
  assign iss1_op = iss_op[1];
  assign iss1_dst_valid = iss_dst_valid[1];
  assign iss1_dst = iss_dst[1];
  assign iss1_src1 = iss_src1[1];
  assign iss1_src2 = iss_src2[1];
  assign iss1_epoch = iss_epoch[1];
  assign iss1_spec = iss_spec[1];

  assign iss2_valid = iss_valid[2];
  assign iss2_op = iss_op[2];
  assign iss2_dst_valid = iss_dst_valid[2];
  assign iss2_dst = iss_dst[2];
  assign iss2_src1 = iss_src1[2];
  assign iss2_src2 = iss_src2[2];
  assign iss2_epoch = iss_epoch[2];
  assign iss2_spec = iss_spec[2];

  assign iss3_valid = iss_valid[3];
  assign iss3_op = iss_op[3];
  assign iss3_dst_valid = iss_dst_valid[3];
  assign iss3_dst = iss_dst[3];
  assign iss3_src1 = iss_src1[3];
  assign iss3_src2 = iss_src2[3];
  assign iss3_epoch = iss_epoch[3];
  assign iss3_spec = iss_spec[3];

endmodule
