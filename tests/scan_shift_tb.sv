`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  isu dut (
    .clk_core     (clk_core),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dec0_valid   (1'b0), .dec0_op ('0),
    .dec1_valid   (1'b0), .dec1_op ('0),
    .dec2_valid   (1'b0), .dec2_op ('0),
    .dec3_valid   (1'b0), .dec3_op ('0),
    .res0_valid   (1'b0), .res0_tag('0),
    .res1_valid   (1'b0), .res1_tag('0),
    .res2_valid   (1'b0), .res2_tag('0),
    .res3_valid   (1'b0), .res3_tag('0),
    .ret0_valid   (1'b0), .ret0_tag('0),
    .ret1_valid   (1'b0), .ret1_tag('0),
    .ret2_valid   (1'b0), .ret2_tag('0),
    .ret3_valid   (1'b0), .ret3_tag('0),
    .br_valid     (1'b0),
    .br_mispredict(1'b0),
    .br_ckpt      ('0)
  );

  // CHAINS, LONGEST, LENGTH, INVERTED and check_flops, from the chain file
  `include "scan_chains.svh"

  always #(PERIOD / 2) clk_core = ~clk_core;

  bit        shifted[CHAINS][$];
  bit [31:0] state[CHAINS];
  int        out_errors[CHAINS];
  int        flop_errors[CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // every scan flop inverts, so position k shows the bit shifted in k + 1 cycles ago, inverted when k is even
  task automatic peek(int chain, int position, logic qn, string name);
    int age = shifted[chain].size() - 1 - position;
    bit want;
    if (age < 0) begin
      return;
    end
    want = shifted[chain][age] ^ ~position[0];
    if (qn !== want) begin
      if (flop_errors[chain] < 3) begin
        $display("chain %0d position %0d (%s): QN %b, expected %b", chain, position, name, qn, want);
      end
      flop_errors[chain]++;
    end
  endtask

  // with an address bit, the load leaves bit b of k in position k, so no two positions load alike
  task automatic shift(int cycles, int address_bit = -1);
    for (int step = 0; step < cycles; step++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = address_bit < 0 ? next_bit(c) : 1'((LONGEST - 1 - step) >> address_bit);
        shifted[c].push_back(scan_in[c]);
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        int n = shifted[c].size();
        if (n >= LENGTH[c] && scan_out[c] !== (shifted[c][n - LENGTH[c]] ^ INVERTED[c])) begin
          if (out_errors[c] < 3) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", c, n, scan_out[c],
                     shifted[c][n - LENGTH[c]] ^ INVERTED[c]);
          end
          out_errors[c]++;
        end
      end
    end
  endtask

  int failed = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 * (c + 1);
    end

    // address loads, a random load, then unload through scan_out
    for (int b = 0; (1 << b) < LONGEST; b++) begin
      shift(LONGEST, b);
      check_flops();
    end
    shift(LONGEST);
    check_flops();
    shift(LONGEST + 8);

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, inverted %0d, %0d scan_out and %0d flop mismatches",
               c, LENGTH[c], INVERTED[c], out_errors[c], flop_errors[c]);
      failed += out_errors[c] + flop_errors[c] > 0;
    end
    if (failed > 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d cycles at %.0f ns", CHAINS, shifted[0].size(), PERIOD);
    end
    $finish;
  end

endmodule
