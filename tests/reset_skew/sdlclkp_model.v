// ===========================================================================
// sdlclkp_model.v: clock-gate cell model for the Verilator build
// ===========================================================================
// The kit's model is built from primitives that Verilator does not take.
module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
