// Test-mode output timing: egress pins and jtag_tdo change only after rising edges of the scan clock.
`timescale 1ns / 1ps

module test_mode_tb;

  localparam real SCAN_PERIOD  = 50.0;
  localparam real INPUT_DELAY  = 10.0;  // after each rising edge, as the shift-mode input delays allow
  localparam real STROBE_DELAY = 20.0;  // after each falling edge, 5 ns before the next rising edge
  localparam real TIME_LIMIT   = 2.0e6;

  // Pins that changed this few times after rising edges were never exercised, and the run fails.
  localparam int MIN_DATA  = 64;
  localparam int MIN_VALID = 4;
  localparam int MIN_LINE  = 4;
  localparam int MIN_FRAME = 4;
  localparam int MIN_TDO   = 32;

  // Registers and host commands
  localparam logic [6:0]  ADDRESS_ID          = 7'h00;
  localparam logic [6:0]  ADDRESS_LINE_ENABLE = 7'h02;
  localparam logic [6:0]  ADDRESS_LINE_STATUS = 7'h03;
  localparam logic [6:0]  ADDRESS_HOST_ADDR   = 7'h08;
  localparam logic [6:0]  ADDRESS_HOST_WDATA  = 7'h09;
  localparam logic [6:0]  ADDRESS_HOST_CMD    = 7'h0a;
  localparam logic [6:0]  ADDRESS_HOST_STATUS = 7'h0b;
  localparam logic [31:0] DESIGN_ID           = 32'h49465101;
  localparam logic [31:0] SHADOW_FILL         = 32'd7;
  localparam logic [31:0] DEVICE_ID           = 32'h1F4ED001;

  // Traffic on line 5, whose number sets both outer bits of eg_line. The core takes one tone
  // per two cycles and here runs on the link clock, so each tone is followed by two idle cycles.
  localparam int          LINE           = 5;
  localparam int          TONES          = 96;
  localparam logic [15:0] ENTRY          = {4'd15, 12'd512};
  localparam int          TONE_GAP       = 2;
  localparam int          POLL_READS     = 100;
  localparam int          EGRESS_TIMEOUT = 20000;
  localparam int          EGRESS_QUIET   = 400;

  localparam int SCAN_PATTERNS = 4;
  localparam int SHIFT_CYCLES  = 96;

  // Pins under watch
  localparam int PINS      = 5;
  localparam int PIN_DATA  = 0;
  localparam int PIN_VALID = 1;
  localparam int PIN_LINE  = 2;
  localparam int PIN_FRAME = 3;
  localparam int PIN_TDO   = 4;

  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        jtag_trst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;

  indri_feq dut (
    .clk         (scan_clk),
    .rst_n       (rst_n),
    .ig_clk      (scan_clk),
    .ig_data     (ig_data),
    .ig_valid    (ig_valid),
    .ig_frame    (ig_frame),
    .eg_clk      (eg_clk),
    .eg_data     (eg_data),
    .eg_valid    (eg_valid),
    .eg_line     (eg_line),
    .eg_frame    (eg_frame),
    .spi_sclk    (scan_clk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .jtag_tck    (scan_clk),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SCAN CLOCK
  // Each edge time is noted before the edge, so that a change caused by the edge finds it.
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;

  always begin
    #(SCAN_PERIOD / 2);
    last_rise = $realtime;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    last_fall = $realtime;
    scan_clk = 1'b0;
  end

  // CHANGE MONITOR
  // The models have no delays, so a change that a clock edge causes comes at the edge's own time.
  logic    armed = 1'b0;
  int      after_rise [PINS] = '{default: 0};
  int      after_fall [PINS] = '{default: 0};
  int      between [PINS] = '{default: 0};
  realtime first_fall [PINS] = '{default: -1.0};
  realtime first_between [PINS] = '{default: -1.0};
  logic [7:0] data_seen = '0;
  logic       valid_seen = 1'b0;
  logic [2:0] line_seen = '0;
  logic       frame_seen = 1'b0;
  logic       tdo_seen = 1'b0;

  function automatic void record(input int pin, input int toggles);
    if (!armed || toggles == 0) return;
    if ($realtime == last_rise) begin
      after_rise[pin] += toggles;
    end else if ($realtime == last_fall) begin
      after_fall[pin] += toggles;
      if (first_fall[pin] < 0.0) first_fall[pin] = $realtime;
    end else begin
      between[pin] += toggles;
      if (first_between[pin] < 0.0) first_between[pin] = $realtime;
    end
  endfunction

  always @(eg_data) begin
    record(PIN_DATA, $countones(eg_data ^ data_seen));
    data_seen = eg_data;
  end

  always @(eg_valid) begin
    record(PIN_VALID, int'(eg_valid != valid_seen));
    valid_seen = eg_valid;
  end

  always @(eg_line) begin
    record(PIN_LINE, $countones(eg_line ^ line_seen));
    line_seen = eg_line;
  end

  always @(eg_frame) begin
    record(PIN_FRAME, int'(eg_frame != frame_seen));
    frame_seen = eg_frame;
  end

  always @(jtag_tdo) begin
    record(PIN_TDO, int'(jtag_tdo != tdo_seen));
    tdo_seen = jtag_tdo;
  end

  // TESTER CYCLE
  // Called 10 ns after a rising edge and returns 10 ns after the next one. The lower half of the
  // link word goes out after the falling edge, and the outputs are strobed before the rising edge.
  logic [11:0] link_lower = '0;
  logic        tdo_strobe;
  logic        miso_strobe;
  int          egress_words = 0;
  int          errors = 0;

  task automatic cycle();
    #(SCAN_PERIOD / 2);
    ig_data = link_lower;
    #(STROBE_DELAY - INPUT_DELAY);
    tdo_strobe = jtag_tdo;
    miso_strobe = spi_miso;
    if (eg_valid) egress_words++;
    @(posedge scan_clk);
    #(INPUT_DELAY);
  endtask

  task automatic error(input string message);
    $display("%s", message);
    errors++;
  endtask

  // JTAG
  task automatic jtag_step(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    cycle();
    tdo = tdo_strobe;
  endtask

  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) jtag_step(i == 3, code[i], captured[i]);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) jtag_step(i == length - 1, data_in[i], data_out[i]);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_sequence();
    logic        tdo;
    logic [3:0]  captured;
    logic [63:0] data_in;
    logic [63:0] data_out;

    for (int i = 0; i < 5; i++) jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);

    jtag_ir(4'b0001, captured);
    if (captured != 4'b0001) error($sformatf("IDCODE instruction: captured %b, expected 0001", captured));
    jtag_dr(32, 64'h0, data_out);
    if (data_out[31:0] != DEVICE_ID) error($sformatf("IDCODE read %08h, expected %08h", data_out[31:0], DEVICE_ID));

    jtag_ir(4'b1111, captured);
    if (captured != 4'b0001) error($sformatf("BYPASS instruction: captured %b, expected 0001", captured));
    data_in = {$urandom, $urandom};
    jtag_dr(64, data_in, data_out);
    if (data_out != {data_in[62:0], 1'b0}) error($sformatf("bypass read %016h for %016h", data_out, data_in));
  endtask

  // SPI
  // spi_sclk is the free-running scan clock, and a frame is bounded by spi_cs_n alone.
  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data, input int edges,
                           output logic [31:0] read_data);
    logic [47:0] stream;
    stream = command[7] ? {command, 40'h0} : {command, data, 8'h0};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = stream[47];
    for (int e = 1; e <= edges; e++) begin
      cycle();
      if (command[7] && e >= 17) read_data[48 - e] = miso_strobe;
      spi_mosi = e < 48 ? stream[47 - e] : 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    repeat (2) cycle();
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b0, address}, data, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b1, address}, 32'h0, 48, data);
  endtask

  task automatic spi_poll(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string what);
    logic [31:0] value;
    for (int read = 0; read < POLL_READS; read++) begin
      spi_read(address, value);
      if ((value & mask) == expected) return;
      repeat (50) cycle();
    end
    error($sformatf("%0.1f ns: %s not seen in %0d reads of register %02h", $realtime, what, POLL_READS, address));
  endtask

  // LINK
  task automatic link_cycle(input logic valid, input logic frame, input logic [23:0] word);
    ig_valid = valid;
    ig_frame = frame;
    ig_data = word[23:12];
    link_lower = word[11:0];
    cycle();
  endtask

  task automatic burst(input logic swap);
    link_cycle(1'b1, 1'b1, {swap, 8'd0, 3'(LINE), 2'd0, 10'(TONES - 1)});
    for (int tone = 0; tone < TONES; tone++) begin
      link_cycle(1'b1, 1'b0, 24'($urandom));
      repeat (TONE_GAP) link_cycle(1'b0, 1'b0, 24'h0);
    end
  endtask

  task automatic wait_egress(input int words_before);
    int quiet = 0;
    for (int count = 0; count < EGRESS_TIMEOUT && quiet < EGRESS_QUIET; count++) begin
      cycle();
      quiet = (egress_words > words_before && !eg_valid) ? quiet + 1 : 0;
    end
    if (egress_words == words_before)
      error($sformatf("%0.1f ns: no egress word within %0d cycles of a burst", $realtime, EGRESS_TIMEOUT));
  endtask

  // TRAFFIC
  // Line 5 is enabled and its shadow table filled, then a burst that swaps the tables and one
  // that does not each send a symbol back on the egress pins. The first error ends the traffic,
  // so that the scan patterns and the edge counts still follow.
  task automatic traffic();
    logic [31:0] value;
    int words;
    int errors_before = errors;

    spi_read(ADDRESS_ID, value);
    if (value != DESIGN_ID) error($sformatf("ID register read %08h, expected %08h", value, DESIGN_ID));
    if (errors > errors_before) return;
    spi_write(ADDRESS_LINE_ENABLE, 32'(1 << LINE));
    spi_poll(ADDRESS_LINE_STATUS, 32'(1 << LINE), 32'h0, "end of sweep");
    if (errors > errors_before) return;
    spi_write(ADDRESS_HOST_ADDR, 32'(LINE << 10));
    spi_write(ADDRESS_HOST_WDATA, 32'(ENTRY));
    spi_write(ADDRESS_HOST_CMD, SHADOW_FILL);
    spi_poll(ADDRESS_HOST_STATUS, 32'h1, 32'h0, "end of table fill");
    if (errors > errors_before) return;

    // the swap completes over all 1,024 tones, and the line drops bursts until then
    words = egress_words;
    burst(1'b1);
    wait_egress(words);
    spi_poll(ADDRESS_LINE_STATUS, 32'(1 << (8 + LINE)), 32'(1 << (8 + LINE)), "swap done");
    if (errors > errors_before) return;
    words = egress_words;
    burst(1'b0);
    wait_egress(words);
  endtask

  // SCAN PATTERNS
  // Random scan data in shift, then one capture cycle, with random ingress and TAP inputs as a
  // pattern set would apply them. rst_n, jtag_trst_n and spi_cs_n stay inactive. The RTL has no
  // chains yet, so there only the clock gates see scan_en.
  task automatic scan_patterns();
    for (int pattern = 0; pattern < SCAN_PATTERNS; pattern++) begin
      for (int shift = 0; shift <= SHIFT_CYCLES; shift++) begin
        scan_en = shift < SHIFT_CYCLES;
        scan_in = 2'($urandom);
        jtag_tms = 1'($urandom);
        jtag_tdi = 1'($urandom);
        link_cycle(1'($urandom), 1'($urandom % 8 == 0), 24'($urandom));
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // RESULT
  task automatic report(input int pin, input string name, input int minimum);
    $display("%s: %0d changes after rising edges (at least %0d), %0d after falling edges, %0d away from edges",
             name, after_rise[pin], minimum, after_fall[pin], between[pin]);
    if (after_fall[pin] > 0)
      error($sformatf("%s changed %0d times after a falling edge, first at %0.1f ns", name, after_fall[pin], first_fall[pin]));
    if (between[pin] > 0)
      error($sformatf("%s changed %0d times away from any clock edge, first at %0.1f ns", name, between[pin], first_between[pin]));
    if (after_rise[pin] < minimum)
      error($sformatf("%s changed only %0d times after rising edges, fewer than %0d", name, after_rise[pin], minimum));
  endtask

  // MAIN
  initial begin
    @(posedge scan_clk);
    #(INPUT_DELAY);
    repeat (4) cycle();
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (2) cycle();
    armed = 1'b1;

    jtag_sequence();
    traffic();
    scan_patterns();
    repeat (4) cycle();
    armed = 1'b0;

    $display("egress words %0d, %0d scan patterns of %0d shift cycles", egress_words, SCAN_PATTERNS, SHIFT_CYCLES);
    report(PIN_DATA, "eg_data", MIN_DATA);
    report(PIN_VALID, "eg_valid", MIN_VALID);
    report(PIN_LINE, "eg_line", MIN_LINE);
    report(PIN_FRAME, "eg_frame", MIN_FRAME);
    report(PIN_TDO, "jtag_tdo", MIN_TDO);

    if (errors == 0) begin
      $display("TEST MODE OUTPUTS PASS");
      $finish;
    end else begin
      $display("TEST MODE OUTPUTS FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(TIME_LIMIT);
    $display("TEST MODE OUTPUTS FAIL: no result after %0.0f ns", TIME_LIMIT);
    $fatal(1);
  end

endmodule
