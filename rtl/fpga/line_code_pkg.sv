package line_code_pkg;

  // 5b/6b codes at negative disparity, abcdei with a on the left
  function automatic logic [5:0] six_bit_negative(input logic [4:0] value);
    case (value)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // codes whose positive-disparity form is the complement
  function automatic logic six_bit_alternates(input logic [4:0] value);
    case (value)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd7, 5'd8, 5'd15, 5'd16,
      5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // 3b/4b codes at negative disparity, fghj with f on the left
  function automatic logic [3:0] four_bit_negative(input logic [2:0] value);
    case (value)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic four_bit_alternates(input logic [2:0] value);
    return value == 3'd0 || value == 3'd3 || value == 3'd4 || value == 3'd7;
  endfunction

  function automatic logic [5:0] six_bit(input logic [4:0] value, input logic disparity);
    if (disparity && six_bit_alternates(value)) return ~six_bit_negative(value);
    return six_bit_negative(value);
  endfunction

  function automatic logic is_control(input logic [7:0] data);
    return data[4:0] == 5'd28
        || (data[7:5] == 3'd7 && (data[4:0] == 5'd23 || data[4:0] == 5'd27
                                  || data[4:0] == 5'd29 || data[4:0] == 5'd30));
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) result[i] = value[9 - i];
    return result;
  endfunction

  // four-bit codes with the alternate form taken after a positive six-bit block
  function automatic logic [3:0] four_bit(input logic [2:0] value, input logic middle);
    if (middle && four_bit_alternates(value)) return ~four_bit_negative(value);
    return four_bit_negative(value);
  endfunction

  // returns {disparity after the symbol, symbol}, with bit a of the symbol in bit 0 and a positive
  // disparity as 1; a control flag on a byte that is no control code gives the data code
  function automatic logic [10:0] encode(input logic [7:0] data, input logic k,
                                         input logic disparity);
    logic [4:0] low;
    logic [2:0] high;
    logic       control;
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic       alternate;

    low = data[4:0];
    high = data[7:5];
    control = k && is_control(data);

    if (control && low == 5'd28) begin
      six = disparity ? 6'b110000 : 6'b001111;
      middle = !disparity;
    end else begin
      six = six_bit(low, disparity);
      middle = disparity ^ (six_bit_alternates(low) && low != 5'd7);
    end

    alternate = high == 3'd7 && (control
                                 || (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                                 || (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
    if (alternate) four = middle ? 4'b1000 : 4'b0111;
    else if (control) four = disparity ? ~four_bit(high, 1'b1) : four_bit(high, 1'b1);
    else four = four_bit(high, middle);

    return {middle ^ (high == 3'd0 || high == 3'd4 || high == 3'd7), reverse10({six, four})};
  endfunction

  // decoding tables, built from the coding tables above
  function automatic logic [63:0] six_bit_valid(input logic disparity);
    logic [63:0] valid;
    valid = '0;
    for (int value = 0; value < 32; value++) valid[six_bit(5'(value), disparity)] = 1'b1;
    valid[disparity ? 6'b110000 : 6'b001111] = 1'b1;
    return valid;
  endfunction

  // value tables are flat vectors, entry n at bits of n times the value width
  function automatic logic [319:0] six_bit_values();
    logic [319:0] values;
    values = '0;
    for (int value = 0; value < 32; value++) begin
      values[5 * six_bit(5'(value), 1'b0) +: 5] = 5'(value);
      values[5 * six_bit(5'(value), 1'b1) +: 5] = 5'(value);
    end
    values[5 * 6'b001111 +: 5] = 5'd28;
    values[5 * 6'b110000 +: 5] = 5'd28;
    return values;
  endfunction

  // data codes other than x.7, by the disparity after the six bits
  function automatic logic [15:0] four_bit_valid(input logic middle);
    logic [15:0] valid;
    valid = '0;
    for (int value = 0; value < 7; value++) valid[four_bit(3'(value), middle)] = 1'b1;
    return valid;
  endfunction

  function automatic logic [47:0] four_bit_values();
    logic [47:0] values;
    values = {16{3'd7}};
    for (int value = 0; value < 7; value++) begin
      values[3 * four_bit(3'(value), 1'b0) +: 3] = 3'(value);
      values[3 * four_bit(3'(value), 1'b1) +: 3] = 3'(value);
    end
    return values;
  endfunction

  // K28 codes in their negative form
  function automatic logic [3:0] control_four_bit(input logic [2:0] value);
    return value == 3'd7 ? 4'b1000 : four_bit(value, 1'b1);
  endfunction

  function automatic logic [15:0] control_four_bit_valid();
    logic [15:0] valid;
    valid = '0;
    for (int value = 0; value < 8; value++) valid[control_four_bit(3'(value))] = 1'b1;
    return valid;
  endfunction

  function automatic logic [47:0] control_four_bit_values();
    logic [47:0] values;
    values = '0;
    for (int value = 0; value < 8; value++) values[3 * control_four_bit(3'(value)) +: 3] = 3'(value);
    return values;
  endfunction

endpackage
