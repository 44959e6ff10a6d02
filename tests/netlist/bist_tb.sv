// Memory BIST on a netlist
`timescale 1ns/1ps

module bist_tb;

  localparam int RESULT_CYCLES = 2600;
  // Allow three cycles for bist_en's synchronizer and two for the next clk_half edge
  localparam int QUIET_CYCLES = 6;
  localparam int EXIT_CYCLES = 10;
  localparam int LATENCY_CYCLES = 14;
  localparam int FRAME_BEATS = 16;
  localparam logic [31:0] ALL_DRIVE_LOW = 32'h1111_1111;

  // Chip pins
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
    $display("bist: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Clock period and delays
  real period = 7.272;
  string sdf;
  bit running = 1'b0;

  // Core clock and cycle count
  int cycles = 0;

  initial begin
    wait (running);
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycles++;

  // Measure clk to edge_clk
  realtime clk_rise = 0.0;
  realtime edge_delay = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(posedge edge_clk) edge_delay = $realtime - clk_rise;

  // Pattern clock at half the core clock, with a frame beat every FRAME_BEATS beats
  bit link_on = 1'b0;
  int beats = 0;

  initial begin
    wait (running);
    #(period / 3.0);
    forever begin
      #period;
      pat_clk = 1'b1;
      #period;
      pat_clk = 1'b0;
      if (link_on) begin
        pat_frame = (beats % FRAME_BEATS == 0);
        pat_data = '0;
        beats++;
      end
    end
  end

  // Check the edge link during the run
  bit quiet_check = 1'b0;
  int loud_cycles = 0;
  int quiet_from = -1;
  int start;

  always @(negedge clk) begin
    if (bist_en && quiet_from < 0 && edge_data === '0) quiet_from = cycles - start;
    if (quiet_check && edge_data !== '0) begin
      loud_cycles++;
      if (loud_cycles <= 5) fail($sformatf("edge_data %h during BIST, expected 0", edge_data));
    end
  end

  // Fault plan of the SRAM model, one character for each run
  string plan = "";
  int runs;
  int faulty;
  int done_cycles;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("sram_fault=%s", plan));
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("bist: delays from %s", sdf);
    end
    runs = (plan.len() > 0) ? plan.len() : 1;
    running = 1'b1;
    $display("bist: core clock %0.3f ns, pattern link running with all-zero vectors, %0d runs", period, runs);

    // Reset with every clock running
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    $display("bist: rst_n released at %0.1f ns", $realtime);
    repeat (10) @(negedge clk);
    link_on = 1'b1;
    repeat (4 * FRAME_BEATS) @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b before the first run, expected 0 0", bist_done, bist_fail));
    $display("bist: edge_data %h before the first run, with the SRAMs not yet written", edge_data);

    for (int run = 1; run <= runs; run++) begin
      // Expect a fail where the plan names a channel
      faulty = -1;
      if (run <= plan.len() && plan[run - 1] >= "0" && plan[run - 1] <= "7") faulty = plan[run - 1] - "0";

      // Start the run and hold the edge link to code 0
      bist_en = 1'b1;
      start = cycles;
      quiet_from = -1;
      loud_cycles = 0;
      if (faulty < 0) $display("bist: run %0d with every SRAM clean, bist_en set at %0.1f ns", run, $realtime);
      else $display("bist: run %0d with a stuck cell in channel %0d, bist_en set at %0.1f ns", run, faulty, $realtime);
      repeat (QUIET_CYCLES) @(negedge clk);
      quiet_check = 1'b1;

      // Wait for the result within the specification's bound
      while (bist_done !== 1'b1 && cycles - start < RESULT_CYCLES) begin
        @(negedge clk);
        if (bist_done !== 1'b0 && bist_done !== 1'b1) fail($sformatf("bist_done is %b during run %0d", bist_done, run));
        if (bist_done !== 1'b1 && bist_fail !== 1'b0) fail($sformatf("bist_fail is %b before bist_done in run %0d", bist_fail, run));
      end
      done_cycles = cycles - start;
      if (bist_done !== 1'b1) fail($sformatf("bist_done not set within %0d core cycles in run %0d", RESULT_CYCLES, run));
      else $display("bist: run %0d, bist_done after %0d core cycles, limit %0d, bist_fail %b", run, done_cycles, RESULT_CYCLES, bist_fail);
      if (bist_fail !== (faulty >= 0))
        fail($sformatf("bist_fail is %b at the end of run %0d, expected %b", bist_fail, run, faulty >= 0));

      // Hold the result for a while with bist_en high
      repeat (20) @(negedge clk);
      if (bist_done !== 1'b1 || bist_fail !== (faulty >= 0))
        fail($sformatf("bist_done %b bist_fail %b 20 cycles after the end of run %0d", bist_done, bist_fail, run));
      quiet_check = 1'b0;
      $display("bist: edge link at code 0 from core cycle %0d, checked from cycle %0d to %0d, %0d cycles with another code",
               quiet_from, QUIET_CYCLES, cycles - start, loud_cycles);

      // Leave BIST and expect the zeroed timing sets on the edge link
      bist_en = 1'b0;
      $display("bist: bist_en cleared at %0.1f ns", $realtime);
      repeat (EXIT_CYCLES + LATENCY_CYCLES + 4) @(negedge clk);
      if (edge_data !== ALL_DRIVE_LOW)
        fail($sformatf("edge_data %h after run %0d, expected %h from all-zero vectors and timing sets", edge_data, run, ALL_DRIVE_LOW));
      else $display("bist: edge_data %h after run %0d, every channel drives low", edge_data, run);
      if (bist_done !== 1'b1 || bist_fail !== (faulty >= 0))
        fail($sformatf("bist_done %b bist_fail %b after bist_en falls in run %0d", bist_done, bist_fail, run));
    end
    $display("DELAY clk to edge_clk %0.3f ns", edge_delay);

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL with %0d errors", errors);
    $finish;
  end

endmodule
