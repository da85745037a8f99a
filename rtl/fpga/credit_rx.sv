module credit_rx
  import shaper_pkg::*;
  import line_code_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            por_n,

  // IDDRX1F outputs, rising-edge bit first
  input  logic            bit_rise,
  input  logic            bit_fall,

  output logic            message_valid,
  output credit_message_t message,
  output logic            credit_toggle
);

  localparam logic [10:0] COMMA_NEGATIVE = encode(K28_5, 1'b1, 1'b0);
  localparam logic [10:0] COMMA_POSITIVE = encode(K28_5, 1'b1, 1'b1);
  localparam int MESSAGE_SYMBOLS = 7;

  // the watchdog toggle sees only the power-on reset, so that it runs again while the domain
  // is still held in reset
  logic [3:0] toggle_count;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      toggle_count <= '0;
      credit_toggle <= 1'b0;
    end else begin
      toggle_count <= toggle_count + 1'b1;
      if (toggle_count == 4'd15) credit_toggle <= !credit_toggle;
    end

  // bit history, newest bit on top
  logic [10:0] history;
  logic [9:0]  window [2];
  logic [1:0]  comma;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) history <= '0;
    else history <= {bit_fall, bit_rise, history[10:2]};

  assign window[0] = history[10:1];
  assign window[1] = history[9:0];

  always_comb
    for (int w = 0; w < 2; w++)
      comma[w] = window[w] == COMMA_NEGATIVE[9:0] || window[w] == COMMA_POSITIVE[9:0];

  // symbol alignment on K28.5
  logic       aligned;
  logic       offset;
  logic [2:0] phase;
  logic       symbol_valid;
  logic [9:0] symbol;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aligned <= 1'b0;
      offset <= 1'b0;
      phase <= '0;
      symbol_valid <= 1'b0;
      symbol <= '0;
    end else begin
      symbol_valid <= 1'b0;
      phase <= phase == 3'd4 ? 3'd0 : phase + 1'b1;
      if (comma != 2'b00) begin
        aligned <= 1'b1;
        offset <= comma[1];
        phase <= '0;
        symbol_valid <= 1'b1;
        symbol <= window[comma[1]];
      end else if (aligned && phase == 3'd4) begin
        symbol_valid <= 1'b1;
        symbol <= window[offset];
      end
    end

  // decode at both disparities, chosen one cycle later
  logic [7:0] data;
  logic       k;
  logic       after_negative;
  logic       after_positive;
  logic       code_error_negative;
  logic       code_error_positive;
  logic       disparity_error_negative;
  logic       disparity_error_positive;

  decoder_8b10b negative (
    .symbol,
    .disparity_in(1'b0),
    .data,
    .k,
    .disparity_out(after_negative),
    .code_error(code_error_negative),
    .disparity_error(disparity_error_negative)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  decoder_8b10b positive (
    .symbol,
    .disparity_in(1'b1),
    .data(),
    .k(),
    .disparity_out(after_positive),
    .code_error(code_error_positive),
    .disparity_error(disparity_error_positive)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic       decoded_valid;
  logic [7:0] decoded_data;
  logic       decoded_k;
  logic [1:0] decoded_good;
  logic [1:0] decoded_disparity;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoded_valid <= 1'b0;
      decoded_data <= '0;
      decoded_k <= 1'b0;
      decoded_good <= '0;
      decoded_disparity <= '0;
    end else begin
      decoded_valid <= symbol_valid;
      decoded_data <= data;
      decoded_k <= k;
      decoded_good <= {!code_error_positive && !disparity_error_positive,
                       !code_error_negative && !disparity_error_negative};
      decoded_disparity <= {after_positive, after_negative};
    end

  // message assembly
  logic        disparity;
  logic [2:0]  index;
  logic [7:0]  crc;
  logic [39:0] content;
  logic        comma_symbol;
  logic        good;

  assign comma_symbol = decoded_k && decoded_data == K28_5 && decoded_good != 2'b00;
  assign good = decoded_good[disparity] && !decoded_k;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      disparity <= 1'b0;
      index <= '0;
      crc <= '0;
      message_valid <= 1'b0;
      message <= '0;
      content <= '0;
    end else begin
      message_valid <= 1'b0;
      if (decoded_valid) begin
        // take the disparity from the comma itself, so that a realignment reports no disparity error
        if (comma_symbol) begin
          disparity <= decoded_good[disparity] ? decoded_disparity[disparity]
                                               : decoded_disparity[!disparity];
          index <= 3'd1;
          crc <= '0;
        end else begin
          disparity <= decoded_disparity[disparity];
          if (index != 3'd0 && good) begin
            index <= index == 3'(MESSAGE_SYMBOLS - 1) ? 3'd0 : index + 1'b1;
            if (index != 3'(MESSAGE_SYMBOLS - 1)) begin
              crc <= crc8_byte(crc, decoded_data);
              content <= {decoded_data, content[39:8]};
            end else if (crc == decoded_data) begin
              message_valid <= 1'b1;
              message.epoch <= content[7:0];
              message.received <= content[23:8];
              message.freed <= content[39:24];
            end
          end else
            index <= '0;
        end
      end
    end

endmodule
