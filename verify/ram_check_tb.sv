`timescale 1ps / 1ps

module ram_check_tb;

  localparam int CYCLES = 50000;
  localparam int MINIMUM_COMPARES = 2000;

  // the write and read clock edges never meet, so a read never races a write
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic clk = 1'b0;

  always #4000 write_clk = !write_clk;
  always #10000 clk = !clk;

  initial begin
    #1000;
    forever #10000 read_clk = !read_clk;
  end

  logic         ingress_write = 1'b0;
  logic [8:0]   ingress_write_address = '0;
  logic [71:0]  ingress_write_data = '0;
  logic         ingress_read = 1'b0;
  logic         ingress_output = 1'b0;
  logic [8:0]   ingress_read_address = '0;
  logic [71:0]  ingress_read_data;
  logic         trace_write = 1'b0;
  logic [9:0]   trace_write_address = '0;
  logic [33:0]  trace_write_data = '0;
  logic         trace_read = 1'b0;
  logic         trace_output = 1'b0;
  logic [9:0]   trace_read_address = '0;
  logic [33:0]  trace_read_data;
  logic [1:0]   cell_enable = '0;
  logic [1:0]   cell_write = '0;
  logic [21:0]  cell_address = '0;
  logic [143:0] cell_wdata = '0;
  logic [143:0] cell_rdata;
  logic [1:0]   table_enable = '0;
  logic [1:0]   table_write = '0;
  logic [19:0]  table_address = '0;
  logic [35:0]  table_wdata = '0;
  logic [35:0]  table_rdata;
  logic         rates_write = 1'b0;
  logic [2:0]   rates_write_address = '0;
  logic [34:0]  rates_write_data = '0;
  logic [2:0]   rates_read_address = '0;
  logic [34:0]  rates_read_data;

  ram_check_design netlist (.*);

  // stimulus
  // most addresses come from a few spread out ones, so that reads find written words
  logic [10:0] hot [16];

  initial
    for (int i = 0; i < 16; i++) hot[i] = 11'($urandom);

  function automatic logic [10:0] pick_address();
    return $urandom_range(0, 3) == 0 ? 11'($urandom) : hot[$urandom_range(0, 15)];
  endfunction

  function automatic logic [143:0] pick_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // expected contents
  logic [71:0] ingress_memory [512];
  logic        ingress_known [512];
  logic [33:0] trace_memory [1024];
  logic        trace_known [1024];
  logic [71:0] cell_memory [2048];
  logic        cell_known [2048];
  logic [17:0] table_memory [1024];
  logic        table_known [1024];
  logic [34:0] rates_memory [8];
  logic        rates_known [8];

  initial begin
    ingress_known = '{default: 1'b0};
    trace_known = '{default: 1'b0};
    cell_known = '{default: 1'b0};
    table_known = '{default: 1'b0};
    rates_known = '{default: 1'b0};
  end

  logic [71:0] ingress_fetched;
  logic        ingress_fetched_valid = 1'b0;
  logic [71:0] ingress_expected;
  logic        ingress_valid = 1'b0;
  logic [33:0] trace_fetched;
  logic        trace_fetched_valid = 1'b0;
  logic [33:0] trace_expected;
  logic        trace_valid = 1'b0;
  logic [71:0] cell_expected [2];
  logic        cell_valid [2] = '{1'b0, 1'b0};
  logic [17:0] table_expected [2];
  logic        table_valid [2] = '{1'b0, 1'b0};

  int compares [7] = '{default: 0};
  int mismatches = 0;

  task automatic compare(input int index, input string name, input logic [71:0] seen,
                         input logic [71:0] expected);
    compares[index]++;
    if (seen !== expected) begin
      mismatches++;
      if (mismatches <= 10) $display("  FAIL: %s read %h, expected %h at %0t ps", name, seen, expected, $time);
    end
  endtask

  // dual-clock rams
  always @(posedge write_clk) begin
    if (ingress_write) begin
      ingress_memory[ingress_write_address] = ingress_write_data;
      ingress_known[ingress_write_address] = 1'b1;
    end
    if (trace_write) begin
      trace_memory[trace_write_address] = trace_write_data;
      trace_known[trace_write_address] = 1'b1;
    end
  end

  always @(negedge write_clk) begin
    ingress_write <= $urandom_range(0, 1) == 1;
    ingress_write_address <= 9'(pick_address());
    ingress_write_data <= 72'(pick_data());
    trace_write <= $urandom_range(0, 1) == 1;
    trace_write_address <= 10'(pick_address());
    trace_write_data <= 34'(pick_data());
  end

  // the output register takes the word that the previous read fetched
  always @(posedge read_clk) begin
    if (ingress_output) begin
      ingress_expected = ingress_fetched;
      ingress_valid = ingress_fetched_valid;
    end
    if (ingress_read) begin
      ingress_fetched = ingress_memory[ingress_read_address];
      ingress_fetched_valid = ingress_known[ingress_read_address];
    end
    if (trace_output) begin
      trace_expected = trace_fetched;
      trace_valid = trace_fetched_valid;
    end
    if (trace_read) begin
      trace_fetched = trace_memory[trace_read_address];
      trace_fetched_valid = trace_known[trace_read_address];
    end
  end

  always @(negedge read_clk) begin
    if (ingress_valid) compare(0, "ingress", ingress_read_data, ingress_expected);
    if (trace_valid) compare(1, "trace", 72'(trace_read_data), 72'(trace_expected));

    ingress_read <= $urandom_range(0, 1) == 1;
    ingress_output <= $urandom_range(0, 1) == 1;
    ingress_read_address <= 9'(pick_address());
    trace_read <= $urandom_range(0, 1) == 1;
    trace_output <= $urandom_range(0, 1) == 1;
    trace_read_address <= 10'(pick_address());
  end

  // two-port rams
  // A read that meets a write to its address on the other port returns an
  // undefined word, so it is not compared.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] address;
      logic [10:0] other;

      address = cell_address[11 * p +: 11];
      other = cell_address[11 * (1 - p) +: 11];
      if (cell_enable[p] && !cell_write[p]) begin
        cell_expected[p] = cell_memory[address];
        cell_valid[p] = cell_known[address] && !(cell_enable[1 - p] && cell_write[1 - p] && other == address);
      end

      address = 11'(table_address[10 * p +: 10]);
      other = 11'(table_address[10 * (1 - p) +: 10]);
      if (table_enable[p] && !table_write[p]) begin
        table_expected[p] = table_memory[address[9:0]];
        table_valid[p] = table_known[address[9:0]]
                         && !(table_enable[1 - p] && table_write[1 - p] && other == address);
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (cell_enable[p] && cell_write[p]) begin
        cell_memory[cell_address[11 * p +: 11]] = cell_wdata[72 * p +: 72];
        cell_known[cell_address[11 * p +: 11]] = 1'b1;
      end
      if (table_enable[p] && table_write[p]) begin
        table_memory[table_address[10 * p +: 10]] = table_wdata[18 * p +: 18];
        table_known[table_address[10 * p +: 10]] = 1'b1;
      end
    end

    if (rates_write) begin
      rates_memory[rates_write_address] = rates_write_data;
      rates_known[rates_write_address] = 1'b1;
    end
  end

  always @(negedge clk) begin
    logic [21:0] cells;
    logic [19:0] tables;
    logic [1:0]  writes;

    for (int p = 0; p < 2; p++) begin
      if (cell_valid[p]) compare(2 + p, "cell", cell_rdata[72 * p +: 72], cell_expected[p]);
      if (table_valid[p]) compare(4 + p, "table", 72'(table_rdata[18 * p +: 18]), 72'(table_expected[p]));
    end

    // the register file reads without a clock, so the word written at the
    // last edge is already there
    if (rates_known[rates_read_address])
      compare(6, "register file", 72'(rates_read_data), 72'(rates_memory[rates_read_address]));

    // both ports never write one address in the same cycle
    cells = {pick_address(), pick_address()};
    writes = 2'($urandom_range(0, 3));
    if (cells[10:0] == cells[21:11]) writes[1] = 1'b0;
    cell_enable <= 2'($urandom_range(0, 3));
    cell_write <= writes;
    cell_address <= cells;
    cell_wdata <= pick_data();

    tables = {10'(pick_address()), 10'(pick_address())};
    writes = 2'($urandom_range(0, 3));
    if (tables[9:0] == tables[19:10]) writes[1] = 1'b0;
    table_enable <= 2'($urandom_range(0, 3));
    table_write <= writes;
    table_address <= tables;
    table_wdata <= 36'(pick_data());

    rates_write <= $urandom_range(0, 1) == 1;
    rates_write_address <= 3'($urandom);
    rates_write_data <= 35'(pick_data());
    rates_read_address <= 3'($urandom);
  end

  // verdict
  initial begin
    string names [7] = '{"ingress", "trace", "cell port a", "cell port b", "table port a", "table port b",
                          "register file"};
    int short_ports = 0;

    repeat (CYCLES) @(posedge read_clk);

    for (int i = 0; i < 7; i++) begin
      $display("  note: %s, %0d reads compared", names[i], compares[i]);
      if (compares[i] < MINIMUM_COMPARES) begin
        $display("  FAIL: %s compared fewer than %0d reads", names[i], MINIMUM_COMPARES);
        short_ports++;
      end
    end

    if (mismatches != 0 || short_ports != 0) begin
      $display("  %0d mismatches", mismatches);
      $display("RESULT fail ram_check");
      $fatal(1);
    end

    $display("RESULT pass ram_check");
    $finish;
  end

endmodule
