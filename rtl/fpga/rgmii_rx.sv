module rgmii_rx
  import shaper_pkg::*;
  import ethernet_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          por_n,

  // IDDRX1F outputs for RXD and RX_CTL
  input  logic [3:0]    rxd_rise,
  input  logic [3:0]    rxd_fall,
  input  logic          ctl_rise,
  input  logic          ctl_fall,

  // ingress FIFO write side
  output logic          fifo_write,
  output ingress_word_t fifo_word,
  input  logic          fifo_ready,

  output logic          frame_good,
  output logic          frame_error,
  output logic          frame_dropped,
  output logic          rx_toggle
);

  localparam int MIN_FRAME_BYTES = 64;

  // the watchdog toggle sees only the power-on reset, so that it runs again while the domain
  // is still held in reset
  logic [3:0] toggle_count;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      toggle_count <= '0;
      rx_toggle <= 1'b0;
    end else begin
      toggle_count <= toggle_count + 1'b1;
      if (toggle_count == 4'd15) rx_toggle <= !rx_toggle;
    end

  // sample stage
  // The IDDRX1F outputs go straight into flops, so that the paths out of the
  // I/O cells pass no logic.
  logic [3:0] rxd_rise_sample;
  logic [3:0] rxd_fall_sample;
  logic       ctl_rise_sample;
  logic       ctl_fall_sample;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rxd_rise_sample <= '0;
      rxd_fall_sample <= '0;
      ctl_rise_sample <= 1'b0;
      ctl_fall_sample <= 1'b0;
    end else begin
      rxd_rise_sample <= rxd_rise;
      rxd_fall_sample <= rxd_fall;
      ctl_rise_sample <= ctl_rise;
      ctl_fall_sample <= ctl_fall;
    end

  // input register
  // the preamble and SFD compares are registered with the byte, so that they
  // take no logic level from the frame state in the next cycle
  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;
  logic       rx_preamble;
  logic       rx_sfd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_byte <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
      rx_preamble <= 1'b0;
      rx_sfd <= 1'b0;
    end else begin
      rx_byte <= {rxd_fall_sample, rxd_rise_sample};
      rx_dv <= ctl_rise_sample;
      rx_er <= ctl_rise_sample ^ ctl_fall_sample;
      rx_preamble <= {rxd_fall_sample, rxd_rise_sample} == PREAMBLE;
      rx_sfd <= {rxd_fall_sample, rxd_rise_sample} == SFD;
    end

  // frame state
  typedef enum logic [1:0] {IDLE, PREAMBLE_BYTES, FRAME, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] byte_count;
  logic        below_max;
  logic        within_max;
  logic        saw_error;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        first_pending;
  logic        cut;
  logic        frame_end;
  logic        bad_frame;

  // each word is offered for one cycle only, because the PHY cannot be stalled, and a refused word
  // cuts the frame
  assign cut = fifo_write && !fifo_ready;
  assign frame_end = state == FRAME && !rx_dv;
  assign bad_frame = saw_error || crc != CRC_RESIDUE || byte_count < 11'(MIN_FRAME_BYTES) || !within_max;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      crc <= '1;
      byte_count <= '0;
      below_max <= 1'b1;
      within_max <= 1'b1;
      saw_error <= 1'b0;
      word_data <= '0;
      word_bytes <= '0;
      first_pending <= 1'b0;
      fifo_write <= 1'b0;
      fifo_word <= '0;
    end else begin
      fifo_write <= 1'b0;

      case (state)
        // the sfd may come with no preamble byte before it
        IDLE, PREAMBLE_BYTES:
          if (!rx_dv) state <= IDLE;
          else if (rx_sfd) begin
            state <= FRAME;
            crc <= '1;
            byte_count <= '0;
            below_max <= 1'b1;
            within_max <= 1'b1;
            saw_error <= 1'b0;
            word_data <= '0;
            word_bytes <= '0;
            first_pending <= 1'b1;
          end else if (rx_preamble)
            state <= PREAMBLE_BYTES;
          else
            state <= DISCARD;

        FRAME:
          if (cut && rx_dv)
            state <= DISCARD;
          else if (cut)
            state <= IDLE;
          else if (rx_dv) begin
            crc <= crc32_byte(crc, rx_byte);
            if (rx_er) saw_error <= 1'b1;
            // below_max and within_max follow byte_count < and <= the maximum
            if (within_max) begin
              byte_count <= byte_count + 1'b1;
              if (byte_count == 11'(MAX_FRAME_BYTES - 1)) below_max <= 1'b0;
              if (byte_count == 11'(MAX_FRAME_BYTES)) within_max <= 1'b0;
            end

            if (below_max) begin
              if (word_bytes == 4'd8) begin
                fifo_write <= 1'b1;
                fifo_word.data <= word_data;
                fifo_word.count_m1 <= 3'd7;
                fifo_word.first <= first_pending;
                fifo_word.last <= 1'b0;
                fifo_word.error <= 1'b0;
                fifo_word.oversize <= 1'b0;
                first_pending <= 1'b0;
                word_data <= 64'(rx_byte);
                word_bytes <= 4'd1;
              end else begin
                word_data[8 * word_bytes[2:0] +: 8] <= rx_byte;
                word_bytes <= word_bytes + 1'b1;
              end
            end
          end else begin
            state <= IDLE;
            if (word_bytes != 4'd0) begin
              fifo_write <= 1'b1;
              fifo_word.data <= word_data;
              fifo_word.count_m1 <= 3'(word_bytes - 1'b1);
              fifo_word.first <= first_pending;
              fifo_word.last <= 1'b1;
              fifo_word.error <= bad_frame;
              fifo_word.oversize <= !within_max;
            end
          end

        default:
          if (!rx_dv) state <= IDLE;
      endcase
    end

  // status pulses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_good <= 1'b0;
      frame_error <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_good <= fifo_write && fifo_ready && fifo_word.last && !fifo_word.error;
      frame_error <= (fifo_write && fifo_ready && fifo_word.last && fifo_word.error)
                     || (frame_end && !cut && word_bytes == 4'd0);
      frame_dropped <= cut;
    end

endmodule
