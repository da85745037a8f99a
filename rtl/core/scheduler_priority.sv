module scheduler_priority
  import shaper_pkg::*;
(
  input  logic [CLASSES-1:0] takes_part,
  input  logic [CLASSES-1:0] committed_ok,
  output logic               committed_tier,
  output logic [CLASSES-1:0] chosen,
  output logic [2:0]         chosen_id
);

  logic [CLASSES-1:0] committed_part;
  logic [CLASSES-1:0] tier_part;

  assign committed_part = takes_part & committed_ok;
  assign committed_tier = |committed_part;
  assign tier_part = committed_tier ? committed_part : takes_part;

  always_comb begin
    chosen = '0;
    chosen_id = '0;
    for (int c = 0; c < CLASSES; c++)
      if (tier_part[c]) begin
        chosen = CLASSES'(1) << c;
        chosen_id = 3'(c);
      end
  end

endmodule
