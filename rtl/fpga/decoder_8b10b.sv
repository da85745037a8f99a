module decoder_8b10b
  import line_code_pkg::*;
(
  input  logic [9:0] symbol,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       k,
  output logic       disparity_out,
  output logic       code_error,
  output logic       disparity_error
);

  localparam logic [127:0] SIX_VALID = {six_bit_valid(1'b1), six_bit_valid(1'b0)};
  localparam logic [319:0] SIX_VALUES = six_bit_values();
  localparam logic [31:0]  FOUR_VALID = {four_bit_valid(1'b1), four_bit_valid(1'b0)};
  localparam logic [47:0]  FOUR_VALUES = four_bit_values();
  localparam logic [15:0]  CONTROL_VALID = control_four_bit_valid();
  localparam logic [47:0]  CONTROL_VALUES = control_four_bit_values();

  logic [9:0] wire_order;
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] control_four;
  logic       k28;
  logic       alternate_seven;
  logic       needs_alternate [2];
  logic       control_seven;
  logic [1:0] valid;
  logic [1:0] after;

  assign wire_order = reverse10(symbol);
  assign six = wire_order[9:4];
  assign four = wire_order[3:0];

  // six-bit block
  assign k28 = six == 6'b001111 || six == 6'b110000;
  assign data[4:0] = SIX_VALUES[5 * six +: 5];

  // four-bit block
  assign control_four = six == 6'b110000 ? ~four : four;
  assign alternate_seven = four == 4'b0111 || four == 4'b1000;
  assign control_seven = alternate_seven && (data[4:0] == 5'd23 || data[4:0] == 5'd27
                                             || data[4:0] == 5'd29 || data[4:0] == 5'd30);
  assign needs_alternate[0] = data[4:0] == 5'd17 || data[4:0] == 5'd18 || data[4:0] == 5'd20;
  assign needs_alternate[1] = data[4:0] == 5'd11 || data[4:0] == 5'd13 || data[4:0] == 5'd14;
  assign k = k28 || control_seven;

  always_comb begin
    if (k28) data[7:5] = CONTROL_VALUES[3 * control_four +: 3];
    else if (alternate_seven || four == 4'b1110 || four == 4'b0001) data[7:5] = 3'd7;
    else data[7:5] = FOUR_VALUES[3 * four +: 3];
  end

  // validity at both starting disparities
  always_comb
    for (int d = 0; d < 2; d++) begin
      logic middle;
      logic four_ok;
      middle = 1'(d) ^ ($countones(six) != 3);
      if (k28)
        four_ok = CONTROL_VALID[control_four];
      else if (four == (middle ? 4'b1000 : 4'b0111))
        four_ok = needs_alternate[middle] || control_seven;
      else if (four == (middle ? 4'b0001 : 4'b1110))
        four_ok = !needs_alternate[middle];
      else
        four_ok = FOUR_VALID[{middle, four}];
      valid[d] = SIX_VALID[{1'(d), six}] && four_ok;
      after[d] = middle ^ ($countones(four) != 2);
    end

  always_comb begin
    code_error = 1'b0;
    disparity_error = 1'b0;
    disparity_out = after[disparity_in];
    if (!valid[disparity_in]) begin
      if (valid[!disparity_in]) disparity_error = 1'b1;
      else begin
        code_error = 1'b1;
        disparity_out = disparity_in;
      end
    end
  end

endmodule
