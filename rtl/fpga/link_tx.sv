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
  localparam logic [10:0] IDLE_NEGATIVE = encode(K28_0, 1'b1, 1'b0);

  logic [63:0] word_data;

  logic       in_cell;
  logic [4:0] data_index;
  logic [7:0] upper_half [LANES];

  logic [7:0] pending_data [LANES];
  logic       pending_k;
  logic       pending_last;

  logic       encode_now;
  logic [9:0] symbol [LANES];
  logic       disparity [LANES];
  logic       symbol_last;

  logic [4:0] phase;
  logic       load;
  logic [9:0] held [LANES];
  logic       held_last;

  // two symbols every five cycles, taken in phases 0 and 2
  assign load = phase[0] || phase[2];
  assign word_data = fifo_word.data;

  // cell sequencing, one decision per symbol taken by the gearbox
  always_comb begin
    fifo_read = 1'b0;
    if (!in_cell && fifo_valid && !fifo_word.first)
      fifo_read = 1'b1;
    else if (load && in_cell && !data_index[0] && fifo_valid)
      fifo_read = 1'b1;
  end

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

  // encoding, the cycle after each load
  // Both disparity forms are encoded and the running disparity selects one at
  // the end, so the disparity loop passes one logic level instead of the tables.
  logic [10:0] encoded_negative [LANES];
  logic [10:0] encoded_positive [LANES];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      encoded_negative[lane] = encode(pending_data[lane], pending_k, 1'b0);
      encoded_positive[lane] = encode(pending_data[lane], pending_k, 1'b1);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) encode_now <= 1'b0;
    else encode_now <= load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      symbol_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        symbol[lane] <= IDLE_NEGATIVE[9:0];
        disparity[lane] <= 1'b0;
      end
    end else if (encode_now) begin
      symbol_last <= pending_last;
      for (int lane = 0; lane < LANES; lane++)
        {disparity[lane], symbol[lane]} <= disparity[lane] ? encoded_positive[lane] : encoded_negative[lane];
    end

  // gearbox
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= 5'b00001;
      held_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) held[lane] <= '0;
    end else begin
      phase <= {phase[3:0], phase[4]};
      if (load) begin
        held_last <= symbol_last;
        for (int lane = 0; lane < LANES; lane++) held[lane] <= symbol[lane];
      end
    end

  // output stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cell_done <= 1'b0;
      clock_bits <= '0;
      for (int lane = 0; lane < LANES; lane++) lane_bits[lane] <= '0;
    end else begin
      cell_done <= (phase[2] || phase[4]) && held_last;
      clock_bits <= 4'b0101;
      for (int lane = 0; lane < LANES; lane++)
        lane_bits[lane] <= ({4{phase[0]}} & symbol[lane][3:0])
                         | ({4{phase[1]}} & held[lane][7:4])
                         | ({4{phase[2]}} & {symbol[lane][1:0], held[lane][9:8]})
                         | ({4{phase[3]}} & held[lane][5:2])
                         | ({4{phase[4]}} & held[lane][9:6]);
    end

endmodule
