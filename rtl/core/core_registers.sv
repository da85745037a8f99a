module core_registers
  import shaper_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          cycle,

  // register bus
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // scheduler registers
  output logic                 scheduler_reg_valid [PORTS],
  input  logic                 scheduler_reg_ack [PORTS],
  input  logic [31:0]          scheduler_reg_rdata [PORTS],
  input  logic                 scheduler_reg_error [PORTS],

  // classifier, admission and error injection
  output logic [2:0]           pcp_class [CLASSES],
  output logic [2:0]           default_class [PORTS],
  output logic [6:0]           default_dest [PORTS],
  output logic [1:0]           dest_port [DESTS],
  output logic [11:0]          pair_limit [PORTS][PORTS],
  output logic                 inject_armed,
  output logic                 inject_double,
  input  logic                 inject_done,

  // buffer status
  input  logic [11:0]          free_count,
  input  logic [11:0]          pair_count [PORTS][PORTS],
  input  logic [3:0]           corrected_words,
  input  logic [3:0]           uncorrectable_words,

  // statistics events
  input  logic                 event_committed [PORTS],
  input  logic                 event_error [PORTS],
  input  logic                 event_admission [PORTS],
  input  logic                 event_queue_limit [PORTS],
  input  logic                 event_cut [PORTS],
  input  logic                 event_picked [PORTS],
  input  logic [1:0]           cells_lost [PORTS],
  input  logic                 event_resync [PORTS],
  input  logic                 event_halt [PORTS],
  input  logic                 event_restart [PORTS],
  input  logic [15:0]          restart_cells [PORTS],
  input  logic                 event_committed_pick [PORTS],

  // pause requests to the MACs
  input  logic                 port_halted [PORTS],
  output logic                 pause_request [PORTS],
  output logic [15:0]          pause_quanta [PORTS],

  // trace merge
  input  logic                 scheduler_trace_valid [PORTS],
  input  trace_record_t        scheduler_trace_record [PORTS],
  output logic                 trace_valid,
  output trace_record_t        trace_record,
  input  logic                 trace_ready
);

  localparam logic [31:0] ID = 32'h4851_4F53;

  // request decode
  logic        scheduler_space;
  logic        take;
  logic        write;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        local_error;

  assign scheduler_space = reg_address[15:10] == 6'b0001_00;
  assign take            = reg_valid && !scheduler_space && !local_ack;
  assign write           = take && reg_write;

  always_comb
    for (int p = 0; p < PORTS; p++)
      scheduler_reg_valid[p] = reg_valid && scheduler_space && reg_address[9:8] == 2'(p);

  // settings
  logic [31:0] scratch;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] trace_lost;
  logic        lost_before;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch       <= '0;
      inject_armed  <= 1'b0;
      inject_double <= 1'b0;
      for (int c = 0; c < CLASSES; c++) pcp_class[c] <= 3'(c);
      for (int i = 0; i < PORTS; i++) begin
        default_class[i] <= '0;
        default_dest[i]  <= '0;
        for (int f = 0; f < PORTS; f++) pair_limit[i][f] <= 12'(PAIR_LIMIT_RESET);
      end
      for (int d = 0; d < DESTS; d++) dest_port[d] <= 2'(d);
    end else begin
      if (inject_done) begin
        inject_armed  <= 1'b0;
        inject_double <= 1'b0;
      end
      if (write) begin
        if (reg_address == 16'h0004) scratch <= reg_wdata;
        if (reg_address == 16'h0010) begin
          inject_armed  <= 1'b1;
          inject_double <= reg_wdata[0];
        end
        if (reg_address[15:5] == 11'h010 && reg_address[1:0] == 2'b00)
          pcp_class[reg_address[4:2]] <= reg_wdata[2:0];
        if (reg_address[15:4] == 12'h024 && reg_address[1:0] == 2'b00) begin
          default_class[reg_address[3:2]] <= reg_wdata[2:0];
          default_dest[reg_address[3:2]]  <= reg_wdata[14:8];
        end
        if (reg_address[15:9] == 7'h02 && reg_address[1:0] == 2'b00)
          dest_port[reg_address[8:2]] <= reg_wdata[1:0];
        if (reg_address[15:6] == 10'h018 && reg_address[1:0] == 2'b00)
          pair_limit[reg_address[5:4]][reg_address[3:2]] <= reg_wdata[11:0];
      end
    end

  // pause settings
  logic        pause_enable [PORTS];
  logic [11:0] pause_threshold [PORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        pause_enable[i]    <= 1'b0;
        pause_threshold[i] <= '0;
        pause_quanta[i]    <= 16'hFFFF;
      end
    end else if (write && reg_address[15:6] == 10'h00C) begin
      if (reg_address[3:0] == 4'h0) begin
        pause_enable[reg_address[5:4]]    <= reg_wdata[0];
        pause_threshold[reg_address[5:4]] <= reg_wdata[27:16];
      end
      if (reg_address[3:0] == 4'h4) pause_quanta[reg_address[5:4]] <= reg_wdata[15:0];
    end

  // pause requests, two register stages
  // The sum over the pair counters and the halt states of the four
  // schedulers is registered before the compare, because those registers lie
  // far apart. The settings go through the same stage, so that every input of
  // a request is taken from one cycle.
  logic [13:0] pause_sum [PORTS];
  logic        pause_armed [PORTS];
  logic [11:0] pause_level [PORTS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        pause_sum[i]     <= '0;
        pause_armed[i]   <= 1'b0;
        pause_level[i]   <= '0;
        pause_request[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        pause_sum[i] <= (port_halted[0] ? 14'd0 : 14'(pair_count[i][0]))
                      + (port_halted[1] ? 14'd0 : 14'(pair_count[i][1]))
                      + (port_halted[2] ? 14'd0 : 14'(pair_count[i][2]))
                      + (port_halted[3] ? 14'd0 : 14'(pair_count[i][3]));
        pause_armed[i]   <= pause_enable[i];
        pause_level[i]   <= pause_threshold[i];
        pause_request[i] <= pause_armed[i] && pause_sum[i] >= 14'(pause_level[i]);
      end
    end

  // statistics
  logic [31:0] frame_counter [PORTS][5];
  logic [31:0] port_counter [PORTS][6];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
      for (int i = 0; i < PORTS; i++) begin
        for (int n = 0; n < 5; n++) frame_counter[i][n] <= '0;
        for (int n = 0; n < 6; n++) port_counter[i][n] <= '0;
      end
    end else begin
      ecc_corrected     <= ecc_corrected + 32'(corrected_words);
      ecc_uncorrectable <= ecc_uncorrectable + 32'(uncorrectable_words);
      // an event only enables its counter, so the late event never enters the carry chain
      for (int i = 0; i < PORTS; i++) begin
        if (event_committed[i])   frame_counter[i][0] <= frame_counter[i][0] + 32'd1;
        if (event_error[i])       frame_counter[i][1] <= frame_counter[i][1] + 32'd1;
        if (event_admission[i])   frame_counter[i][2] <= frame_counter[i][2] + 32'd1;
        if (event_queue_limit[i]) frame_counter[i][3] <= frame_counter[i][3] + 32'd1;
        if (event_cut[i])         frame_counter[i][4] <= frame_counter[i][4] + 32'd1;
        if (event_picked[i])      port_counter[i][0]  <= port_counter[i][0] + 32'd1;
        if (cells_lost[i] != '0)  port_counter[i][1]  <= port_counter[i][1] + 32'(cells_lost[i]);
        if (event_resync[i])      port_counter[i][2]  <= port_counter[i][2] + 32'd1;
        if (event_halt[i])        port_counter[i][3]  <= port_counter[i][3] + 32'd1;
        if (event_restart[i])     port_counter[i][4]  <= port_counter[i][4] + 32'(restart_cells[i]);
        if (event_committed_pick[i]) port_counter[i][5] <= port_counter[i][5] + 32'd1;
      end
    end

  // read decode
  logic [31:0] read_value;
  logic        hit;

  always_comb begin
    read_value = '0;
    hit        = 1'b0;
    if (reg_address[1:0] == 2'b00) begin
      unique casez (reg_address[15:2])
        14'h0000: begin read_value = ID; hit = 1'b1; end
        14'h0001: begin read_value = scratch; hit = 1'b1; end
        14'h0002: begin read_value = cycle; hit = 1'b1; end
        14'h0004: begin read_value = 32'(inject_double); hit = 1'b1; end
        14'h0005: begin read_value = ecc_corrected; hit = 1'b1; end
        14'h0006: begin read_value = ecc_uncorrectable; hit = 1'b1; end
        14'h0007: begin read_value = 32'(free_count); hit = 1'b1; end
        14'h0008: begin read_value = trace_lost; hit = 1'b1; end
        14'b0000_0010_000???: begin
          read_value = 32'(pcp_class[reg_address[4:2]]);
          hit = 1'b1;
        end
        14'b0000_0010_0100??: begin
          read_value = {17'd0, default_dest[reg_address[3:2]], 5'd0, default_class[reg_address[3:2]]};
          hit = 1'b1;
        end
        14'b0000_010?_????_??: begin
          read_value = 32'(dest_port[reg_address[8:2]]);
          hit = 1'b1;
        end
        14'b0000_0110_00????: begin
          read_value = 32'(pair_limit[reg_address[5:4]][reg_address[3:2]]);
          hit = 1'b1;
        end
        14'b0000_0110_01????: begin
          read_value = 32'(pair_count[reg_address[5:4]][reg_address[3:2]]);
          hit = 1'b1;
        end
        14'b0000_0011_00????: begin
          if (reg_address[3:2] == 2'd0) begin
            read_value = {4'd0, pause_threshold[reg_address[5:4]], 15'd0, pause_enable[reg_address[5:4]]};
            hit = 1'b1;
          end
          if (reg_address[3:2] == 2'd1) begin
            read_value = 32'(pause_quanta[reg_address[5:4]]);
            hit = 1'b1;
          end
        end
        14'b0000_1000_0?????: begin
          if (reg_address[4:2] < 3'd5) begin
            read_value = frame_counter[reg_address[6:5]][reg_address[4:2]];
            hit = 1'b1;
            end
        end
        14'b0000_1001_0?????: begin
          if (reg_address[4:2] < 3'd6) begin
            read_value = port_counter[reg_address[6:5]][reg_address[4:2]];
            hit = 1'b1;
            end
        end
        default: ;
      endcase
    end
  end

  // response in the cycle after the request is taken
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      local_ack   <= 1'b0;
      local_rdata <= '0;
      local_error <= 1'b0;
    end else begin
      local_ack   <= take;
      local_rdata <= take && hit && !reg_write ? read_value : '0;
      local_error <= take && !hit;
    end

  always_comb begin
    reg_ack   = local_ack;
    reg_rdata = local_rdata;
    reg_error = local_error;
    for (int p = 0; p < PORTS; p++)
      if (scheduler_reg_ack[p]) begin
        reg_ack   = 1'b1;
        reg_rdata = scheduler_reg_rdata[p];
        reg_error = scheduler_reg_error[p];
      end
  end

  // trace merge, one scheduler per cycle by phase
  always_comb begin
    trace_valid  = 1'b0;
    trace_record = '0;
    for (int p = 0; p < PORTS; p++)
      if (scheduler_trace_valid[p]) begin
        trace_valid  = 1'b1;
        trace_record = scheduler_trace_record[p];
      end
    trace_record.lost_before = lost_before;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_lost  <= '0;
      lost_before <= 1'b0;
    end else if (trace_valid) begin
      if (trace_ready) lost_before <= 1'b0;
      else begin
        lost_before <= 1'b1;
        trace_lost  <= trace_lost + 32'd1;
      end
    end

endmodule
