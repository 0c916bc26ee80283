// Scan shift through both chains of a netlist, every clock pin on the 20 MHz shift clock.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int  EXTRA_CYCLES = 256;

  logic        shift_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        spi_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] ig_data = '0;
  logic        ig_valid = 1'b0;
  logic        ig_frame = 1'b0;
  wire         eg_clk;
  wire  [7:0]  eg_data;
  wire         eg_valid;
  wire  [2:0]  eg_line;
  wire         eg_frame;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;

  indri_feq dut (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ig_clk      (link_clk),
    .ig_data     (ig_data),
    .ig_valid    (ig_valid),
    .ig_frame    (ig_frame),
    .eg_clk      (eg_clk),
    .eg_data     (eg_data),
    .eg_valid    (eg_valid),
    .eg_line     (eg_line),
    .eg_frame    (eg_frame),
    .spi_sclk    (spi_clk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (test_clk),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  int length [2];
  bit invert [2];
  bit pattern [2][$];
  int errors [2] = '{0, 0};
  int first_error [2] = '{-1, -1};
  int cycles;

  // SHIFT
  // Data changes 10 ns after each rising edge and scan_out is sampled 5 ns before the next.
  // spi_cs_n is held low, since high clears the SPI frame flops asynchronously.
  initial begin
    if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])) begin
      $display("SCAN SHIFT FAIL: chain lengths not given");
      $fatal(1);
    end
    void'($value$plusargs("invert0=%d", invert[0]));
    void'($value$plusargs("invert1=%d", invert[1]));
    cycles = (length[0] > length[1] ? length[0] : length[1]) + EXTRA_CYCLES;

    #20;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    spi_cs_n = 1'b0;
    @(posedge shift_clk);
    #10;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 2; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD - 15);
      for (int chain = 0; chain < 2; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (errors[chain] == 0) first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      #15;
    end

    for (int chain = 0; chain < 2; chain++) begin
      $display("Chain %0d: %0d shift cycles, %0d of %0d bits wrong%s", chain, length[chain], errors[chain],
               cycles - length[chain], errors[chain] ? $sformatf(", first in cycle %0d", first_error[chain]) : "");
    end
    if (errors[0] == 0 && errors[1] == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
  end

  always #(SHIFT_PERIOD / 2) shift_clk = !shift_clk;

  // CLOCK SKEW
  // +skew=ABCD delays clk, ig_clk, spi_sclk and jtag_tck by A, B, C and D ns after the shift clock.
  // Run over every order of the four, a lockup latch that is open over its next flop's capture edge
  // loses or repeats a bit in some of them.
  real core_delay;
  real link_delay;
  real spi_delay;
  real test_delay;
  string skew;

  initial begin
    if (!$value$plusargs("skew=%s", skew) || skew.len() != 4) begin
      $display("SCAN SHIFT FAIL: +skew=ABCD not given");
      $fatal(1);
    end
    core_delay = real'(skew[0] - "0");
    link_delay = real'(skew[1] - "0");
    spi_delay = real'(skew[2] - "0");
    test_delay = real'(skew[3] - "0");
    $display("Clock pins after the shift clock: clk %.1f ns, ig_clk %.1f ns, spi_sclk %.1f ns, jtag_tck %.1f ns",
             core_delay, link_delay, spi_delay, test_delay);
  end

  always @(shift_clk) core_clk <= #(core_delay) shift_clk;
  always @(shift_clk) link_clk <= #(link_delay) shift_clk;
  always @(shift_clk) spi_clk <= #(spi_delay) shift_clk;
  always @(shift_clk) test_clk <= #(test_delay) shift_clk;

endmodule
