module isu_payload_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  logic write_clk;
  logic read_clk;

  // each port clocked only in its access cycles
  isu_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write | reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  isu_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read | reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  fakeregfile_32x46 u_sram (
    .rdata_out(read_data),
    .raddr_in (read_address),
    .ren_in   (read),
    .wdata_in (write_data),
    .waddr_in (write_address),
    .wen_in   (write),
    .wmask_in ({46{1'b1}}),
    .rclk     (read_clk),
    .wclk     (write_clk)
  );

endmodule
