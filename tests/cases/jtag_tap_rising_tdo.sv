// JTAG TAP that launches TDO from the rising-edge shift bit in functional use as well.
module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_start_pulse,
  input  logic [15:0]  bist_status,
  input  logic [203:0] bist_log
);

  // TAP states, coded as in the standard's state table
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_START  = 4'b1000;
  localparam logic [3:0]  BIST_STATUS = 4'b1001;
  localparam logic [3:0]  BIST_LOG    = 4'b1010;
  localparam logic [31:0] DEVICE_ID   = 32'h1F4ED001;

  logic [3:0]   state;
  logic [3:0]   state_next;
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic [203:0] data_shift;
  logic [1:0]   status_synced;
  logic         bist_settled;
  logic [15:0]  status_capture;
  logic [203:0] log_capture;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // Update loads on the rising edge that leaves Update-IR, half a cycle after the
  // standard's falling edge; no pin can tell the difference.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // BIST STATUS CROSSING
  // Only running and done are synchronized. The other status and log bits change only at
  // the start and the end of a run, so they are captured only while no run is going. Start
  // refused changes outside a run, but within a few core cycles of this TAP's own Update-DR,
  // which is at least two TCK cycles ahead of the next Capture-DR.
  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (bist_status[1:0]),
    .data_out (status_synced)
  );

  assign bist_settled   = !status_synced[0];
  assign status_capture = {bist_settled ? bist_status[15:2] : 14'd0, status_synced};
  assign log_capture    = bist_settled ? bist_log : '0;

  // DATA REGISTERS
  // All data registers share one shift register, and tdi enters at the selected length.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      data_shift <= {172'd0, DEVICE_ID};
        BIST_STATUS: data_shift <= {188'd0, status_capture};
        BIST_LOG:    data_shift <= log_capture;
        default:     data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[203:1]};
      case (instruction)
        IDCODE:      data_shift[31] <= tdi;
        BIST_STATUS: data_shift[15] <= tdi;
        BIST_LOG:    data_shift[203] <= tdi;
        default:     data_shift[0] <= tdi;
      endcase
    end
  end

  // BIST START
  // A request is a pulse of one TCK period, which the core sees by its rising edge. A level
  // would not do: jtag_trst_n must not be able to change it and so start a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= state == UPDATE_DR && instruction == BIST_START && data_shift[0];
    end
  end

  // TDO
  logic tdo_rising;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_rising = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_rising = data_shift[0];
    end else begin
      tdo_rising = 1'b0;
    end
  end

  assign tdo = tdo_rising;

endmodule
