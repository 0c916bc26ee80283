// Core of Indri-FEQ, with every unit, memory and clock domain inside the pads.
module indri_core #(
  parameter int ACS_UNITS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ig_clk,
  input  logic [11:0] ig_data,
  input  logic       ig_valid,
  input  logic       ig_frame,
  output logic       eg_clk,
  output logic [7:0] eg_data,
  output logic       eg_valid,
  output logic [2:0] eg_line,
  output logic       eg_frame,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  output logic       jtag_tdo,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // RESETS
  // The register bits reset the link and datapath through their own synchronizers. In test
  // mode only rst_n reaches them, so scan controls every reset from its pin.
  logic core_rst_n;
  logic link_rst_n;
  logic link_core_rst_n;
  logic datapath_rst_n;
  logic link_raw_n;
  logic datapath_raw_n;
  logic datapath_reset;
  logic link_reset;

  assign link_raw_n     = rst_n & (test_mode | !(link_reset | datapath_reset));
  assign datapath_raw_n = rst_n & (test_mode | !datapath_reset);

  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_link (
    .clk       (ig_clk),
    .rst_n_in  (link_raw_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  reset_sync u_reset_link_core (
    .clk       (clk),
    .rst_n_in  (link_raw_n),
    .test_mode (test_mode),
    .rst_n_out (link_core_rst_n)
  );

  reset_sync u_reset_datapath (
    .clk       (clk),
    .rst_n_in  (datapath_raw_n),
    .test_mode (test_mode),
    .rst_n_out (datapath_rst_n)
  );

  assign scan_out = 2'b00;

  // UNIT CLOCKS
  logic test_enable;
  logic clk_head;
  logic clk_feq;
  logic clk_slicer;
  logic clk_snr;
  logic clk_trellis;
  logic head_wake;
  logic pipeline_busy;
  logic trellis_busy;
  logic bist_running;
  logic [7:0] sum_clear;

  assign test_enable = scan_en | test_mode;

  // Every unit clock runs while the datapath is in reset, so that a reset that found its
  // synchronizer already low at power-up still reaches each register on a clock edge.
  logic datapath_in_reset;

  assign datapath_in_reset = !datapath_rst_n;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_wake | bist_running | datapath_in_reset),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  clock_gate u_gate_feq (
    .clk         (clk),
    .enable      (pipeline_busy | bist_running | datapath_in_reset),
    .test_enable (test_enable),
    .gated_clk   (clk_feq)
  );

  clock_gate u_gate_slicer (
    .clk         (clk),
    .enable      (pipeline_busy | datapath_in_reset),
    .test_enable (test_enable),
    .gated_clk   (clk_slicer)
  );

  clock_gate u_gate_snr (
    .clk         (clk),
    .enable      (pipeline_busy | (|sum_clear) | bist_running | datapath_in_reset),
    .test_enable (test_enable),
    .gated_clk   (clk_snr)
  );

  clock_gate u_gate_trellis (
    .clk         (clk),
    .enable      (pipeline_busy | trellis_busy | bist_running | datapath_in_reset),
    .test_enable (test_enable),
    .gated_clk   (clk_trellis)
  );

  // INGRESS
  logic        word_valid;
  logic        word_frame;
  logic [23:0] word_data;
  logic        fifo_valid;
  logic [24:0] fifo_data;
  logic        fifo_pop;

  ingress_rx u_ingress_rx (
    .clk        (ig_clk),
    .rst_n      (link_rst_n),
    .ig_data    (ig_data),
    .ig_valid   (ig_valid),
    .ig_frame   (ig_frame),
    .word_valid (word_valid),
    .word_frame (word_frame),
    .word_data  (word_data)
  );

  ingress_fifo u_ingress_fifo (
    .wr_clk   (ig_clk),
    .wr_rst_n (link_rst_n),
    .wr_valid (word_valid),
    .wr_data  ({word_frame, word_data}),
    .rd_clk   (clk),
    .rd_rst_n (link_core_rst_n),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  // REGISTERS
  logic        reg_request;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        lms_enable;
  logic [3:0]  lms_shift;
  logic [3:0]  snr_shift;
  logic [7:0]  line_enable;
  logic [7:0]  enable_rise;
  logic [31:0] start_coef;
  logic        host_start;
  logic [2:0]  host_command;
  logic [2:0]  host_line;
  logic [9:0]  host_index;
  logic [31:0] host_data;
  logic        host_busy;
  logic        host_done;
  logic [31:0] host_result;
  logic [7:0]  sweep_running;
  logic [7:0]  swap_done;
  logic [7:0]  active_bank;
  logic        drop;
  logic [7:0][25:0] snr_sum;

  spi_slave u_spi (
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .chip_rst_n     (rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  reg_file u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .datapath_reset    (datapath_reset),
    .link_reset        (link_reset),
    .lms_enable        (lms_enable),
    .lms_shift         (lms_shift),
    .snr_shift         (snr_shift),
    .line_enable       (line_enable),
    .enable_rise       (enable_rise),
    .start_coef        (start_coef),
    .host_start        (host_start),
    .host_command      (host_command),
    .host_line         (host_line),
    .host_index        (host_index),
    .host_data         (host_data),
    .host_busy         (host_busy),
    .host_done         (host_done),
    .host_result       (host_result),
    .datapath_in_reset (!datapath_rst_n),
    .bist_running      (bist_running),
    .sweep_running     (sweep_running),
    .swap_done         (swap_done),
    .active_bank       (active_bank),
    .pipeline_empty    (!pipeline_busy & !trellis_busy),
    .drop              (drop),
    .snr_sum           (snr_sum)
  );

  // PIPELINE HEAD
  logic        phase;
  logic [7:0]  group_phase;
  logic        op_valid;
  logic        op_tone;
  logic        op_swap;
  logic        op_sweep;
  logic        op_end;
  logic        op_cut;
  logic        op_coef_write;
  logic        op_coef_read;
  logic        op_snr_read;
  logic        op_bank;
  logic [2:0]  op_line;
  logic [9:0]  op_index;
  logic [23:0] op_received;
  logic [3:0]  entry_bits;
  logic [11:0] entry_gain;
  logic [11:0] old_gain;
  logic        record_cut;
  logic        head_idle;
  logic        table_done;
  logic [15:0] table_result;
  logic [3:0]  table_enable;
  logic        table_write;
  logic [9:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic [63:0] table_read_data [4];
  logic        wb_valid;
  logic        wb_tone;
  logic        wb_swap;
  logic        wb_sweep;
  logic        wb_end;
  logic        wb_cut;
  logic        wb_used;
  logic        wb_bank;
  logic [2:0]  wb_line;
  logic [9:0]  wb_index;
  logic [15:0] wb_entry;

  table_ctrl u_table_ctrl (
    .clk              (clk_head),
    .rst_n            (core_rst_n),
    .datapath_rst_n   (datapath_rst_n),
    .link_rst_n       (link_core_rst_n),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .line_enable      (line_enable),
    .enable_rise      (enable_rise),
    .bist_running     (bist_running),
    .host_start       (host_start),
    .host_command     (host_command),
    .host_line        (host_line),
    .host_index       (host_index),
    .host_entry       (host_data[15:0]),
    .host_done        (table_done),
    .host_read_data   (table_result),
    .phase            (phase),
    .group_phase      (group_phase),
    .op_valid         (op_valid),
    .op_tone          (op_tone),
    .op_swap          (op_swap),
    .op_sweep         (op_sweep),
    .op_end           (op_end),
    .op_cut           (op_cut),
    .op_coef_write    (op_coef_write),
    .op_coef_read     (op_coef_read),
    .op_snr_read      (op_snr_read),
    .op_bank          (op_bank),
    .op_line          (op_line),
    .op_index         (op_index),
    .op_received      (op_received),
    .entry_bits       (entry_bits),
    .entry_gain       (entry_gain),
    .old_gain         (old_gain),
    .record_cut       (record_cut),
    .wb_valid         (wb_valid),
    .wb_swap          (wb_swap),
    .wb_sweep         (wb_sweep),
    .wb_end           (wb_end),
    .wb_bank          (wb_bank),
    .wb_line          (wb_line),
    .wb_index         (wb_index),
    .wb_entry         (wb_entry),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_write_mask (table_write_mask),
    .table_read_data  (table_read_data),
    .sweep_running    (sweep_running),
    .swap_done        (swap_done),
    .active_bank      (active_bank),
    .pipeline_busy    (pipeline_busy),
    .head_idle        (head_idle),
    .head_wake        (head_wake),
    .sum_clear        (sum_clear),
    .drop             (drop)
  );

  // EQUALIZER
  logic [3:0]  coef_enable;
  logic        coef_write;
  logic [9:0]  coef_address;
  logic [63:0] coef_write_data;
  logic [63:0] coef_write_mask;
  logic [63:0] coef_read_data [4];
  logic [15:0] equalized;
  logic        slice_valid;
  logic        slice_tone;
  logic        slice_end;
  logic        slice_data;
  logic [3:0]  slice_bits;
  logic [2:0]  slice_line;
  logic [15:0] error;
  logic        error_valid;
  logic        read_valid;
  logic        read_measure;
  logic        read_host;
  logic [2:0]  read_line;
  logic [9:0]  read_index;
  logic        coef_read_done;
  logic [31:0] coef_result;
  logic        coef_write_done;

  feq_eq u_feq_eq (
    .clk             (clk_feq),
    .rst_n           (datapath_rst_n),
    .phase           (phase),
    .group_phase     (group_phase),
    .op_valid        (op_valid),
    .op_tone         (op_tone),
    .op_swap         (op_swap),
    .op_sweep        (op_sweep),
    .op_end          (op_end),
    .op_cut          (op_cut),
    .op_coef_write   (op_coef_write),
    .op_coef_read    (op_coef_read),
    .op_snr_read     (op_snr_read),
    .op_bank         (op_bank),
    .op_line         (op_line),
    .op_index        (op_index),
    .op_received     (op_received),
    .entry_bits      (entry_bits),
    .entry_gain      (entry_gain),
    .old_gain        (old_gain),
    .lms_enable      (lms_enable),
    .lms_shift       (lms_shift),
    .start_coef      (start_coef),
    .host_data       (host_data),
    .coef_enable     (coef_enable),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_write_mask (coef_write_mask),
    .coef_read_data  (coef_read_data),
    .equalized       (equalized),
    .slice_valid     (slice_valid),
    .slice_tone      (slice_tone),
    .slice_end       (slice_end),
    .slice_data      (slice_data),
    .slice_bits      (slice_bits),
    .slice_line      (slice_line),
    .error           (error),
    .read_valid      (read_valid),
    .read_measure    (read_measure),
    .read_host       (read_host),
    .read_line       (read_line),
    .read_index      (read_index),
    .wb_valid        (wb_valid),
    .wb_tone         (wb_tone),
    .wb_swap         (wb_swap),
    .wb_sweep        (wb_sweep),
    .wb_end          (wb_end),
    .wb_cut          (wb_cut),
    .wb_used         (wb_used),
    .wb_bank         (wb_bank),
    .wb_line         (wb_line),
    .wb_index        (wb_index),
    .wb_entry        (wb_entry),
    .host_read_done  (coef_read_done),
    .host_read_data  (coef_result),
    .host_write_done (coef_write_done)
  );

  // SLICER
  logic       record_valid;
  logic       record_end;
  logic [2:0] record_line;
  logic [3:0] record_bits;
  logic [9:0] record_point_i;
  logic [9:0] record_point_q;

  slicer u_slicer (
    .clk            (clk_slicer),
    .rst_n          (datapath_rst_n),
    .phase          (phase),
    .equalized      (equalized),
    .op_valid       (slice_valid),
    .op_tone        (slice_tone),
    .op_end         (slice_end),
    .op_data        (slice_data),
    .op_bits        (slice_bits),
    .op_line        (slice_line),
    .error          (error),
    .error_valid    (error_valid),
    .record_valid   (record_valid),
    .record_end     (record_end),
    .record_line    (record_line),
    .record_bits    (record_bits),
    .record_point_i (record_point_i),
    .record_point_q (record_point_q)
  );

  // SNR ESTIMATOR
  logic [1:0]  snr_enable;
  logic        snr_write;
  logic [9:0]  snr_address;
  logic [63:0] snr_write_data;
  logic [63:0] snr_write_mask;
  logic [63:0] snr_read_data [2];
  logic        snr_read_done;
  logic [15:0] snr_result;

  snr_est u_snr_est (
    .clk            (clk_snr),
    .rst_n          (datapath_rst_n),
    .register_rst_n (core_rst_n),
    .phase          (phase),
    .error          (error),
    .error_valid    (error_valid),
    .snr_shift      (snr_shift),
    .read_valid     (read_valid),
    .read_measure   (read_measure),
    .read_host      (read_host),
    .read_line      (read_line),
    .read_index     (read_index),
    .wb_valid       (wb_valid),
    .wb_tone        (wb_tone),
    .wb_used        (wb_used),
    .wb_sweep       (wb_sweep),
    .wb_end         (wb_end),
    .wb_cut         (wb_cut),
    .wb_line        (wb_line),
    .wb_index       (wb_index),
    .sum_clear      (sum_clear),
    .snr_enable     (snr_enable),
    .snr_write      (snr_write),
    .snr_address    (snr_address),
    .snr_write_data (snr_write_data),
    .snr_write_mask (snr_write_mask),
    .snr_read_data  (snr_read_data),
    .snr_sum        (snr_sum),
    .host_read_done (snr_read_done),
    .host_read_data (snr_result)
  );

  // HOST RESULTS
  // One command is in flight at a time, so at most one of these is high.
  assign host_done   = table_done | coef_read_done | coef_write_done | snr_read_done;
  assign host_result = coef_read_done ? coef_result
                     : snr_read_done  ? {16'd0, snr_result}
                     : {16'd0, table_result};

  // TRELLIS DECODER AND EGRESS
  logic        surv_enable;
  logic        surv_write;
  logic [7:0]  surv_address;
  logic [31:0] surv_write_data;
  logic [31:0] surv_read_data;
  logic        delay_enable;
  logic        delay_write;
  logic [7:0]  delay_address;
  logic [47:0] delay_write_data;
  logic [47:0] delay_read_data;
  logic        out_valid;
  logic [15:0] out_data;
  logic [2:0]  out_line;
  logic        out_frame;
  logic        egress_valid;
  logic [19:0] egress_data;
  logic        egress_pop;

  trellis_decoder #(
    .ACS_UNITS (ACS_UNITS)
  ) u_trellis (
    .clk              (clk_trellis),
    .rst_n            (datapath_rst_n),
    .in_valid         (record_valid),
    .in_end           (record_end),
    .in_cut           (record_cut),
    .in_line          (record_line),
    .in_bits          (record_bits),
    .in_point_i       (record_point_i),
    .in_point_q       (record_point_q),
    .surv_enable      (surv_enable),
    .surv_write       (surv_write),
    .surv_address     (surv_address),
    .surv_write_data  (surv_write_data),
    .surv_read_data   (surv_read_data),
    .delay_enable     (delay_enable),
    .delay_write      (delay_write),
    .delay_address    (delay_address),
    .delay_write_data (delay_write_data),
    .delay_read_data  (delay_read_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_line         (out_line),
    .out_frame        (out_frame),
    .busy             (trellis_busy)
  );

  egress_fifo u_egress_fifo (
    .wr_clk   (clk),
    .wr_rst_n (link_core_rst_n),
    .wr_valid (out_valid),
    .wr_data  (out_data),
    .wr_line  (out_line),
    .wr_frame (out_frame),
    .rd_clk   (ig_clk),
    .rd_rst_n (link_rst_n),
    .rd_valid (egress_valid),
    .rd_data  (egress_data),
    .rd_pop   (egress_pop)
  );

  egress_tx u_egress_tx (
    .clk        (ig_clk),
    .rst_n      (link_rst_n),
    .test_mode  (test_mode),
    .fifo_valid (egress_valid),
    .fifo_data  (egress_data),
    .fifo_pop   (egress_pop),
    .eg_clk     (eg_clk),
    .eg_data    (eg_data),
    .eg_valid   (eg_valid),
    .eg_line    (eg_line),
    .eg_frame   (eg_frame)
  );

  // MEMORY BIST
  // BIST may start only with every line disabled, nothing left to sweep or complete, the
  // ingress empty and the pipeline, decoder and host idle. The head then issues nothing
  // while it runs, so the functional macro ports stay idle.
  logic         bist_allowed;
  logic         bist_start_pulse;
  logic [15:0]  bist_status;
  logic [203:0] bist_log;
  logic         collar_go;
  logic [11:0]  collar_done;
  logic [11:0]  collar_fail;
  logic [119:0] collar_fail_address;
  logic [71:0]  collar_fail_bit;
  logic [11:0]  bist_enable;
  logic [11:0]  bist_access;
  logic [11:0]  bist_write;
  logic [9:0]   bist_address_coef0;
  logic [63:0]  bist_data_coef0;
  logic [63:0]  bist_mask_coef0;
  logic [9:0]   bist_address_coef1;
  logic [63:0]  bist_data_coef1;
  logic [63:0]  bist_mask_coef1;
  logic [9:0]   bist_address_coef2;
  logic [63:0]  bist_data_coef2;
  logic [63:0]  bist_mask_coef2;
  logic [9:0]   bist_address_coef3;
  logic [63:0]  bist_data_coef3;
  logic [63:0]  bist_mask_coef3;
  logic [9:0]   bist_address_tab_a0;
  logic [63:0]  bist_data_tab_a0;
  logic [63:0]  bist_mask_tab_a0;
  logic [9:0]   bist_address_tab_a1;
  logic [63:0]  bist_data_tab_a1;
  logic [63:0]  bist_mask_tab_a1;
  logic [9:0]   bist_address_tab_b0;
  logic [63:0]  bist_data_tab_b0;
  logic [63:0]  bist_mask_tab_b0;
  logic [9:0]   bist_address_tab_b1;
  logic [63:0]  bist_data_tab_b1;
  logic [63:0]  bist_mask_tab_b1;
  logic [9:0]   bist_address_snr0;
  logic [63:0]  bist_data_snr0;
  logic [63:0]  bist_mask_snr0;
  logic [9:0]   bist_address_snr1;
  logic [63:0]  bist_data_snr1;
  logic [63:0]  bist_mask_snr1;
  logic [7:0]   bist_address_surv;
  logic [31:0]  bist_data_surv;
  logic [31:0]  bist_mask_surv;
  logic [7:0]   bist_address_delay;
  logic [47:0]  bist_data_delay;
  logic [47:0]  bist_mask_delay;

  assign bist_allowed = (line_enable == '0) & (sweep_running == '0) & (swap_done == 8'hff) & head_idle
                      & !fifo_valid & !pipeline_busy & !trellis_busy & !host_busy;

  jtag_tap u_tap (
    .tck               (jtag_tck),
    .trst_n            (jtag_trst_n),
    .test_mode         (test_mode),
    .tms               (jtag_tms),
    .tdi               (jtag_tdi),
    .tdo               (jtag_tdo),
    .bist_start_pulse  (bist_start_pulse),
    .bist_status       (bist_status),
    .bist_log          (bist_log)
  );

  mbist_ctrl u_mbist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .start_pulse         (bist_start_pulse),
    .allowed             (bist_allowed),
    .running             (bist_running),
    .collar_go           (collar_go),
    .collar_done         (collar_done),
    .collar_fail         (collar_fail),
    .collar_fail_address (collar_fail_address),
    .collar_fail_bit     (collar_fail_bit),
    .bist_status         (bist_status),
    .bist_log            (bist_log)
  );

  // MEMORIES
  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_coef0 (
    .clk          (clk_feq),
    .test_enable  (test_enable),
    .enable       (coef_enable[0]),
    .write        (coef_write),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .write_mask   (coef_write_mask),
    .read_data    (coef_read_data[0]),
    .bist_enable  (bist_enable[0]),
    .bist_access  (bist_access[0]),
    .bist_write   (bist_write[0]),
    .bist_address (bist_address_coef0),
    .bist_data    (bist_data_coef0),
    .bist_mask    (bist_mask_coef0)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_coef0 (
    .clk          (clk_feq),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[0]),
    .fail         (collar_fail[0]),
    .fail_address (collar_fail_address[9:0]),
    .fail_bit     (collar_fail_bit[5:0]),
    .bist_enable  (bist_enable[0]),
    .bist_access  (bist_access[0]),
    .bist_write   (bist_write[0]),
    .bist_address (bist_address_coef0),
    .bist_data    (bist_data_coef0),
    .bist_mask    (bist_mask_coef0),
    .read_data    (coef_read_data[0])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_coef1 (
    .clk          (clk_feq),
    .test_enable  (test_enable),
    .enable       (coef_enable[1]),
    .write        (coef_write),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .write_mask   (coef_write_mask),
    .read_data    (coef_read_data[1]),
    .bist_enable  (bist_enable[1]),
    .bist_access  (bist_access[1]),
    .bist_write   (bist_write[1]),
    .bist_address (bist_address_coef1),
    .bist_data    (bist_data_coef1),
    .bist_mask    (bist_mask_coef1)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_coef1 (
    .clk          (clk_feq),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[1]),
    .fail         (collar_fail[1]),
    .fail_address (collar_fail_address[19:10]),
    .fail_bit     (collar_fail_bit[11:6]),
    .bist_enable  (bist_enable[1]),
    .bist_access  (bist_access[1]),
    .bist_write   (bist_write[1]),
    .bist_address (bist_address_coef1),
    .bist_data    (bist_data_coef1),
    .bist_mask    (bist_mask_coef1),
    .read_data    (coef_read_data[1])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_coef2 (
    .clk          (clk_feq),
    .test_enable  (test_enable),
    .enable       (coef_enable[2]),
    .write        (coef_write),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .write_mask   (coef_write_mask),
    .read_data    (coef_read_data[2]),
    .bist_enable  (bist_enable[2]),
    .bist_access  (bist_access[2]),
    .bist_write   (bist_write[2]),
    .bist_address (bist_address_coef2),
    .bist_data    (bist_data_coef2),
    .bist_mask    (bist_mask_coef2)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_coef2 (
    .clk          (clk_feq),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[2]),
    .fail         (collar_fail[2]),
    .fail_address (collar_fail_address[29:20]),
    .fail_bit     (collar_fail_bit[17:12]),
    .bist_enable  (bist_enable[2]),
    .bist_access  (bist_access[2]),
    .bist_write   (bist_write[2]),
    .bist_address (bist_address_coef2),
    .bist_data    (bist_data_coef2),
    .bist_mask    (bist_mask_coef2),
    .read_data    (coef_read_data[2])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_coef3 (
    .clk          (clk_feq),
    .test_enable  (test_enable),
    .enable       (coef_enable[3]),
    .write        (coef_write),
    .address      (coef_address),
    .write_data   (coef_write_data),
    .write_mask   (coef_write_mask),
    .read_data    (coef_read_data[3]),
    .bist_enable  (bist_enable[3]),
    .bist_access  (bist_access[3]),
    .bist_write   (bist_write[3]),
    .bist_address (bist_address_coef3),
    .bist_data    (bist_data_coef3),
    .bist_mask    (bist_mask_coef3)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_coef3 (
    .clk          (clk_feq),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[3]),
    .fail         (collar_fail[3]),
    .fail_address (collar_fail_address[39:30]),
    .fail_bit     (collar_fail_bit[23:18]),
    .bist_enable  (bist_enable[3]),
    .bist_access  (bist_access[3]),
    .bist_write   (bist_write[3]),
    .bist_address (bist_address_coef3),
    .bist_data    (bist_data_coef3),
    .bist_mask    (bist_mask_coef3),
    .read_data    (coef_read_data[3])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_tab_a0 (
    .clk          (clk_head),
    .test_enable  (test_enable),
    .enable       (table_enable[0]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .write_mask   (table_write_mask),
    .read_data    (table_read_data[0]),
    .bist_enable  (bist_enable[4]),
    .bist_access  (bist_access[4]),
    .bist_write   (bist_write[4]),
    .bist_address (bist_address_tab_a0),
    .bist_data    (bist_data_tab_a0),
    .bist_mask    (bist_mask_tab_a0)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_tab_a0 (
    .clk          (clk_head),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[4]),
    .fail         (collar_fail[4]),
    .fail_address (collar_fail_address[49:40]),
    .fail_bit     (collar_fail_bit[29:24]),
    .bist_enable  (bist_enable[4]),
    .bist_access  (bist_access[4]),
    .bist_write   (bist_write[4]),
    .bist_address (bist_address_tab_a0),
    .bist_data    (bist_data_tab_a0),
    .bist_mask    (bist_mask_tab_a0),
    .read_data    (table_read_data[0])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_tab_a1 (
    .clk          (clk_head),
    .test_enable  (test_enable),
    .enable       (table_enable[1]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .write_mask   (table_write_mask),
    .read_data    (table_read_data[1]),
    .bist_enable  (bist_enable[5]),
    .bist_access  (bist_access[5]),
    .bist_write   (bist_write[5]),
    .bist_address (bist_address_tab_a1),
    .bist_data    (bist_data_tab_a1),
    .bist_mask    (bist_mask_tab_a1)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_tab_a1 (
    .clk          (clk_head),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[5]),
    .fail         (collar_fail[5]),
    .fail_address (collar_fail_address[59:50]),
    .fail_bit     (collar_fail_bit[35:30]),
    .bist_enable  (bist_enable[5]),
    .bist_access  (bist_access[5]),
    .bist_write   (bist_write[5]),
    .bist_address (bist_address_tab_a1),
    .bist_data    (bist_data_tab_a1),
    .bist_mask    (bist_mask_tab_a1),
    .read_data    (table_read_data[1])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_tab_b0 (
    .clk          (clk_head),
    .test_enable  (test_enable),
    .enable       (table_enable[2]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .write_mask   (table_write_mask),
    .read_data    (table_read_data[2]),
    .bist_enable  (bist_enable[6]),
    .bist_access  (bist_access[6]),
    .bist_write   (bist_write[6]),
    .bist_address (bist_address_tab_b0),
    .bist_data    (bist_data_tab_b0),
    .bist_mask    (bist_mask_tab_b0)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_tab_b0 (
    .clk          (clk_head),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[6]),
    .fail         (collar_fail[6]),
    .fail_address (collar_fail_address[69:60]),
    .fail_bit     (collar_fail_bit[41:36]),
    .bist_enable  (bist_enable[6]),
    .bist_access  (bist_access[6]),
    .bist_write   (bist_write[6]),
    .bist_address (bist_address_tab_b0),
    .bist_data    (bist_data_tab_b0),
    .bist_mask    (bist_mask_tab_b0),
    .read_data    (table_read_data[2])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_tab_b1 (
    .clk          (clk_head),
    .test_enable  (test_enable),
    .enable       (table_enable[3]),
    .write        (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .write_mask   (table_write_mask),
    .read_data    (table_read_data[3]),
    .bist_enable  (bist_enable[7]),
    .bist_access  (bist_access[7]),
    .bist_write   (bist_write[7]),
    .bist_address (bist_address_tab_b1),
    .bist_data    (bist_data_tab_b1),
    .bist_mask    (bist_mask_tab_b1)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_tab_b1 (
    .clk          (clk_head),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[7]),
    .fail         (collar_fail[7]),
    .fail_address (collar_fail_address[79:70]),
    .fail_bit     (collar_fail_bit[47:42]),
    .bist_enable  (bist_enable[7]),
    .bist_access  (bist_access[7]),
    .bist_write   (bist_write[7]),
    .bist_address (bist_address_tab_b1),
    .bist_data    (bist_data_tab_b1),
    .bist_mask    (bist_mask_tab_b1),
    .read_data    (table_read_data[3])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_snr0 (
    .clk          (clk_snr),
    .test_enable  (test_enable),
    .enable       (snr_enable[0]),
    .write        (snr_write),
    .address      (snr_address),
    .write_data   (snr_write_data),
    .write_mask   (snr_write_mask),
    .read_data    (snr_read_data[0]),
    .bist_enable  (bist_enable[8]),
    .bist_access  (bist_access[8]),
    .bist_write   (bist_write[8]),
    .bist_address (bist_address_snr0),
    .bist_data    (bist_data_snr0),
    .bist_mask    (bist_mask_snr0)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_snr0 (
    .clk          (clk_snr),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[8]),
    .fail         (collar_fail[8]),
    .fail_address (collar_fail_address[89:80]),
    .fail_bit     (collar_fail_bit[53:48]),
    .bist_enable  (bist_enable[8]),
    .bist_access  (bist_access[8]),
    .bist_write   (bist_write[8]),
    .bist_address (bist_address_snr0),
    .bist_data    (bist_data_snr0),
    .bist_mask    (bist_mask_snr0),
    .read_data    (snr_read_data[0])
  );

  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_snr1 (
    .clk          (clk_snr),
    .test_enable  (test_enable),
    .enable       (snr_enable[1]),
    .write        (snr_write),
    .address      (snr_address),
    .write_data   (snr_write_data),
    .write_mask   (snr_write_mask),
    .read_data    (snr_read_data[1]),
    .bist_enable  (bist_enable[9]),
    .bist_access  (bist_access[9]),
    .bist_write   (bist_write[9]),
    .bist_address (bist_address_snr1),
    .bist_data    (bist_data_snr1),
    .bist_mask    (bist_mask_snr1)
  );

  mbist_collar #(
    .WORDS (1024),
    .BITS  (64)
  ) u_collar_snr1 (
    .clk          (clk_snr),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[9]),
    .fail         (collar_fail[9]),
    .fail_address (collar_fail_address[99:90]),
    .fail_bit     (collar_fail_bit[59:54]),
    .bist_enable  (bist_enable[9]),
    .bist_access  (bist_access[9]),
    .bist_write   (bist_write[9]),
    .bist_address (bist_address_snr1),
    .bist_data    (bist_data_snr1),
    .bist_mask    (bist_mask_snr1),
    .read_data    (snr_read_data[1])
  );

  sram_1p #(
    .WORDS (256),
    .BITS  (32)
  ) u_surv (
    .clk          (clk_trellis),
    .test_enable  (test_enable),
    .enable       (surv_enable),
    .write        (surv_write),
    .address      (surv_address),
    .write_data   (surv_write_data),
    .write_mask   ({32{1'b1}}),
    .read_data    (surv_read_data),
    .bist_enable  (bist_enable[10]),
    .bist_access  (bist_access[10]),
    .bist_write   (bist_write[10]),
    .bist_address (bist_address_surv),
    .bist_data    (bist_data_surv),
    .bist_mask    (bist_mask_surv)
  );

  mbist_collar #(
    .WORDS (256),
    .BITS  (32)
  ) u_collar_surv (
    .clk          (clk_trellis),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[10]),
    .fail         (collar_fail[10]),
    .fail_address (collar_fail_address[109:100]),
    .fail_bit     (collar_fail_bit[65:60]),
    .bist_enable  (bist_enable[10]),
    .bist_access  (bist_access[10]),
    .bist_write   (bist_write[10]),
    .bist_address (bist_address_surv),
    .bist_data    (bist_data_surv),
    .bist_mask    (bist_mask_surv),
    .read_data    (surv_read_data)
  );

  sram_1p #(
    .WORDS (256),
    .BITS  (48)
  ) u_delay (
    .clk          (clk_trellis),
    .test_enable  (test_enable),
    .enable       (delay_enable),
    .write        (delay_write),
    .address      (delay_address),
    .write_data   (delay_write_data),
    .write_mask   ({48{1'b1}}),
    .read_data    (delay_read_data),
    .bist_enable  (bist_enable[11]),
    .bist_access  (bist_access[11]),
    .bist_write   (bist_write[11]),
    .bist_address (bist_address_delay),
    .bist_data    (bist_data_delay),
    .bist_mask    (bist_mask_delay)
  );

  mbist_collar #(
    .WORDS (256),
    .BITS  (48)
  ) u_collar_delay (
    .clk          (clk_trellis),
    .rst_n        (core_rst_n),
    .go           (collar_go),
    .done         (collar_done[11]),
    .fail         (collar_fail[11]),
    .fail_address (collar_fail_address[119:110]),
    .fail_bit     (collar_fail_bit[71:66]),
    .bist_enable  (bist_enable[11]),
    .bist_access  (bist_access[11]),
    .bist_write   (bist_write[11]),
    .bist_address (bist_address_delay),
    .bist_data    (bist_data_delay),
    .bist_mask    (bist_mask_delay),
    .read_data    (delay_read_data)
  );

endmodule
