module pulse_crossing (
  input  logic source_clk,
  input  logic source_por_n,
  input  logic source_pulse,

  input  logic target_clk,
  input  logic target_por_n,
  input  logic target_rst_n,
  output logic target_pulse
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;
  logic target_view_n;

  // source pulses must be at least three target cycles apart, which the ends of
  // cells 19 symbol times apart always are
  always_ff @(posedge source_clk or negedge source_por_n)
    if (!source_por_n) toggle <= 1'b0;
    else if (source_pulse) toggle <= !toggle;

  lib_reset_view target_reset (.clk(target_clk), .por_n(target_por_n), .rst_n(target_rst_n), .rst_view_n(target_view_n));
  lib_sync2 toggle_sync (.clk(target_clk), .rst_n(target_por_n), .d(toggle), .q(toggle_synced));

  always_ff @(posedge target_clk or negedge target_por_n)
    if (!target_por_n) begin
      toggle_seen <= 1'b0;
      target_pulse <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      target_pulse <= target_view_n && toggle_synced != toggle_seen;
    end

endmodule
