module scheduler_select
  import shaper_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic [QUEUES-1:0]         eligible,
  input  logic [CLASSES-1:0][6:0]   pointer,
  output logic [CLASSES-1:0]        found,
  output logic [CLASSES-1:0][6:0]   dest
);

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    lowest8 = '0;
    for (int i = 7; i >= 0; i--)
      if (bits[i]) lowest8 = 3'(i);
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i]) lowest16 = 4'(i);
  endfunction

  for (genvar c = 0; c < CLASSES; c++) begin : class_search
    logic [127:0] request;
    logic [3:0]   start_group;
    logic [2:0]   start_bit;
    logic [15:0]  group_any;
    logic [2:0]   group_first [16];
    logic [7:0]   upper;
    logic [15:0]  later;
    logic [3:0]   next_group;
    logic         any;
    logic [6:0]   index;

    assign request = eligible[c*DESTS +: DESTS];
    assign {start_group, start_bit} = pointer[c];

    for (genvar g = 0; g < 16; g++) begin : group
      assign group_any[g] = |request[8*g +: 8];
      assign group_first[g] = lowest8(request[8*g +: 8]);
    end

    // pointer group at or above the pointer bit
    assign upper = request[8*start_group +: 8] & (8'hff << start_bit);

    // the search over groups starts after the pointer group and wraps back to
    // it, which covers the bits below the pointer once upper is empty
    assign later = group_any & ~((16'd2 << start_group) - 16'd1);
    assign next_group = |later ? lowest16(later) : lowest16(group_any);

    assign any = |group_any;
    assign index = |upper ? {start_group, lowest8(upper)}
                          : {next_group, group_first[next_group]};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        found[c] <= 1'b0;
        dest[c] <= '0;
      end else if (load) begin
        found[c] <= any;
        dest[c] <= index;
      end
  end

endmodule
