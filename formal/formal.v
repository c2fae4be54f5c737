// Step helpers for the proofs, read by Yosys's own frontend.
module formal_first_step (output wire first);
  assign first = $initstate;
endmodule

module formal_past (input wire d, output reg q);
  always @($global_clock)
    q <= d;
endmodule
