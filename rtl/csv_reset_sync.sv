// Reset synchronizer: asynchronous assertion, release after two edges.
module csv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
