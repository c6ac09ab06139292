// Soft symbol scaling and pilot substitution
module soft_symbol
  import siceq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                fs,
  input  logic [2*DECISION_W-1:0]   decision,
  input  logic                      decision_valid,
  input  logic                      pilot,
  output logic [2*SOFT_W-1:0]       symbol,
  output logic [2*SOFT_W-1:0]       prior_symbol
);

  localparam int COARSE_W = 8;

  // Round as rnd(D, 8 + fs) by shifting first: with Q = D >>> (7 + fs) the
  // result is (Q + 1 - c) >>> 1, where c marks a negative D whose shifted-out
  // bits are all zero. Q is clamped to 8 bits, which leaves the 6-bit
  // saturation unchanged.
  function automatic logic [COARSE_W:0] coarse(input logic signed [DECISION_W-1:0] value,
                                               input logic [3:0] shift);
    logic signed [DECISION_W-1:0] shifted;
    logic [DECISION_W-1:0] mask;
    logic exact;
    shifted = value >>> (5'd7 + 5'(shift));
    mask = ~({DECISION_W{1'b1}} << (5'd7 + 5'(shift)));
    exact = value[DECISION_W-1] && ((value & mask) == '0);
    return {exact, COARSE_W'(sat(wide_t'(shifted), COARSE_W))};
  endfunction

  function automatic logic [SOFT_W-1:0] fine(input logic [COARSE_W:0] part);
    logic signed [COARSE_W:0] total;
    total = $signed({part[COARSE_W-1], part[COARSE_W-1:0]}) + $signed({{COARSE_W{1'b0}}, !part[COARSE_W]});
    return SOFT_W'(sat(wide_t'(total) >>> 1, SOFT_W));
  endfunction

  // shift, clamp and note exact negatives
  logic [COARSE_W:0] part_i;
  logic [COARSE_W:0] part_q;
  logic part_valid;

  always_ff @(posedge clk) begin
    part_i <= coarse($signed(decision[DECISION_W-1:0]), fs);
    part_q <= coarse($signed(decision[2*DECISION_W-1:DECISION_W]), fs);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= decision_valid;
    end
  end

  // round, saturate and put in the pilot
  always_ff @(posedge clk) begin
    if (part_valid) begin
      prior_symbol <= symbol;
      if (pilot) begin
        symbol <= {SOFT_W'(PILOT), SOFT_W'(PILOT)};
      end else begin
        symbol <= {fine(part_q), fine(part_i)};
      end
    end
  end

endmodule
