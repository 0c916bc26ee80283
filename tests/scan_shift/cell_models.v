// Simulation models of the kit cells that the Liberty functions leave out or get wrong in Verilator.

// CLOCK GATES
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  always @*
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule

// LOCKUP LATCHES
// Plain transparent latches with 0.2 ns from D or gate to Q, as in silicon. The flops of the
// Liberty models switch with no delay, so a flop that captures while the latch before it opens,
// or while its source launches through an open latch, takes the new bit or the old one as the
// shift bench's clock skews order them.
module sg13g2_dlhq_1 (D, Q, GATE);
  input  D;
  output Q;
  input  GATE;

  reg state;

  always @*
    if (GATE) state = D;

  assign #0.2 Q = state;
endmodule

module sg13g2_dllrq_1 (D, Q, RESET_B, GATE_N);
  input  D;
  output Q;
  input  RESET_B;
  input  GATE_N;

  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign #0.2 Q = state;
endmodule

// PAD RING FILL
// The bond pad only loads the pad's net in simulation, so its pin is taken as an input.
module bondpad_70x70 (pad);
  input pad;
endmodule

module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
