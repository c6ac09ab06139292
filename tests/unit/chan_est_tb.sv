// Channel estimator unit testbench

module chan_est_tb;

  localparam int CASES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [15:0] code;
  logic busy;
  logic done;
  logic cb_en;
  logic [9:0] cb_addr;
  logic [63:0] cb_rdata;
  logic [119:0] taps;
  logic [21:0] energy;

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

  chan_est dut (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (start),
    .code     (code),
    .busy     (busy),
    .done     (done),
    .cb_en    (cb_en),
    .cb_addr  (cb_addr),
    .cb_rdata (cb_rdata),
    .taps     (taps),
    .energy   (energy)
  );

  // chip buffer slot with its read capture register
  logic [63:0] chip_mem [1024];
  logic [63:0] chip_pins;
  logic chip_read_last = 1'b0;
  int reads;
  int highest;

  always @(posedge clk) begin
    chip_read_last <= cb_en;
    if (cb_en) begin
      chip_pins <= chip_mem[cb_addr];
      reads++;
      if (int'(cb_addr) > highest) begin
        highest = int'(cb_addr);
      end
    end
    if (chip_read_last) begin
      cb_rdata <= chip_pins;
    end
  end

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

  int errors = 0;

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
      longint xi [134];
      longint xq [134];
      int ci [128];
      int cq [128];
      logic [16:0] g;
      logic [15:0] number;
      longint hi [6];
      longint hq [6];
      longint total;
      int cycles;
      int bad;

      // samples: random, a pilot through a channel, or full scale on the code
      number = 16'($urandom);
      g = {1'b1, number};
      for (int n = 0; n < 128; n++) begin
        ci[n] = 1 - 2 * int'(g[0]);
        cq[n] = 1 - 2 * int'(g[9]);
        g = {g[0] ^ g[3], g[16:1]};
      end
      for (int n = 0; n < 134; n++) begin
        xi[n] = sext(longint'($urandom % 4096), 12);
        xq[n] = sext(longint'($urandom % 4096), 12);
        if (c % 3 == 1) begin
          xi[n] = xi[n] >>> 6;
          xq[n] = xq[n] >>> 6;
        end
      end
      if (c % 3 == 1) begin
        // pilot chips t = (1 + j) c / 2 through a short channel
        longint gi [6];
        longint gq [6];
        for (int l = 0; l < 6; l++) begin
          gi[l] = sext(longint'($urandom % 1024), 10) >>> (l + 1);
          gq[l] = sext(longint'($urandom % 1024), 10) >>> (l + 1);
        end
        for (int n = 0; n < 134; n++) begin
          for (int l = 0; l < 6; l++) begin
            if (n - l >= 0 && n - l < 128) begin
              longint ti;
              longint tq;
              ti = (ci[n - l] - cq[n - l]) / 2;
              tq = (ci[n - l] + cq[n - l]) / 2;
              xi[n] += gi[l] * ti - gq[l] * tq;
              xq[n] += gi[l] * tq + gq[l] * ti;
            end
          end
          xi[n] = sat(xi[n], 12);
          xq[n] = sat(xq[n], 12);
        end
      end
      if (c % 3 == 2) begin
        for (int n = 0; n < 134; n++) begin
          int k;
          k = (n < 128) ? n : 127;
          xi[n] = (ci[k] == cq[k]) ? -2048 : 2047;
          xq[n] = (ci[k] == cq[k]) ? 2047 : -2048;
        end
      end
      for (int w = 0; w < 67; w++) begin
        chip_mem[w] = {16'(16 * xq[2*w+1]), 16'(16 * xi[2*w+1]), 16'(16 * xq[2*w]), 16'(16 * xi[2*w])};
      end

      // model of the estimate
      total = 0;
      for (int l = 0; l < 6; l++) begin
        longint acc_i;
        longint acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int n = 0; n < 128; n++) begin
          longint mi;
          longint mq;
          // m = (1 - j) conj(c)
          mi = ci[n] - cq[n];
          mq = -(ci[n] + cq[n]);
          acc_i += xi[n + l] * mi - xq[n + l] * mq;
          acc_q += xi[n + l] * mq + xq[n + l] * mi;
        end
        hi[l] = sat(rnd(acc_i, 8), 10);
        hq[l] = sat(rnd(acc_q, 8), 10);
        total += hi[l] * hi[l] + hq[l] * hq[l];
      end

      reads = 0;
      highest = 0;
      @(negedge clk);
      start = 1'b1;
      code = number;
      @(negedge clk);
      start = 1'b0;
      code = 'x;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      @(negedge clk);

      bad = 0;
      for (int l = 0; l < 6; l++) begin
        if (sext(longint'(taps[20*l +: 10]), 10) != hi[l] || sext(longint'(taps[20*l+10 +: 10]), 10) != hq[l]) begin
          bad++;
          if (errors < 5) begin
            $display("FAIL case %0d tap %0d is (%0d, %0d), model (%0d, %0d)", c, l,
                     sext(longint'(taps[20*l +: 10]), 10), sext(longint'(taps[20*l+10 +: 10]), 10), hi[l], hq[l]);
          end
        end
      end
      if (longint'(energy) != total) begin
        bad++;
        $display("FAIL case %0d energy %0d, model %0d", c, energy, total);
      end
      if (reads != 67 || highest != 66 || busy) begin
        bad++;
        $display("FAIL case %0d: %0d reads up to word %0d, busy %b", c, reads, highest, busy);
      end
      if (bad != 0) begin
        errors++;
      end
      if (c == 0) begin
        $display("estimate cycles=%0d", cycles);
      end
    end

    if (errors == 0) begin
      $display("PASS chan_est, %0d cases", CASES);
    end else begin
      $display("FAIL chan_est with %0d failing cases", errors);
    end
    $finish;
  end

endmodule
