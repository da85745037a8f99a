module scheduler_calendar
  import shaper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // refill entries for the next slot, read in cycles k - 2 and k - 1
  input  logic        read_first,
  input  logic        read_second,
  input  logic        use_default,
  input  logic [11:0] length,
  output logic [10:0] entry_first,
  output logic [10:0] entry_second,

  // entries 2j and 2j + 1 cleared in cycle j of initialization
  input  logic        clear,
  input  logic [9:0]  clear_index,

  // host table access in cycle k + 1
  input  logic        host_enable,
  input  logic        host_write,
  input  logic [10:0] host_index,
  input  logic [10:0] host_wdata,
  output logic [10:0] host_rdata
);

  localparam logic [11:0] DEFAULT_LENGTH = 12'(CAL_DEFAULT_LENGTH);

  logic        advance;
  logic [10:0] position;
  logic [7:0]  group;
  logic [3:0]  step;
  logic [11:0] length_in_use;
  logic        restart;
  logic [10:0] read_position;
  logic [7:0]  read_group;
  logic [3:0]  read_step;
  logic        wrap;
  logic [10:0] default_entry;
  logic [2:0]  queue_offset;
  logic [10:0] ram_rdata;
  logic [10:0] default_held;
  logic        default_mode;
  logic        first_pending;
  logic        second_pending;

  assign advance = read_first || read_second;
  assign length_in_use = use_default ? DEFAULT_LENGTH : length;

  // a position left beyond a newly shortened table reads entry 0 instead
  assign restart = 12'(position) >= length_in_use;
  assign read_position = restart ? '0 : position;
  assign read_group = restart ? '0 : group;
  assign read_step = restart ? '0 : step;
  assign wrap = 12'(read_position) + 12'd1 >= length_in_use;

  // position and its default-table coordinates
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= '0;
      group <= '0;
      step <= '0;
    end else if (advance) begin
      if (wrap) begin
        position <= '0;
        group <= '0;
        step <= '0;
      end else begin
        position <= read_position + 11'd1;
        if (read_step == 4'd9) begin
          step <= '0;
          group <= read_group + 8'd1;
        end else begin
          step <= read_step + 4'd1;
          group <= read_group;
        end
      end
    end

  // default table
  assign queue_offset = read_step < 4'd4 ? read_step[2:0] : 3'(read_step - 4'd1);

  always_comb
    if (read_group[7]) default_entry = CAL_EMPTY;
    else if (read_step == 4'd9) default_entry = CAL_PORT;
    else if (read_step == 4'd4) default_entry = CAL_CLASS_BASE | 11'(read_group[2:0]);
    else default_entry = {1'b0, read_group[6:0], queue_offset};

  // the clear takes port A from the reads of slot 0 in cycles 1022 and 1023,
  // whose entries come from the default table, which is on until initialized
  lib_ram_2rw #(
    .WIDTH(11),
    .DEPTH(CAL_SLOTS_MAX)
  ) table_ram (
    .clk      (clk),
    .a_enable (advance || clear),
    .a_write  (clear),
    .a_address(clear ? {clear_index, 1'b0} : read_position),
    .a_wdata  (CAL_EMPTY),
    .a_rdata  (ram_rdata),
    .b_enable (host_enable || clear),
    .b_write  (host_write || clear),
    .b_address(clear ? {clear_index, 1'b1} : host_index),
    .b_wdata  (clear ? CAL_EMPTY : host_wdata),
    .b_rdata  (host_rdata)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      default_held <= CAL_EMPTY;
      default_mode <= 1'b1;
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      first_pending <= read_first;
      second_pending <= read_second;
      if (advance) begin
        default_held <= default_entry;
        default_mode <= use_default;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_first <= CAL_EMPTY;
      entry_second <= CAL_EMPTY;
    end else begin
      if (first_pending) entry_first <= default_mode ? default_held : ram_rdata;
      if (second_pending) entry_second <= default_mode ? default_held : ram_rdata;
    end

endmodule
