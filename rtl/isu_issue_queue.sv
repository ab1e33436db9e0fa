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
  input  logic [7:0]      bus_valid,
  input  logic [7:0][6:0] bus_tag,
  output logic            own_bus_valid,
  output logic [6:0]      own_bus_tag,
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
    input logic [7:0]      valid,
    input logic [7:0][6:0] tags
  );
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < 8; b++) begin
      hit = hit | (valid[b] & (tags[b] == tag));
    end
    return hit;
  endfunction

  logic [ENTRIES-1:0]    valid_q;
  logic [ENTRIES-1:0]    src1_ready_q;
  logic [ENTRIES-1:0]    src2_ready_q;
  logic [ENTRIES-1:0]    spec_q;
  entry_t                entry [ENTRIES];
  logic [COUNT_BITS-1:0] count_q;
  logic                  inject_q;

  // allocation, lowest free entry
  logic [ENTRIES-1:0] full_below;
  logic [ENTRIES-1:0] alloc_hot;
  logic [4:0]         alloc_entry;
  logic [ENTRIES-1:0] write;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      full_below[i] = &(valid_q | ~((ENTRIES'(1) << i) - ENTRIES'(1)));
    end
    alloc_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_hot[i] = ~valid_q[i] & full_below[i];
      alloc_entry = alloc_entry | ({5{alloc_hot[i]}} & 5'(i));
      write[i] = disp_valid & alloc_hot[i];
    end
  end

  // the watermark is at most ENTRIES, so a free entry exists
  assign can_dispatch = 6'(count_q) < watermark;

  // age matrix, upper triangle: bit k of row a is set when entry a is older
  // than entry a + 1 + k. older[i][j] is set when entry j is older than entry i.
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar a = 0; a < ENTRIES - 1; a++) begin : g_age
    logic                 row_clk;
    logic [ENTRIES-2-a:0] row_q;
    logic [ENTRIES-2-a:0] row_next;

    // a row changes only when the allocation is at or above its entry
    isu_clock_gate u_gate (
      .clk        (clk),
      .enable     ((disp_valid & full_below[a]) | reset),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_comb begin
      for (int k = 0; k < ENTRIES - 1 - a; k++) begin
        row_next[k] = write[a + 1 + k] | (row_q[k] & ~write[a]);
      end
    end

    always_ff @(posedge row_clk) begin
      row_q <= row_next;
    end

    for (genvar k = 0; k < ENTRIES - 1 - a; k++) begin : g_pair
      assign older[a + 1 + k][a] = row_q[k];
      assign older[a][a + 1 + k] = ~row_q[k];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_self
    assign older[i][i] = 1'b0;
  end

  // eligibility, from flops only
  logic [ENTRIES-1:0] eligible;
  logic               select_any;

  assign eligible = valid_q & src1_ready_q & src2_ready_q;
  assign select_any = |eligible;

  // oldest eligible entry
  logic [ENTRIES-1:0] select;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      select[i] = eligible[i] & ~|(eligible & older[i]);
    end
  end

  // selected entry
  logic [4:0] read_address;
  logic       select_broadcast;
  logic       select_dst_valid;
  logic [6:0] select_dst;
  logic [6:0] select_src1;
  logic [6:0] select_src2;
  logic [5:0] select_epoch;
  logic       select_spec;

  always_comb begin
    read_address = '0;
    select_broadcast = 1'b0;
    select_dst_valid = 1'b0;
    select_dst = '0;
    select_src1 = '0;
    select_src2 = '0;
    select_epoch = '0;
    select_spec = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_address = read_address | ({5{select[i]}} & 5'(i));
      select_broadcast = select_broadcast | (select[i] & entry[i].broadcast);
      select_dst_valid = select_dst_valid | (select[i] & entry[i].dst_valid);
      select_dst = select_dst | ({7{select[i]}} & entry[i].dst);
      select_src1 = select_src1 | ({7{select[i]}} & entry[i].src1);
      select_src2 = select_src2 | ({7{select[i]}} & entry[i].src2);
      select_epoch = select_epoch | ({6{select[i]}} & entry[i].epoch);
      select_spec = select_spec | (select[i] & spec_q[i]);
    end
  end

  // select lane of the own bus, the result lanes come from the top
  assign own_bus_valid = select_broadcast;
  assign own_bus_tag = select_dst;

  // wakeup from both lanes of every bus, kill and release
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
      count_q <= '0;
      inject_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      count_q <= count_next;
      inject_q <= inject_payload | (inject_q & ~disp_valid);
    end
  end

  // ready and speculative bits are qualified by valid and need no reset
  always_ff @(posedge clk) begin
    src1_ready_q <= src1_ready_next;
    src2_ready_q <= src2_ready_next;
    spec_q <= spec_next;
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
  a_dispatch_takes_one: assert property (@(posedge clk) disable iff (reset) disp_valid |-> $onehot(write));
  a_write_youngest: assert property (@(posedge clk) disable iff (reset)
    (disp_valid & ~reset) |=> (valid_q & ~older[$past(alloc_entry)]) == (ENTRIES'(1) << $past(alloc_entry)));
  a_one_select: assert property (@(posedge clk) disable iff (reset) $onehot0(select));
  a_select_found: assert property (@(posedge clk) disable iff (reset) select_any |-> select != '0);
  a_count: assert property (@(posedge clk) disable iff (reset) count_q == COUNT_BITS'($countones(valid_q)));

endmodule
