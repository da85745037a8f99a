module message_crossing #(
  parameter int WIDTH = 40
) (
  input  logic             source_clk,
  input  logic             source_por_n,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,

  input  logic             target_clk,
  input  logic             target_por_n,
  input  logic             target_rst_n,
  output logic             target_valid,
  output logic [WIDTH-1:0] target_data
);

  logic             send_toggle;
  logic             done_toggle;
  logic             done_synced;
  logic             send_synced;
  logic [WIDTH-1:0] hold;
  logic             target_view_n;

  // source end
  // a message that arrives while the previous one is still crossing is dropped,
  // which only delays credit because every message carries cumulative counts
  lib_sync2 done_sync (.clk(source_clk), .rst_n(source_por_n), .d(done_toggle), .q(done_synced));

  always_ff @(posedge source_clk or negedge source_por_n)
    if (!source_por_n) begin
      send_toggle <= 1'b0;
      hold <= '0;
    end else if (source_valid && send_toggle == done_synced) begin
      hold <= source_data;
      send_toggle <= !send_toggle;
    end

  // target end
  lib_reset_view target_reset (.clk(target_clk), .por_n(target_por_n), .rst_n(target_rst_n), .rst_view_n(target_view_n));
  lib_sync2 send_sync (.clk(target_clk), .rst_n(target_por_n), .d(send_toggle), .q(send_synced));

  always_ff @(posedge target_clk or negedge target_por_n)
    if (!target_por_n) begin
      done_toggle <= 1'b0;
      target_valid <= 1'b0;
      target_data <= '0;
    end else begin
      target_valid <= 1'b0;
      if (send_synced != done_toggle) begin
        done_toggle <= !done_toggle;
        target_valid <= target_view_n;
        target_data <= hold;
      end
    end

endmodule
