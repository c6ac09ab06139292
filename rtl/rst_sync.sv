// Reset synchronizer
module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Shift in the raw reset, so assertion and release both follow a clock edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
