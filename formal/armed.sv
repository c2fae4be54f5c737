// Clock edges since the first load of the active mask after rst_n, up to 15.
module mask_age (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,          // phase_first or scan_en
  output logic [3:0] age
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= 4'd0;
    end else if (age != 4'd0 || load) begin
      age <= age == 4'd15 ? age : age + 4'd1;
    end
  end

endmodule
