// One map macro, read-write port only.
module csv_sram_512x32 (
  input  logic        clk,
  input  logic        csb,      // active low select
  input  logic        web,      // active low write
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout      // valid after the falling edge of the read cycle
);

  // Port 1 is tied off, because its pins lie on three edges of the macro.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
