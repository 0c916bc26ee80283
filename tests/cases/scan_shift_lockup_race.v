// Two short chains; the lockup latches of chain 0 are gated as release 1.4's place stage gated them, each
// open at the capture edge of the flop after it (a falling-edge pair on the source's inverted clock, and
// a falling-to-rising hop open while the source's inverted clock is low).
module indri_feq (clk, rst_n, ig_clk, ig_data, ig_valid, ig_frame, eg_clk, eg_data, eg_valid, eg_line, eg_frame,
  spi_sclk, spi_cs_n, spi_mosi, spi_miso, jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n, test_mode, scan_en,
  scan_in, scan_out);
  input clk;
  input rst_n;
  input ig_clk;
  input [11:0] ig_data;
  input ig_valid;
  input ig_frame;
  output eg_clk;
  output [7:0] eg_data;
  output eg_valid;
  output [2:0] eg_line;
  output eg_frame;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input jtag_tck;
  input jtag_tms;
  input jtag_tdi;
  output jtag_tdo;
  input jtag_trst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire tie_low;
  wire tie_high;
  wire core_clk;
  wire test_clk_n;
  wire link_clk_n;
  wire spi_clk;
  wire [3:0] chain0;
  wire [1:0] chain1;
  wire [1:0] lockup;

  sg13g2_tielo u_tie_low (.L_LO(tie_low));
  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_buf_2 u_core_clock (.A(clk), .X(core_clk));
  sg13g2_buf_2 u_spi_clock (.A(spi_sclk), .X(spi_clk));
  sg13g2_inv_1 u_test_clock (.A(jtag_tck), .Y(test_clk_n));
  sg13g2_inv_1 u_link_clock (.A(ig_clk), .Y(link_clk_n));

  // CHAIN 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.CLK(test_clk_n), .D(ig_data[0]), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[0]));
  sg13g2_dlhq_1 u_lockup_0 (.D(chain0[0]), .GATE(test_clk_n), .Q(lockup[0]));
  sg13g2_sdfrbpq_1 u_chain0_1 (.CLK(link_clk_n), .D(ig_data[1]), .SCD(lockup[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[1]));
  sg13g2_sdfrbpq_1 u_chain0_2 (.CLK(link_clk_n), .D(ig_data[2]), .SCD(chain0[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[2]));
  sg13g2_dllrq_1 u_lockup_1 (.D(chain0[2]), .GATE_N(link_clk_n), .RESET_B(tie_high), .Q(lockup[1]));
  sg13g2_sdfrbpq_1 u_chain0_3 (.CLK(spi_clk), .D(ig_data[3]), .SCD(lockup[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain0[3]));
  sg13g2_buf_1 u_scan_out_0 (.A(chain0[3]), .X(scan_out[0]));

  // CHAIN 1
  sg13g2_sdfrbpq_1 u_chain1_0 (.CLK(core_clk), .D(ig_data[4]), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain1[0]));
  sg13g2_sdfrbpq_1 u_chain1_1 (.CLK(core_clk), .D(ig_data[5]), .SCD(chain1[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(chain1[1]));
  sg13g2_buf_1 u_scan_out_1 (.A(chain1[1]), .X(scan_out[1]));

  assign eg_clk = tie_low;
  assign eg_data[0] = tie_low;
  assign eg_data[1] = tie_low;
  assign eg_data[2] = tie_low;
  assign eg_data[3] = tie_low;
  assign eg_data[4] = tie_low;
  assign eg_data[5] = tie_low;
  assign eg_data[6] = tie_low;
  assign eg_data[7] = tie_low;
  assign eg_valid = tie_low;
  assign eg_line[0] = tie_low;
  assign eg_line[1] = tie_low;
  assign eg_line[2] = tie_low;
  assign eg_frame = tie_low;
  assign spi_miso = tie_low;
  assign jtag_tdo = tie_low;
endmodule
