module isu_freelist (
  input  logic            clk,
  input  logic            reset,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      ret_valid,
  input  logic [3:0][6:0] ret_tag,
  input  logic            pop,
  input  logic [2:0]      pop_count,
  input  logic [2:0]      ckpt_count,
  input  logic            restore,
  input  logic [6:0]      restore_head,
  input  logic            restore_lap,
  input  logic [6:0]      restore_popped,
  input  logic            signature_flip,
  output logic [3:0][6:0] head_tag,
  output logic [4:1]      free_at_least,
  output logic [3:0]      pop_valid,
  output logic [7:0]      ckpt_head,
  output logic [6:0]      ckpt_popped,
  output logic            signature_error,
  output logic            overflow_error
);

  localparam int SIZE = 96;

  // {lap, index} plus n, the lap toggling at the wrap
  function automatic logic [7:0] advance(input logic [7:0] pointer, input logic [2:0] n);
    logic [7:0] sum;
    sum = {1'b0, pointer[6:0]} + 8'(n);
    if (sum >= 8'(SIZE)) begin
      return {~pointer[7], 7'(sum - 8'(SIZE))};
    end
    return {pointer[7], sum[6:0]};
  endfunction

  logic [SIZE-1:0][6:0] entry;
  logic [7:0]           head;
  logic [7:0]           tail;
  logic [6:0]           signature;
  logic [6:0]           popped;
  logic [3:0]           ret_valid_q;
  logic [3:0][6:0]      ret_tag_q;

  // retire tags, not taken while rst_n is low
  always_ff @(posedge clk) begin
    ret_valid_q <= ret_valid & {4{rst_n}};
    ret_tag_q <= ret_tag;
  end

  // occupancy
  logic [7:0] difference;
  logic [7:0] count;
  logic [7:0] space;

  assign difference = {1'b0, tail[6:0]} - {1'b0, head[6:0]};
  assign count = (tail[7] == head[7]) ? difference : difference + 8'(SIZE);
  assign space = 8'(SIZE) - count;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      free_at_least[k] = count >= 8'(k);
    end
  end

  // the four tags at the head
  logic [SIZE-1:0] head_hot;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      head_hot[i] = head[6:0] == 7'(i);
    end
    for (int k = 0; k < 4; k++) begin
      head_tag[k] = '0;
      for (int i = 0; i < SIZE; i++) begin
        head_tag[k] = head_tag[k] | ({7{head_hot[i]}} & entry[(i + k) % SIZE]);
      end
    end
  end

  // pops, and the first ckpt_count of them, which a checkpoint of the group records
  logic [6:0] pop_xor;
  logic [6:0] ckpt_xor;
  logic [7:0] head_after;
  logic [6:0] popped_after;

  always_comb begin
    pop_xor = '0;
    ckpt_xor = '0;
    for (int k = 0; k < 4; k++) begin
      pop_valid[k] = pop & (3'(k) < pop_count);
      if (3'(k) < pop_count) begin
        pop_xor = pop_xor ^ head_tag[k];
      end
      if (3'(k) < ckpt_count) begin
        ckpt_xor = ckpt_xor ^ head_tag[k];
      end
    end
  end

  assign head_after = advance(head, pop_count);
  assign popped_after = popped ^ pop_xor;
  assign ckpt_head = advance(head, ckpt_count);
  assign ckpt_popped = popped ^ ckpt_xor;

  // pushes in slot order, each one that would pass 96 dropped
  logic [3:0]      push_valid;
  logic [3:0][6:0] push_tag;
  logic [2:0]      push_count;
  logic [3:0]      dropped;
  logic [6:0]      push_xor;
  logic [8:0]      room;

  assign room = {1'b0, space} + 9'(pop ? pop_count : 3'd0);

  always_comb begin
    push_valid = '0;
    push_tag = '0;
    push_count = '0;
    dropped = '0;
    push_xor = '0;
    for (int k = 0; k < 4; k++) begin
      if (ret_valid_q[k]) begin
        if (9'(push_count) < room) begin
          push_valid[push_count[1:0]] = 1'b1;
          push_tag[push_count[1:0]] = ret_tag_q[k];
          push_xor = push_xor ^ ret_tag_q[k];
          push_count = push_count + 3'd1;
        end else begin
          dropped[k] = 1'b1;
        end
      end
    end
  end

  assign overflow_error = |dropped;

  // entries, one gate each
  logic [SIZE-1:0]      tail_hot;
  logic [SIZE-1:0]      entry_write;
  logic [SIZE-1:0][6:0] entry_data;

  always_comb begin
    for (int i = 0; i < SIZE; i++) begin
      tail_hot[i] = tail[6:0] == 7'(i);
    end
    for (int i = 0; i < SIZE; i++) begin
      entry_write[i] = 1'b0;
      entry_data[i] = '0;
      for (int m = 0; m < 4; m++) begin
        if (push_valid[m] & tail_hot[(i + SIZE - m) % SIZE]) begin
          entry_write[i] = 1'b1;
          entry_data[i] = entry_data[i] | push_tag[m];
        end
      end
    end
  end

  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    logic       entry_clk;
    logic [6:0] tag_q;

    isu_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i] | reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        tag_q <= 7'(i + 32);
      end else begin
        tag_q <= entry_data[i];
      end
    end

    assign entry[i] = tag_q;
  end

  // stored-xor check over [head, tail)
  logic [SIZE-1:0] in_list;
  logic [6:0]      stored_xor;

  always_comb begin
    stored_xor = '0;
    for (int i = 0; i < SIZE; i++) begin
      logic from_head;
      logic before_tail;
      from_head = 7'(i) >= head[6:0];
      before_tail = 7'(i) < tail[6:0];
      in_list[i] = (head[7] == tail[7]) ? from_head & before_tail : from_head | before_tail;
      stored_xor = stored_xor ^ ({7{in_list[i]}} & entry[i]);
    end
  end

  assign signature_error = stored_xor != signature;

  // pointers and signatures
  logic [6:0] signature_next;

  always_comb begin
    signature_next = signature_error ? stored_xor : signature;
    signature_next = signature_next ^ push_xor;
    if (pop) begin
      signature_next = signature_next ^ pop_xor;
    end
    if (restore) begin
      signature_next = signature_next ^ popped ^ restore_popped;
    end
    signature_next[0] = signature_next[0] ^ signature_flip;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 8'h00;
      tail <= 8'h80;
      signature <= '0;
      popped <= '0;
    end else begin
      tail <= advance(tail, push_count);
      signature <= signature_next;
      if (restore) begin
        head <= {restore_lap, restore_head};
        popped <= restore_popped;
      end else if (pop) begin
        head <= head_after;
        popped <= popped_after;
      end
    end
  end

  a_count_range: assert property (@(posedge clk) disable iff (reset) count <= 8'(SIZE));
  a_pop_covered: assert property (@(posedge clk) disable iff (reset) pop |-> 8'(pop_count) <= count);
  a_no_restore_pop: assert property (@(posedge clk) disable iff (reset) restore |-> ~pop);

endmodule
