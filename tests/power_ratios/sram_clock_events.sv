// Counts the edges at an SRAM macro's clock pins within the power window, by the state of its enables.
module sram_clock_events (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  // COUNTS
  // Indexed by {MEN, WEN, REN} of the pin's own port.
  longint functional_rise [8];
  longint functional_fall [8];
  longint bist_rise [8];
  longint bist_fall [8];

  logic counting;
  assign counting = power_window.window_open && !power_window.window_closed;

  initial begin
    for (int state = 0; state < 8; state++) begin
      functional_rise[state] = 0;
      functional_fall[state] = 0;
      bist_rise[state] = 0;
      bist_fall[state] = 0;
    end
  end

  always @(posedge A_CLK) if (counting) functional_rise[{A_MEN, A_WEN, A_REN}]++;
  always @(negedge A_CLK) if (counting) functional_fall[{A_MEN, A_WEN, A_REN}]++;
  always @(posedge A_BIST_CLK) if (counting) bist_rise[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
  always @(negedge A_BIST_CLK) if (counting) bist_fall[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;

  // REPORT
  always @(posedge power_window.window_closed) begin
    $display("SRAM EVENTS %m A_CLK rise %0d %0d %0d %0d %0d %0d %0d %0d", functional_rise[0], functional_rise[1],
             functional_rise[2], functional_rise[3], functional_rise[4], functional_rise[5], functional_rise[6],
             functional_rise[7]);
    $display("SRAM EVENTS %m A_CLK fall %0d %0d %0d %0d %0d %0d %0d %0d", functional_fall[0], functional_fall[1],
             functional_fall[2], functional_fall[3], functional_fall[4], functional_fall[5], functional_fall[6],
             functional_fall[7]);
    $display("SRAM EVENTS %m A_BIST_CLK rise %0d %0d %0d %0d %0d %0d %0d %0d", bist_rise[0], bist_rise[1],
             bist_rise[2], bist_rise[3], bist_rise[4], bist_rise[5], bist_rise[6], bist_rise[7]);
    $display("SRAM EVENTS %m A_BIST_CLK fall %0d %0d %0d %0d %0d %0d %0d %0d", bist_fall[0], bist_fall[1],
             bist_fall[2], bist_fall[3], bist_fall[4], bist_fall[5], bist_fall[6], bist_fall[7]);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist sram_clock_events events (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_clock_events events (.*);
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_clock_events events (.*);
