module isu_issue_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        select_dst_valid,
  input  logic [6:0]  select_dst,
  input  logic [6:0]  select_src1,
  input  logic [6:0]  select_src2,
  input  logic [5:0]  select_epoch,
  input  logic        select_spec,
  input  logic        kill_valid,
  input  logic [5:0]  kill_ckpt,
  input  logic        release_valid,
  input  logic [5:0]  release_ckpt,
  input  logic [45:0] payload_lo,
  input  logic [45:0] payload_hi,
  output logic        iss_valid,
  output logic [87:0] iss_op,
  output logic        iss_dst_valid,
  output logic [6:0]  iss_dst,
  output logic [6:0]  iss_src1,
  output logic [6:0]  iss_src2,
  output logic [5:0]  iss_epoch,
  output logic        iss_spec,
  output logic        payload_error
);

  // squash
  logic squash;
  logic released;

  assign squash = kill_valid & select_spec & (6'(select_epoch - kill_ckpt) < 6'd32);
  assign released = release_valid & (select_epoch == release_ckpt);

  // issue registers
  logic port_clk;

  isu_clock_gate u_gate (
    .clk        (clk),
    .enable     (select | reset),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    iss_dst_valid <= select_dst_valid;
    iss_dst <= select_dst;
    iss_src1 <= select_src1;
    iss_src2 <= select_src2;
    iss_epoch <= select_epoch;
    iss_spec <= select_spec & ~released;
  end

  // the raw rst_n keeps the port quiet in the first cycle of a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= rst_n & select & ~squash;
    end
  end

  // payload from the read ports
  assign iss_op = {payload_hi[42:0], payload_lo[44:0]};
  assign payload_error = iss_valid & (^payload_lo | ^payload_hi);

endmodule
