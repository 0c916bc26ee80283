// Equalizer stage that rescales, applies and trains the coefficient of each tone.
module feq_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,                 // 1 in the second cycle of every operation frame
  input  logic [7:0]  group_phase,           // copies of phase, one for each datapath group

  // head operation, cycles 0 and 1
  input  logic        op_valid,
  input  logic        op_tone,
  input  logic        op_swap,
  input  logic        op_sweep,
  input  logic        op_end,
  input  logic        op_cut,
  input  logic        op_coef_write,
  input  logic        op_coef_read,
  input  logic        op_snr_read,
  input  logic        op_bank,
  input  logic [2:0]  op_line,
  input  logic [9:0]  op_index,
  input  logic [23:0] op_received,           // {X_I, X_Q}

  // table entry, cycles 3 and 4
  input  logic [3:0]  entry_bits,
  input  logic [11:0] entry_gain,
  input  logic [11:0] old_gain,

  input  logic        lms_enable,
  input  logic [3:0]  lms_shift,
  input  logic [31:0] start_coef,
  input  logic [31:0] host_data,

  // coefficient macros
  output logic [3:0]  coef_enable,
  output logic        coef_write,
  output logic [9:0]  coef_address,
  output logic [63:0] coef_write_data,
  output logic [63:0] coef_write_mask,
  input  logic [63:0] coef_read_data [4],

  // slicer, cycles 16 and 17
  output logic [15:0] equalized,             // Z_I in cycle 16, Z_Q in cycle 17
  output logic        slice_valid,
  output logic        slice_tone,
  output logic        slice_end,
  output logic        slice_data,
  output logic [3:0]  slice_bits,
  output logic [2:0]  slice_line,
  input  logic [15:0] error,                 // E_I in cycle 17, E_Q in cycle 18

  // SNR read, cycles 18 and 19
  output logic        read_valid,
  output logic        read_measure,
  output logic        read_host,
  output logic [2:0]  read_line,
  output logic [9:0]  read_index,

  // write-back, cycles 22 and 23
  output logic        wb_valid,
  output logic        wb_tone,
  output logic        wb_swap,
  output logic        wb_sweep,
  output logic        wb_end,
  output logic        wb_cut,
  output logic        wb_used,
  output logic        wb_bank,
  output logic [2:0]  wb_line,
  output logic [9:0]  wb_index,
  output logic [15:0] wb_entry,

  // host results
  output logic        host_read_done,
  output logic [31:0] host_read_data,
  output logic        host_write_done
);

  localparam int LAST = 11;                  // frame of the write-back, cycles 22 and 23

  typedef struct packed {
    logic        tone;
    logic        swap;
    logic        sweep;
    logic        finish;
    logic        cut;
    logic        coef_write;
    logic        coef_read;
    logic        snr_read;
    logic        bank;
    logic [2:0]  line;
    logic [9:0]  index;
    logic [3:0]  bits;
    logic [11:0] gain;
    logic        used;
    logic        data;
    logic        lms;
    logic [3:0]  shift;                      // LMS_SHIFT, taken once with the LMS enable
    logic        forward;                    // reads the word of the host write in flight
  } operation_t;

  operation_t        head;
  operation_t [LAST:1] stage;
  logic [LAST:1]     stage_valid;
  logic [23:0]       received [1:9];
  logic [31:0]       rescaled [8:10];

  // PHASE COPIES
  logic macro_phase;
  logic rescale_phase;
  logic equalizer_xi_phase;
  logic equalizer_xq_phase;
  logic equalizer_sum_phase;
  logic gradient_phase;
  logic gradient_sum_phase;
  logic update_phase;

  assign macro_phase         = group_phase[0];
  assign rescale_phase       = group_phase[1];
  assign equalizer_xi_phase  = group_phase[2];
  assign equalizer_xq_phase  = group_phase[3];
  assign equalizer_sum_phase = group_phase[4];
  assign gradient_phase      = group_phase[5];
  assign gradient_sum_phase  = group_phase[6];
  assign update_phase        = group_phase[7];

  // HOST WRITE FORWARDING
  // A host coefficient write reaches the macro in its cycle 23, and an operation reads the
  // macro in its cycle 0, so a tone or swap completion step of the same line and tone that
  // starts one to eleven frames after the write would read the old word. It takes the
  // written word from here instead, as if it had started after the write-back, and no
  // operation waits at the head for a host write. One host command is in flight at a time,
  // so one register serves. The count runs while the pipeline's clock does: the write's own
  // frames keep it open to cycle 25.
  logic [3:0]  forward_count;                // frames left in which a read takes forward_word
  logic [2:0]  forward_line;
  logic [9:0]  forward_index;
  logic [31:0] forward_word;
  logic        forward_hit;

  assign forward_hit = (forward_count != '0) & (op_tone | op_swap)
                     & (op_line == forward_line) & (op_index == forward_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_count <= '0;
    end else if (phase && op_valid && op_coef_write) begin
      forward_count <= 4'd11;
    end else if (phase && forward_count != '0) begin
      forward_count <= forward_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase && op_valid && op_coef_write) begin
      forward_line  <= op_line;
      forward_index <= op_index;
      forward_word  <= host_data;
    end
  end

  // OPERATION FRAMES
  // Every frame register moves in the second cycle of the frame, so frame k holds an
  // operation in its cycles 2k and 2k+1. The table entry joins in frame 2.
  always_comb begin
    head            = '0;
    head.tone       = op_tone;
    head.swap       = op_swap;
    head.sweep      = op_sweep;
    head.finish     = op_end;
    head.cut        = op_cut;
    head.coef_write = op_coef_write;
    head.coef_read  = op_coef_read;
    head.snr_read   = op_snr_read;
    head.bank       = op_bank;
    head.line       = op_line;
    head.index      = op_index;
    head.forward    = forward_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (phase) begin
      stage_valid <= {stage_valid[LAST-1:1], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      stage[1]      <= head;
      stage[2]      <= stage[1];
      stage[2].bits <= entry_bits;
      stage[2].gain <= entry_gain;
      stage[2].used <= entry_gain != '0;
      stage[2].data <= (entry_gain != '0) & (entry_bits >= 4'd2);
      stage[2].lms  <= stage[1].tone & (entry_gain != '0) & (entry_bits >= 4'd2) & lms_enable;
      stage[2].shift <= lms_shift;
      for (int k = 3; k <= LAST; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      received[1] <= op_received;
      for (int k = 2; k <= 9; k++) begin
        received[k] <= received[k-1];
      end
    end
  end

  // COEFFICIENT MACROS
  // Reads take the even cycle of a frame and writes the odd one: an operation reads in its
  // cycle 0 and writes in its cycle 23, and every operation starts in an even cycle.
  logic        read_request;
  logic        write_request;
  logic [31:0] write_word;
  logic [15:0] written_i;
  logic [15:0] updated_i;
  logic [15:0] updated_q;

  assign read_request  = op_valid & (op_tone | op_swap | op_coef_read);
  assign write_request = stage_valid[LAST]
                       & (stage[LAST].swap | stage[LAST].sweep | stage[LAST].coef_write | stage[LAST].lms);

  always_comb begin
    if (stage[LAST].sweep) begin
      write_word = start_coef;
    end else if (stage[LAST].coef_write) begin
      write_word = host_data;
    end else begin
      write_word = {written_i, updated_q};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : coef_select
    assign coef_enable[k] = macro_phase ? write_request & (stage[LAST].line[2:1] == 2'(k))
                                  : read_request & (op_line[2:1] == 2'(k));
  end

  assign coef_write      = macro_phase;
  assign coef_address    = macro_phase ? stage[LAST].index : op_index;
  assign coef_write_data = {write_word, write_word};
  assign coef_write_mask = stage[LAST].line[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // COEFFICIENT CAPTURE
  logic        coef_valid;
  logic [31:0] coef_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (!phase) begin
      coef_valid <= stage_valid[1] & (stage[1].tone | stage[1].swap);
    end
  end

  always_ff @(posedge clk) begin
    if (!phase && stage_valid[1]) begin
      if (stage[1].forward) begin
        coef_word <= forward_word;
      end else begin
        coef_word <= stage[1].line[0] ? coef_read_data[stage[1].line[2:1]][63:32]
                                      : coef_read_data[stage[1].line[2:1]][31:0];
      end
    end
  end

  assign host_read_done = phase & stage_valid[1] & stage[1].coef_read;
  assign host_read_data = coef_word;

  // RESCALE PRODUCT
  // W_I goes through in odd cycles and W_Q in even ones. |W| * ge_old is formed as
  // (W ^ sign) * ge_old + sign * ge_old, so the multiplier never sees 32768.
  logic [15:0] part;
  logic        part_negative;
  logic [14:0] part_magnitude;
  logic [11:0] effective_old;
  logic [11:0] effective_new;
  logic [26:0] rescale_sum;
  logic [26:0] rescale_carry;
  logic        scaled_valid;
  logic [26:0] scaled_sum;
  logic [26:0] scaled_carry;
  logic [11:0] scaled_addend;
  logic [11:0] scaled_divisor;
  logic        scaled_negative;

  assign part           = rescale_phase ? coef_word[31:16] : coef_word[15:0];
  assign part_negative  = part[15];
  assign part_magnitude = part[14:0] ^ {15{part_negative}};
  assign effective_old  = (old_gain == '0) ? 12'd512 : old_gain;
  assign effective_new  = (entry_gain == '0) ? 12'd512 : entry_gain;

  booth_multiplier #(
    .V_WIDTH (16),
    .X_WIDTH (14),
    .P_WIDTH (27)
  ) u_rescale_multiplier (
    .multiplicand ({1'b0, part_magnitude}),
    .multiplier   ({2'b00, effective_old}),
    .sum          (rescale_sum),
    .carry        (rescale_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      scaled_sum      <= rescale_sum;
      scaled_carry    <= rescale_carry;
      scaled_addend   <= part_negative ? effective_old : 12'd0;
      scaled_divisor  <= effective_new;
      scaled_negative <= part_negative;
    end
  end

  // DIVIDEND
  logic        dividend_valid;
  logic [26:0] dividend;
  logic [11:0] divisor;
  logic        dividend_negative;
  logic [26:0] dividend_total;

  // The dividend stays below 2^27, so the sum is formed modulo 2^27.
  assign dividend_total = scaled_sum + scaled_carry + 27'(scaled_addend) + 27'(scaled_divisor[11:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividend_valid <= 1'b0;
    end else begin
      dividend_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      dividend          <= dividend_total;
      divisor           <= scaled_divisor;
      dividend_negative <= scaled_negative;
    end
  end

  // DIVIDER
  logic        quotient_valid;
  logic [15:0] quotient;
  logic [15:0] rescaled_i;
  logic [15:0] rescaled_q;

  gain_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dividend_valid),
    .dividend  (dividend),
    .divisor   (divisor),
    .negative  (dividend_negative),
    .out_valid (quotient_valid),
    .quotient  (quotient)
  );

  // W'_I leaves the divider in cycle 13 and W'_Q in cycle 14.
  always_ff @(posedge clk) begin
    if (quotient_valid && phase) begin
      rescaled_i <= quotient;
    end
    if (quotient_valid && !phase) begin
      rescaled_q <= quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      rescaled[8]  <= {rescaled_i, rescaled_q};
      rescaled[9]  <= rescaled[8];
      rescaled[10] <= rescaled[9];
    end
  end

  // EQUALIZER PRODUCTS
  // Cycle 14 forms X_I W'_I and X_Q W'_Q for Z_I, cycle 15 X_I W'_Q and X_Q W'_I for Z_Q.
  logic        equalize_active;
  logic [15:0] coef_xi;
  logic [15:0] coef_xq;
  logic [28:0] equalizer_xi_sum;
  logic [28:0] equalizer_xi_carry;
  logic [28:0] equalizer_xq_sum;
  logic [28:0] equalizer_xq_carry;
  logic        equalizer_valid;
  logic [28:0] equalizer_terms [4];

  assign equalize_active = stage_valid[7] & (stage[7].tone | stage[7].swap);
  assign coef_xi      = equalizer_xi_phase ? rescaled_q : rescaled_i;
  assign coef_xq      = equalizer_xq_phase ? rescaled_i : quotient;

  booth_multiplier #(
    .V_WIDTH (16),
    .X_WIDTH (12),
    .P_WIDTH (29)
  ) u_equalizer_xi (
    .multiplicand (coef_xi),
    .multiplier   (received[7][23:12]),
    .sum          (equalizer_xi_sum),
    .carry        (equalizer_xi_carry)
  );

  booth_multiplier #(
    .V_WIDTH (16),
    .X_WIDTH (12),
    .P_WIDTH (29)
  ) u_equalizer_xq (
    .multiplicand (coef_xq),
    .multiplier   (received[7][11:0]),
    .sum          (equalizer_xq_sum),
    .carry        (equalizer_xq_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalizer_valid <= 1'b0;
    end else begin
      equalizer_valid <= equalize_active;
    end
  end

  always_ff @(posedge clk) begin
    if (equalize_active) begin
      equalizer_terms[0] <= equalizer_xi_sum;
      equalizer_terms[1] <= equalizer_xi_carry;
      equalizer_terms[2] <= equalizer_xq_sum;
      equalizer_terms[3] <= equalizer_xq_carry;
    end
  end

  // EQUALIZER SUM
  // Z_I subtracts in cycle 15 and Z_Q adds in cycle 16. The +2 completes the two negations.
  // Z_Q reaches 2^27 + 512 for X = W = -full scale, so the sum takes 29 bits.
  logic        difference;
  logic [28:0] equalizer_total;
  logic [18:0] equalizer_rounded;

  assign difference        = equalizer_sum_phase;
  assign equalizer_total   = equalizer_terms[0] + equalizer_terms[1]
                           + (equalizer_terms[2] ^ {29{difference}}) + (equalizer_terms[3] ^ {29{difference}})
                           + (difference ? 29'd514 : 29'd512);
  assign equalizer_rounded = equalizer_total[28:10];

  always_ff @(posedge clk) begin
    if (equalizer_valid) begin
      if ($signed(equalizer_rounded) > 19'sd32767) begin
        equalized <= 16'h7fff;
      end else if ($signed(equalizer_rounded) < -19'sd32768) begin
        equalized <= 16'h8000;
      end else begin
        equalized <= equalizer_rounded[15:0];
      end
    end
  end

  assign slice_valid = stage_valid[8];
  assign slice_tone  = stage[8].tone;
  assign slice_end   = stage[8].finish;
  assign slice_data  = stage[8].data;
  assign slice_bits  = stage[8].bits;
  assign slice_line  = stage[8].line;

  // LMS PRODUCTS
  // Cycle 18 forms E_I X_I and E_Q X_Q for W_I, cycle 19 E_Q X_I and E_I X_Q for W_Q.
  logic        update_active;
  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [15:0] error_xi;
  logic [15:0] error_xq;
  logic [28:0] gradient_xi_sum;
  logic [28:0] gradient_xi_carry;
  logic [28:0] gradient_xq_sum;
  logic [28:0] gradient_xq_carry;
  logic        gradient_valid;
  logic [28:0] gradient_terms [4];

  assign update_active = stage_valid[9] & stage[9].lms;
  assign error_xi   = gradient_phase ? error_q : error_i;
  assign error_xq   = gradient_phase ? error_i : error;

  always_ff @(posedge clk) begin
    if (stage_valid[8] && stage[8].lms && phase) begin
      error_i <= error;
    end
    if (update_active && !phase) begin
      error_q <= error;
    end
  end

  booth_multiplier #(
    .V_WIDTH (16),
    .X_WIDTH (12),
    .P_WIDTH (29)
  ) u_gradient_xi (
    .multiplicand (error_xi),
    .multiplier   (received[9][23:12]),
    .sum          (gradient_xi_sum),
    .carry        (gradient_xi_carry)
  );

  booth_multiplier #(
    .V_WIDTH (16),
    .X_WIDTH (12),
    .P_WIDTH (29)
  ) u_gradient_xq (
    .multiplicand (error_xq),
    .multiplier   (received[9][11:0]),
    .sum          (gradient_xq_sum),
    .carry        (gradient_xq_carry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= update_active;
    end
  end

  always_ff @(posedge clk) begin
    if (update_active) begin
      gradient_terms[0] <= gradient_xi_sum;
      gradient_terms[1] <= gradient_xi_carry;
      gradient_terms[2] <= gradient_xq_sum;
      gradient_terms[3] <= gradient_xq_carry;
    end
  end

  // LMS SUM
  // W_I adds in cycle 19 and W_Q subtracts in cycle 20. The rounding half of 2^s goes in here,
  // with the operation's own shift, which is in frame 9 in cycle 19 and in frame 10 in cycle 20.
  logic        gradient_difference;
  logic [3:0]  gradient_shift;
  logic [28:0] gradient_total;
  logic        step_valid;
  logic [16:0] step;                         // sum shifted right by 12

  assign gradient_difference = !gradient_sum_phase;
  assign gradient_shift      = gradient_sum_phase ? stage[9].shift : stage[10].shift;
  assign gradient_total      = gradient_terms[0] + gradient_terms[1]
                             + (gradient_terms[2] ^ {29{gradient_difference}})
                             + (gradient_terms[3] ^ {29{gradient_difference}})
                             + (gradient_difference ? 29'd2 : 29'd0)
                             + (29'd1 << (5'd11 + 5'(gradient_shift)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= gradient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gradient_valid) begin
      step <= gradient_total[28:12];
    end
  end

  // UPDATE
  // Without LMS the rescaled value passes unchanged.
  logic        update_write;
  logic signed [16:0] step_shifted;
  logic [15:0] coef_before;
  logic [17:0] coef_after;
  logic [15:0] coef_saturated;

  assign update_write   = stage_valid[10] & (stage[10].tone | stage[10].swap);
  assign step_shifted   = (step_valid & stage_valid[10] & stage[10].lms) ? $signed(step) >>> stage[10].shift : 17'sd0;
  assign coef_before    = update_phase ? rescaled[10][15:0] : rescaled[10][31:16];
  assign coef_after     = 18'($signed(coef_before)) + 18'($signed(step_shifted));

  always_comb begin
    if ($signed(coef_after) > 18'sd32767) begin
      coef_saturated = 16'h7fff;
    end else if ($signed(coef_after) < -18'sd32768) begin
      coef_saturated = 16'h8000;
    end else begin
      coef_saturated = coef_after[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (update_write && !update_phase) begin
      updated_i <= coef_saturated;
    end
    if (update_write && update_phase) begin
      updated_q <= coef_saturated;
    end
  end

  // W_I is computed a cycle before W_Q and would be overwritten by the next operation
  // before the odd write cycle, so it is held once more.
  always_ff @(posedge clk) begin
    if (stage_valid[LAST] && !phase) begin
      written_i <= updated_i;
    end
  end

  // SNR READ AND WRITE-BACK
  assign read_valid   = stage_valid[9];
  assign read_measure = stage[9].tone & stage[9].used;
  assign read_host    = stage[9].snr_read;
  assign read_line    = stage[9].line;
  assign read_index   = stage[9].index;

  assign wb_valid = stage_valid[LAST];
  assign wb_tone  = stage[LAST].tone;
  assign wb_swap  = stage[LAST].swap;
  assign wb_sweep = stage[LAST].sweep;
  assign wb_end   = stage[LAST].finish;
  assign wb_cut   = stage[LAST].cut;
  assign wb_used  = stage[LAST].used;
  assign wb_bank  = stage[LAST].bank;
  assign wb_line  = stage[LAST].line;
  assign wb_index = stage[LAST].index;
  assign wb_entry = {stage[LAST].bits, stage[LAST].gain};

  assign host_write_done = phase & stage_valid[LAST] & stage[LAST].coef_write;

endmodule
