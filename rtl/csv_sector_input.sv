// West input register of the sector partition.
module csv_sector_input (
  input  logic         clk,
  input  logic [191:0] hit_data,
  output logic [191:0] hit_q
);

  // HIT REGISTER
  always_ff @(posedge clk) begin
    hit_q <= hit_data;
  end

endmodule
