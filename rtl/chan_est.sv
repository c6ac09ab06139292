// Channel estimator
module chan_est
  import siceq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [15:0]  code,
  output logic         busy,
  output logic         done,
  output logic         cb_en,
  output logic [9:0]   cb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  cb_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [119:0] taps,
  output logic [21:0]  energy
);

  localparam int PILOT_CHIPS = PILOTS * 16;
  localparam int SPAN = PILOT_CHIPS + CHANNEL_TAPS - 1;
  localparam int WORDS = (SPAN + 1) / 2;
  localparam int ACC_W = 20;

  // Schedule in cycles after the start edge. Word w is read at edge 2w + 2
  // and chip p reaches the correlators in cycle p + 4.
  localparam int CHIP_AT = 4;
  localparam int SELECT_AT = CHIP_AT + SPAN;
  localparam int SUM_AT = SELECT_AT + 2;
  localparam int DONE_AT = SUM_AT + 2 * CHANNEL_TAPS;

  // count cycles of the estimate
  logic [7:0] tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      tick <= '0;
    end else if (busy) begin
      busy <= !done;
      done <= (tick == 8'(DONE_AT - 1));
      tick <= tick + 1'b1;
    end
  end

  // read the pilot words
  logic read_req;

  assign read_req = busy && !tick[0] && (tick < 8'(2 * WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_en <= 1'b0;
      cb_addr <= '0;
    end else begin
      cb_en <= read_req;
      cb_addr <= {3'b0, tick[7:1]};
    end
  end

  // register the sample bits of the read bus before any logic
  logic [47:0] word;

  always_ff @(posedge clk) begin
    word <= {cb_rdata[63:52], cb_rdata[47:36], cb_rdata[31:20], cb_rdata[15:4]};
  end

  // take the sample x = res / 16 of chip p
  logic [7:0] chip_index;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  assign chip_index = tick - 8'(CHIP_AT);
  assign sample_i = chip_index[0] ? $signed(word[35:24]) : $signed(word[11:0]);
  assign sample_q = chip_index[0] ? $signed(word[47:36]) : $signed(word[23:12]);

  // step the code with the chips
  logic ci;
  logic cq;
  logic [1:0] history [CHANNEL_TAPS];

  code_gen u_code (
    .clk  (clk),
    .load (start),
    .code (code),
    .step (busy && (tick >= 8'(CHIP_AT))),
    .ci   (ci),
    .cq   (cq)
  );

  always_ff @(posedge clk) begin
    history[0] <= {cq, ci};
    for (int l = 1; l < CHANNEL_TAPS; l++) begin
      history[l] <= history[l-1];
    end
  end

  // Correlate lag l with m[p - l] = (1 - j) conj(c[p - l]), which is 2, -2,
  // 2j or -2j. The accumulators hold acc / 2, and a lag outside its 128
  // chips adds zero.
  logic signed [ACC_W-1:0] acc_i [CHANNEL_TAPS];
  logic signed [ACC_W-1:0] acc_q [CHANNEL_TAPS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      logic [1:0] chip_code;
      logic active;
      logic same;
      logic signed [SAMPLE_W-1:0] part_i;
      logic signed [SAMPLE_W-1:0] part_q;
      logic flip_i;
      logic flip_q;
      chip_code = (l == 0) ? {cq, ci} : history[l-1];
      active = (chip_index >= 8'(l)) && (chip_index < 8'(l + PILOT_CHIPS));
      same = chip_code[0] == chip_code[1];
      part_i = active ? (same ? sample_q : sample_i) : '0;
      part_q = active ? (same ? sample_i : sample_q) : '0;
      flip_i = active && chip_code[0];
      flip_q = active && !chip_code[1];
      if (start) begin
        acc_i[l] <= '0;
        acc_q[l] <= '0;
      end else begin
        acc_i[l] <= acc_i[l] + ACC_W'($signed(part_i ^ {SAMPLE_W{flip_i}})) + ACC_W'(flip_i);
        acc_q[l] <= acc_q[l] + ACC_W'($signed(part_q ^ {SAMPLE_W{flip_q}})) + ACC_W'(flip_q);
      end
    end
  end

  // round the taps, h = sat(rnd(acc, 8), 10)
  always_comb begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      taps[20*l +: 10] = TAP_W'(sat(rnd(wide_t'(acc_i[l]) <<< 1, 8), TAP_W));
      taps[20*l+10 +: 10] = TAP_W'(sat(rnd(wide_t'(acc_q[l]) <<< 1, 8), TAP_W));
    end
  end

  // square one tap component a cycle
  logic [3:0] component;
  logic signed [TAP_W-1:0] selected;
  logic signed [TAP_W-1:0] selected_q;
  logic [2*TAP_W-2:0] square;

  assign component = 4'(tick - 8'(SELECT_AT));

  always_comb begin
    selected = $signed(taps[9:0]);
    for (int c = 1; c < 2 * CHANNEL_TAPS; c++) begin
      if (component == 4'(c)) begin
        selected = $signed(taps[10*c +: 10]);
      end
    end
  end

  always_ff @(posedge clk) begin
    selected_q <= selected;
    square <= (2*TAP_W-1)'(booth(wide_t'(selected_q), wide_t'(selected_q), 0, TAP_W / 2));
  end

  // sum the energy
  always_ff @(posedge clk) begin
    if (start) begin
      energy <= '0;
    end else if ((tick >= 8'(SUM_AT)) && (tick < 8'(SUM_AT + 2 * CHANNEL_TAPS))) begin
      energy <= energy + 22'(square);
    end
  end

endmodule
