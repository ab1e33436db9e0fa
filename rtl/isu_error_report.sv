module isu_error_report #(
  parameter int ENTRIES = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      packet_valid,
  input  logic [3:0][35:0] packet_field,
  input  logic            map_parity_error,
  input  logic            ckpt_parity_error,
  input  logic            signature_error,
  input  logic            overflow_error,
  input  logic [3:0]      payload_error,
  input  logic            mispredict_error,
  input  logic            resolution_error,
  output logic [7:0]      err_report,
  output logic [3:0][5:0] watermark,
  output logic [5:0]      limit,
  output logic [31:0]     map_flip,
  output logic            ckpt_inject,
  output logic [3:0]      payload_inject,
  output logic            signature_flip
);

  // packets in slot order, so a later one wins
  logic [3:0][5:0] watermark_next;
  logic [5:0]      limit_next;
  logic [7:0]      mask;
  logic [7:0]      mask_next;
  logic            clear;
  logic            illegal;

  always_comb begin
    watermark_next = watermark;
    limit_next = limit;
    mask_next = mask;
    clear = 1'b0;
    illegal = 1'b0;
    map_flip = '0;
    ckpt_inject = 1'b0;
    payload_inject = '0;
    signature_flip = 1'b0;
    for (int s = 0; s < 4; s++) begin
      logic [1:0] kind;
      logic [1:0] target;
      logic [3:0] command;
      logic [7:0] value;
      kind = packet_field[s][1:0];
      target = packet_field[s][3:2];
      command = packet_field[s][27:24];
      value = packet_field[s][35:28];
      if (packet_valid[s]) begin
        if (kind != 2'd1) begin
          illegal = 1'b1;
        end else begin
          case (command)
            4'd0: begin
              if ((value >= 8'd1) && (value <= 8'(ENTRIES))) begin
                watermark_next[target] = value[5:0];
              end else begin
                illegal = 1'b1;
              end
            end
            4'd1: begin
              if ((value >= 8'd1) && (value <= 8'd32)) begin
                limit_next = value[5:0];
              end else begin
                illegal = 1'b1;
              end
            end
            4'd2: begin
              clear = 1'b1;
            end
            4'd3: begin
              if (value < 8'd32) begin
                map_flip[value[4:0]] = ~map_flip[value[4:0]];
              end else begin
                illegal = 1'b1;
              end
            end
            4'd4: begin
              ckpt_inject = 1'b1;
            end
            4'd5: begin
              payload_inject[target] = 1'b1;
            end
            4'd6: begin
              signature_flip = ~signature_flip;
            end
            4'd7: begin
              mask_next = value;
            end
            default: begin
              illegal = 1'b1;
            end
          endcase
        end
      end
    end
  end

  // sticky classes, an unmasked event beats a clear
  logic [7:0] event_now;

  assign event_now = {resolution_error, mispredict_error, illegal, |payload_error,
                      overflow_error, signature_error, ckpt_parity_error, map_parity_error};

  always_ff @(posedge clk) begin
    if (reset) begin
      err_report <= '0;
      watermark <= {4{6'(ENTRIES)}};
      limit <= 6'd32;
      mask <= '0;
    end else begin
      err_report <= (clear ? 8'd0 : err_report) | (event_now & ~mask);
      watermark <= watermark_next;
      limit <= limit_next;
      mask <= mask_next;
    end
  end

endmodule
