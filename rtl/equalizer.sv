// Equalizer add-back and weighted sum
module equalizer
  import siceq_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [31:0]                  chip,
  input  logic [2*REPLICA_W-1:0]       old_replica,
  input  logic                         chip_valid,
  output logic [31:0]                  sum,
  output logic [23:0]                  sample,
  input  logic [EQ_TAPS*20-1:0]        weights,
  input  logic [2*DESPREAD_W-1:0]      despread,
  input  logic [EQ_TAPS-1:0]           close,
  input  logic                         tap_valid,
  input  logic                         tap_first,
  input  logic                         tap_last,
  output logic [2*DECISION_W-1:0]      decision,
  output logic                         decision_valid
);

  localparam int LOW_DIGITS = 3;
  localparam int LOW_W = DESPREAD_W + 6;
  localparam int PRODUCT_W = DESPREAD_W + WEIGHT_W;

  // add back the old replica and round to 12 bits
  logic signed [RES_W-1:0] sum_i;
  logic signed [RES_W-1:0] sum_q;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  // The replica arrives as the sum x before its rounding. The old replica
  // rnd(x, 1) is added as t = 2 res + x + 1 - (x < 0), and a = t >>> 1.
  function automatic logic signed [RES_W-1:0] add_back(input logic signed [RES_W-1:0] residual,
                                                      input logic signed [REPLICA_W-1:0] replica);
    wide_t twice;
    twice = (wide_t'(residual) <<< 1) + wide_t'(replica) + ((replica < 0) ? wide_t'(0) : wide_t'(1));
    return RES_W'(sat(twice >>> 1, RES_W));
  endfunction

  // Round the sample from t directly. The 16-bit clamp of a never changes
  // the 12-bit result, and rnd(t >>> 1, 4) = (t + 16 - 2 (t < 0)) >>> 5.
  // Both candidates are formed at once, so that the sign of t only selects.
  function automatic logic signed [SAMPLE_W-1:0] round_sample(input logic signed [RES_W-1:0] residual,
                                                             input logic signed [REPLICA_W-1:0] replica);
    wide_t twice;
    wide_t up;
    wide_t down;
    twice = wide_t'(residual) <<< 1;
    up = twice + wide_t'(replica) + ((replica < 0) ? wide_t'(16) : wide_t'(17));
    down = twice + wide_t'(replica) + ((replica < 0) ? wide_t'(14) : wide_t'(15));
    if (up < wide_t'(16)) begin
      return SAMPLE_W'(sat(down >>> 5, SAMPLE_W));
    end
    return SAMPLE_W'(sat(up >>> 5, SAMPLE_W));
  endfunction

  always_comb begin
    sum_i = add_back($signed(chip[15:0]), $signed(old_replica[REPLICA_W-1:0]));
    sum_q = add_back($signed(chip[31:16]), $signed(old_replica[2*REPLICA_W-1:REPLICA_W]));
    sample_i = round_sample($signed(chip[15:0]), $signed(old_replica[REPLICA_W-1:0]));
    sample_q = round_sample($signed(chip[31:16]), $signed(old_replica[2*REPLICA_W-1:REPLICA_W]));
  end

  // zero the samples outside the packet
  always_ff @(posedge clk) begin
    sum <= {sum_q, sum_i};
    if (chip_valid) begin
      sample <= {sample_q, sample_i};
    end else begin
      sample <= '0;
    end
  end

  // Select the weight of the closing tap in step with the despreader, which
  // keeps the selection out of the multiplier stage.
  logic [19:0] closing_weight;
  logic signed [WEIGHT_W-1:0] weight_i;
  logic signed [WEIGHT_W-1:0] weight_q;

  always_comb begin
    closing_weight = weights[0 +: 20];
    for (int i = 1; i < EQ_TAPS; i++) begin
      if (close[i]) begin
        closing_weight = weights[20*i +: 20];
      end
    end
  end

  always_ff @(posedge clk) begin
    weight_i <= $signed(closing_weight[9:0]);
    weight_q <= $signed(closing_weight[19:10]);
  end

  // The 18 x 10 products are split over two stages at a Booth digit of the
  // weight: digits 0 to 2 in the first stage and digits 3 and 4 in the
  // second.
  logic signed [DESPREAD_W-1:0] despread_i;
  logic signed [DESPREAD_W-1:0] despread_q;

  assign despread_i = $signed(despread[DESPREAD_W-1:0]);
  assign despread_q = $signed(despread[2*DESPREAD_W-1:DESPREAD_W]);

  // form the lower partial products
  logic signed [LOW_W-1:0] ii_low;
  logic signed [LOW_W-1:0] qq_low;
  logic signed [LOW_W-1:0] iq_low;
  logic signed [LOW_W-1:0] qi_low;
  logic signed [DESPREAD_W-1:0] held_i;
  logic signed [DESPREAD_W-1:0] held_q;
  logic signed [WEIGHT_W-1:0] held_weight_i;
  logic signed [WEIGHT_W-1:0] held_weight_q;
  logic part_valid;
  logic part_first;
  logic part_last;

  always_ff @(posedge clk) begin
    ii_low <= LOW_W'(booth(wide_t'(despread_i), wide_t'(weight_i), 0, LOW_DIGITS));
    qq_low <= LOW_W'(booth(wide_t'(despread_q), wide_t'(weight_q), 0, LOW_DIGITS));
    iq_low <= LOW_W'(booth(wide_t'(despread_q), wide_t'(weight_i), 0, LOW_DIGITS));
    qi_low <= LOW_W'(booth(wide_t'(despread_i), wide_t'(weight_q), 0, LOW_DIGITS));
    held_i <= despread_i;
    held_q <= despread_q;
    held_weight_i <= weight_i;
    held_weight_q <= weight_q;
    part_first <= tap_first;
    part_last <= tap_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= tap_valid;
    end
  end

  // add the upper partial products
  logic signed [PRODUCT_W-1:0] ii;
  logic signed [PRODUCT_W-1:0] qq;
  logic signed [PRODUCT_W-1:0] iq;
  logic signed [PRODUCT_W-1:0] qi;
  logic term_valid;
  logic term_first;
  logic term_last;

  always_ff @(posedge clk) begin
    ii <= PRODUCT_W'(ii_low) + PRODUCT_W'(booth(wide_t'(held_i), wide_t'(held_weight_i), LOW_DIGITS, WEIGHT_W / 2));
    qq <= PRODUCT_W'(qq_low) + PRODUCT_W'(booth(wide_t'(held_q), wide_t'(held_weight_q), LOW_DIGITS, WEIGHT_W / 2));
    iq <= PRODUCT_W'(iq_low) + PRODUCT_W'(booth(wide_t'(held_q), wide_t'(held_weight_i), LOW_DIGITS, WEIGHT_W / 2));
    qi <= PRODUCT_W'(qi_low) + PRODUCT_W'(booth(wide_t'(held_i), wide_t'(held_weight_q), LOW_DIGITS, WEIGHT_W / 2));
    term_first <= part_first;
    term_last <= part_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= part_valid;
    end
  end

  // accumulate the complex products of one symbol
  logic signed [DECISION_W-1:0] decision_i;
  logic signed [DECISION_W-1:0] decision_q;
  logic signed [DECISION_W-1:0] base_i;
  logic signed [DECISION_W-1:0] base_q;

  assign base_i = term_first ? '0 : decision_i;
  assign base_q = term_first ? '0 : decision_q;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      decision_i <= base_i + DECISION_W'(ii) - DECISION_W'(qq);
      decision_q <= base_q + DECISION_W'(iq) + DECISION_W'(qi);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= term_valid && term_last;
    end
  end

  assign decision = {decision_q, decision_i};

endmodule
