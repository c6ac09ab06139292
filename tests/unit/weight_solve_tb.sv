// Weight solver unit testbench

module weight_solve_tb;

  parameter int EQ_TAPS = 6;

  localparam int CENTRED_DELAY = (EQ_TAPS + 5) / 2;
  localparam int DELAY = (CENTRED_DELAY < EQ_TAPS - 1) ? CENTRED_DELAY : EQ_TAPS - 1;
  localparam int CASES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [119:0] taps;
  logic [19:0] nv;
  logic busy;
  logic done;
  logic [EQ_TAPS*20-1:0] weights;
  logic [3:0] fs;

  always #4 clk = !clk;

  // open the unit clock while it is started or busy
  logic gate_open;
  logic gclk;

  always_latch begin
    if (!clk) begin
      gate_open = start || busy;
    end
  end

  assign gclk = clk && gate_open;

  weight_solve #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk     (gclk),
    .rst_n   (rst_n),
    .start   (start),
    .taps    (taps),
    .nv      (nv),
    .busy    (busy),
    .done    (done),
    .weights (weights),
    .fs      (fs)
  );

  // reference arithmetic
  function automatic longint rnd(longint x, int m);
    if (m == 0) begin
      return x;
    end
    return (x + (longint'(1) <<< (m - 1)) - ((x < 0) ? 1 : 0)) >>> m;
  endfunction

  function automatic longint sat(longint x, int n);
    longint top;
    top = (longint'(1) <<< (n - 1)) - 1;
    if (x > top) begin
      return top;
    end
    if (x < -top - 1) begin
      return -top - 1;
    end
    return x;
  endfunction

  function automatic longint sext(longint x, int n);
    return (x <<< (64 - n)) >>> (64 - n);
  endfunction

  // reference solve of one user
  function automatic void model(input longint hi [6], input longint hq [6], input longint noise,
                                output longint wi [EQ_TAPS], output longint wq [EQ_TAPS], output int scale);
    longint ai [6];
    longint aq [6];
    longint diagonal;
    longint q;
    longint rho_i [8];
    longint rho_q [8];
    longint pi_i [EQ_TAPS];
    longint pi_q [EQ_TAPS];
    int s;
    for (int k = 0; k < 6; k++) begin
      ai[k] = 0;
      aq[k] = 0;
      for (int l = 0; l + k < 6; l++) begin
        ai[k] += hi[l + k] * hi[l] + hq[l + k] * hq[l];
        aq[k] += hq[l + k] * hi[l] - hi[l + k] * hq[l];
      end
    end
    diagonal = ai[0] + noise;
    s = 0;
    while ((longint'(1) <<< s) <= diagonal) begin
      s++;
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      wi[i] = 0;
      wq[i] = 0;
    end
    scale = s / 2;
    if (diagonal == 0) begin
      return;
    end
    q = (longint'(1) <<< (s + 15)) / diagonal;
    if (q > 65535) begin
      q = 65535;
    end
    for (int k = 0; k < 8; k++) begin
      rho_i[k] = 0;
      rho_q[k] = 0;
      if (k >= 1 && k < 6 && k < EQ_TAPS) begin
        rho_i[k] = sat(rnd(ai[k] * q, s), 18);
        rho_q[k] = sat(rnd(aq[k] * q, s), 18);
      end
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      pi_i[i] = 0;
      pi_q[i] = 0;
      if (DELAY - i >= 0 && DELAY - i <= 5) begin
        pi_i[i] = rnd(hi[DELAY - i] * q, (s + 1) / 2 + 7);
        pi_q[i] = rnd(-hq[DELAY - i] * q, (s + 1) / 2 + 7);
      end
    end
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int i = 0; i < EQ_TAPS; i++) begin
        longint acc_i;
        longint acc_q;
        acc_i = pi_i[i] <<< 15;
        acc_q = pi_q[i] <<< 15;
        for (int j = 0; j < EQ_TAPS; j++) begin
          longint r_i;
          longint r_q;
          if (j == i) begin
            continue;
          end
          if (i > j) begin
            r_i = rho_i[i - j];
            r_q = rho_q[i - j];
          end else begin
            r_i = rho_i[j - i];
            r_q = -rho_q[j - i];
          end
          acc_i -= r_i * wi[j] - r_q * wq[j];
          acc_q -= r_i * wq[j] + r_q * wi[j];
        end
        wi[i] = sat(rnd(acc_i, 15), 10);
        wq[i] = sat(rnd(acc_q, 15), 10);
      end
    end
  endfunction

  int errors = 0;
  int longest = 0;
  int clamped = 0;

  initial begin
    int seed;
    int unused;
    seed = 1;
    unused = $value$plusargs("seed=%d", seed);
    unused = $urandom(seed);
    $display("seed %0d", seed);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      longint hi [6];
      longint hq [6];
      longint noise;
      longint wi [EQ_TAPS];
      longint wq [EQ_TAPS];
      int scale;
      int shift;
      int cycles;
      int bad;

      // vary the channel strength, with a few empty and extreme channels
      shift = int'($urandom % 10);
      for (int l = 0; l < 6; l++) begin
        hi[l] = sext(longint'($urandom % 1024), 10) >>> shift;
        hq[l] = sext(longint'($urandom % 1024), 10) >>> shift;
      end
      noise = longint'($urandom % (1 << ($urandom % 21)));
      if (c % 17 == 3) begin
        for (int l = 0; l < 6; l++) begin
          hi[l] = 0;
          hq[l] = 0;
        end
      end
      if (c % 17 == 4) begin
        noise = 0;
      end
      if (c % 17 == 5) begin
        for (int l = 0; l < 6; l++) begin
          hi[l] = -512;
          hq[l] = ($urandom % 2 == 0) ? -512 : 511;
        end
      end
      // equal taps and no noise make the sweeps run away into saturation
      if (c % 17 == 6) begin
        for (int l = 0; l < 6; l++) begin
          hi[l] = hi[0];
          hq[l] = hq[0];
        end
        noise = 0;
      end
      if (c == 7) begin
        for (int l = 0; l < 6; l++) begin
          hi[l] = 0;
          hq[l] = 0;
        end
        noise = 0;
      end
      model(hi, hq, noise, wi, wq, scale);

      @(negedge clk);
      start = 1'b1;
      for (int l = 0; l < 6; l++) begin
        taps[20*l +: 10] = 10'(hi[l]);
        taps[20*l+10 +: 10] = 10'(hq[l]);
      end
      nv = 20'(noise);
      @(negedge clk);
      start = 1'b0;
      taps = 'x;
      nv = 'x;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end

      bad = 0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        if (wi[i] == 511 || wi[i] == -512 || wq[i] == 511 || wq[i] == -512) begin
          clamped++;
        end
        if (sext(longint'(weights[20*i +: 10]), 10) != wi[i] || sext(longint'(weights[20*i+10 +: 10]), 10) != wq[i]) begin
          bad++;
        end
      end
      if (fs != 4'(scale)) begin
        bad++;
      end
      if (bad != 0) begin
        errors++;
        if (errors <= 5) begin
          $display("FAIL case %0d: fs %0d model %0d", c, fs, scale);
          for (int i = 0; i < EQ_TAPS; i++) begin
            $display("  w[%0d] = (%0d, %0d), model (%0d, %0d)", i, sext(longint'(weights[20*i +: 10]), 10),
                     sext(longint'(weights[20*i+10 +: 10]), 10), wi[i], wq[i]);
          end
        end
      end

      // results hold while the unit is idle
      repeat (1 + int'($urandom % 4)) @(negedge clk);
      if (busy) begin
        $display("FAIL busy after done");
        errors++;
      end
    end

    $display("solve EQ_TAPS=%0d cycles=%0d, %0d clamped weights", EQ_TAPS, longest, clamped);
    if (errors == 0) begin
      $display("PASS weight_solve EQ_TAPS=%0d, %0d cases", EQ_TAPS, CASES);
    end else begin
      $display("FAIL weight_solve EQ_TAPS=%0d with %0d failing cases", EQ_TAPS, errors);
    end
    $finish;
  end

endmodule
