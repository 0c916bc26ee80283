// Egress DDR transmitter with the link clock forwarded as eg_clk.
module egress_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fifo_valid,
  input  logic [19:0] fifo_data,
  output logic        fifo_pop,
  output logic        eg_clk,
  output logic [7:0]  eg_data,
  output logic        eg_valid,
  output logic [2:0]  eg_line,
  output logic        eg_frame
);

  logic [7:0] rising_byte;
  logic [7:0] falling_byte;
  logic [7:0] upper_byte;

  // FORWARDED CLOCK
  // eg_clk is clk through one clock gate and the pad, with no register in its path, so STA
  // can put the generated clock on the eg_clk port with clk's pin as its source. The gate
  // stops eg_clk in test mode, where it is not a clock.
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (!test_mode),
    .test_enable (1'b0),
    .gated_clk   (eg_clk)
  );

  // WORD
  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
      eg_line  <= '0;
      eg_frame <= 1'b0;
    end else begin
      eg_valid <= fifo_valid;
      eg_line  <= fifo_valid ? fifo_data[18:16] : 3'd0;
      eg_frame <= fifo_valid & fifo_data[19];
    end
  end

  // DDR DATA
  // Each data pin is the XOR of a rising-edge and a falling-edge register, and each edge
  // loads its register so that the XOR gives its own half of the word. The pin thus changes
  // after both edges with no clock in the data path, and without a word both halves are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rising_byte <= '0;
      upper_byte  <= '0;
    end else if (fifo_valid) begin
      rising_byte <= fifo_data[7:0] ^ falling_byte;
      upper_byte  <= fifo_data[15:8];
    end else begin
      rising_byte <= falling_byte;
      upper_byte  <= '0;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      falling_byte <= '0;
    end else begin
      falling_byte <= upper_byte ^ rising_byte;
    end
  end

  // TEST MODE
  // In test mode the falling-edge half is held at zero, so each pin changes once per tester
  // cycle, after the rising edge. A pin that also changed after the falling edge would leave the
  // tester half a 50 ns shift cycle for the output pads. The falling-edge registers stay on the
  // scan chains and are observed through them.
  assign eg_data = rising_byte ^ (falling_byte & {8{!test_mode}});

endmodule
