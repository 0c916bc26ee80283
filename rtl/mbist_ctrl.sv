// Memory BIST controller: starts all collars together and gathers status and log.
module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_pulse,
  input  logic         allowed,
  output logic         running,
  output logic         collar_go,
  input  logic [11:0]  collar_done,
  input  logic [11:0]  collar_fail,
  input  logic [119:0] collar_fail_address,
  input  logic [71:0]  collar_fail_bit,
  output logic [15:0]  bist_status,
  output logic [203:0] bist_log
);

  logic       start_synced;
  logic       start_seen;
  logic       start_request;
  logic       collar_start;     // the collars register collar_go before they start
  logic       done;
  logic       refused;
  logic       pass;

  // START REQUEST
  // The TAP's request pulse lasts one TCK period, many core cycles, so its rising edge is
  // taken after the synchronizer. TCK may stop with the pulse high, so a level that is
  // already there when rst_n releases counts as seen: the edge detector follows the
  // synchronizer only once it has filled, two cycles after the release.
  logic [1:0] start_filled;

  sync_2ff u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (start_pulse),
    .data_out (start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_filled <= '0;
      start_seen   <= 1'b1;
    end else begin
      start_filled <= {start_filled[0], 1'b1};
      start_seen   <= start_filled[1] ? start_synced : 1'b1;
    end
  end

  assign start_request = start_filled[1] & start_synced & !start_seen;

  // RUN
  // A request during a run is ignored. The done bits of the last run are still high in
  // the cycle of collar_go and in the next, while the collars register it, so completion
  // is judged only after both.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      collar_go    <= 1'b0;
      collar_start <= 1'b0;
      done         <= 1'b0;
      refused      <= 1'b0;
      pass         <= 1'b0;
    end else begin
      collar_go    <= 1'b0;
      collar_start <= collar_go;
      if (start_request && !running) begin
        if (allowed) begin
          running   <= 1'b1;
          collar_go <= 1'b1;
          done      <= 1'b0;
          refused   <= 1'b0;
          pass      <= 1'b0;
        end else begin
          refused <= 1'b1;
        end
      end else if (running && !collar_go && !collar_start && &collar_done) begin
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= !(|collar_fail);
      end
    end
  end

  // STATUS AND LOG
  assign bist_status = {collar_fail, pass, refused, done, running};

  for (genvar k = 0; k < 12; k++) begin : log_entry
    assign bist_log[17*k+16:17*k] = {collar_fail[k], collar_fail_address[10*k+9:10*k], collar_fail_bit[6*k+5:6*k]};
  end

endmodule
