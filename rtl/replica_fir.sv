// Replica filter
module replica_fir
  import siceq_pkg::*;
(
  input  logic                    clk,
  input  logic                    clear,
  input  logic [131:0]            taps_rot,
  input  logic                    active,
  input  logic [3:0]              phase,
  input  logic [2*SOFT_W-1:0]     symbol,
  input  logic [11:0]             code,
  output logic [2*REPLICA_W-1:0]  replica
);

  localparam int ROT_W = 11;
  localparam int PRODUCT_W = ROT_W + SOFT_W;
  localparam int SCALED_W = PRODUCT_W + 1;

  // Each tap keeps F[l] = h'[l] v with h' = h (1 + j). The products of a
  // new symbol are formed one tap a cycle, tap l in step with chip 16k + l,
  // which is the first chip that reaches tap l with the new symbol.
  logic signed [ROT_W-1:0] rot_i;
  logic signed [ROT_W-1:0] rot_q;

  always_comb begin
    rot_i = $signed(taps_rot[ROT_W-1:0]);
    rot_q = $signed(taps_rot[2*ROT_W-1:ROT_W]);
    for (int l = 1; l < CHANNEL_TAPS; l++) begin
      if (phase == 4'(l)) begin
        rot_i = $signed(taps_rot[22*l +: ROT_W]);
        rot_q = $signed(taps_rot[22*l+ROT_W +: ROT_W]);
      end
    end
  end

  // multiply the selected tap by the symbol
  logic signed [SOFT_W-1:0] symbol_i;
  logic signed [SOFT_W-1:0] symbol_q;
  logic signed [PRODUCT_W-1:0] ii;
  logic signed [PRODUCT_W-1:0] qq;
  logic signed [PRODUCT_W-1:0] iq;
  logic signed [PRODUCT_W-1:0] qi;
  logic [2:0] product_tap;
  logic product_valid;

  assign symbol_i = $signed(symbol[SOFT_W-1:0]);
  assign symbol_q = $signed(symbol[2*SOFT_W-1:SOFT_W]);

  always_ff @(posedge clk) begin
    ii <= PRODUCT_W'(booth(wide_t'(rot_i), wide_t'(symbol_i), 0, SOFT_W / 2));
    qq <= PRODUCT_W'(booth(wide_t'(rot_q), wide_t'(symbol_q), 0, SOFT_W / 2));
    iq <= PRODUCT_W'(booth(wide_t'(rot_i), wide_t'(symbol_q), 0, SOFT_W / 2));
    qi <= PRODUCT_W'(booth(wide_t'(rot_q), wide_t'(symbol_i), 0, SOFT_W / 2));
    product_tap <= phase[2:0];
    product_valid <= active && (phase < 4'(CHANNEL_TAPS));
  end

  // load the tap, all taps zero at the start of a pass
  logic signed [SCALED_W-1:0] scaled_i [CHANNEL_TAPS];
  logic signed [SCALED_W-1:0] scaled_q [CHANNEL_TAPS];
  logic signed [SCALED_W-1:0] fresh_i;
  logic signed [SCALED_W-1:0] fresh_q;

  assign fresh_i = clear ? '0 : SCALED_W'(ii) - SCALED_W'(qq);
  assign fresh_q = clear ? '0 : SCALED_W'(iq) + SCALED_W'(qi);

  always_ff @(posedge clk) begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      if (clear || (product_valid && (product_tap == 3'(l)))) begin
        scaled_i[l] <= fresh_i;
        scaled_q[l] <= fresh_q;
      end
    end
  end

  // Sum h[l] u[n-l] as the taps rotated by the chips c[n-l]. A chip of code
  // bits (ci, cq) multiplies by (1 + j) j^r, so each part is a component of
  // F picked and negated by the code bits. A negation is an inversion plus
  // a carry-in.
  logic signed [REPLICA_W-1:0] total_i;
  logic signed [REPLICA_W-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      logic flip_i;
      logic flip_q;
      logic signed [SCALED_W-1:0] part_i;
      logic signed [SCALED_W-1:0] part_q;
      flip_i = code[2*l];
      flip_q = code[2*l+1];
      part_i = (flip_i == flip_q) ? scaled_i[l] : scaled_q[l];
      part_q = (flip_i == flip_q) ? scaled_q[l] : scaled_i[l];
      total_i = total_i + REPLICA_W'($signed(part_i ^ {SCALED_W{flip_i}})) + REPLICA_W'(flip_i);
      total_q = total_q + REPLICA_W'($signed(part_q ^ {SCALED_W{flip_q}})) + REPLICA_W'(flip_q);
    end
  end

  always_ff @(posedge clk) begin
    replica <= {total_q, total_i};
  end

endmodule
