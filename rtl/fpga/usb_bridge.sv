module usb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // synchronous FIFO of the bridge chip
  input  logic [7:0]  data_in,
  output logic [7:0]  data_out,
  output logic        data_oe,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,
  output logic        siwu_n,

  // register requests
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  localparam logic [7:0] REQUEST_START = 8'hA5;
  localparam logic [7:0] ANSWER_START = 8'h5A;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_ERROR = 8'h01;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h02;

  typedef enum logic [1:0] {RECEIVE, REQUEST, TURNAROUND, ANSWER} state_t;

  state_t      state;
  logic [2:0]  position;
  logic [7:0]  command;
  logic        taken;
  logic        complete;
  logic        known;
  logic [55:0] answer;
  logic [2:0]  answer_left;

  assign siwu_n = 1'b1;
  assign data_out = answer[55:48];

  // request parsing, one byte per rising edge with RD# and RXF# low
  assign taken = state == RECEIVE && !rd_n && !rxf_n;
  assign known = data_in == COMMAND_WRITE || data_in == COMMAND_READ;

  always_comb begin
    complete = 1'b0;
    if (taken)
      case (position)
        3'd1: complete = !known;
        3'd3: complete = command == COMMAND_READ;
        3'd7: complete = 1'b1;
        default: complete = 1'b0;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= RECEIVE;
      position <= '0;
      command <= '0;
      oe_n <= 1'b1;
      rd_n <= 1'b1;
      wr_n <= 1'b1;
      data_oe <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_wdata <= '0;
      answer <= '0;
      answer_left <= '0;
    end else
      case (state)
        RECEIVE: begin
          if (taken) begin
            position <= position + 1'b1;
            if (position == 3'd0 && data_in != REQUEST_START) position <= '0;
            if (position == 3'd1) command <= data_in;
            if (position == 3'd2 || position == 3'd3) req_address <= {req_address[7:0], data_in};
            if (position >= 3'd4) req_wdata <= {req_wdata[23:0], data_in};
          end

          // OE# leads RD# by one cycle, and both rise with the last byte of a request
          if (complete) begin
            oe_n <= 1'b1;
            rd_n <= 1'b1;
            position <= '0;
            if (position == 3'd1) begin
              state <= TURNAROUND;
              answer <= {ANSWER_START, data_in, STATUS_UNKNOWN, 32'h0};
              answer_left <= 3'd3;
            end else begin
              state <= REQUEST;
              req_valid <= 1'b1;
              req_write <= command == COMMAND_WRITE;
            end
          end else if (rxf_n) begin
            oe_n <= 1'b1;
            rd_n <= 1'b1;
          end else begin
            oe_n <= 1'b0;
            rd_n <= oe_n;
          end
        end

        REQUEST:
          if (resp_valid) begin
            req_valid <= 1'b0;
            state <= ANSWER;
            data_oe <= 1'b1;
            wr_n <= 1'b0;
            if (req_write) begin
              answer <= {ANSWER_START, COMMAND_WRITE, resp_error ? STATUS_ERROR : STATUS_OK, 32'h0};
              answer_left <= 3'd3;
            end else begin
              answer <= {ANSWER_START, COMMAND_READ, resp_error ? STATUS_ERROR : STATUS_OK,
                         resp_error ? 32'h0 : resp_rdata};
              answer_left <= 3'd7;
            end
          end

        TURNAROUND: begin
          state <= ANSWER;
          data_oe <= 1'b1;
          wr_n <= 1'b0;
        end

        default:
          // a byte leaves on each rising edge with WR# and TXE# low
          if (!txe_n) begin
            answer <= {answer[47:0], 8'h00};
            answer_left <= answer_left - 1'b1;
            if (answer_left == 3'd1) begin
              state <= RECEIVE;
              data_oe <= 1'b0;
              wr_n <= 1'b1;
            end
          end
      endcase

endmodule
