module link_tx
  import shaper_pkg::*;
  import line_code_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // transmit FIFO read side, show-ahead
  input  logic       fifo_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tx_word_t   fifo_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       fifo_cell_available,
  output logic       fifo_read,

  // parallel bits for ODDRX2F, bit 0 first
  output logic [3:0] lane_bits [4],
  output logic [3:0] clock_bits,
  output logic       cell_done
);

  localparam int LANES = 4;
  localparam int DATA_SYMBOLS = 18;

  // code parts that do not depend on the running disparity, with the four-bit
  // block after a negative and after a positive six-bit block
  typedef struct packed {
    logic [5:0] six_negative;
    logic       six_alternates;
    logic       six_unbalanced;
    logic [3:0] four_after_negative;
    logic [3:0] four_after_positive;
    logic       four_unbalanced;
  } code_parts_t;

  // the same code as encode(), with k marking a K28 code, the only control codes sent
  function automatic code_parts_t code_parts(input logic [7:0] data, input logic k);
    logic [4:0]  low;
    logic [2:0]  high;
    code_parts_t parts;

    low = data[4:0];
    high = data[7:5];
    parts.four_unbalanced = high == 3'd0 || high == 3'd4 || high == 3'd7;
    if (k) begin
      parts.six_negative = 6'b001111;
      parts.six_alternates = 1'b1;
      parts.six_unbalanced = 1'b1;
      parts.four_after_negative = high == 3'd7 ? 4'b0111 : ~four_bit(high, 1'b1);
      parts.four_after_positive = high == 3'd7 ? 4'b1000 : four_bit(high, 1'b1);
    end else begin
      parts.six_negative = six_bit_negative(low);
      parts.six_alternates = six_bit_alternates(low);
      parts.six_unbalanced = six_bit_alternates(low) && low != 5'd7;
      parts.four_after_negative = high == 3'd7 && (low == 5'd17 || low == 5'd18 || low == 5'd20)
                                  ? 4'b0111 : four_bit(high, 1'b0);
      parts.four_after_positive = high == 3'd7 && (low == 5'd11 || low == 5'd13 || low == 5'd14)
                                  ? 4'b1000 : four_bit(high, 1'b1);
    end
    return parts;
  endfunction

  // {disparity after the symbol, symbol}, as encode() returns them
  function automatic logic [10:0] code_finish(input code_parts_t parts, input logic disparity);
    logic       middle;
    logic [5:0] six;
    logic [3:0] four;

    middle = disparity ^ parts.six_unbalanced;
    six = disparity && parts.six_alternates ? ~parts.six_negative : parts.six_negative;
    four = middle ? parts.four_after_positive : parts.four_after_negative;
    return {middle ^ parts.four_unbalanced, reverse10({six, four})};
  endfunction

  localparam logic [10:0] IDLE_NEGATIVE = encode(K28_0, 1'b1, 1'b0);
  localparam code_parts_t IDLE_PARTS = code_parts(K28_0, 1'b1);

  logic [63:0] word_data;

  logic       in_cell;
  logic [4:0] data_index;
  logic [7:0] upper_half [LANES];

  logic [7:0] pending_data [LANES];
  logic       pending_k;
  logic       pending_last;

  code_parts_t coded [LANES];
  logic        coded_last;

  logic [9:0] symbol [LANES];
  logic       disparity [LANES];
  logic       symbol_last;

  logic [4:0] phase;
  logic       load;
  logic       read_slot;
  logic [9:0] held [LANES];
  logic       held_last;

  // two symbols every five cycles, loaded in phases 4 and 1 and taken by the gearbox in phases 0 and 2
  assign load = phase[4] || phase[1];
  assign word_data = fifo_word.data;

  // fifo read
  // The read slot is registered in the cycle before its load, so the read
  // enable of the fifo sees registers only and no phase decode.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_slot <= 1'b0;
    else read_slot <= (phase[3] || phase[0]) && in_cell && !data_index[0];

  assign fifo_read = fifo_valid && (read_slot || (!in_cell && !fifo_word.first));

  // cell sequencing, one decision per symbol taken by the gearbox
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_cell <= 1'b0;
      data_index <= '0;
      pending_k <= 1'b1;
      pending_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending_data[lane] <= K28_0;
        upper_half[lane] <= '0;
      end
    end else if (load) begin
      pending_last <= 1'b0;

      if (!in_cell) begin
        pending_k <= 1'b1;
        data_index <= '0;
        if (fifo_valid && fifo_word.first && fifo_cell_available) begin
          in_cell <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) pending_data[lane] <= K28_5;
        end else
          for (int lane = 0; lane < LANES; lane++) pending_data[lane] <= K28_0;

      end else if (!data_index[0]) begin
        data_index <= data_index + 1'b1;
        if (fifo_valid) begin
          pending_k <= 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            pending_data[lane] <= word_data[8 * lane +: 8];
            upper_half[lane] <= word_data[32 + 8 * lane +: 8];
          end
        end else begin
          // end a cell cut by a FIFO flush with idle at once, so that the far end drops it as short
          in_cell <= 1'b0;
          pending_k <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) pending_data[lane] <= K28_0;
        end

      end else begin
        data_index <= data_index + 1'b1;
        pending_k <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) pending_data[lane] <= upper_half[lane];
        if (data_index == 5'(DATA_SYMBOLS - 1)) begin
          in_cell <= 1'b0;
          pending_last <= 1'b1;
        end
      end
    end

  // encoding, in the two cycles after each load
  // The first cycle registers the parts of each code that do not depend on the
  // running disparity, and the second combines them with it, so that neither
  // cycle holds the whole table and the disparity loop passes one logic level.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      coded_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) coded[lane] <= IDLE_PARTS;
    end else if (phase[0] || phase[2]) begin
      coded_last <= pending_last;
      for (int lane = 0; lane < LANES; lane++) coded[lane] <= code_parts(pending_data[lane], pending_k);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbol_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        symbol[lane] <= IDLE_NEGATIVE[9:0];
        disparity[lane] <= 1'b0;
      end
    end else if (phase[1] || phase[3]) begin
      symbol_last <= coded_last;
      for (int lane = 0; lane < LANES; lane++)
        {disparity[lane], symbol[lane]} <= code_finish(coded[lane], disparity[lane]);
    end

  // gearbox
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= 5'b00001;
      held_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) held[lane] <= '0;
    end else begin
      phase <= {phase[3:0], phase[4]};
      if (phase[0] || phase[2]) begin
        held_last <= symbol_last;
        for (int lane = 0; lane < LANES; lane++) held[lane] <= symbol[lane];
      end
    end

  // output stage
  // The ODDRX2F takes this stage's bits at the second edge after it, and the
  // cell_sent crossing takes cell_done at that same edge, so a reset before it
  // drops both the cell's last bits and the pulse, and a reset after it neither.
  logic done_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_delay <= 1'b0;
      cell_done <= 1'b0;
      clock_bits <= '0;
      for (int lane = 0; lane < LANES; lane++) lane_bits[lane] <= '0;
    end else begin
      done_delay <= (phase[2] || phase[4]) && held_last;
      cell_done <= done_delay;
      clock_bits <= 4'b0101;
      for (int lane = 0; lane < LANES; lane++)
        lane_bits[lane] <= ({4{phase[0]}} & symbol[lane][3:0])
                         | ({4{phase[1]}} & held[lane][7:4])
                         | ({4{phase[2]}} & {symbol[lane][1:0], held[lane][9:8]})
                         | ({4{phase[3]}} & held[lane][5:2])
                         | ({4{phase[4]}} & held[lane][9:6]);
    end

endmodule
