// Memory BIST of a netlist through JTAG, once clean and once with stuck bits in one macro.
`timescale 1ns / 1ps

module bist_tb;

  localparam real CLK_PERIOD = 9.708;
  localparam real LINK_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;

  localparam logic [3:0] BIST_START  = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BIST_LOG    = 4'b1010;

  localparam int MACROS = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ig_clk = 1'b0;
  logic [11:0] ig_data = '0;
  logic        ig_valid = 1'b0;
  logic        ig_frame = 1'b0;
  wire         eg_clk;
  wire  [7:0]  eg_data;
  wire         eg_valid;
  wire  [2:0]  eg_line;
  wire         eg_frame;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;

  indri_feq dut (.*);

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(LINK_PERIOD / 2) ig_clk = !ig_clk;

  // FAULTS
  // By default two bits of one word read 1 whatever is written, and one bit of a lower address
  // reads 0. The stuck-at-1 word fails first, in the first read pass, and the lower address fails
  // only in the second, so the log must hold the first failure in time, not in address.
  // +stuck_address, +stuck_bit and +stuck_value replace them by one stuck bit, and the clean run
  // is then left out.
  localparam int FAULTS = 3;
  localparam int FAULT_ADDRESS_1024 [FAULTS] = '{679, 679, 300};
  localparam int FAULT_ADDRESS_256 [FAULTS]  = '{167, 167, 44};

  bit fault_on = 1'b0;
  bit single_fault = 1'b0;
  int fault_macro = 7;
  int fault_words;
  int fault_count = FAULTS;
  int fault_address [FAULTS];
  int fault_bit [FAULTS] = '{29, 11, 5};
  bit fault_value [FAULTS] = '{1'b1, 1'b1, 1'b0};

  // The model's array is written on rising edges, so the stuck values go back in between.
  always @(negedge clk) begin
    if (fault_on) begin
      for (int f = 0; f < fault_count; f++) begin
        case (fault_macro)
          0:  dut.\u_core.u_coef0.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          1:  dut.\u_core.u_coef1.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          2:  dut.\u_core.u_coef2.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          3:  dut.\u_core.u_coef3.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          4:  dut.\u_core.u_tab_a0.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          5:  dut.\u_core.u_tab_a1.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          6:  dut.\u_core.u_tab_b0.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          7:  dut.\u_core.u_tab_b1.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          8:  dut.\u_core.u_snr0.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          9:  dut.\u_core.u_snr1.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          10: dut.\u_core.u_surv.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          11: dut.\u_core.u_delay.macro.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[fault_address[f]][fault_bit[f]] = fault_value[f];
          default: ;
        endcase
      end
    end
  end

  // EXPECTED FIRST FAILURE
  // March C- on the faulty cells alone: every other cell reads back what was written.
  task automatic first_failure(input int words, output int fail_address, output int fail_bit);
    bit found;
    found = 1'b0;
    fail_address = 0;
    fail_bit = 0;
    for (int background = 0; background < 2 && !found; background++) begin
      for (int element = 0; element < 6 && !found; element++) begin
        bit descending;
        bit read_value;
        descending = element == 3 || element == 4;
        read_value = background[0] ^ (element == 2 || element == 4);
        for (int step = 0; step < words && !found; step++) begin
          int address;
          int lowest;
          address = descending ? words - 1 - step : step;
          lowest = 64;
          if (element != 0) begin
            for (int f = 0; f < fault_count; f++) begin
              if (fault_address[f] == address && fault_value[f] != read_value && fault_bit[f] < lowest) begin
                lowest = fault_bit[f];
              end
            end
          end
          if (lowest < 64) begin
            found = 1'b1;
            fail_address = address;
            fail_bit = lowest;
          end
        end
      end
    end
  endtask

  // JTAG
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_PERIOD / 2);
    jtag_tck = 1'b0;
  endtask

  task automatic tck_idle(input int cycles);
    logic ignored;
    for (int i = 0; i < cycles; i++) tck_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic shift_ir(input logic [3:0] instruction);
    logic ignored;
    tck_cycle(1'b1, 1'b0, ignored);
    tck_cycle(1'b1, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, instruction[i], ignored);
    tck_cycle(1'b1, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
  endtask

  task automatic shift_dr(input int length, input logic [203:0] data_in, output logic [203:0] data_out);
    logic ignored;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) tck_cycle(i == length - 1, data_in[i], data_out[i]);
    tck_cycle(1'b1, 1'b0, ignored);
    tck_cycle(1'b0, 1'b0, ignored);
  endtask

  // TEST TIME
  // Core cycles from the start of the BIST_START data scan until every macro has left BIST again,
  // and TCK cycles from the BIST_START instruction to the end of the log scan, polls included.
  wire [MACROS-1:0] bist_enables = {
    dut.\u_core.u_delay.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_surv.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_snr1.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_snr0.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_tab_b1.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_tab_b0.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_tab_a1.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_tab_a0.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_coef3.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_coef2.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_coef1.macro.u_macro .A_BIST_EN,
    dut.\u_core.u_coef0.macro.u_macro .A_BIST_EN
  };

  bit     core_counting = 1'b0;
  bit     bist_entered = 1'b0;
  bit     tck_counting = 1'b0;
  longint core_cycles;
  longint enabled_cycles;
  longint tck_cycles;

  always @(posedge clk) begin
    if (core_counting) begin
      core_cycles++;
      if (|bist_enables) begin
        bist_entered = 1'b1;
        enabled_cycles++;
      end else if (bist_entered) begin
        core_counting = 1'b0;
      end
    end
  end

  always @(posedge jtag_tck) if (tck_counting) tck_cycles++;

  // BIST RUN
  logic [15:0]  status;
  logic [203:0] log_word;
  int           errors = 0;

  task automatic run_bist(input string name);
    logic [203:0] data_out;
    core_cycles = 0;
    enabled_cycles = 0;
    tck_cycles = 0;
    bist_entered = 1'b0;
    tck_counting = 1'b1;
    shift_ir(BIST_START);
    check(bist_enables == '0, $sformatf("%s: a macro is in BIST before the start", name));
    core_counting = 1'b1;
    shift_dr(1, 204'd1, data_out);
    tck_idle(4);
    shift_ir(BIST_STATUS);
    status = '0;
    for (int poll = 0; poll < 200 && !status[1]; poll++) begin
      tck_idle(50);
      shift_dr(16, '0, data_out);
      status = data_out[15:0];
    end
    shift_ir(BIST_LOG);
    shift_dr(204, '0, log_word);
    tck_counting = 1'b0;
    $display("%s: status 0x%04h at %0d us", name, status, $time / 1000);
    if (core_counting) begin
      check(1'b0, $sformatf("%s: a macro is still in BIST after the log scan", name));
    end else begin
      $display("BIST TIME %0d core cycles from the start scan to the end of the run (%0d with BIST_EN high), %0d TCK cycles with polls",
               core_cycles, enabled_cycles, tck_cycles);
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int expected_address;
    int expected_bit;
    logic [16:0] entry;
    logic ignored;

    void'($value$plusargs("fault_macro=%d", fault_macro));
    fault_words = fault_macro >= 10 ? 256 : 1024;
    fault_address = fault_words == 256 ? FAULT_ADDRESS_256 : FAULT_ADDRESS_1024;
    if ($value$plusargs("stuck_address=%d", fault_address[0])) begin
      single_fault = 1'b1;
      fault_count = 1;
      if (!$value$plusargs("stuck_bit=%d", fault_bit[0]) || !$value$plusargs("stuck_value=%d", fault_value[0])) begin
        $display("BIST NETLIST FAIL: +stuck_address needs +stuck_bit and +stuck_value");
        $fatal(1);
      end
      if (fault_macro < 0 || fault_macro >= MACROS || fault_address[0] < 0 || fault_address[0] >= fault_words ||
          fault_bit[0] < 0 || fault_bit[0] >= (fault_macro == 10 ? 32 : fault_macro == 11 ? 48 : 64)) begin
        $display("BIST NETLIST FAIL: no bit %0d at address %0d in macro %0d", fault_bit[0], fault_address[0], fault_macro);
        $fatal(1);
      end
    end

    // Both resets fall from 1 and rise again.
    #50;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #200;
    for (int i = 0; i < 5; i++) tck_cycle(1'b1, 1'b0, ignored);
    tck_idle(2);

    // CLEAN RUN
    if (!single_fault) begin
      run_bist("clean run");
      check(status[1:0] == 2'b10, "clean run did not finish");
      check(!status[2], "clean run refused");
      check(status[3], "clean run did not pass");
      for (int macro = 0; macro < MACROS; macro++) begin
        entry = log_word[17*macro +: 17];
        check(!status[4+macro] && entry == '0, $sformatf("macro %0d failed: log 0x%05h", macro, entry));
      end
    end

    // FAULT RUN
    fault_on = 1'b1;
    first_failure(fault_words, expected_address, expected_bit);
    $display("stuck bits in macro %0d, first failure expected at address %0d bit %0d",
             fault_macro, expected_address, expected_bit);
    if (single_fault) begin
      check(expected_address == fault_address[0] && expected_bit == fault_bit[0],
            "a single stuck bit must fail first at its own address and bit");
    end
    run_bist("fault run");
    check(status[1:0] == 2'b10, "fault run did not finish");
    check(!status[2], "fault run refused");
    check(!status[3], "fault run passed");
    for (int macro = 0; macro < MACROS; macro++) begin
      entry = log_word[17*macro +: 17];
      if (macro == fault_macro) begin
        $display("macro %0d log: fail %0d address %0d bit %0d", macro, entry[16], entry[15:6], entry[5:0]);
        check(status[4+macro] && entry == {1'b1, 10'(expected_address), 6'(expected_bit)},
              $sformatf("macro %0d logged 0x%05h", macro, entry));
      end else begin
        check(!status[4+macro] && entry == '0, $sformatf("macro %0d failed: log 0x%05h", macro, entry));
      end
    end

    if (errors == 0) begin
      $display("BIST NETLIST PASS");
      $finish;
    end else begin
      $display("BIST NETLIST FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BIST NETLIST FAIL: timeout");
    $fatal(1);
  end

endmodule
