module segmenter
  import shaper_pkg::*;
  import secded::*;
#(
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,

  // ingress FIFO
  input  logic                 in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ingress_word_t        in_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 in_ready,
  input  logic                 in_flush,

  // classifier and admission settings
  input  logic [2:0]           pcp_class [CLASSES],
  input  logic [2:0]           default_class,
  input  logic [6:0]           default_dest,
  input  logic [1:0]           dest_port [DESTS],
  input  logic [11:0]          pair_limit [PORTS],
  input  logic [11:0]          pair_count [PORTS],

  // free list
  output logic                 pop_request,
  input  logic                 pop_valid,
  input  logic [CELL_BITS-1:0] pop_index,
  output logic                 release_valid,
  output logic [CELL_BITS-1:0] release_index,
  output logic [1:0]           release_port,
  input  logic                 release_grant,

  // cell banks and link_in
  output logic                 cell_write,
  output logic [CELL_BITS-1:0] cell_index,
  output logic [71:0]          cell_words [WORDS_PER_CELL],
  output logic [1:0]           cell_port,
  output logic                 link_write,
  output logic [CELL_BITS-1:0] link_cell,
  output link_entry_t          link_data,

  // commit to the scheduler of the frame's fabric port
  output logic                 commit_valid,
  output commit_t              commit,
  output logic [1:0]           commit_port,
  input  logic                 response_valid,
  input  logic                 response_accept,

  // statistics
  output logic                 event_committed,
  output logic                 event_error,
  output logic                 event_admission,
  output logic                 event_queue_limit,
  output logic                 event_cut
);

  typedef enum logic [1:0] {
    LIST_FREE,
    LIST_ASSEMBLING,
    LIST_WAITING,
    LIST_RELEASING
  } list_state_t;

  // frame and cell being read
  logic                 in_frame;
  logic [2:0]           word_count;
  logic [71:0]          payload [8];
  logic                 cell_pending;
  logic                 cell_last;
  logic [2:0]           final_word;
  logic [5:0]           cell_count_m1;
  logic [2:0]           frame_class;
  logic [6:0]           frame_dest;
  logic [1:0]           frame_port;
  logic [4:0]           frame_cells;
  logic                 assembly_list;
  logic [CELL_BITS-1:0] previous_index;
  logic [CELL_BITS-1:0] head_index;
  logic [5:0]           head_count_m1;

  // ready index
  logic                 ready_valid;
  logic [CELL_BITS-1:0] ready_index;

  // chain lists
  list_state_t          list_state [2];
  logic [4:0]           list_count [2];
  logic [1:0]           list_port [2];
  logic [CELL_BITS-1:0] list_cells [2][MAX_FRAME_CELLS];
  logic                 release_list;
  logic [4:0]           release_cursor;

  // word acceptance
  logic take;
  logic start;
  logic cut_early;
  logic continuing;
  logic cut_long;
  logic store;
  logic [2:0] position;
  logic ends;
  logic bad_end;
  logic completes;
  logic flush_cut;
  logic input_drop;

  assign in_ready   = !cell_pending;
  assign take       = in_valid && in_ready && !in_flush;
  assign start      = take && in_word.first;
  assign cut_early  = start && in_frame;
  assign continuing = take && !in_word.first && in_frame;
  assign cut_long   = continuing && word_count == 3'd0 && frame_cells == 5'(MAX_FRAME_CELLS);
  assign store      = start || (continuing && !cut_long);
  assign position   = start ? 3'd0 : word_count;
  assign ends       = store && in_word.last;
  assign bad_end    = ends && in_word.error;
  assign completes  = store && (in_word.last || position == 3'd7);
  assign flush_cut  = in_flush && in_frame;
  assign input_drop = cut_early || cut_long || bad_end || flush_cut;

  // classification
  logic       vlan_tagged;
  logic [2:0] word_class;
  logic [6:0] word_dest;

  assign vlan_tagged     = in_word.data[39:32] == 8'h81 && in_word.data[47:40] == 8'h00;
  assign word_class = vlan_tagged ? pcp_class[in_word.data[55:53]] : default_class;
  assign word_dest  = vlan_tagged ? in_word.data[62:56] : default_dest;

  // masked payload word
  logic [63:0] byte_mask;
  logic [63:0] word_data;

  always_comb
    for (int b = 0; b < 8; b++)
      byte_mask[8*b +: 8] = {8{3'(b) <= in_word.count_m1}};

  assign word_data = in_word.data & byte_mask;

  // cell write
  logic        first_cell;
  logic        some_list_free;
  logic        nothing_pending;
  logic        write_slot;
  logic        attempt;
  logic        admit;
  logic        admission_drop;
  logic        target_list;
  logic        waiting_list;
  logic        has_waiting;

  assign first_cell      = frame_cells == 5'd0;
  assign some_list_free  = list_state[0] == LIST_FREE || list_state[1] == LIST_FREE;
  assign nothing_pending = list_state[0] inside {LIST_FREE, LIST_ASSEMBLING}
                        && list_state[1] inside {LIST_FREE, LIST_ASSEMBLING};
  assign write_slot      = phase == 2'(INDEX) && cell_pending && !flush_cut;
  assign attempt         = write_slot && (cell_last ? nothing_pending : (!first_cell || some_list_free));
  assign admit           = ready_valid && pair_count[frame_port] < pair_limit[frame_port];
  assign cell_write      = attempt && admit;
  assign admission_drop  = attempt && !admit;
  assign target_list     = first_cell ? list_state[0] != LIST_FREE : assembly_list;
  assign has_waiting     = list_state[0] == LIST_WAITING || list_state[1] == LIST_WAITING;
  assign waiting_list    = list_state[1] == LIST_WAITING;

  stored_header_t header;

  always_comb begin
    header = '0;
    header.dest         = frame_dest;
    header.class_id     = frame_class;
    header.ingress_port = 2'(INDEX);
    header.first        = first_cell;
    header.last         = cell_last;
    header.count_m1     = cell_count_m1;
    header.fabric_port  = frame_port;
  end

  always_comb begin
    cell_words[0] = secded_encode(header);
    for (int w = 0; w < 8; w++)
      cell_words[w + 1] = 3'(w) <= final_word ? payload[w] : '0;
  end

  assign cell_index = ready_index;
  assign cell_port  = frame_port;
  assign link_write = cell_write && !first_cell;
  assign link_cell  = previous_index;

  always_comb begin
    link_data = '0;
    link_data.last       = cell_last;
    link_data.count_m1   = cell_count_m1;
    link_data.cell_index = ready_index;
  end

  assign commit_valid = cell_write && cell_last;
  assign commit_port  = frame_port;

  always_comb begin
    commit = '0;
    commit.ingress_port  = 2'(INDEX);
    commit.queue         = {frame_class, frame_dest};
    commit.head          = first_cell ? ready_index : head_index;
    commit.tail          = ready_index;
    commit.cells         = frame_cells + 5'd1;
    commit.head_count_m1 = first_cell ? cell_count_m1 : head_count_m1;
    commit.head_last     = first_cell;
  end

  assign pop_request = phase == 2'(INDEX) && (!ready_valid || cell_write);

  // release of refused and dropped chains
  logic active_list;
  logic release_done;
  logic dropped_chain;

  assign active_list   = list_state[release_list] == LIST_RELEASING ? release_list : !release_list;
  assign release_valid = list_state[active_list] == LIST_RELEASING;
  assign release_index = list_cells[active_list][release_cursor];
  assign release_port  = list_port[active_list];
  assign release_done  = release_valid && release_grant && release_cursor + 5'd1 == list_count[active_list];
  assign dropped_chain = (input_drop || admission_drop) && !first_cell;

  // input side
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_frame      <= 1'b0;
      word_count    <= '0;
      cell_pending  <= 1'b0;
      cell_last     <= 1'b0;
      final_word    <= '0;
      cell_count_m1 <= '0;
      frame_class   <= '0;
      frame_dest    <= '0;
      frame_port    <= '0;
    end else begin
      if (store) begin
        in_frame   <= !in_word.last;
        word_count <= completes ? 3'd0 : position + 3'd1;
      end

      if (completes && !bad_end) begin
        cell_pending  <= 1'b1;
        cell_last     <= in_word.last;
        final_word    <= position;
        cell_count_m1 <= {position, in_word.count_m1};
      end

      if (start) begin
        frame_class <= default_class;
        frame_dest  <= default_dest;
        frame_port  <= dest_port[default_dest];
      end else if (continuing && frame_cells == 5'd0 && word_count == 3'd1) begin
        frame_class <= word_class;
        frame_dest  <= word_dest;
        frame_port  <= dest_port[word_dest];
      end

      if (cut_long || flush_cut) begin
        in_frame   <= 1'b0;
        word_count <= '0;
      end

      if (flush_cut || cell_write || admission_drop) cell_pending <= 1'b0;
      if (admission_drop) in_frame <= 1'b0;
    end

  always_ff @(posedge clk)
    if (store) payload[position] <= secded_encode(word_data);

  // frame chain
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_cells    <= '0;
      assembly_list  <= 1'b0;
      previous_index <= '0;
      head_index     <= '0;
      head_count_m1  <= '0;
    end else if (cell_write) begin
      frame_cells    <= cell_last ? 5'd0 : frame_cells + 5'd1;
      previous_index <= ready_index;
      if (first_cell) begin
        assembly_list <= target_list;
        head_index    <= ready_index;
        head_count_m1 <= cell_count_m1;
      end
    end else if (input_drop || admission_drop) begin
      frame_cells <= '0;
    end

  always_ff @(posedge clk)
    if (cell_write) list_cells[target_list][frame_cells] <= ready_index;

  // list states
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      list_state     <= '{LIST_FREE, LIST_FREE};
      list_count     <= '{5'd0, 5'd0};
      list_port      <= '{2'd0, 2'd0};
      release_list   <= 1'b0;
      release_cursor <= '0;
    end else begin
      if (cell_write) begin
        list_state[target_list] <= cell_last ? LIST_WAITING : LIST_ASSEMBLING;
        list_count[target_list] <= frame_cells + 5'd1;
        list_port[target_list]  <= frame_port;
      end

      if (dropped_chain) list_state[assembly_list] <= LIST_RELEASING;

      if (response_valid && has_waiting)
        list_state[waiting_list] <= response_accept ? LIST_FREE : LIST_RELEASING;

      if (release_valid && release_grant) begin
        release_cursor <= release_done ? 5'd0 : release_cursor + 5'd1;
        if (release_done) list_state[active_list] <= LIST_FREE;
      end

      // the older chain is released first, and a refused frame is older than a dropped one
      if (release_done) release_list <= !active_list;
      else if (release_valid) release_list <= active_list;
      else if (response_valid && has_waiting && !response_accept) release_list <= waiting_list;
      else if (dropped_chain) release_list <= assembly_list;
    end

  // ready index
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_index <= '0;
    end else if (pop_valid) begin
      ready_valid <= 1'b1;
      ready_index <= pop_index;
    end else if (cell_write) begin
      ready_valid <= 1'b0;
    end

  // statistics
  assign event_committed   = response_valid && has_waiting && response_accept;
  assign event_queue_limit = response_valid && has_waiting && !response_accept;
  assign event_error       = bad_end;
  assign event_admission   = admission_drop;
  assign event_cut         = cut_early || cut_long || flush_cut;

endmodule
