// Known outputs after reset on a netlist
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 1000;

  // Chip pins, every input at a known level
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pat_clk = 1'b0;
  logic pat_frame = 1'b0;
  logic [31:0] pat_data = '0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  wire edge_clk;
  wire [31:0] edge_data;
  wire bist_done;
  wire bist_fail;
  wire spi_miso;

  lough_pmx dut (
    .pat_clk(pat_clk),
    .pat_frame(pat_frame),
    .pat_data(pat_data),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .edge_clk(edge_clk),
    .edge_data(edge_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("reset_xcheck: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Clock period and delays
  real period = 7.272;
  string sdf;
  bit running = 1'b0;

  // Core clock, and the pattern clock at half its rate
  initial begin
    wait (running);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    wait (running);
    #(period / 3.0);
    forever begin
      #period;
      pat_clk = ~pat_clk;
    end
  end

  // Measure clk to edge_clk
  realtime clk_rise = 0.0;
  realtime edge_delay = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(posedge edge_clk) edge_delay = $realtime - clk_rise;

  // Check every output pin
  task automatic check_pins(input string phase);
    if ($isunknown(edge_clk)) fail($sformatf("edge_clk is %b %s", edge_clk, phase));
    if ($isunknown(edge_data)) fail($sformatf("edge_data is %h %s", edge_data, phase));
    if ($isunknown(bist_done)) fail($sformatf("bist_done is %b %s", bist_done, phase));
    if ($isunknown(bist_fail)) fail($sformatf("bist_fail is %b %s", bist_fail, phase));
    if (spi_miso !== 1'bz) fail($sformatf("spi_miso is %b with spi_cs_n high %s, expected z", spi_miso, phase));
  endtask

  bit checking = 1'b0;
  int checks = 0;

  always @(posedge clk) begin
    #(period / 4.0);
    if (checking) begin
      check_pins("after rst_n rises");
      checks++;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      check_pins("after rst_n rises");
      checks++;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("reset_xcheck: delays from %s", sdf);
    end
    running = 1'b1;
    $display("reset_xcheck: rst_n low for %0d core cycles with clk at %0.3f ns and pat_clk running", RESET_CYCLES, period);

    // Expect the reset values while rst_n is low
    repeat (RESET_CYCLES) @(negedge clk);
    check_pins("during reset");
    if (edge_clk !== 1'b0 || edge_data !== '0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("edge_clk %b edge_data %h bist_done %b bist_fail %b during reset, expected 0",
                     edge_clk, edge_data, bist_done, bist_fail));
    else $display("reset_xcheck: outputs at their reset values while rst_n is low");

    // Release and watch every output at both clock edges
    @(posedge clk);
    #(period / 4.0);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_xcheck: rst_n released at %0.3f ns, checking for %0d core cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;
    $display("reset_xcheck: %0d samples of edge_clk, edge_data, spi_miso, bist_done and bist_fail", checks);
    if (checks < 2 * CHECK_CYCLES - 1) fail($sformatf("only %0d samples taken", checks));
    $display("DELAY clk to edge_clk %0.3f ns", edge_delay);

    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL with %0d errors", errors);
    $finish;
  end

endmodule
