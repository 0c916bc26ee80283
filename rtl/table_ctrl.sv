// Head of the core pipeline, which turns bursts, host commands and background work into operations.
module table_ctrl (
  input  logic        clk,
  input  logic        rst_n,                 // chip reset: banks, swap and sweep progress
  input  logic        datapath_rst_n,        // head and pipeline
  input  logic        link_rst_n,            // low while the ingress link is in reset

  // ingress FIFO head word, frame flag on top
  input  logic        fifo_valid,
  input  logic [24:0] fifo_data,
  output logic        fifo_pop,

  input  logic [7:0]  line_enable,
  input  logic [7:0]  enable_rise,
  input  logic        bist_running,

  // host command, held by the register file while busy
  input  logic        host_start,
  input  logic [2:0]  host_command,
  input  logic [2:0]  host_line,
  input  logic [9:0]  host_index,
  input  logic [15:0] host_entry,
  output logic        host_done,
  output logic [15:0] host_read_data,

  // operation frames
  output logic        phase,
  output logic [7:0]  group_phase,           // copies of phase for the equalizer's datapath groups
  output logic        op_valid,
  output logic        op_tone,
  output logic        op_swap,
  output logic        op_sweep,
  output logic        op_end,
  output logic        op_cut,
  output logic        op_coef_write,
  output logic        op_coef_read,
  output logic        op_snr_read,
  output logic        op_bank,
  output logic [2:0]  op_line,
  output logic [9:0]  op_index,
  output logic [23:0] op_received,
  output logic [3:0]  entry_bits,            // cycles 3 and 4
  output logic [11:0] entry_gain,
  output logic [11:0] old_gain,
  output logic        record_cut,            // cycles 18 and 19: the trellis record ends a cut burst

  // write-back, cycles 22 and 23
  input  logic        wb_valid,
  input  logic        wb_swap,
  input  logic        wb_sweep,
  input  logic        wb_end,
  input  logic        wb_bank,
  input  logic [2:0]  wb_line,
  input  logic [9:0]  wb_index,
  input  logic [15:0] wb_entry,

  // table macros, numbered 2 * bank + line / 4 with bank B as 1
  output logic [3:0]  table_enable,
  output logic        table_write,
  output logic [9:0]  table_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask,
  input  logic [63:0] table_read_data [4],

  // status
  output logic [7:0]  sweep_running,
  output logic [7:0]  swap_done,
  output logic [7:0]  active_bank,
  output logic        pipeline_busy,
  output logic        head_idle,
  output logic        head_wake,
  output logic [7:0]  sum_clear,
  output logic        drop
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd25;   // decision to the end of write-back, plus one

  localparam logic [2:0] COMMAND_COEF_WRITE  = 3'd1;
  localparam logic [2:0] COMMAND_COEF_READ   = 3'd2;
  localparam logic [2:0] COMMAND_SNR_READ    = 3'd3;
  localparam logic [2:0] COMMAND_TABLE_WRITE = 3'd4;
  localparam logic [2:0] COMMAND_ACTIVE_READ = 3'd5;
  localparam logic [2:0] COMMAND_SHADOW_READ = 3'd6;
  localparam logic [2:0] COMMAND_SHADOW_FILL = 3'd7;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ISSUE,
    ENGINE_DRAIN
  } engine_t;

  typedef struct packed {
    logic        tone;
    logic        swap;
    logic        sweep;
    logic        finish;
    logic        cut;
    logic        coef_write;
    logic        coef_read;
    logic        snr_read;
    logic        table_write;            // host entry into the shadow bank in cycle 1
    logic        read_active;
    logic        read_shadow;
    logic        host_last;              // the host command completes with this operation
    logic        bank;
    logic [2:0]  line;
    logic [9:0]  index;
    logic [23:0] received;
    logic [15:0] entry;
  } operation_t;

  // CHIP-RESET STATE
  logic [7:0]       bank;
  logic [9:0]       swap_progress [8];   // next tone to be written back on a swap
  logic [7:0]       sweep_pending;
  logic             sweep_busy;
  logic [2:0]       sweep_line;
  logic [9:0]       sweep_progress;

  // HEAD STATE
  logic             word_valid;
  logic             word_frame;
  logic [23:0]      word_data;
  logic             burst_open;
  logic             burst_drop;
  logic             burst_swap;
  logic [2:0]       burst_line;
  logic [9:0]       burst_last;
  logic [9:0]       burst_next;
  logic             end_pending;
  logic             end_cut;
  logic [2:0]       end_line;
  logic [1:0]       live_count [8];      // bursts of the line between head and write-back
  logic [7:0]       burst_live;
  logic [7:0]       burst_hazard;        // the line's last burst was a swap or shorter than 10 tones
  logic             host_waiting;
  logic [9:0]       fill_index;
  engine_t          completion_state;
  logic [2:0]       completion_line;
  logic [9:0]       completion_index;
  engine_t          sweep_state;
  logic [9:0]       sweep_index;
  logic [10:0]      table_history;       // frames whose operation writes a table at write-back
  logic [8:0]       cut_history;         // frames whose operation ends a cut burst
  logic [4:0]       drain_count;
  logic             bist_hold;
  logic             head_valid;
  operation_t       head;

  // PHASE
  // The phase selects and enables logic all over the pipeline. Each group of loads gets its own
  // register that toggles on the same clock and reset, so that it can be placed beside them.
  logic decision_phase;
  logic writeback_phase;
  logic macro_phase;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      phase           <= 1'b0;
      decision_phase  <= 1'b0;
      writeback_phase <= 1'b0;
      macro_phase     <= 1'b0;
      group_phase     <= '0;
    end else begin
      phase           <= !phase;
      decision_phase  <= !decision_phase;
      writeback_phase <= !writeback_phase;
      macro_phase     <= !macro_phase;
      group_phase     <= ~group_phase;
    end
  end

  // WORD REGISTER
  // The FIFO is popped only into an empty word register, so the pop never waits on the
  // decision and one word is taken per frame at most.
  logic consume;

  assign fifo_pop = fifo_valid & !word_valid & link_rst_n;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      word_valid <= 1'b0;
    end else if (!link_rst_n) begin
      word_valid <= 1'b0;
    end else if (fifo_pop) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word_frame <= fifo_data[24];
      word_data  <= fifo_data[23:0];
    end
  end

  // DECISION
  // In the second cycle of every frame the head picks one operation: a host access first,
  // then the burst (an end, a header or a tone), then a completion, sweep or fill step.
  logic        bist_active;
  logic [2:0]  header_line;
  logic        header_drop;
  logic        host_table_command;
  logic        host_table_write;
  logic        slot_taken;
  logic        host_ready;
  logic        take_host;
  logic        take_end;
  logic        take_cut;
  logic        take_header;
  logic        take_tone;
  logic        tone_issue;
  logic        slot_free;
  logic        take_completion;
  logic        take_sweep;
  logic        take_fill;
  logic        issue;
  operation_t  chosen;

  assign bist_active        = bist_running | bist_hold;
  assign header_line        = word_data[14:12];
  assign header_drop        = !line_enable[header_line] | sweep_pending[header_line]
                            | !swap_done[header_line] | bist_active;
  assign host_table_command = host_command >= COMMAND_TABLE_WRITE;
  assign host_table_write   = (host_command == COMMAND_TABLE_WRITE) | (host_command == COMMAND_SHADOW_FILL);

  // A host table write lands in cycle 1 of its frame, which is the write-back cycle of the
  // operation decided eleven frames before. It waits if that one copies or clears a table.
  assign slot_taken = table_history[10];
  assign host_ready = host_waiting & !bist_active
                    & (!host_table_command | swap_done[host_line])
                    & !(host_table_write & slot_taken);

  assign take_host   = decision_phase & host_ready & (host_command != COMMAND_SHADOW_FILL);
  assign take_end    = decision_phase & !take_host & !bist_active & end_pending;
  assign take_cut    = decision_phase & !take_host & !end_pending & word_valid & word_frame & burst_open;
  assign take_header = decision_phase & !take_host & !end_pending & word_valid & word_frame & !burst_open
                     & !(burst_live[header_line] & burst_hazard[header_line]);
  assign take_tone   = decision_phase & !take_host & !end_pending & word_valid & !word_frame;
  assign tone_issue  = take_tone & burst_open & !burst_drop & !bist_active;

  // A tone or completion step that reads a coefficient while a host write of it is still in the
  // pipeline takes the written word in the equalizer (feq_eq, host write forwarding), so no
  // operation waits here for a host write.
  assign slot_free       = decision_phase & !bist_active & !take_host & !take_end & !(take_cut & !burst_drop)
                         & !take_header & !tone_issue;
  assign take_completion = slot_free & (completion_state == ENGINE_ISSUE);
  assign take_sweep      = slot_free & (completion_state != ENGINE_ISSUE) & (sweep_state == ENGINE_ISSUE);
  assign take_fill       = slot_free & (completion_state != ENGINE_ISSUE) & (sweep_state != ENGINE_ISSUE)
                         & host_ready & (host_command == COMMAND_SHADOW_FILL);

  assign issue   = take_host | take_end | (take_cut & !burst_drop) | tone_issue
                 | take_completion | take_sweep | take_fill;
  assign consume = take_header | take_tone;

  always_comb begin
    chosen = '0;
    if (take_host) begin
      chosen.coef_write  = host_command == COMMAND_COEF_WRITE;
      chosen.coef_read   = host_command == COMMAND_COEF_READ;
      chosen.snr_read    = host_command == COMMAND_SNR_READ;
      chosen.table_write = host_command == COMMAND_TABLE_WRITE;
      chosen.read_active = host_command == COMMAND_ACTIVE_READ;
      chosen.read_shadow = host_command == COMMAND_SHADOW_READ;
      chosen.host_last   = 1'b1;
      chosen.line        = host_line;
      chosen.index       = host_index;
      chosen.entry       = host_entry;
    end else if (take_end) begin
      chosen.finish = 1'b1;
      chosen.cut    = end_cut;
      chosen.line   = end_line;
    end else if (take_cut) begin
      chosen.finish = 1'b1;
      chosen.line   = burst_line;
    end else if (tone_issue) begin
      chosen.tone     = 1'b1;
      chosen.swap     = burst_swap;
      chosen.line     = burst_line;
      chosen.index    = burst_next;
      chosen.received = word_data;
    end else if (take_completion) begin
      chosen.swap  = 1'b1;
      chosen.line  = completion_line;
      chosen.index = completion_index;
    end else if (take_sweep) begin
      chosen.sweep = 1'b1;
      chosen.line  = sweep_line;
      chosen.index = sweep_index;
    end else if (take_fill) begin
      chosen.table_write = 1'b1;
      chosen.host_last   = fill_index == 10'd1023;
      chosen.line        = host_line;
      chosen.index       = fill_index;
      chosen.entry       = host_entry;
    end
    chosen.bank = bank[chosen.line];
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      head_valid <= 1'b0;
    end else if (decision_phase) begin
      head_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      head <= chosen;
    end
  end

  assign op_valid      = head_valid;
  assign op_tone       = head.tone;
  assign op_swap       = head.swap;
  assign op_sweep      = head.sweep;
  assign op_end        = head.finish;
  assign op_cut        = head.cut;
  assign op_coef_write = head.coef_write;
  assign op_coef_read  = head.coef_read;
  assign op_snr_read   = head.snr_read;
  assign op_bank       = head.bank;
  assign op_line       = head.line;
  assign op_index      = head.index;
  assign op_received   = head.received;

  // BURSTS
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      burst_open  <= 1'b0;
      burst_drop  <= 1'b0;
      end_pending <= 1'b0;
      end_cut     <= 1'b0;
      end_line    <= '0;
    end else begin
      if (take_end) begin
        end_pending <= 1'b0;
      end

      if (take_cut) begin
        burst_open <= 1'b0;
      end else if (take_header) begin
        burst_open <= 1'b1;
        burst_drop <= header_drop;
      end else if (take_tone && burst_open && burst_next == burst_last) begin
        burst_open  <= 1'b0;
        end_pending <= !burst_drop & !bist_active;
        end_cut     <= 1'b0;
        end_line    <= burst_line;
      end

      // A link reset ends the open burst at once; its end still passes the pipeline.
      if (!link_rst_n && burst_open) begin
        burst_open  <= 1'b0;
        end_pending <= !burst_drop;
        end_cut     <= 1'b1;
        end_line    <= burst_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      burst_swap <= word_data[23];
      burst_line <= header_line;
      burst_last <= word_data[9:0];
      burst_next <= '0;
    end else if (take_tone && burst_open) begin
      burst_next <= burst_next + 1'b1;
    end
  end

  assign drop = take_header & header_drop;

  // SAME-LINE BURSTS
  // A burst may follow one of its own line that is still in the pipeline only if that one
  // had at least ten tones and no swap. Its tone k then reads the coefficient at least
  // twelve frames after tone k of the earlier burst wrote it, and swap done is final.
  // Otherwise the header waits at the head until the earlier burst has been written back.
  logic burst_close;

  assign burst_close = (take_cut & !burst_drop)
                     | (take_tone & burst_open & !burst_drop & (burst_next == burst_last))
                     | (!link_rst_n & burst_open & !burst_drop);

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      for (int line = 0; line < 8; line++) begin
        live_count[line] <= '0;
      end
      burst_hazard <= '0;
    end else begin
      for (int line = 0; line < 8; line++) begin
        if (take_header && !header_drop && header_line == 3'(line)) begin
          if (!(wb_valid && writeback_phase && wb_end && wb_line == 3'(line))) begin
            live_count[line] <= live_count[line] + 1'b1;
          end
        end else if (wb_valid && writeback_phase && wb_end && wb_line == 3'(line)) begin
          live_count[line] <= live_count[line] - 1'b1;
        end
        if (burst_close && burst_line == 3'(line)) begin
          burst_hazard[line] <= burst_swap | (burst_next < 10'd10);
        end
      end
    end
  end

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      burst_live[line] = live_count[line] != '0;
    end
  end

  // BANKS AND SWAP PROGRESS
  // Progress counts at write-back, so after a reset the completion starts with the first
  // tone whose coefficient and copy were not written.
  logic swap_header;

  assign swap_header = take_header & !header_drop & word_data[23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank      <= '0;
      swap_done <= '1;
      for (int line = 0; line < 8; line++) begin
        swap_progress[line] <= '0;
      end
    end else begin
      for (int line = 0; line < 8; line++) begin
        if (swap_header && header_line == 3'(line)) begin
          bank[line]          <= !bank[line];
          swap_done[line]     <= 1'b0;
          swap_progress[line] <= '0;
        end else if (wb_valid && writeback_phase && wb_swap && wb_line == 3'(line)) begin
          swap_progress[line] <= wb_index + 1'b1;
          if (wb_index == 10'd1023) begin
            swap_done[line] <= 1'b1;
          end
        end
      end
    end
  end

  assign active_bank = bank;

  // SWAP COMPLETION
  logic [7:0] completion_wanted;
  logic [2:0] completion_first;

  assign completion_wanted = ~swap_done & ~burst_live;

  always_comb begin
    completion_first = '0;
    for (int line = 7; line >= 0; line--) begin
      if (completion_wanted[line]) begin
        completion_first = 3'(line);
      end
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      completion_state <= ENGINE_IDLE;
    end else begin
      case (completion_state)
        ENGINE_IDLE: begin
          if (|completion_wanted && !bist_active) begin
            completion_state <= ENGINE_ISSUE;
          end
        end
        ENGINE_ISSUE: begin
          if (take_completion && completion_index == 10'd1023) begin
            completion_state <= ENGINE_DRAIN;
          end
        end
        default: begin
          if (swap_done[completion_line]) begin
            completion_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (completion_state == ENGINE_IDLE) begin
      completion_line  <= completion_first;
      completion_index <= swap_progress[completion_first];
    end else if (take_completion) begin
      completion_index <= completion_index + 1'b1;
    end
  end

  // SWEEP
  // The line and its progress outlive a datapath reset, which restarts the sweep where its
  // write-back stopped.
  logic [7:0] sweep_wanted;
  logic [2:0] sweep_first;
  logic       sweep_start;

  assign sweep_wanted = sweep_pending & ~burst_live;

  always_comb begin
    sweep_first = '0;
    for (int line = 7; line >= 0; line--) begin
      if (sweep_wanted[line]) begin
        sweep_first = 3'(line);
      end
    end
  end

  assign sweep_start = (sweep_state == ENGINE_IDLE) & !sweep_busy & (|sweep_wanted) & !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending  <= '0;
      sweep_busy     <= 1'b0;
      sweep_line     <= '0;
      sweep_progress <= '0;
    end else begin
      if (sweep_start) begin
        sweep_busy     <= 1'b1;
        sweep_line     <= sweep_first;
        sweep_progress <= '0;
      end else if (wb_valid && writeback_phase && wb_sweep) begin
        sweep_progress <= wb_index + 1'b1;
        if (wb_index == 10'd1023) begin
          sweep_busy <= 1'b0;
        end
      end

      for (int line = 0; line < 8; line++) begin
        if (enable_rise[line]) begin
          sweep_pending[line] <= 1'b1;
        end else if (wb_valid && writeback_phase && wb_sweep && wb_index == 10'd1023 && wb_line == 3'(line)) begin
          sweep_pending[line] <= 1'b0;
        end
      end
    end
  end

  assign sweep_running = sweep_pending;

  always_comb begin
    sum_clear = '0;
    if (sweep_start) begin
      sum_clear[sweep_first] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      sweep_state <= ENGINE_IDLE;
    end else begin
      case (sweep_state)
        ENGINE_IDLE: begin
          if ((sweep_busy || sweep_start) && !bist_active) begin
            sweep_state <= ENGINE_ISSUE;
          end
        end
        ENGINE_ISSUE: begin
          if (take_sweep && sweep_index == 10'd1023) begin
            sweep_state <= ENGINE_DRAIN;
          end
        end
        default: begin
          if (!sweep_busy) begin
            sweep_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_index <= '0;
    end else if (sweep_state == ENGINE_IDLE) begin
      sweep_index <= sweep_progress;
    end else if (take_sweep) begin
      sweep_index <= sweep_index + 1'b1;
    end
  end

  // HOST COMMAND
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      host_waiting <= 1'b0;
      fill_index   <= '0;
    end else begin
      if (host_start) begin
        host_waiting <= 1'b1;
        fill_index   <= '0;
      end else if (take_host || (take_fill && fill_index == 10'd1023)) begin
        host_waiting <= 1'b0;
      end else if (take_fill) begin
        fill_index <= fill_index + 1'b1;
      end
    end
  end

  // TABLE WRITE HISTORY
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      table_history <= '0;
    end else if (decision_phase) begin
      table_history <= {table_history[9:0], issue & (chosen.swap | chosen.sweep)};
    end
  end

  // CUT HISTORY
  // The slicer's record carries no cut flag, so the head keeps one for each frame until the
  // end reaches the trellis decoder.
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      cut_history <= '0;
    end else if (decision_phase) begin
      cut_history <= {cut_history[7:0], head_valid & head.cut};
    end
  end

  assign record_cut = cut_history[8];

  // TABLE MACROS
  // Reads take the even cycle of a frame (cycle 0) and writes the odd one: host entries in
  // cycle 1, copies on a swap and sweep clears in cycle 23.
  logic       head_write;
  logic [1:0] head_new;
  logic [1:0] head_old;
  logic [1:0] copy_target;
  logic [1:0] clear_target;
  logic       read_new;
  logic       read_old;

  assign head_write   = head_valid & head.table_write;
  assign head_new     = {head.bank, head.line[2]};
  assign head_old     = {!head.bank, head.line[2]};
  assign copy_target  = {!wb_bank, wb_line[2]};
  assign clear_target = {wb_bank, wb_line[2]};
  assign read_new     = head_valid & (head.tone | head.swap | head.read_active);
  assign read_old     = head_valid & (head.swap | head.read_shadow);

  for (genvar k = 0; k < 4; k++) begin : macro_select
    assign table_enable[k] = macro_phase ? (head_write & (head_old == 2'(k)))
                                   | (wb_valid & wb_swap & (copy_target == 2'(k)))
                                   | (wb_valid & wb_sweep & (clear_target == 2'(k)))
                                   : (read_new & (head_new == 2'(k)))
                                   | (read_old & (head_old == 2'(k)));
  end

  assign table_write      = macro_phase;
  assign table_address    = head_write ? head.index : macro_phase ? wb_index : head.index;
  assign table_write_data = head_write ? {4{head.entry}} : wb_sweep ? 64'd0 : {4{wb_entry}};

  logic [1:0] write_field;

  assign write_field = head_write ? head.line[1:0] : wb_line[1:0];

  for (genvar k = 0; k < 4; k++) begin : field_mask
    assign table_write_mask[16*k+15:16*k] = {16{write_field == 2'(k)}};
  end

  // ENTRY CAPTURE
  logic        capture_valid;
  logic        capture_swap;
  logic        capture_shadow;
  logic        capture_host;
  logic [2:0]  capture_line;
  logic        capture_bank;
  logic [15:0] new_field;
  logic [15:0] old_field;

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      capture_valid <= 1'b0;
    end else if (macro_phase) begin
      capture_valid <= read_new | read_old;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_phase && (read_new || read_old)) begin
      capture_swap   <= head.swap;
      capture_shadow <= head.read_shadow;
      capture_host   <= head.read_active | head.read_shadow;
      capture_line   <= head.line;
      capture_bank   <= head.bank;
    end
  end

  assign new_field = table_read_data[{capture_bank, capture_line[2]}][16*capture_line[1:0] +: 16];
  assign old_field = table_read_data[{!capture_bank, capture_line[2]}][16*capture_line[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (capture_valid && !macro_phase) begin
      entry_bits     <= new_field[15:12];
      entry_gain     <= new_field[11:0];
      old_gain       <= capture_swap ? old_field[11:0] : new_field[11:0];
      host_read_data <= capture_shadow ? old_field : new_field;
    end
  end

  assign host_done = macro_phase & ((capture_valid & capture_host) | (head_write & head.host_last));

  // ACTIVITY
  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      drain_count <= '0;
      bist_hold   <= 1'b0;
    end else begin
      bist_hold <= bist_running;
      if (decision_phase && issue) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign pipeline_busy = drain_count != '0;
  assign head_idle     = !word_valid & !burst_open & !end_pending & !host_waiting
                       & (completion_state == ENGINE_IDLE) & (sweep_state == ENGINE_IDLE);

  // The head's own clock gate opens for anything that can change its state.
  assign head_wake = fifo_valid | !head_idle | host_start | (|enable_rise) | (|sweep_pending) | sweep_busy
                   | (swap_done != 8'hff) | pipeline_busy | bist_running | bist_hold;

endmodule
