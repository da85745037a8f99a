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
  logic [CLASSES-1:0] committed_above;
  logic [CLASSES-1:0] excess_above;

  assign committed_part = takes_part & committed_ok;
  assign committed_tier = |committed_part;

  // each class's choice is formed from the classes above it in both tiers at
  // once, so the tier does not wait in front of the priority
  always_comb
    for (int c = 0; c < CLASSES; c++) begin
      committed_above[c] = |(committed_part >> (c + 1));
      excess_above[c] = |(takes_part >> (c + 1));
    end

  assign chosen = (committed_part & ~committed_above)
                | ({CLASSES{!committed_tier}} & takes_part & ~excess_above);

  always_comb begin
    chosen_id = '0;
    for (int c = 0; c < CLASSES; c++)
      if (chosen[c]) chosen_id = 3'(c);
  end

endmodule
