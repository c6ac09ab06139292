// Replica subtraction and write-back
module canceller
  import siceq_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  input  logic                     clk,
  input  logic [31:0]              sum,
  input  logic [2*REPLICA_W-1:0]   replica,
  input  logic                     chip_odd,
  output logic [63:0]              wdata
);

  localparam int DELAY = 24 + decision_delay(EQ_TAPS);
  localparam bit PAD = ((30 + decision_delay(EQ_TAPS)) % 2) == 0;

  // hold the working value until its new replica is ready
  logic [31:0] line [DELAY];

  always_ff @(posedge clk) begin
    line[0] <= sum;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
  end

  // The new replica arrives as the sum x before its rounding, and
  // a - rnd(x, 1) is formed as (2 a - x + (x < 0)) >>> 1 in one adder.
  logic [31:0] residual;

  always_comb begin
    wide_t twice_i;
    wide_t twice_q;
    wide_t replica_i;
    wide_t replica_q;
    twice_i = wide_t'($signed(line[DELAY-1][15:0])) <<< 1;
    twice_q = wide_t'($signed(line[DELAY-1][31:16])) <<< 1;
    replica_i = wide_t'($signed(replica[REPLICA_W-1:0]));
    replica_q = wide_t'($signed(replica[2*REPLICA_W-1:REPLICA_W]));
    twice_i = twice_i - replica_i + ((replica_i < 0) ? wide_t'(1) : wide_t'(0));
    twice_q = twice_q - replica_q + ((replica_q < 0) ? wide_t'(1) : wide_t'(0));
    residual[15:0] = RES_W'(sat(twice_i >>> 1, RES_W));
    residual[31:16] = RES_W'(sat(twice_q >>> 1, RES_W));
  end

  // pad to an odd loop latency where needed
  logic [31:0] outgoing;

  if (PAD) begin : g_pad
    logic [31:0] residual_q;

    always_ff @(posedge clk) begin
      residual_q <= residual;
    end

    assign outgoing = residual_q;
  end else begin : g_direct
    assign outgoing = residual;
  end

  // assemble the pair, even chip low
  always_ff @(posedge clk) begin
    if (chip_odd) begin
      wdata[63:32] <= outgoing;
    end else begin
      wdata[31:0] <= outgoing;
    end
  end

endmodule
