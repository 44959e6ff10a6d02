// Scan capture on a netlist against the RTL
`timescale 1ns/1ps

module capture_tb;

  localparam int CHAINS = 16;
  localparam int MOST_SHIFTS = 512;
  localparam int RESULT_CYCLES = 2600;
  localparam int REPORTED_ERRORS = 20;

  // Chip pins, driven alike into the RTL and the netlist
  // rst_n and spi_cs_n start unknown and fall at 1 ns, as the reset below explains.
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic pat_clk = 1'b0;
  logic pat_frame = 1'b0;
  logic [31:0] pat_data = '0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'bx;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;

  // RTL outputs
  wire rtl_edge_clk;
  wire [31:0] rtl_edge_data;
  wire rtl_bist_done;
  wire rtl_bist_fail;
  wire rtl_spi_miso;

  // Netlist outputs
  wire edge_clk;
  wire [31:0] edge_data;
  wire bist_done;
  wire bist_fail;
  wire spi_miso;

  lough_pmx_rtl rtl (
    .pat_clk(pat_clk),
    .pat_frame(pat_frame),
    .pat_data(pat_data),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(rtl_spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .edge_clk(rtl_edge_clk),
    .edge_data(rtl_edge_data),
    .bist_done(rtl_bist_done),
    .bist_fail(rtl_bist_fail)
  );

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
    if (errors <= REPORTED_ERRORS) $display("capture: FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  // Run settings
  real period = 40.0;
  real bist_period = 7.272;
  real clock_period = 7.272;
  int patterns = 8;
  int seed = 1;
  int length [CHAINS];
  int longest = 0;
  int value;
  string sdf;
  bit running = 1'b0;

  // Core clock, whose period the run changes at a falling edge
  initial begin
    wait (running);
    forever begin
      #(clock_period / 2.0) clk = 1'b1;
      #(clock_period / 2.0) clk = 1'b0;
    end
  end

  // Measure clk to edge_clk on the netlist
  realtime clk_rise = 0.0;
  realtime edge_delay = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(posedge edge_clk) edge_delay = $realtime - clk_rise;

  // Patterns and results
  logic [CHAINS-1:0] loaded [0:MOST_SHIFTS-1];
  logic [CHAINS-1:0] next [0:MOST_SHIFTS-1];
  logic [CHAINS-1:0] rtl_seen;
  logic [CHAINS-1:0] seen;
  int compared;
  int changed;
  int mismatches;
  int total_compared = 0;
  int total_changed = 0;
  int cycles;

  // Compare one unload step of every chain
  // Step c of chain i shows its flip-flop c places from the end, as captured, while c is
  // below the chain's length, and after that the bits of the next pattern.
  task automatic compare(input int pattern, input int c);
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (c < length[i]) begin
        compared++;
        if ($isunknown(rtl_seen[i])) begin
          mismatches++;
          fail($sformatf("pattern %0d chain %0d flip-flop %0d from the end is %b in the RTL", pattern, i, c, rtl_seen[i]));
        end else if (seen[i] !== rtl_seen[i]) begin
          mismatches++;
          fail($sformatf("pattern %0d chain %0d flip-flop %0d from the end captured %b, the RTL %b", pattern, i, c, seen[i], rtl_seen[i]));
        end
        if (rtl_seen[i] !== loaded[longest - length[i] + c][i]) changed++;
      end else begin
        expected = next[c - length[i]][i];
        if (seen[i] !== expected || rtl_seen[i] !== expected) begin
          mismatches++;
          fail($sformatf("pattern %0d chain %0d step %0d gives %b, the RTL %b, after %0d flip-flops %b was sent",
                         pattern, i, c, seen[i], rtl_seen[i], length[i], expected));
        end
      end
    end
  endtask

  initial begin
    // Read the settings
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("bist_period_ns=%f", bist_period));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), value)) begin
        fail($sformatf("no +length%0d given", i));
        value = 1;
      end
      length[i] = value;
      if (length[i] > longest) longest = length[i];
    end
    if (longest >= MOST_SHIFTS) fail($sformatf("a chain of %0d flip-flops exceeds %0d", longest, MOST_SHIFTS));
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("capture: netlist delays from %s", sdf);
    end

    // Assert rst_n and deselect the chip at 1 ns
    // An asynchronous reset in the RTL acts on its falling edge or at a clock edge, and
    // the SPI and pattern clocks stay low through the reset. With rst_n low and spi_cs_n
    // high from time 0, the SPI slave and the pattern reset synchronizer stayed unknown
    // in the RTL, while the netlist's cells take the reset from its level.
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    clock_period = bist_period;
    running = 1'b1;
    $display("capture: %0d patterns from seed %0d, shift and capture at %0.1f ns, %0d shifts each", patterns, seed, period, longest);

    // Reset in functional mode
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Write every SRAM word with a BIST run, so that no read returns unknowns
    bist_en = 1'b1;
    cycles = 0;
    while (!(rtl_bist_done === 1'b1 && bist_done === 1'b1) && cycles < RESULT_CYCLES + 20) begin
      @(negedge clk);
      cycles++;
    end
    if (rtl_bist_done !== 1'b1 || bist_done !== 1'b1 || rtl_bist_fail !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("BIST ended with bist_done %b and bist_fail %b in the RTL, %b and %b in the netlist",
                     rtl_bist_done, rtl_bist_fail, bist_done, bist_fail));
    $display("capture: SRAMs written by a BIST run of %0d core cycles at %0.3f ns", cycles, bist_period);
    bist_en = 1'b0;
    repeat (20) @(negedge clk);

    // Enter test mode at the shift clock
    clock_period = period;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge clk);

    for (int p = 0; p <= patterns; p++) begin
      // Shift the next pattern in and the last capture out
      compared = 0;
      changed = 0;
      mismatches = 0;
      for (int c = 0; c < longest; c++) begin
        rtl_seen = rtl_edge_data[CHAINS-1:0];
        seen = edge_data[CHAINS-1:0];
        next[c] = (p < patterns) ? CHAINS'($random(seed)) : '0;
        if (p > 0) compare(p - 1, c);
        pat_data[CHAINS-1:0] = next[c];
        @(negedge clk);
      end
      if (p > 0) begin
        $display("PATTERN %0d compared %0d changed %0d mismatches %0d", p - 1, compared, changed, mismatches);
        total_compared += compared;
        total_changed += changed;
      end
      if (p == patterns) break;

      // Capture one cycle with every pin defined
      scan_en = 1'b0;
      pat_data = $random(seed);
      pat_frame = $random(seed);
      spi_cs_n = $random(seed);
      spi_mosi = $random(seed);
      $display("capture: pattern %0d captured with pat_data %h, pat_frame %b, spi_cs_n %b, spi_mosi %b, rst_n 1, bist_en 0",
               p, pat_data, pat_frame, spi_cs_n, spi_mosi);
      @(negedge clk);
      scan_en = 1'b1;
      for (int c = 0; c < longest; c++) loaded[c] = next[c];
    end
    $display("capture: %0d captured bits compared, %0d changed by the capture", total_compared, total_changed);
    $display("DELAY clk to edge_clk %0.3f ns", edge_delay);

    if (errors == 0) $display("CAPTURE PASS");
    else $display("CAPTURE FAIL with %0d errors", errors);
    $finish;
  end

endmodule
