// Scrambling code generator
module code_gen (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] code,
  input  logic        step,
  output logic        ci,
  output logic        cq
);

  logic [16:0] state;

  // load chip 0 or step once per chip
  always_ff @(posedge clk) begin
    if (load) begin
      state <= {1'b1, code};
    end else if (step) begin
      state <= {state[0] ^ state[3], state[16:1]};
    end
  end

  assign ci = state[0];
  assign cq = state[9];

endmodule
