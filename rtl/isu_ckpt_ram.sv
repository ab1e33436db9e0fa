module isu_ckpt_ram
  import isu_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,
  input  logic      write,
  input  logic      read,
  input  logic [4:0] address,
  input  snapshot_t write_data,
  input  logic      inject,
  output snapshot_t read_data,
  output logic      parity_error
);

  logic [5:0][44:0] write_field;
  logic [5:0][44:0] read_field;
  logic [5:0]       word_bad;

  assign write_field = write_data;
  assign read_data = read_field;

  // six words of 45 bits, each with even parity in bit 45
  for (genvar w = 0; w < 6; w++) begin : g_word
    logic        sram_clk;
    logic [45:0] write_word;
    logic [45:0] read_word;

    assign write_word = {^write_field[w] ^ (w == 0 ? inject : 1'b0), write_field[w]};

    isu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write | read | reset),
      .test_enable(scan_en),
      .gated_clk  (sram_clk)
    );

    fakeram_32x46 u_sram (
      .rd_out (read_word),
      .addr_in(address),
      .we_in  (write),
      .wd_in  (write_word),
      .clk    (sram_clk),
      .ce_in  (write | read)
    );

    assign read_field[w] = read_word[44:0];
    assign word_bad[w] = ^read_word;
  end

  assign parity_error = |word_bad;

endmodule
