// Despreader of the equalizer window
module despreader
  import siceq_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [23:0]             sample,
  input  logic [2*EQ_TAPS-1:0]    code,
  input  logic [EQ_TAPS-1:0]      close,
  input  logic                    launch,
  output logic [2*DESPREAD_W-1:0] despread,
  output logic                    tap_valid,
  output logic                    tap_first,
  output logic                    tap_last
);

  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  assign sample_i = $signed(sample[11:0]);
  assign sample_q = $signed(sample[23:12]);

  // Each window tap i sums y[m] * conj(c[m - d + i]) over its own 16 chips,
  // so the taps close one cycle apart and share one multiplier. A negation
  // is an inversion plus a carry-in.
  logic signed [DESPREAD_W-1:0] acc_i [EQ_TAPS];
  logic signed [DESPREAD_W-1:0] acc_q [EQ_TAPS];
  logic signed [DESPREAD_W-1:0] next_i [EQ_TAPS];
  logic signed [DESPREAD_W-1:0] next_q [EQ_TAPS];

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      logic flip_i;
      logic flip_q;
      logic signed [DESPREAD_W-1:0] part_ii;
      logic signed [DESPREAD_W-1:0] part_iq;
      logic signed [DESPREAD_W-1:0] part_qq;
      logic signed [DESPREAD_W-1:0] part_qi;
      flip_i = code[2*i];
      flip_q = code[2*i+1];
      part_ii = DESPREAD_W'($signed(sample_i ^ {SAMPLE_W{flip_i}}));
      part_iq = DESPREAD_W'($signed(sample_q ^ {SAMPLE_W{flip_q}}));
      part_qq = DESPREAD_W'($signed(sample_q ^ {SAMPLE_W{flip_i}}));
      part_qi = DESPREAD_W'($signed(sample_i ^ {SAMPLE_W{!flip_q}}));
      next_i[i] = acc_i[i] + part_ii + part_iq + DESPREAD_W'(flip_i) + DESPREAD_W'(flip_q);
      next_q[i] = acc_q[i] + part_qq + part_qi + DESPREAD_W'(flip_i) + DESPREAD_W'(!flip_q);
    end
  end

  // restart a tap when its symbol closes
  always_ff @(posedge clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (close[i]) begin
        acc_i[i] <= '0;
        acc_q[i] <= '0;
      end else begin
        acc_i[i] <= next_i[i];
        acc_q[i] <= next_q[i];
      end
    end
  end

  // hand the closed sum to the multiplier
  logic [2*DESPREAD_W-1:0] closed_sum;

  always_comb begin
    closed_sum = {next_q[0], next_i[0]};
    for (int i = 1; i < EQ_TAPS; i++) begin
      if (close[i]) begin
        closed_sum = {next_q[i], next_i[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    despread <= closed_sum;
    tap_first <= close[EQ_TAPS-1];
    tap_last <= close[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= launch && (|close);
    end
  end

endmodule
