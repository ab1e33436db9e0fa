module isu_issue_queue #(
  parameter int ENTRIES = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [5:0]      watermark,
  output logic            can_dispatch,
  input  logic            disp_valid,
  input  logic [6:0]      disp_src1_tag,
  input  logic [6:0]      disp_src2_tag,
  input  logic            disp_src1_ready,
  input  logic            disp_src2_ready,
  input  logic            disp_dst_valid,
  input  logic [6:0]      disp_dst_tag,
  input  logic            disp_single,
  input  logic            disp_branch,
  input  logic [5:0]      disp_epoch,
  input  logic            disp_spec,
  input  logic [87:0]     disp_body,
  input  logic [3:0]      bus_valid,
  input  logic [3:0][6:0] bus_tag,
  output logic            own_bus_valid,
  output logic [6:0]      own_bus_tag,
  input  logic            res_valid,
  input  logic [6:0]      res_tag,
  input  logic            kill_valid,
  input  logic [5:0]      kill_ckpt,
  input  logic            release_valid,
  input  logic [5:0]      release_ckpt,
  input  logic            inject_payload,
  output logic            iss_valid,
  output logic [87:0]     iss_op,
  output logic            iss_dst_valid,
  output logic [6:0]      iss_dst,
  output logic [6:0]      iss_src1,
  output logic [6:0]      iss_src2,
  output logic [5:0]      iss_epoch,
  output logic            iss_spec,
  output logic            payload_error
);

  localparam int HALF = ENTRIES / 2;
  localparam int INDEX_BITS = $clog2(HALF + 1);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // broadcast: single-cycle operation with a destination
  typedef struct packed {
    logic [6:0] src1;
    logic [6:0] src2;
    logic       dst_valid;
    logic [6:0] dst;
    logic       broadcast;
    logic [5:0] epoch;
  } entry_t;

  function automatic logic on_bus(
    input logic [6:0]      tag,
    input logic [3:0]      valid,
    input logic [3:0][6:0] tags
  );
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < 4; b++) begin
      hit = hit | (valid[b] & (tags[b] == tag));
    end
    return hit;
  endfunction

  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    src1_ready_q;
  logic [ENTRIES-1:0]    src2_ready_q;
  logic [ENTRIES-1:0]    spec_q;
  entry_t                entry [ENTRIES];
  logic                  young_q;
  logic [INDEX_BITS-1:0] tail_index_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  res_valid_q;
  logic [6:0]            res_tag_q;
  logic                  hold_full_q;
  logic [6:0]            hold_tag_q;
  logic                  inject_q;

  // allocation, with the tail in the young section
  logic [1:0]            section_empty;
  logic                  alloc_ok;
  logic                  alloc_section;
  logic [INDEX_BITS-1:0] alloc_index;
  logic [4:0]            alloc_entry;
  logic [ENTRIES-1:0]    write;

  assign section_empty[0] = ~|valid_q[HALF-1:0];
  assign section_empty[1] = ~|valid_q[ENTRIES-1:HALF];

  always_comb begin
    alloc_ok = 1'b1;
    alloc_section = young_q;
    alloc_index = tail_index_q;
    if (tail_index_q == INDEX_BITS'(HALF)) begin
      alloc_index = '0;
      if (section_empty[~young_q]) begin
        alloc_section = ~young_q;
      end else begin
        alloc_ok = section_empty[young_q];
      end
    end
  end

  assign alloc_entry = 5'(alloc_index) + (alloc_section ? 5'(HALF) : 5'd0);
  assign can_dispatch = alloc_ok & (6'(count_q) < watermark);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write[i] = disp_valid & (alloc_entry == 5'(i));
    end
  end

  // eligibility, from flops only
  logic [ENTRIES-1:0] eligible;
  logic               select_any;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid_q[i] & src1_ready_q[i] & src2_ready_q[i] & ~(entry[i].broadcast & hold_full_q);
    end
  end

  assign select_any = |eligible;

  // oldest eligible: lowest of the old section, else lowest of the young
  logic [1:0][HALF-1:0] first;
  logic [1:0]           section_any;
  logic [1:0]           take;
  logic [ENTRIES-1:0]   select;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < HALF; j++) begin
        first[s][j] = eligible[s * HALF + j] & ~|(eligible[s * HALF +: HALF] & ((HALF'(1) << j) - HALF'(1)));
      end
      section_any[s] = |eligible[s * HALF +: HALF];
    end
  end

  assign take[0] = young_q | ~section_any[1];
  assign take[1] = ~young_q | ~section_any[0];
  assign select = {first[1] & {HALF{take[1]}}, first[0] & {HALF{take[0]}}};

  // result-tag bus, muxed per section before the section choice
  logic [1:0]      section_broadcast;
  logic [1:0][6:0] section_tag;
  logic            select_broadcast;
  logic [6:0]      broadcast_tag;
  logic [6:0]      idle_tag;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      section_broadcast[s] = 1'b0;
      section_tag[s] = '0;
      for (int j = 0; j < HALF; j++) begin
        section_broadcast[s] = section_broadcast[s] | (first[s][j] & entry[s * HALF + j].broadcast);
        section_tag[s] = section_tag[s] | ({7{first[s][j] & entry[s * HALF + j].broadcast}} & entry[s * HALF + j].dst);
      end
    end
  end

  assign select_broadcast = |(take & section_broadcast);
  assign broadcast_tag = ({7{take[0]}} & section_tag[0]) | ({7{take[1]}} & section_tag[1]);
  assign idle_tag = hold_full_q ? hold_tag_q : res_tag_q;

  assign own_bus_valid = select_broadcast | hold_full_q | res_valid_q;
  assign own_bus_tag = broadcast_tag | ({7{~select_broadcast}} & idle_tag);

  // selected entry
  logic [4:0] read_address;
  logic       select_dst_valid;
  logic [6:0] select_dst;
  logic [6:0] select_src1;
  logic [6:0] select_src2;
  logic [5:0] select_epoch;
  logic       select_spec;

  always_comb begin
    read_address = '0;
    select_dst_valid = 1'b0;
    select_dst = '0;
    select_src1 = '0;
    select_src2 = '0;
    select_epoch = '0;
    select_spec = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_address = read_address | ({5{select[i]}} & 5'(i));
      select_dst_valid = select_dst_valid | (select[i] & entry[i].dst_valid);
      select_dst = select_dst | ({7{select[i]}} & entry[i].dst);
      select_src1 = select_src1 | ({7{select[i]}} & entry[i].src1);
      select_src2 = select_src2 | ({7{select[i]}} & entry[i].src2);
      select_epoch = select_epoch | ({6{select[i]}} & entry[i].epoch);
      select_spec = select_spec | (select[i] & spec_q[i]);
    end
  end

  // wakeup, kill and release
  logic               disp_src1_woken;
  logic               disp_src2_woken;
  logic [ENTRIES-1:0] killed;
  logic [ENTRIES-1:0] released;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] src1_ready_next;
  logic [ENTRIES-1:0] src2_ready_next;
  logic [ENTRIES-1:0] spec_next;

  assign disp_src1_woken = disp_src1_ready | on_bus(disp_src1_tag, bus_valid, bus_tag);
  assign disp_src2_woken = disp_src2_ready | on_bus(disp_src2_tag, bus_valid, bus_tag);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      killed[i] = kill_valid & spec_q[i] & (6'(entry[i].epoch - kill_ckpt) < 6'd32);
      released[i] = release_valid & (entry[i].epoch == release_ckpt);
      valid_next[i] = write[i] | (valid_q[i] & ~select[i] & ~killed[i]);
      src1_ready_next[i] = write[i] ? disp_src1_woken : src1_ready_q[i] | on_bus(entry[i].src1, bus_valid, bus_tag);
      src2_ready_next[i] = write[i] ? disp_src2_woken : src2_ready_q[i] | on_bus(entry[i].src2, bus_valid, bus_tag);
      spec_next[i] = write[i] ? disp_spec : spec_q[i] & ~released[i];
    end
  end

  // occupancy for the next cycle, so can_dispatch comes from flops
  logic [ENTRIES-1:0]    live;
  logic                  select_live;
  logic [COUNT_BITS-1:0] live_count;
  logic [COUNT_BITS-1:0] count_next;

  assign live = valid_q & ~killed;
  assign select_live = |(select & live);

  always_comb begin
    live_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      live_count = live_count + COUNT_BITS'(live[i]);
    end
  end

  // select and dispatch only adjust a count taken from flops
  always_comb begin
    count_next = live_count;
    if (disp_valid & ~select_live) begin
      count_next = live_count + COUNT_BITS'(1);
    end
    if (~disp_valid & select_live) begin
      count_next = live_count - COUNT_BITS'(1);
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      young_q <= 1'b0;
      tail_index_q <= '0;
      count_q <= '0;
      hold_full_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      count_q <= count_next;
      hold_full_q <= res_valid_q & (select_broadcast | hold_full_q);
      inject_q <= inject_payload | (inject_q & ~disp_valid);
      if (disp_valid) begin
        young_q <= alloc_section;
        tail_index_q <= alloc_index + INDEX_BITS'(1);
      end
    end
  end

  // ready and speculative bits are qualified by valid and need no reset
  always_ff @(posedge clk) begin
    src1_ready_q <= src1_ready_next;
    src2_ready_q <= src2_ready_next;
    spec_q <= spec_next;
  end

  // a res tag given while rst_n is low is not captured
  always_ff @(posedge clk) begin
    res_valid_q <= rst_n & res_valid;
    res_tag_q <= res_tag;
    hold_tag_q <= res_tag_q;
  end

  // entry fields, one gate an entry
  entry_t disp_entry;

  assign disp_entry.src1 = disp_src1_tag;
  assign disp_entry.src2 = disp_src2_tag;
  assign disp_entry.dst_valid = disp_dst_valid;
  assign disp_entry.dst = disp_dst_tag;
  assign disp_entry.broadcast = disp_single & disp_dst_valid;
  assign disp_entry.epoch = disp_epoch;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    isu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write[i] | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= disp_entry;
    end

    assign entry[i] = entry_q;
  end

  // payload words with even parity
  logic [45:0] payload_lo_write;
  logic [45:0] payload_hi_write;
  logic [45:0] payload_lo_read;
  logic [45:0] payload_hi_read;

  assign payload_lo_write = {^disp_body[44:0] ^ inject_q, disp_body[44:0]};
  assign payload_hi_write = {^{disp_single, disp_branch, disp_body[87:45]}, disp_single, disp_branch, disp_body[87:45]};

  isu_payload_ram u_payload_lo (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (disp_valid),
    .write_address(alloc_entry),
    .write_data   (payload_lo_write),
    .read         (select_any),
    .read_address (read_address),
    .read_data    (payload_lo_read)
  );

  isu_payload_ram u_payload_hi (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (disp_valid),
    .write_address(alloc_entry),
    .write_data   (payload_hi_write),
    .read         (select_any),
    .read_address (read_address),
    .read_data    (payload_hi_read)
  );

  isu_issue_port u_port (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .select          (select_any),
    .select_dst_valid(select_dst_valid),
    .select_dst      (select_dst),
    .select_src1     (select_src1),
    .select_src2     (select_src2),
    .select_epoch    (select_epoch),
    .select_spec     (select_spec),
    .kill_valid      (kill_valid),
    .kill_ckpt       (kill_ckpt),
    .release_valid   (release_valid),
    .release_ckpt    (release_ckpt),
    .payload_lo      (payload_lo_read),
    .payload_hi      (payload_hi_read),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_dst_valid   (iss_dst_valid),
    .iss_dst         (iss_dst),
    .iss_src1        (iss_src1),
    .iss_src2        (iss_src2),
    .iss_epoch       (iss_epoch),
    .iss_spec        (iss_spec),
    .payload_error   (payload_error)
  );

  // invariants
  a_write_free: assert property (@(posedge clk) disable iff (reset) (write & valid_q) == '0);
  a_dispatch_allowed: assert property (@(posedge clk) disable iff (reset) disp_valid |-> can_dispatch);
  a_one_select: assert property (@(posedge clk) disable iff (reset) $onehot0(select));
  a_hold_blocks: assert property (@(posedge clk) disable iff (reset) hold_full_q |-> !select_broadcast);
  a_count: assert property (@(posedge clk) disable iff (reset) count_q == COUNT_BITS'($countones(valid_q)));

endmodule
