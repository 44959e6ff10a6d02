// Scan shift on a netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MOST_SHIFTS = 512;
  localparam int EXTRA_SHIFTS = 256;

  // Chip pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pat_clk = 1'b0;
  logic pat_frame = 1'b0;
  logic [31:0] pat_data = '0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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
    $display("scan: FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  // Clock period and delays
  real period = 40.0;
  string sdf;
  bit running = 1'b0;

  initial begin
    wait (running);
    forever #(period / 2.0) clk = ~clk;
  end

  // Measure clk to edge_clk
  realtime clk_rise = 0.0;
  realtime edge_delay = 0.0;

  always @(posedge clk) clk_rise = $realtime;

  always @(posedge edge_clk) edge_delay = $realtime - clk_rise;

  // Shift one bit into every chain and return the bits that come out
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = edge_data[CHAINS-1:0];
    pat_data[CHAINS-1:0] = bits;
  endtask

  int length [CHAINS];
  int ones [CHAINS];
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] sent [0:2*MOST_SHIFTS-1];
  int longest;
  int flush;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if ($value$plusargs("sdf=%s", sdf)) begin
      $sdf_annotate(sdf, dut);
      $display("scan: delays from %s", sdf);
    end
    running = 1'b1;
    $display("scan: shift at %0.1f ns with test_mode and scan_en high", period);

    // Reset with the clock running
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Flush zeros until every chain output is known
    flush = 0;
    do begin
      shift('0, seen);
      flush++;
    end while (flush < MOST_SHIFTS && $isunknown(seen));
    for (int c = 0; c < MOST_SHIFTS; c++) shift('0, seen);
    if ($isunknown(seen) || seen !== '0)
      fail($sformatf("chain outputs %b after %0d shifts of zeros", seen, flush + MOST_SHIFTS));
    $display("scan: outputs known after %0d shifts, zero after %0d", flush, flush + MOST_SHIFTS);

    // Send a single one down every chain and count the shifts until it leaves
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      ones[i] = 0;
    end
    for (int c = 0; c <= MOST_SHIFTS; c++) begin
      shift((c == 0) ? '1 : '0, seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (seen[i] !== 1'b0 && seen[i] !== 1'b1)
          fail($sformatf("chain %0d output unknown %0d shifts after the marker", i, c));
        if (seen[i] === 1'b1) begin
          ones[i]++;
          if (length[i] == 0) length[i] = c;
        end
      end
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("LENGTH %0d %0d", i, length[i]);
      if (length[i] == 0) fail($sformatf("chain %0d passes no bit in %0d shifts", i, MOST_SHIFTS));
      else if (ones[i] != 1) fail($sformatf("chain %0d gives %0d ones for a single one sent", i, ones[i]));
      if (length[i] > longest) longest = length[i];
    end

    // Flush a random pattern through every chain and compare it bit for bit
    for (int c = 0; c < longest + EXTRA_SHIFTS; c++) begin
      sent[c] = CHAINS'($urandom);
      shift(sent[c], seen);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && c >= length[i] && seen[i] !== sent[c - length[i]][i]) begin
          fail($sformatf("chain %0d shift %0d gives %b, sent %b", i, c, seen[i], sent[c - length[i]][i]));
          length[i] = 0;
        end
      end
    end
    $display("scan: %0d random bits compared on every chain", longest + EXTRA_SHIFTS);
    $display("DELAY clk to edge_clk %0.3f ns", edge_delay);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL with %0d errors", errors);
    $finish;
  end

endmodule
