module shaper_core
  import shaper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // ingress FIFO read sides
  input  logic                 in_valid [PORTS],
  input  ingress_word_t        in_word [PORTS],
  output logic                 in_ready [PORTS],
  input  logic                 in_flush [PORTS],
  input  logic                 rx_tick [PORTS],
  output logic                 rx_clock_lost [PORTS],

  // transmit FIFO write sides
  output logic                 tx_valid [PORTS],
  output tx_word_t             tx_word [PORTS],
  input  logic                 tx_ready [PORTS],
  input  logic                 tx_flush [PORTS],
  input  logic                 cell_sent [PORTS],

  // credit receivers
  input  logic                 credit_valid [PORTS],
  input  credit_message_t      credit_message [PORTS],
  input  logic                 credit_tick [PORTS],

  // register bus
  input  logic                 reg_valid,
  input  logic                 reg_table_write,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // scheduling trace
  output logic                 trace_valid,
  output trace_record_t        trace_record,
  input  logic                 trace_ready,

  // pause requests of the ingress ports
  output logic                 pause_request [PORTS],
  output logic [15:0]          pause_quanta [PORTS]
);

  // cycle counter and phase
  logic [31:0] cycle;
  logic [1:0]  phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cycle <= '0;
    else cycle <= cycle + 32'd1;

  assign phase = cycle[1:0];

  // phase copies
  // The segmenters, the buffer and the readers each count the phase
  // themselves, reset with the cycle count, so that no phase net has to
  // cross the die.
  logic [1:0] segmenter_phase [PORTS];
  logic [1:0] reader_phase [PORTS];
  logic [1:0] buffer_phase;

  for (genvar i = 0; i < PORTS; i++) begin : g_phase
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        segmenter_phase[i] <= '0;
        reader_phase[i] <= '0;
      end else begin
        segmenter_phase[i] <= segmenter_phase[i] + 2'd1;
        reader_phase[i] <= reader_phase[i] + 2'd1;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) buffer_phase <= '0;
    else buffer_phase <= buffer_phase + 2'd1;

  // rxc watchdogs
  logic [5:0] rx_quiet [PORTS];
  logic       rx_last_tick [PORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        rx_quiet[i]     <= '0;
        rx_last_tick[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        rx_last_tick[i] <= rx_tick[i];
        if (rx_tick[i] != rx_last_tick[i]) rx_quiet[i] <= '0;
        else if (rx_quiet[i] != 6'(WATCHDOG_CYCLES)) rx_quiet[i] <= rx_quiet[i] + 6'd1;
      end
    end

  always_comb
    for (int i = 0; i < PORTS; i++) rx_clock_lost[i] = rx_quiet[i] == 6'(WATCHDOG_CYCLES);

  // settings and statistics
  logic [2:0]           pcp_class [CLASSES];
  logic [2:0]           default_class [PORTS];
  logic [6:0]           default_dest [PORTS];
  logic [1:0]           dest_port [DESTS];
  logic [11:0]          pair_limit [PORTS][PORTS];
  logic                 inject_armed;
  logic                 inject_double;
  logic                 inject_done;
  logic [11:0]          free_count;
  logic [11:0]          pair_count [PORTS][PORTS];
  logic [3:0]           corrected_words;
  logic [3:0]           uncorrectable_words;

  // segmenter signals
  logic                 pop_request [PORTS];
  logic                 pop_valid [PORTS];
  logic [CELL_BITS-1:0] pop_index;
  logic                 release_valid [PORTS];
  logic [CELL_BITS-1:0] release_index [PORTS];
  logic [1:0]           release_port [PORTS];
  logic                 release_grant [PORTS];
  logic                 cell_write [PORTS];
  logic [CELL_BITS-1:0] cell_index [PORTS];
  logic [71:0]          cell_words [PORTS][WORDS_PER_CELL];
  logic [1:0]           cell_port [PORTS];
  logic                 link_write [PORTS];
  logic [CELL_BITS-1:0] link_cell [PORTS];
  link_entry_t          link_data [PORTS];
  logic                 segment_commit_valid [PORTS];
  commit_t              segment_commit [PORTS];
  logic [1:0]           segment_commit_port [PORTS];
  logic                 segment_response_valid [PORTS];
  logic                 segment_response_accept [PORTS];
  logic                 event_committed [PORTS];
  logic                 event_error [PORTS];
  logic                 event_admission [PORTS];
  logic                 event_queue_limit [PORTS];
  logic                 event_cut [PORTS];

  // cell reader signals
  logic                 next_read_request [PORTS];
  logic [CELL_BITS-1:0] next_read_index [PORTS];
  logic                 read_request [PORTS];
  logic [CELL_BITS-1:0] read_index [PORTS];
  logic                 read_valid [PORTS];
  logic [63:0]          read_words [WORDS_PER_CELL];
  logic                 read_error;
  logic [1:0]           cells_lost [PORTS];

  // scheduler signals
  logic                 commit_valid [PORTS];
  commit_t              commit [PORTS];
  logic                 response_valid [PORTS];
  logic                 response_accept [PORTS];
  logic [1:0]           response_ingress [PORTS];
  logic                 link_read_valid [PORTS];
  logic [CELL_BITS-1:0] link_read_cell [PORTS];
  link_entry_t          link_in_data;
  link_entry_t          link_out_data;
  logic                 link_out_write [PORTS];
  logic [CELL_BITS-1:0] link_out_write_cell [PORTS];
  link_entry_t          link_out_write_data [PORTS];
  logic                 pick_valid [PORTS];
  pick_t                pick [PORTS];
  logic [1:0]           reader_waiting [PORTS];
  logic                 reader_sent [PORTS];
  logic                 scheduler_reg_valid [PORTS];
  logic                 scheduler_reg_ack [PORTS];
  logic [31:0]          scheduler_reg_rdata [PORTS];
  logic                 scheduler_reg_error [PORTS];
  logic                 scheduler_trace_valid [PORTS];
  trace_record_t        scheduler_trace_record [PORTS];
  logic                 event_resync [PORTS];
  logic                 event_halt [PORTS];
  logic                 event_restart [PORTS];
  logic [15:0]          restart_cells [PORTS];
  logic                 event_committed_pick [PORTS];
  logic                 port_halted [PORTS];

  core_registers registers (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cycle                  (cycle),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_address            (reg_address),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reg_error              (reg_error),
    .scheduler_reg_valid    (scheduler_reg_valid),
    .scheduler_reg_ack      (scheduler_reg_ack),
    .scheduler_reg_rdata    (scheduler_reg_rdata),
    .scheduler_reg_error    (scheduler_reg_error),
    .pcp_class              (pcp_class),
    .default_class          (default_class),
    .default_dest           (default_dest),
    .dest_port              (dest_port),
    .pair_limit             (pair_limit),
    .inject_armed           (inject_armed),
    .inject_double          (inject_double),
    .inject_done            (inject_done),
    .free_count             (free_count),
    .pair_count             (pair_count),
    .corrected_words        (corrected_words),
    .uncorrectable_words    (uncorrectable_words),
    .event_committed        (event_committed),
    .event_error            (event_error),
    .event_admission        (event_admission),
    .event_queue_limit      (event_queue_limit),
    .event_cut              (event_cut),
    .event_picked           (pick_valid),
    .cells_lost             (cells_lost),
    .event_resync           (event_resync),
    .event_halt             (event_halt),
    .event_restart          (event_restart),
    .restart_cells          (restart_cells),
    .event_committed_pick   (event_committed_pick),
    .port_halted            (port_halted),
    .pause_request          (pause_request),
    .pause_quanta           (pause_quanta),
    .scheduler_trace_valid  (scheduler_trace_valid),
    .scheduler_trace_record (scheduler_trace_record),
    .trace_valid            (trace_valid),
    .trace_record           (trace_record),
    .trace_ready            (trace_ready)
  );

  // segmenters
  for (genvar i = 0; i < PORTS; i++) begin : ingress
    segmenter #(.INDEX(i)) segmenter (
      .clk               (clk),
      .rst_n             (rst_n),
      .phase             (segmenter_phase[i]),
      .in_valid          (in_valid[i]),
      .in_word           (in_word[i]),
      .in_ready          (in_ready[i]),
      .in_flush          (in_flush[i]),
      .pcp_class         (pcp_class),
      .default_class     (default_class[i]),
      .default_dest      (default_dest[i]),
      .dest_port         (dest_port),
      .pair_limit        (pair_limit[i]),
      .pair_count        (pair_count[i]),
      .pop_request       (pop_request[i]),
      .pop_valid         (pop_valid[i]),
      .pop_index         (pop_index),
      .release_valid     (release_valid[i]),
      .release_index     (release_index[i]),
      .release_port      (release_port[i]),
      .release_grant     (release_grant[i]),
      .cell_write        (cell_write[i]),
      .cell_index        (cell_index[i]),
      .cell_words        (cell_words[i]),
      .cell_port         (cell_port[i]),
      .link_write        (link_write[i]),
      .link_cell         (link_cell[i]),
      .link_data         (link_data[i]),
      .commit_valid      (segment_commit_valid[i]),
      .commit            (segment_commit[i]),
      .commit_port       (segment_commit_port[i]),
      .response_valid    (segment_response_valid[i]),
      .response_accept   (segment_response_accept[i]),
      .event_committed   (event_committed[i]),
      .event_error       (event_error[i]),
      .event_admission   (event_admission[i]),
      .event_queue_limit (event_queue_limit[i]),
      .event_cut         (event_cut[i])
    );
  end

  // commits by phase, responses by ingress
  always_comb
    for (int f = 0; f < PORTS; f++) begin
      commit_valid[f] = segment_commit_valid[phase] && segment_commit_port[phase] == 2'(f);
      commit[f]       = segment_commit[phase];
    end

  always_comb
    for (int i = 0; i < PORTS; i++) begin
      segment_response_valid[i]  = 1'b0;
      segment_response_accept[i] = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (response_valid[p] && response_ingress[p] == 2'(i)) begin
          segment_response_valid[i]  = 1'b1;
          segment_response_accept[i] = response_accept[p];
        end
    end

  buffer_manager buffer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phase               (buffer_phase),
    .cell_write          (cell_write),
    .cell_index          (cell_index),
    .cell_words          (cell_words),
    .cell_port           (cell_port),
    .link_write          (link_write),
    .link_cell           (link_cell),
    .link_data           (link_data),
    .pop_request         (pop_request),
    .pop_valid           (pop_valid),
    .pop_index           (pop_index),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .release_port        (release_port),
    .release_grant       (release_grant),
    .inject_armed        (inject_armed),
    .inject_double       (inject_double),
    .inject_done         (inject_done),
    .next_read_request   (next_read_request),
    .next_read_index     (next_read_index),
    .read_request        (read_request),
    .read_index          (read_index),
    .read_valid          (read_valid),
    .read_words          (read_words),
    .read_error          (read_error),
    .corrected_words     (corrected_words),
    .uncorrectable_words (uncorrectable_words),
    .link_read_valid     (link_read_valid),
    .link_read_cell      (link_read_cell),
    .link_in_data        (link_in_data),
    .link_out_data       (link_out_data),
    .link_out_write      (link_out_write),
    .link_out_write_cell (link_out_write_cell),
    .link_out_write_data (link_out_write_data),
    .free_count          (free_count),
    .pair_count          (pair_count)
  );

  // schedulers and cell readers
  for (genvar p = 0; p < PORTS; p++) begin : fabric
    scheduler #(.PORT(p)) scheduler (
      .clk                 (clk),
      .rst_n               (rst_n),
      .commit_valid        (commit_valid[p]),
      .commit              (commit[p]),
      .response_valid      (response_valid[p]),
      .response_accept     (response_accept[p]),
      .response_ingress    (response_ingress[p]),
      .link_read_valid     (link_read_valid[p]),
      .link_read_cell      (link_read_cell[p]),
      .link_in_data        (link_in_data),
      .link_out_data       (link_out_data),
      .link_out_write      (link_out_write[p]),
      .link_out_write_cell (link_out_write_cell[p]),
      .link_out_write_data (link_out_write_data[p]),
      .pick_valid          (pick_valid[p]),
      .pick                (pick[p]),
      .reader_waiting      (reader_waiting[p]),
      .tx_ready            (tx_ready[p]),
      .tx_flush            (tx_flush[p]),
      .reader_sent         (reader_sent[p]),
      .credit_valid        (credit_valid[p]),
      .credit_message      (credit_message[p]),
      .credit_tick         (credit_tick[p]),
      .reg_valid           (scheduler_reg_valid[p]),
      .reg_table_write     (reg_valid && reg_table_write && reg_address[9:8] == 2'(p)),
      .reg_write           (reg_write),
      .reg_offset          (reg_address[7:0]),
      .reg_wdata           (reg_wdata),
      .reg_ack             (scheduler_reg_ack[p]),
      .reg_rdata           (scheduler_reg_rdata[p]),
      .reg_error           (scheduler_reg_error[p]),
      .trace_valid         (scheduler_trace_valid[p]),
      .trace_record        (scheduler_trace_record[p]),
      .event_resync        (event_resync[p]),
      .event_halt          (event_halt[p]),
      .event_restart       (event_restart[p]),
      .restart_cells       (restart_cells[p]),
      .event_committed_pick(event_committed_pick[p]),
      .port_halted         (port_halted[p])
    );

    cell_reader #(.PORT(p)) reader (
      .clk               (clk),
      .rst_n             (rst_n),
      .phase             (reader_phase[p]),
      .pick_valid        (pick_valid[p]),
      .pick              (pick[p]),
      .reader_waiting    (reader_waiting[p]),
      .next_read_request (next_read_request[p]),
      .next_read_index   (next_read_index[p]),
      .read_request      (read_request[p]),
      .read_index        (read_index[p]),
      .read_valid        (read_valid[p]),
      .read_words        (read_words),
      .read_error        (read_error),
      .tx_valid          (tx_valid[p]),
      .tx_word           (tx_word[p]),
      .tx_ready          (tx_ready[p]),
      .tx_flush          (tx_flush[p]),
      .cell_sent         (cell_sent[p]),
      .sent_counted      (reader_sent[p]),
      .cells_lost        (cells_lost[p])
    );
  end

endmodule
