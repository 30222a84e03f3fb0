// clock gate without its latch, for the fault run of the pulse-width check
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
