`timescale 1ps / 1fs

module sdram_model #(
  // Read data reaches the FPGA pins a window after the device clock edge. The
  // simulation gives the forwarded clock no output delay, so the window adds
  // the FPGA clock to output and both board flights to tOH and to tAC, at their
  // minimum for the hold and at their maximum for the valid data.
  parameter int DATA_HOLD_PS = 2000 + 500 + 2500 + 500,
  parameter int DATA_VALID_PS = 4500 + 1000 + 5400 + 1000
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  tri   [31:0] dq
);

  logic [31:0] memory [int unsigned];
  logic [12:0] open_row [4];
  logic [2:0]  cas_latency = 3'd2;
  int          burst_length = 1;

  logic        reading = 1'b0;
  logic        writing = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  int          burst_left = 0;

  logic [31:0] read_pipe [4];
  logic [3:0]  read_valid = '0;
  logic [3:0]  read_mask [4];
  logic [31:0] drive_data = '0;
  logic        drive = 1'b0;
  logic        word_out;
  logic        word_out_before = 1'b0;

  assign dq = drive ? drive_data : 'z;

  function automatic int unsigned key(input logic [1:0] bank, input logic [12:0] row,
                                      input logic [8:0] column);
    return {8'd0, bank, row, column};
  endfunction

  task automatic read_word(output logic [31:0] word);
    int unsigned address;
    address = key(burst_bank, open_row[burst_bank], burst_column);
    word = memory.exists(address) ? memory[address] : 32'd0;
  endtask

  task automatic write_word();
    int unsigned address;
    logic [31:0] word;
    address = key(burst_bank, open_row[burst_bank], burst_column);
    word = memory.exists(address) ? memory[address] : 32'd0;
    for (int lane = 0; lane < 4; lane++)
      if (!dqm[lane]) word[8 * lane +: 8] = dq[8 * lane +: 8];
    memory[address] = word;
  endtask

  always @(posedge clk) begin
    logic [31:0] word;
    logic issue_read;
    issue_read = 1'b0;

    // command decode
    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: open_row[ba] = a;
        3'b101: begin
          reading = 1'b1;
          writing = 1'b0;
          burst_bank = ba;
          burst_column = a[8:0];
          burst_left = burst_length;
        end
        3'b100: begin
          writing = 1'b1;
          reading = 1'b0;
          burst_bank = ba;
          burst_column = a[8:0];
          burst_left = burst_length;
        end
        3'b110: begin
          reading = 1'b0;
          writing = 1'b0;
        end
        3'b000: begin
          cas_latency = a[6:4];
          case (a[2:0])
            3'd0: burst_length = 1;
            3'd1: burst_length = 2;
            3'd2: burst_length = 4;
            3'd3: burst_length = 8;
            default: burst_length = 512;
          endcase
        end
        default: ;
      endcase
    end

    // burst data
    if (writing && burst_left > 0) begin
      write_word();
      burst_column = burst_column + 1'b1;
      burst_left = burst_left - 1;
      if (burst_left == 0) writing = 1'b0;
    end else if (reading && burst_left > 0) begin
      read_word(word);
      issue_read = 1'b1;
      burst_column = burst_column + 1'b1;
      burst_left = burst_left - 1;
      if (burst_left == 0) reading = 1'b0;
    end

    // read latency pipeline
    for (int stage = 3; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage - 1];
      read_valid[stage] = read_valid[stage - 1];
    end
    read_pipe[0] = word;
    read_valid[0] = issue_read;

    // Between the hold and the valid time the bus carries the inverse of the
    // coming word, so that a capture there cannot pass.
    // Each word is copied into its own process, because an intra-assignment
    // delay in Verilator reads its right-hand side only when the delay ends.
    word_out = read_valid[cas_latency - 1];
    if (word_out || word_out_before)
      fork
        begin
          automatic logic valid = word_out;
          automatic logic [31:0] value = read_pipe[cas_latency - 1];
          #(DATA_HOLD_PS);
          drive = 1'b1;
          drive_data = ~value;
          #(DATA_VALID_PS - DATA_HOLD_PS);
          drive = valid;
          drive_data = value;
        end
      join_none
    word_out_before = word_out;
  end

endmodule
