module isu_busy_table (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      pop_valid,
  input  logic [3:0][6:0] pop_tag,
  input  logic [7:0]      bus_valid,
  input  logic [7:0][6:0] bus_tag,
  input  logic [7:0][6:0] read_tag,
  output logic [7:0]      read_ready
);

  logic [127:0] ready;
  logic [127:0] woken;
  logic [127:0] taken;

  // a tag popped and broadcast in one cycle ends it busy
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      woken[t] = 1'b0;
      taken[t] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        woken[t] = woken[t] | (bus_valid[b] & (bus_tag[b] == 7'(t)));
      end
      for (int p = 0; p < 4; p++) begin
        taken[t] = taken[t] | (pop_valid[p] & (pop_tag[p] == 7'(t)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '1;
    end else begin
      ready <= (ready | woken) & ~taken;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      read_ready[r] = ready[read_tag[r]];
    end
  end

endmodule
