`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD = 1.25;
  localparam int RESET_CYCLES = 4;
  localparam int ZERO_CYCLES = 20;
  localparam int RANDOM_CYCLES = 500;

  logic              clk_core = 1'b0;
  logic              rst_n;
  logic [3:0]        dec_valid;
  logic [3:0][111:0] dec_op;
  logic [3:0]        res_valid;
  logic [3:0][6:0]   res_tag;
  logic [3:0]        ret_valid;
  logic [3:0][6:0]   ret_tag;
  logic              br_valid;
  logic              br_mispredict;
  logic [5:0]        br_ckpt;
  logic [15:0]       scan_in;
  logic              dec_ready;
  logic [3:0]        iss_valid;
  logic              rel_valid;
  logic [7:0]        err_report;

  isu dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .dec0_valid   (dec_valid[0]), .dec0_op(dec_op[0]),
    .dec1_valid   (dec_valid[1]), .dec1_op(dec_op[1]),
    .dec2_valid   (dec_valid[2]), .dec2_op(dec_op[2]),
    .dec3_valid   (dec_valid[3]), .dec3_op(dec_op[3]),
    .dec_ready    (dec_ready),
    .iss0_valid   (iss_valid[0]),
    .iss1_valid   (iss_valid[1]),
    .iss2_valid   (iss_valid[2]),
    .iss3_valid   (iss_valid[3]),
    .res0_valid   (res_valid[0]), .res0_tag(res_tag[0]),
    .res1_valid   (res_valid[1]), .res1_tag(res_tag[1]),
    .res2_valid   (res_valid[2]), .res2_tag(res_tag[2]),
    .res3_valid   (res_valid[3]), .res3_tag(res_tag[3]),
    .ret0_valid   (ret_valid[0]), .ret0_tag(ret_tag[0]),
    .ret1_valid   (ret_valid[1]), .ret1_tag(ret_tag[1]),
    .ret2_valid   (ret_valid[2]), .ret2_tag(ret_tag[2]),
    .ret3_valid   (ret_valid[3]), .ret3_tag(ret_tag[3]),
    .br_valid     (br_valid),
    .br_mispredict(br_mispredict),
    .br_ckpt      (br_ckpt),
    .rel_valid    (rel_valid),
    .rel_ckpt     (),
    .err_report   (err_report),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .iss0_op(), .iss0_dst_valid(), .iss0_dst(), .iss0_src1(), .iss0_src2(), .iss0_epoch(), .iss0_spec(),
    .iss1_op(), .iss1_dst_valid(), .iss1_dst(), .iss1_src1(), .iss1_src2(), .iss1_epoch(), .iss1_spec(),
    .iss2_op(), .iss2_dst_valid(), .iss2_dst(), .iss2_src1(), .iss2_src2(), .iss2_epoch(), .iss2_spec(),
    .iss3_op(), .iss3_dst_valid(), .iss3_dst(), .iss3_src1(), .iss3_src2(), .iss3_epoch(), .iss3_spec(),
    .scan_out()
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  task automatic drive_x();
    {dec_valid, dec_op, res_valid, res_tag, ret_valid, ret_tag, br_valid, br_mispredict, br_ckpt, scan_in} = 'x;
  endtask

  task automatic drive_zero();
    {dec_valid, dec_op, res_valid, res_tag, ret_valid, ret_tag, br_valid, br_mispredict, br_ckpt, scan_in} = '0;
  endtask

  // operations only, few of them branches, so that groups get through to issue. A packet would wait for every
  // checkpoint to resolve, which random resolutions seldom do. Retirement stays idle, because a random tag
  // returned to the free list can overfill it, which the spine never does
  task automatic drive_random();
    for (int s = 0; s < 4; s++) begin
      dec_valid[s] = $urandom_range(1);
      res_valid[s] = $urandom_range(3) == 0;
      ret_valid[s] = 1'b0;
      dec_op[s] = {$urandom, $urandom, $urandom, $urandom};
      dec_op[s][1:0] = 2'd0;
      dec_op[s][5] = $urandom_range(7) == 0;
      res_tag[s] = 7'($urandom);
      ret_tag[s] = 7'($urandom);
    end
    br_valid = $urandom_range(7) == 0;
    br_mispredict = $urandom_range(3) == 0;
    br_ckpt = 6'($urandom);
    scan_in = 16'($urandom);
  endtask

  // cycle t ends with the t-th rising edge; rst_n is low in cycles 1 to RESET_CYCLES
  int cycle = 1;
  int unknown = 0;
  int wrong = 0;
  int accepted = 0;
  int issued = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // outputs of the cycle are looked at on its falling edge
  always @(negedge clk_core) begin
    accepted += dec_ready === 1'b1 && dec_valid !== '0 && !$isunknown(dec_valid);
    issued += $countones(iss_valid);
    if (cycle >= 2 && ($isunknown(dec_ready) || $isunknown(iss_valid) || $isunknown(rel_valid))) begin
      if (unknown < 5) $display("cycle %0d: dec_ready %b, iss_valid %b, rel_valid %b", cycle, dec_ready, iss_valid,
                                rel_valid);
      unknown++;
    end
    if (cycle >= RESET_CYCLES + 2 && $isunknown(err_report)) begin
      if (unknown < 5) $display("cycle %0d: err_report %b", cycle, err_report);
      unknown++;
    end
    if (cycle >= 2 && cycle <= RESET_CYCLES + 1 && dec_ready !== 1'b0 ||
        cycle >= 2 && cycle <= RESET_CYCLES + 2 && (iss_valid !== '0 || rel_valid !== 1'b0) ||
        cycle == RESET_CYCLES + 2 && (dec_ready !== 1'b1 || err_report !== '0)) begin
      if (wrong < 5) $display("cycle %0d: dec_ready %b, iss_valid %b, rel_valid %b, err_report %b against the reset sequence",
                              cycle, dec_ready, iss_valid, rel_valid, err_report);
      wrong++;
    end
  end

  initial begin
    rst_n = 1'b0;
    drive_x();
    repeat (RESET_CYCLES) @(posedge clk_core);

    #(PERIOD / 4);
    rst_n = 1'b1;
    drive_zero();
    repeat (ZERO_CYCLES) @(posedge clk_core);
    repeat (RANDOM_CYCLES) begin
      #(PERIOD / 4);
      drive_random();
      @(posedge clk_core);
    end
    @(negedge clk_core);

    if (unknown > 0 || wrong > 0) begin
      $error("xprop: FAIL, %0d cycles with x or z on a control output, %0d against the reset sequence in %0d cycles",
             unknown, wrong, cycle - 1);
    end else begin
      $display("xprop: PASS, no x or z on dec_ready, iss_valid, rel_valid or err_report from cycle 2 (err_report from %0d) to %0d",
               RESET_CYCLES + 2, cycle - 1);
      $display("xprop: %0d groups accepted, %0d operations issued, err_report %b at the end", accepted, issued,
               err_report);
    end
    $finish;
  end

endmodule
