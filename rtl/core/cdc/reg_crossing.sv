module reg_crossing #(
  parameter int TIMEOUT = 256
) (
  input  logic        master_clk,
  input  logic        master_por_n,
  input  logic        master_rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  input  logic        slave_clk,
  input  logic        slave_por_n,
  input  logic        slave_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam int COUNT_BITS = $clog2(TIMEOUT);

  // master end
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_synced;
  logic        pending;
  logic        discard;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic        accept;
  logic        finish;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic        master_view_n;

  lib_reset_view master_reset (.clk(master_clk), .por_n(master_por_n), .rst_n(master_rst_n), .rst_view_n(master_view_n));
  lib_sync2 ack_sync (.clk(master_clk), .rst_n(master_por_n), .d(ack_toggle), .q(ack_synced));

  assign accept = req_valid && master_view_n && !pending && !resp_valid;
  assign finish = pending && ack_synced == request_toggle;

  always_ff @(posedge master_clk or negedge master_por_n)
    if (!master_por_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
      discard <= 1'b0;
      hold_write <= 1'b0;
      hold_address <= '0;
      hold_wdata <= '0;
      resp_valid <= 1'b0;
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= 1'b0;

      if (accept) begin
        hold_write <= req_write;
        hold_address <= req_address;
        hold_wdata <= req_wdata;
        request_toggle <= !request_toggle;
        pending <= 1'b1;
      end

      // a reset of the master domain drops the answer of the request in flight
      if (pending && !master_view_n) discard <= 1'b1;

      if (finish) begin
        pending <= 1'b0;
        discard <= 1'b0;
        resp_valid <= !discard && master_view_n;
        resp_rdata <= answer_rdata;
        resp_error <= answer_error;
      end
    end

  // slave end
  logic                  request_synced;
  logic                  issued;
  logic [COUNT_BITS-1:0] wait_count;
  logic                  slave_view_n;

  lib_reset_view slave_reset (.clk(slave_clk), .por_n(slave_por_n), .rst_n(slave_rst_n), .rst_view_n(slave_view_n));
  lib_sync2 request_sync (.clk(slave_clk), .rst_n(slave_por_n), .d(request_toggle), .q(request_synced));

  always_ff @(posedge slave_clk or negedge slave_por_n)
    if (!slave_por_n) begin
      ack_toggle <= 1'b0;
      issued <= 1'b0;
      wait_count <= '0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_wdata <= '0;
      answer_rdata <= '0;
      answer_error <= 1'b0;
    end else if (!issued) begin
      if (request_synced != ack_toggle) begin
        if (slave_view_n) begin
          issued <= 1'b1;
          wait_count <= '0;
          reg_valid <= 1'b1;
          reg_write <= hold_write;
          reg_address <= hold_address;
          reg_wdata <= hold_wdata;
        end else begin
          answer_rdata <= '0;
          answer_error <= 1'b1;
          ack_toggle <= !ack_toggle;
        end
      end
    end else begin
      wait_count <= wait_count + 1'b1;
      if (reg_ack || !slave_view_n || wait_count == COUNT_BITS'(TIMEOUT - 1)) begin
        issued <= 1'b0;
        reg_valid <= 1'b0;
        answer_rdata <= reg_ack ? reg_rdata : '0;
        answer_error <= reg_ack ? reg_error : 1'b1;
        ack_toggle <= !ack_toggle;
      end
    end

endmodule
