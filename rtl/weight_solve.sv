// Equalizer weight solver
module weight_solve
  import siceq_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [119:0]          taps,
  input  logic [19:0]           nv,
  output logic                  busy,
  output logic                  done,
  output logic [EQ_TAPS*20-1:0] weights,
  output logic [3:0]            fs
);

  localparam int DELAY = decision_delay(EQ_TAPS);
  localparam int LAGS = (EQ_TAPS - 1 < CHANNEL_TAPS - 1) ? EQ_TAPS - 1 : CHANNEL_TAPS - 1;
  localparam int SLOTS = EQ_TAPS + 1;
  localparam int SWEEPS = 4;
  localparam int A_W = 18;
  localparam int B_W = 10;
  localparam int HALF_W = 9;
  localparam int PART_W = B_W + HALF_W + 1;
  localparam int PRODUCT_W = A_W + B_W + 1;
  localparam int ACC_W = 40;
  localparam int LAG_W = 23;
  localparam int RHO_W = 18;
  localparam int PI_W = 11;
  localparam int DIAGONAL_W = 23;
  localparam int INDEX_W = $clog2(EQ_TAPS);
  localparam int LAG_INDEX_W = $clog2(LAGS);

  typedef enum logic [2:0] {
    IDLE,
    ENERGY,
    LAG,
    HORNER,
    SWEEP,
    DRAIN
  } phase_t;

  // operand forms of the complex product
  typedef enum logic [1:0] {
    PLAIN,
    CONJ_A,
    CONJ_B
  } form_t;

  // accumulator steps
  typedef enum logic [2:0] {
    LOAD,
    ADD,
    SHIFT_ADD,
    ROW_START,
    SUBTRACT
  } step_t;

  // result destinations
  typedef enum logic [2:0] {
    NONE,
    DIAGONAL,
    CORRELATION,
    RHO,
    TARGET_PI,
    WEIGHT
  } dest_t;

  // hold the inputs
  logic [119:0] taps_q;
  logic [19:0] nv_q;

  always_ff @(posedge clk) begin
    if (start) begin
      taps_q <= taps;
      nv_q <= nv;
    end
  end

  // diagonal, its size and the reciprocal
  logic [DIAGONAL_W-1:0] diagonal;
  logic [4:0] size;
  logic [DIAGONAL_W-1:0] leading;
  logic [DIAGONAL_W:0] remainder;
  logic [16:0] quotient;
  logic [4:0] divide_steps;
  logic divide_start;
  logic divide_ready;
  logic [15:0] reciprocal;

  always_comb begin
    size = '0;
    leading = '0;
    for (int b = 0; b < DIAGONAL_W; b++) begin
      if (diagonal[b]) begin
        size = 5'(b + 1);
        leading = DIAGONAL_W'(1) << b;
      end
    end
  end

  logic [DIAGONAL_W+1:0] difference;

  assign difference = {1'b0, remainder} - {2'b0, diagonal};

  // Divide 2^(s + 15) by R0 bit by bit. The partial remainder starts at
  // 2^(s - 1), the numerator above quotient bit 16.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_steps <= '0;
      divide_ready <= 1'b0;
    end else if (start) begin
      divide_steps <= '0;
      divide_ready <= 1'b0;
    end else if (divide_start) begin
      divide_steps <= 5'd17;
    end else if (divide_steps != '0) begin
      divide_steps <= divide_steps - 1'b1;
      divide_ready <= (divide_steps == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      remainder <= {1'b0, leading};
      quotient <= '0;
    end else if (divide_steps != '0) begin
      if (!difference[DIAGONAL_W+1]) begin
        remainder <= DIAGONAL_W'(difference) << 1;
      end else begin
        remainder <= remainder << 1;
      end
      quotient <= {quotient[15:0], !difference[DIAGONAL_W+1]};
    end
  end

  assign reciprocal = quotient[16] ? 16'hffff : quotient[15:0];
  assign fs = size[4:1];

  // sequence the products
  phase_t phase;
  logic [3:0] count;
  logic [2:0] lag;
  logic [2:0] row;
  logic [1:0] sweep;
  logic [2:0] hold;
  logic launch;
  logic [A_W-1:0] next_a_i;
  logic [A_W-1:0] next_a_q;
  logic [B_W-1:0] next_b_i;
  logic [B_W-1:0] next_b_q;
  form_t next_form;
  step_t next_step;
  dest_t next_dest;
  logic [INDEX_W-1:0] next_index;

  logic [2*LAG_W-1:0] correlation;
  logic [2*RHO_W-1:0] rho [LAGS];
  logic [2*PI_W-1:0] target;
  logic [19:0] weight [EQ_TAPS];

  // Each sweep row starts with the product p[i] q, whose scaled value pi[i]
  // is ready one cycle before the row's first weight product reaches the
  // accumulator. The row takes the previous row's weight last.
  logic [3:0] first_tap;
  logic [3:0] second_tap;
  logic [19:0] first;
  logic [19:0] second;
  int slot;
  int other;
  int distance;

  always_comb begin
    slot = int'(count) - 2;
    other = int'(row) + 1 + slot;
    if (other >= EQ_TAPS) begin
      other = other - EQ_TAPS;
    end
    distance = (other > int'(row)) ? other - int'(row) : int'(row) - other;
  end

  always_comb begin
    first_tap = (phase == LAG) ? count + 4'(lag) : count;
    second_tap = (phase == SWEEP) ? 4'(DELAY) - 4'(row) : count;
    first = '0;
    second = '0;
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      if (first_tap == 4'(l)) begin
        first = taps_q[20*l +: 20];
      end
      if (second_tap == 4'(l)) begin
        second = taps_q[20*l +: 20];
      end
    end
  end

  always_comb begin
    launch = 1'b0;
    next_a_i = '0;
    next_a_q = '0;
    next_b_i = second[9:0];
    next_b_q = second[19:10];
    next_form = CONJ_B;
    if (count == '0) begin
      next_step = LOAD;
    end else begin
      next_step = ADD;
    end
    next_dest = NONE;
    next_index = '0;
    case (phase)
      ENERGY: begin
        launch = 1'b1;
        next_a_i = A_W'($signed(first[9:0]));
        next_a_q = A_W'($signed(first[19:10]));
        if (count == 4'(CHANNEL_TAPS - 1)) begin
          next_dest = DIAGONAL;
        end else begin
          next_dest = NONE;
        end
      end
      LAG: begin
        launch = (hold == '0);
        next_a_i = A_W'($signed(first[9:0]));
        next_a_q = A_W'($signed(first[19:10]));
        if (first_tap == 4'(CHANNEL_TAPS - 1)) begin
          next_dest = CORRELATION;
        end else begin
          next_dest = NONE;
        end
      end
      HORNER: begin
        launch = (hold == '0) && divide_ready && (size != '0);
        next_a_i = A_W'(reciprocal);
        case (count)
          4'd0: begin
            next_b_i = B_W'($signed(correlation[LAG_W-1:18]));
            next_b_q = B_W'($signed(correlation[2*LAG_W-1:LAG_W+18]));
          end
          4'd1: begin
            next_b_i = {1'b0, correlation[17:9]};
            next_b_q = {1'b0, correlation[LAG_W+17:LAG_W+9]};
          end
          default: begin
            next_b_i = {1'b0, correlation[8:0]};
            next_b_q = {1'b0, correlation[LAG_W+8:LAG_W]};
          end
        endcase
        next_form = PLAIN;
        if (count == '0) begin
          next_step = LOAD;
        end else begin
          next_step = SHIFT_ADD;
        end
        if (count == 4'd2) begin
          next_dest = RHO;
        end else begin
          next_dest = NONE;
        end
        next_index = INDEX_W'(lag - 1'b1);
      end
      SWEEP: begin
        if (count == '0) begin
          launch = 1'b1;
          next_a_i = A_W'(reciprocal);
          next_step = LOAD;
          next_dest = TARGET_PI;
        end else if (count >= 4'd2) begin
          launch = 1'b1;
          if (distance <= LAGS) begin
            next_a_i = A_W'($signed(rho[distance-1][RHO_W-1:0]));
            next_a_q = A_W'($signed(rho[distance-1][2*RHO_W-1:RHO_W]));
          end
          next_b_i = weight[other][9:0];
          next_b_q = weight[other][19:10];
          if (other > int'(row)) begin
            next_form = CONJ_A;
          end else begin
            next_form = PLAIN;
          end
          if (slot == 0) begin
            next_step = ROW_START;
          end else begin
            next_step = SUBTRACT;
          end
          if (slot == EQ_TAPS - 2) begin
            next_dest = WEIGHT;
          end else begin
            next_dest = NONE;
          end
        end
        next_index = INDEX_W'(row);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
      lag <= '0;
      row <= '0;
      sweep <= '0;
      hold <= '0;
    end else if (start) begin
      phase <= ENERGY;
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
      lag <= 3'd1;
      row <= '0;
      sweep <= '0;
      hold <= '0;
    end else begin
      done <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end
      if (hold != '0) begin
        hold <= hold - 1'b1;
      end
      case (phase)
        ENERGY: begin
          count <= count + 1'b1;
          if (count == 4'(CHANNEL_TAPS - 1)) begin
            phase <= LAG;
            count <= '0;
          end
        end
        LAG: begin
          if (hold == '0) begin
            count <= count + 1'b1;
            if (first_tap == 4'(CHANNEL_TAPS - 1)) begin
              phase <= HORNER;
              count <= '0;
              hold <= 3'd4;
            end
          end
        end
        HORNER: begin
          if (divide_ready && (size == '0)) begin
            phase <= DRAIN;
            hold <= 3'd5;
          end else if (launch) begin
            count <= count + 1'b1;
            if (count == 4'd2) begin
              count <= '0;
              if (lag == 3'(LAGS)) begin
                phase <= SWEEP;
              end else begin
                phase <= LAG;
                lag <= lag + 1'b1;
              end
            end
          end
        end
        SWEEP: begin
          count <= count + 1'b1;
          if (count == 4'(SLOTS - 1)) begin
            count <= '0;
            row <= (row == 3'(EQ_TAPS - 1)) ? '0 : row + 1'b1;
            if (row == 3'(EQ_TAPS - 1)) begin
              sweep <= sweep + 1'b1;
              if (sweep == 2'(SWEEPS - 1)) begin
                phase <= DRAIN;
                hold <= 3'd5;
              end
            end
          end
        end
        DRAIN: begin
          if (hold == 3'd1) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // register the operands
  logic signed [A_W-1:0] a_i;
  logic signed [A_W-1:0] a_q;
  logic signed [B_W-1:0] b_i;
  logic signed [B_W-1:0] b_q;
  form_t form;
  step_t step;
  dest_t dest;
  logic [INDEX_W-1:0] index;
  logic valid;

  always_ff @(posedge clk) begin
    a_i <= next_a_i;
    a_q <= next_a_q;
    b_i <= next_b_i;
    b_q <= next_b_q;
    form <= next_form;
    step <= next_step;
    dest <= next_dest;
    index <= next_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= launch && !start;
    end
  end

  // The 18 x 10 products are split over two stages. Operand A is cut into
  // a signed upper and an unsigned lower half of 9 bits.
  function automatic logic signed [PART_W-1:0] half(input logic signed [A_W-1:0] value,
                                                    input logic upper,
                                                    input logic signed [B_W-1:0] factor);
    wide_t part;
    if (upper) begin
      part = wide_t'(value) >>> HALF_W;
    end else begin
      part = wide_t'({1'b0, value[HALF_W-1:0]});
    end
    return PART_W'(booth(part, wide_t'(factor), 0, B_W / 2));
  endfunction

  logic signed [PART_W-1:0] ii_high;
  logic signed [PART_W-1:0] ii_low;
  logic signed [PART_W-1:0] qq_high;
  logic signed [PART_W-1:0] qq_low;
  logic signed [PART_W-1:0] iq_high;
  logic signed [PART_W-1:0] iq_low;
  logic signed [PART_W-1:0] qi_high;
  logic signed [PART_W-1:0] qi_low;
  form_t part_form;
  step_t part_step;
  dest_t part_dest;
  logic [INDEX_W-1:0] part_index;
  logic part_valid;

  always_ff @(posedge clk) begin
    ii_high <= half(a_i, 1'b1, b_i);
    ii_low <= half(a_i, 1'b0, b_i);
    qq_high <= half(a_q, 1'b1, b_q);
    qq_low <= half(a_q, 1'b0, b_q);
    iq_high <= half(a_i, 1'b1, b_q);
    iq_low <= half(a_i, 1'b0, b_q);
    qi_high <= half(a_q, 1'b1, b_i);
    qi_low <= half(a_q, 1'b0, b_i);
    part_form <= form;
    part_step <= step;
    part_dest <= dest;
    part_index <= index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= valid;
    end
  end

  // Join the halves into the complex product. A plain product is
  // (P1 - P2, P3 + P4); a conjugate A gives (P1 + P2, P3 - P4) and a
  // conjugate B (P1 + P2, P4 - P3). A negation is an inversion plus one.
  function automatic logic signed [PRODUCT_W-1:0] join_halves(
      input logic signed [PART_W-1:0] first_high, input logic signed [PART_W-1:0] first_low,
      input logic negate_first,
      input logic signed [PART_W-1:0] second_high, input logic signed [PART_W-1:0] second_low,
      input logic negate_second);
    logic signed [PRODUCT_W-1:0] first_mask;
    logic signed [PRODUCT_W-1:0] second_mask;
    first_mask = {PRODUCT_W{negate_first}};
    second_mask = {PRODUCT_W{negate_second}};
    return (((PRODUCT_W'(first_high) <<< HALF_W) ^ first_mask) + (PRODUCT_W'(first_low) ^ first_mask)
            + ((PRODUCT_W'(second_high) <<< HALF_W) ^ second_mask) + (PRODUCT_W'(second_low) ^ second_mask)
            + PRODUCT_W'({negate_first, 1'b0}) + PRODUCT_W'({negate_second, 1'b0}));
  endfunction

  logic signed [PRODUCT_W-1:0] product_i;
  logic signed [PRODUCT_W-1:0] product_q;
  step_t product_step;
  dest_t product_dest;
  logic [INDEX_W-1:0] product_index;
  logic product_valid;

  always_ff @(posedge clk) begin
    product_i <= join_halves(ii_high, ii_low, 1'b0, qq_high, qq_low, part_form == PLAIN);
    product_q <= join_halves(iq_high, iq_low, part_form == CONJ_B, qi_high, qi_low, part_form == CONJ_A);
    product_step <= part_step;
    product_dest <= part_dest;
    product_index <= part_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  // accumulate
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;
  dest_t retire_dest;
  logic [INDEX_W-1:0] retire_index;
  logic retire_valid;

  // One adder a component serves every step: the base is zero, the
  // accumulator, the accumulator shifted for the next Horner digit or
  // pi[i] 2^15, and the product is added or subtracted.
  logic signed [ACC_W-1:0] base_i;
  logic signed [ACC_W-1:0] base_q;
  logic negate;

  always_comb begin
    negate = (product_step == ROW_START) || (product_step == SUBTRACT);
    case (product_step)
      LOAD: begin
        base_i = '0;
        base_q = '0;
      end
      SHIFT_ADD: begin
        base_i = acc_i <<< HALF_W;
        base_q = acc_q <<< HALF_W;
      end
      ROW_START: begin
        base_i = ACC_W'($signed(target[PI_W-1:0])) <<< 15;
        base_q = ACC_W'($signed(target[2*PI_W-1:PI_W])) <<< 15;
      end
      default: begin
        base_i = acc_i;
        base_q = acc_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc_i <= base_i + (ACC_W'(product_i) ^ {ACC_W{negate}}) + ACC_W'(negate);
      acc_q <= base_q + (ACC_W'(product_q) ^ {ACC_W{negate}}) + ACC_W'(negate);
    end
    retire_dest <= product_dest;
    retire_index <= product_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= product_valid;
    end
  end

  // Scale by 2^-m with rounding, shifting first: with Q = x >>> (m - 1) the
  // rounded value is (Q + 1 - c) >>> 1, where c marks a negative x whose
  // shifted-out bits are all zero. Since |a[k]| <= E <= R0 and
  // q <= 2^(s + 15) / R0, |rho| <= 2^15, and |pi| <= 512 in the same way, so
  // the 18-bit clamp of rho never acts and only 18 bits are formed.
  function automatic logic signed [RHO_W-1:0] scale(input logic signed [ACC_W-1:0] value,
                                                    input logic [4:0] coarse_shift);
    logic signed [RHO_W:0] coarse;
    logic [ACC_W-1:0] mask;
    logic exact;
    logic signed [RHO_W:0] rounded;
    coarse = (RHO_W+1)'(value >>> coarse_shift);
    mask = ~({ACC_W{1'b1}} << coarse_shift);
    exact = value[ACC_W-1] && ((value & mask) == '0);
    rounded = coarse + (RHO_W+1)'(!exact);
    return RHO_W'(rounded >>> 1);
  endfunction

  // Form the shift m - 1 while the product is added, so that the shifter
  // starts from a register and not from the size of the diagonal.
  logic [4:0] coarse_shift;

  always_ff @(posedge clk) begin
    if (product_dest == RHO) begin
      coarse_shift <= size - 5'd1;
    end else begin
      coarse_shift <= 5'((size + 1'b1) >> 1) + 5'd6;
    end
  end

  logic signed [RHO_W-1:0] scaled_i;
  logic signed [RHO_W-1:0] scaled_q;

  assign scaled_i = scale(acc_i, coarse_shift);
  assign scaled_q = scale(acc_q, coarse_shift);

  // write the results, then start the division on the new diagonal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= retire_valid && (retire_dest == DIAGONAL) && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      case (retire_dest)
        DIAGONAL: begin
          diagonal <= DIAGONAL_W'(acc_i[21:0]) + DIAGONAL_W'(nv_q);
        end
        CORRELATION: begin
          correlation <= {acc_q[LAG_W-1:0], acc_i[LAG_W-1:0]};
        end
        RHO: begin
          rho[retire_index[LAG_INDEX_W-1:0]] <= {scaled_q, scaled_i};
        end
        TARGET_PI: begin
          target <= {scaled_q[PI_W-1:0], scaled_i[PI_W-1:0]};
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      if (start) begin
        weight[i] <= '0;
      end else if (retire_valid && (retire_dest == WEIGHT) && (retire_index == INDEX_W'(i))) begin
        weight[i][9:0] <= WEIGHT_W'(sat(rnd(wide_t'(acc_i), 15), WEIGHT_W));
        weight[i][19:10] <= WEIGHT_W'(sat(rnd(wide_t'(acc_q), 15), WEIGHT_W));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      weights[20*i +: 20] = weight[i];
    end
  end

endmodule
