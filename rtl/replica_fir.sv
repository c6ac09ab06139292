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
  localparam int SCALED_W = ROT_W + SOFT_W + 1;
  localparam int HALF_TAPS = CHANNEL_TAPS / 2;

  // Each tap keeps F[l] = h'[l] v with h' = h (1 + j). The products of a
  // new symbol are formed one tap a cycle, tap l in step with chip 16k + l,
  // which is the first chip that reaches tap l with the new symbol. The
  // phase of a chip arrives one cycle ahead of its symbol.
  logic [2*ROT_W-1:0] rot;

  always_comb begin
    rot = taps_rot[2*ROT_W-1:0];
    for (int l = 1; l < CHANNEL_TAPS; l++) begin
      if (phase == 4'(l)) begin
        rot = taps_rot[22*l +: 2*ROT_W];
      end
    end
  end

  // select the tap for the next product
  logic signed [ROT_W-1:0] rot_i;
  logic signed [ROT_W-1:0] rot_q;
  logic [2:0] product_tap;
  logic product_valid;

  always_ff @(posedge clk) begin
    rot_i <= $signed(rot[ROT_W-1:0]);
    rot_q <= $signed(rot[2*ROT_W-1:ROT_W]);
    product_tap <= phase[2:0];
    product_valid <= active && (phase < 4'(CHANNEL_TAPS));
  end

  // multiply by the symbol and load the tap, all taps zero at the start
  logic signed [SOFT_W-1:0] symbol_i;
  logic signed [SOFT_W-1:0] symbol_q;
  logic signed [SCALED_W-1:0] fresh_i;
  logic signed [SCALED_W-1:0] fresh_q;
  logic signed [SCALED_W-1:0] scaled_i [CHANNEL_TAPS];
  logic signed [SCALED_W-1:0] scaled_q [CHANNEL_TAPS];

  assign symbol_i = $signed(symbol[SOFT_W-1:0]);
  assign symbol_q = $signed(symbol[2*SOFT_W-1:SOFT_W]);

  always_comb begin
    fresh_i = SCALED_W'(booth(wide_t'(rot_i), wide_t'(symbol_i), 0, SOFT_W / 2)
                        - booth(wide_t'(rot_q), wide_t'(symbol_q), 0, SOFT_W / 2));
    fresh_q = SCALED_W'(booth(wide_t'(rot_i), wide_t'(symbol_q), 0, SOFT_W / 2)
                        + booth(wide_t'(rot_q), wide_t'(symbol_i), 0, SOFT_W / 2));
    if (clear) begin
      fresh_i = '0;
      fresh_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      if (clear || (product_valid && (product_tap == 3'(l)))) begin
        scaled_i[l] <= fresh_i;
        scaled_q[l] <= fresh_q;
      end
    end
  end

  // Sum h[l] u[n-l] as the taps rotated by the chips c[n-l], in two halves
  // and then in total. A chip of code bits (ci, cq) multiplies by
  // (1 + j) j^r, so each part is a component of F picked and negated by the
  // code bits. A negation is an inversion plus a carry-in.
  logic signed [REPLICA_W-1:0] half_i [2];
  logic signed [REPLICA_W-1:0] half_q [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      logic signed [REPLICA_W-1:0] total_i;
      logic signed [REPLICA_W-1:0] total_q;
      total_i = '0;
      total_q = '0;
      for (int t = 0; t < HALF_TAPS; t++) begin
        int l;
        logic flip_i;
        logic flip_q;
        logic signed [SCALED_W-1:0] part_i;
        logic signed [SCALED_W-1:0] part_q;
        l = HALF_TAPS * h + t;
        flip_i = code[2*l];
        flip_q = code[2*l+1];
        part_i = (flip_i == flip_q) ? scaled_i[l] : scaled_q[l];
        part_q = (flip_i == flip_q) ? scaled_q[l] : scaled_i[l];
        total_i = total_i + REPLICA_W'($signed(part_i ^ {SCALED_W{flip_i}})) + REPLICA_W'(flip_i);
        total_q = total_q + REPLICA_W'($signed(part_q ^ {SCALED_W{flip_q}})) + REPLICA_W'(flip_q);
      end
      half_i[h] <= total_i;
      half_q[h] <= total_q;
    end
  end

  always_ff @(posedge clk) begin
    replica <= {half_q[0] + half_q[1], half_i[0] + half_i[1]};
  end

endmodule
