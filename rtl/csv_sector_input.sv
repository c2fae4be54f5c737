// West input register of the sector partition.
module csv_sector_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] hit_data,
  input  logic         phase_first,
  output logic [191:0] hit_q,
  output logic         phase_first_q
);

  // HIT REGISTER
  always_ff @(posedge clk) begin
    hit_q <= hit_data;
  end

  // PHASE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_first_q <= 1'b0;
    end else begin
      phase_first_q <= phase_first;
    end
  end

endmodule
