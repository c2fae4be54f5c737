// Behavioural model of the kit's clock-gate cell, a latch open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  logic enable;
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
