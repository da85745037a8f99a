module scheduler_credit
  import shaper_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            credit_valid,
  input  credit_message_t credit_message,
  input  logic            credit_tick,

  // pick in cycle k + 1, and a pick not yet delivered to the cell reader
  input  logic            pick,
  input  logic            pick_in_flight,
  input  logic            reader_sent,
  input  logic            tx_flush,
  input  logic [1:0]      reader_waiting,

  input  logic [15:0]     credit_depth,
  input  logic [15:0]     resync_wait,
  input  logic [15:0]     stall_timeout,

  output logic [15:0]     sent_count,
  output logic [15:0]     received,
  output logic [15:0]     freed,
  output logic [7:0]      epoch,
  output logic            skip,
  output logic            credit_positive,
  output logic [1:0]      outstanding,
  output logic            halted,
  output logic            resyncing,
  output logic            clock_lost,
  output logic            event_resync,
  output logic            event_halt,
  output logic            event_restart,
  output logic [15:0]     restart_cells
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WAIT
  } resync_state_t;

  resync_state_t state;
  logic [15:0] credit;
  logic        startup;
  logic        renumber;
  logic        same_epoch;
  logic        tick_seen;
  logic [5:0]  quiet;
  logic        halt_end;
  logic        new_epoch;
  logic        counts_changed;
  logic        stall_condition;
  logic [15:0] stall_count;
  logic        stall_expired;
  logic [15:0] wait_count;
  logic        resync_begin;
  logic        resync_done;

  // latest credit message
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      received <= '0;
      freed <= '0;
    end else if (credit_valid) begin
      received <= credit_message.received;
      freed <= credit_message.freed;
    end

  assign credit = freed + credit_depth - sent_count + 16'(skip);
  assign credit_positive = !credit[15] && credit != 16'd0;

  // outstanding cells
  // through a flush only the cells not yet started stay outstanding, and the
  // reader passes no cell end that the flush has counted
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) outstanding <= '0;
    else if (tx_flush) outstanding <= reader_waiting + 2'(pick_in_flight);
    else if (pick && !reader_sent) outstanding <= outstanding + 2'd1;
    else if (!pick && reader_sent && outstanding != 2'd0) outstanding <= outstanding - 2'd1;

  // credit clock watchdog
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tick_seen <= 1'b0;
      quiet <= '0;
    end else begin
      tick_seen <= credit_tick;
      if (credit_tick != tick_seen) quiet <= '0;
      else if (!clock_lost) quiet <= quiet + 6'd1;
    end

  assign clock_lost = quiet == 6'(WATCHDOG_CYCLES);

  // halt and resume
  assign event_halt = clock_lost && !halted;
  assign halt_end = halted && !clock_lost && credit_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) halted <= 1'b0;
    else if (event_halt) halted <= 1'b1;
    else if (halt_end) halted <= 1'b0;

  // stall timeout
  assign counts_changed = credit_valid
                       && (credit_message.received != received || credit_message.freed != freed);
  assign stall_condition = !credit_positive && outstanding == 2'd0 && state == IDLE && !halted;
  assign stall_expired = stall_condition && !counts_changed
                      && 17'(stall_count) + 17'd1 >= 17'(stall_timeout);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stall_count <= '0;
    else if (!stall_condition || counts_changed || stall_expired) stall_count <= '0;
    else stall_count <= stall_count + 16'd1;

  // A resynchronization takes S from the first message that arrives after
  // the wait has elapsed. A message that merely arrived during the wait can
  // predate the landing of the last cell and would leave S behind R.
  assign new_epoch = credit_valid && credit_message.epoch != epoch;
  assign resync_begin = !event_halt
                     && (halt_end || (state == IDLE && !halted && (startup || new_epoch || stall_expired)));
  assign resync_done = state == WAIT && !clock_lost && wait_count >= resync_wait && credit_valid;
  assign resyncing = state != IDLE;
  assign event_resync = resync_begin;

  // a halt abandons a resynchronization, and a full one follows it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      startup <= 1'b1;
      wait_count <= '0;
    end else begin
      startup <= 1'b0;
      if (event_halt) begin
        state <= IDLE;
      end else if (resync_begin) begin
        state <= DRAIN;
      end else if (state == DRAIN) begin
        if (outstanding == 2'd0 && !pick) begin
          state <= WAIT;
          wait_count <= '0;
        end
      end else if (state == WAIT) begin
        if (resync_done) state <= IDLE;
        if (wait_count != 16'hffff) wait_count <= wait_count + 16'd1;
      end
    end

  // epoch in use
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) epoch <= '0;
    else if (resync_done) epoch <= credit_message.epoch;

  // After a core reset or a far-end restart the numbering starts again from R.
  // Otherwise S is kept, and when cells were lost with no later cell to show
  // the gap, one number is skipped so that the next cell shows it. The skipped
  // number is one cell of credit until the far end counts the gap.
  assign same_epoch = !renumber && credit_message.epoch == epoch;
  assign event_restart = resync_done && !renumber && credit_message.epoch != epoch;
  assign restart_cells = credit_message.received;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) renumber <= 1'b1;
    else if (resync_done) renumber <= 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) skip <= 1'b0;
    else if (resync_done) skip <= same_epoch && sent_count != credit_message.received;
    else if (credit_valid && credit_message.received != received) skip <= 1'b0;

  // sent count
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sent_count <= '0;
    else if (resync_done && !same_epoch) sent_count <= credit_message.received;
    else if (resync_done && sent_count != credit_message.received) sent_count <= credit_message.received + 16'd1;
    else if (pick) sent_count <= sent_count + 16'd1;

endmodule
