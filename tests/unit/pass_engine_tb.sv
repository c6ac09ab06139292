// Pass engine unit testbench

module pass_engine_tb;

  parameter int EQ_TAPS = 6;

  localparam int CENTRED_DELAY = (EQ_TAPS + 5) / 2;
  localparam int DELAY = (CENTRED_DELAY < EQ_TAPS - 1) ? CENTRED_DELAY : EQ_TAPS - 1;
  localparam int LATENCY = (30 + DELAY) | 1;
  localparam int CHIPS = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic first_iter;
  logic [15:0] code;
  logic [2:0] user;
  logic [119:0] taps;
  logic [EQ_TAPS*20-1:0] weights;
  logic [3:0] fs;
  logic busy;
  logic done;
  logic cb_en;
  logic cb_we;
  logic [9:0] cb_addr;
  logic [63:0] cb_wdata;
  logic [63:0] cb_rdata;
  logic ss_en;
  logic ss_we;
  logic [8:0] ss_addr;
  logic [31:0] ss_wdata;
  logic [31:0] ss_rdata;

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

  pass_engine #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (
    .clk        (gclk),
    .rst_n      (rst_n),
    .start      (start),
    .first_iter (first_iter),
    .code       (code),
    .user       (user),
    .taps       (taps),
    .weights    (weights),
    .fs         (fs),
    .busy       (busy),
    .done       (done),
    .cb_en      (cb_en),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .cb_rdata   (cb_rdata),
    .ss_en      (ss_en),
    .ss_we      (ss_we),
    .ss_addr    (ss_addr),
    .ss_wdata   (ss_wdata),
    .ss_rdata   (ss_rdata)
  );

  // chip buffer slot with its read capture register
  logic [63:0] chip_mem [1024];
  logic [63:0] chip_pins;
  logic chip_read_last = 1'b0;

  always @(posedge clk) begin
    chip_read_last <= cb_en && !cb_we;
    if (cb_en && cb_we) begin
      chip_mem[cb_addr] <= cb_wdata;
    end
    if (cb_en && !cb_we) begin
      chip_pins <= chip_mem[cb_addr];
    end
    if (chip_read_last) begin
      cb_rdata <= chip_pins;
    end
  end

  // symbol store with its read capture register
  logic [31:0] sym_mem [512];
  logic [31:0] sym_pins;
  logic sym_read_last = 1'b0;

  always @(posedge clk) begin
    sym_read_last <= ss_en && !ss_we;
    if (ss_en && ss_we) begin
      sym_mem[ss_addr] <= ss_wdata;
    end
    if (ss_en && !ss_we) begin
      sym_pins <= sym_mem[ss_addr];
    end
    if (sym_read_last) begin
      ss_rdata <= sym_pins;
    end
  end

  // reference arithmetic
  function automatic longint rnd(longint x, int m);
    longint half;
    if (m == 0) begin
      return x;
    end
    half = longint'(1) <<< (m - 1);
    return (x + half - ((x < 0) ? 1 : 0)) >>> m;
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

  // model state
  longint res_i [CHIPS];
  longint res_q [CHIPS];
  longint store_i [8][128];
  longint store_q [8][128];
  int errors = 0;

  // scrambling chips of one code number
  function automatic void make_code(input logic [15:0] number, output int ci [CHIPS], output int cq [CHIPS]);
    logic [16:0] g;
    g = {1'b1, number};
    for (int n = 0; n < CHIPS; n++) begin
      ci[n] = 1 - 2 * int'(g[0]);
      cq[n] = 1 - 2 * int'(g[9]);
      g = {g[0] ^ g[3], g[16:1]};
    end
  endfunction

  // replica of a symbol sequence through the channel
  function automatic void replica(input longint hi [6], input longint hq [6], input longint vi [128],
                                  input longint vq [128], input int ci [CHIPS], input int cq [CHIPS],
                                  output longint ri [CHIPS], output longint rq [CHIPS]);
    longint ui [CHIPS];
    longint uq [CHIPS];
    for (int n = 0; n < CHIPS; n++) begin
      ui[n] = vi[n / 16] * ci[n] - vq[n / 16] * cq[n];
      uq[n] = vi[n / 16] * cq[n] + vq[n / 16] * ci[n];
    end
    for (int n = 0; n < CHIPS; n++) begin
      longint acc_i;
      longint acc_q;
      acc_i = 0;
      acc_q = 0;
      for (int l = 0; l < 6; l++) begin
        if (n - l >= 0) begin
          acc_i += hi[l] * ui[n - l] - hq[l] * uq[n - l];
          acc_q += hi[l] * uq[n - l] + hq[l] * ui[n - l];
        end
      end
      ri[n] = rnd(acc_i, 1);
      rq[n] = rnd(acc_q, 1);
    end
  endfunction

  // one pass of the model, with the soft-symbol scale chosen by the caller
  function automatic void model_pass(input int u, input logic first, input logic [15:0] number,
                                     input longint hi [6], input longint hq [6],
                                     input longint wi [EQ_TAPS], input longint wq [EQ_TAPS],
                                     input int scale, output longint di [128], output longint dq [128]);
    int ci [CHIPS];
    int cq [CHIPS];
    longint oi [CHIPS];
    longint oq [CHIPS];
    longint ai [CHIPS];
    longint aq [CHIPS];
    longint yi [CHIPS];
    longint yq [CHIPS];
    longint zi [CHIPS];
    longint zq [CHIPS];
    longint vi [128];
    longint vq [128];
    longint ni [CHIPS];
    longint nq [CHIPS];
    make_code(number, ci, cq);

    // add back
    if (first) begin
      for (int n = 0; n < CHIPS; n++) begin
        oi[n] = 0;
        oq[n] = 0;
      end
    end else begin
      replica(hi, hq, store_i[u], store_q[u], ci, cq, oi, oq);
    end
    for (int n = 0; n < CHIPS; n++) begin
      ai[n] = sat(res_i[n] + oi[n], 16);
      aq[n] = sat(res_q[n] + oq[n], 16);
      yi[n] = sat(rnd(ai[n], 4), 12);
      yq[n] = sat(rnd(aq[n], 4), 12);
    end

    // equalize
    for (int n = 0; n < CHIPS; n++) begin
      zi[n] = 0;
      zq[n] = 0;
      for (int i = 0; i < EQ_TAPS; i++) begin
        int m;
        m = n + DELAY - i;
        if (m >= 0 && m < CHIPS) begin
          zi[n] += wi[i] * yi[m] - wq[i] * yq[m];
          zq[n] += wi[i] * yq[m] + wq[i] * yi[m];
        end
      end
    end

    // despread and form soft symbols
    for (int k = 0; k < 128; k++) begin
      di[k] = 0;
      dq[k] = 0;
      for (int n = 16 * k; n < 16 * k + 16; n++) begin
        di[k] += zi[n] * ci[n] + zq[n] * cq[n];
        dq[k] += zq[n] * ci[n] - zi[n] * cq[n];
      end
      if (k < 8) begin
        vi[k] = 16;
        vq[k] = 16;
      end else begin
        vi[k] = sat(rnd(di[k], 8 + scale), 6);
        vq[k] = sat(rnd(dq[k], 8 + scale), 6);
      end
    end

    // regenerate and subtract
    replica(hi, hq, vi, vq, ci, cq, ni, nq);
    for (int n = 0; n < CHIPS; n++) begin
      res_i[n] = sat(ai[n] - ni[n], 16);
      res_q[n] = sat(aq[n] - nq[n], 16);
    end
    for (int k = 0; k < 128; k++) begin
      store_i[u][k] = vi[k];
      store_q[u][k] = vq[k];
    end
  endfunction

  // measured schedule of the current pass
  int cycle = 0;
  int first_read_cycle;
  int first_write_cycle;
  int reads_seen;
  int writes_seen;
  int store_reads_seen;
  int store_writes_seen;
  int last_store_access;
  int start_cycle;
  int done_cycle;
  int done_pulses;
  int done_after_write;
  int last_write_cycle;
  logic pass_running = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pass_running) begin
      if (cb_en && !cb_we) begin
        if (reads_seen == 0) begin
          first_read_cycle = cycle;
        end
        if (cb_addr != 10'(reads_seen)) begin
          $display("FAIL read %0d went to word %0d", reads_seen, cb_addr);
          errors++;
        end
        reads_seen++;
      end
      if (cb_en && cb_we) begin
        if (writes_seen == 0) begin
          first_write_cycle = cycle;
        end
        if (cb_addr != 10'(writes_seen)) begin
          $display("FAIL write %0d went to word %0d", writes_seen, cb_addr);
          errors++;
        end
        writes_seen++;
        last_write_cycle = cycle;
      end
      if (ss_en) begin
        if (cycle - last_store_access < 2) begin
          $display("FAIL symbol store asked twice within two cycles at %0d", cycle);
          errors++;
        end
        last_store_access = cycle;
        if (ss_we) begin
          store_writes_seen++;
        end else begin
          store_reads_seen++;
        end
      end
      if (done) begin
        done_pulses++;
        done_cycle = cycle;
        if (!busy) begin
          $display("FAIL busy low while done is high");
          errors++;
        end
      end
    end
  end

  // run one pass on the engine and compare with the model
  task automatic run_pass(input int u, input logic first, input logic [15:0] number,
                          input longint hi [6], input longint hq [6],
                          input longint wi [EQ_TAPS], input longint wq [EQ_TAPS],
                          input int scale, input string label);
    longint di [128];
    longint dq [128];
    int bad_chips;
    int bad_symbols;
    int saturated;
    int latency;

    model_pass(u, first, number, hi, hq, wi, wq, scale, di, dq);

    reads_seen = 0;
    writes_seen = 0;
    store_reads_seen = 0;
    store_writes_seen = 0;
    last_store_access = -10;
    done_pulses = 0;
    pass_running = 1'b1;

    @(negedge clk);
    start = 1'b1;
    first_iter = first;
    code = number;
    user = 3'(u);
    fs = 4'(scale);
    for (int l = 0; l < 6; l++) begin
      taps[20*l +: 10] = 10'(hi[l]);
      taps[20*l+10 +: 10] = 10'(hq[l]);
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      weights[20*i +: 10] = 10'(wi[i]);
      weights[20*i+10 +: 10] = 10'(wq[i]);
    end
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    first_iter = 1'bx;
    code = 'x;
    user = 'x;
    fs = 'x;
    taps = 'x;
    weights = 'x;

    while (!done) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    pass_running = 1'b0;

    // check the schedule
    latency = first_write_cycle - first_read_cycle;
    $display("latency EQ_TAPS=%0d cycles=%0d", EQ_TAPS, latency);
    if (latency != LATENCY) begin
      $display("FAIL latency %0d, expected %0d (30 + d made odd, d = %0d)", latency, LATENCY, DELAY);
      errors++;
    end
    if (reads_seen != 1024 || writes_seen != 1024) begin
      $display("FAIL %0d reads and %0d writes", reads_seen, writes_seen);
      errors++;
    end
    if (store_writes_seen != 64 || store_reads_seen != (first ? 0 : 64)) begin
      $display("FAIL %0d store reads and %0d store writes", store_reads_seen, store_writes_seen);
      errors++;
    end
    if (done_pulses != 1 || done_cycle != last_write_cycle + 1) begin
      $display("FAIL done pulsed %0d times, at %0d after the last write at %0d", done_pulses,
               done_cycle, last_write_cycle);
      errors++;
    end
    if (busy) begin
      $display("FAIL busy still high after done");
      errors++;
    end

    // compare the residuals
    bad_chips = 0;
    for (int n = 0; n < CHIPS; n++) begin
      logic [31:0] half;
      half = (n % 2 == 0) ? chip_mem[n / 2][31:0] : chip_mem[n / 2][63:32];
      if (sext(longint'(half[15:0]), 16) != res_i[n] || sext(longint'(half[31:16]), 16) != res_q[n]) begin
        if (bad_chips < 5) begin
          $display("FAIL chip %0d is (%0d, %0d), model (%0d, %0d)", n, sext(longint'(half[15:0]), 16),
                   sext(longint'(half[31:16]), 16), res_i[n], res_q[n]);
        end
        bad_chips++;
      end
    end

    // compare the soft symbols
    bad_symbols = 0;
    saturated = 0;
    for (int k = 0; k < 128; k++) begin
      logic [31:0] word;
      logic [11:0] symbol;
      word = sym_mem[64 * u + k / 2];
      symbol = (k % 2 == 0) ? word[11:0] : word[23:12];
      if (sext(longint'(symbol[5:0]), 6) != store_i[u][k] || sext(longint'(symbol[11:6]), 6) != store_q[u][k]) begin
        if (bad_symbols < 5) begin
          $display("FAIL symbol %0d is (%0d, %0d), model (%0d, %0d)", k, sext(longint'(symbol[5:0]), 6),
                   sext(longint'(symbol[11:6]), 6), store_i[u][k], store_q[u][k]);
        end
        bad_symbols++;
      end
      if (k >= 8 && (store_i[u][k] == 31 || store_i[u][k] == -32)) begin
        saturated++;
      end
    end
    errors += bad_chips + bad_symbols;
    $display("pass %s user %0d iteration %s fs %0d: %0d chips and %0d symbols differ, %0d of 120 I symbols saturated",
             label, u, first ? "first" : "later", scale, bad_chips, bad_symbols, saturated);
  endtask

  // choose a soft-symbol scale that keeps most symbols unsaturated
  function automatic int pick_scale(input int u, input logic first, input logic [15:0] number,
                                    input longint hi [6], input longint hq [6],
                                    input longint wi [EQ_TAPS], input longint wq [EQ_TAPS]);
    longint keep_i [CHIPS];
    longint keep_q [CHIPS];
    longint keep_si [128];
    longint keep_sq [128];
    longint di [128];
    longint dq [128];
    longint peak;
    int scale;
    keep_i = res_i;
    keep_q = res_q;
    keep_si = store_i[u];
    keep_sq = store_q[u];
    model_pass(u, first, number, hi, hq, wi, wq, 0, di, dq);
    res_i = keep_i;
    res_q = keep_q;
    store_i[u] = keep_si;
    store_q[u] = keep_sq;
    peak = 1;
    for (int k = 8; k < 128; k++) begin
      if (di[k] > peak) peak = di[k];
      if (-di[k] > peak) peak = -di[k];
    end
    scale = 0;
    while ((peak >>> (8 + scale)) > 40 && scale < 15) begin
      scale++;
    end
    return scale;
  endfunction

  // users of the test packet
  logic [15:0] user_code [4];
  longint user_hi [4][6];
  longint user_hq [4][6];
  longint user_wi [4][EQ_TAPS];
  longint user_wq [4][EQ_TAPS];
  int user_slot [4];
  int user_scale [4];

  initial begin
    int seed;
    int unused;
    seed = 1;
    unused = $value$plusargs("seed=%d", seed);
    unused = $urandom(seed);
    $display("seed %0d", seed);

    // build a packet from four users through their channels
    for (int u = 0; u < 4; u++) begin
      user_code[u] = 16'($urandom);
      user_slot[u] = int'($urandom % 8);
      for (int l = 0; l < 6; l++) begin
        user_hi[u][l] = sext(longint'($urandom % 1024), 10) >>> (l + 1 + (u % 2));
        user_hq[u][l] = sext(longint'($urandom % 1024), 10) >>> (l + 1 + (u % 2));
      end
      for (int i = 0; i < EQ_TAPS; i++) begin
        user_wi[u][i] = sext(longint'($urandom % 1024), 10);
        user_wq[u][i] = sext(longint'($urandom % 1024), 10);
      end
    end
    user_slot[1] = (user_slot[0] + 3) % 8;
    user_slot[2] = (user_slot[0] + 5) % 8;
    user_slot[3] = (user_slot[0] + 6) % 8;
    for (int n = 0; n < CHIPS; n++) begin
      res_i[n] = 0;
      res_q[n] = 0;
    end
    for (int u = 0; u < 4; u++) begin
      int ci [CHIPS];
      int cq [CHIPS];
      longint si [128];
      longint sq [128];
      longint ti [CHIPS];
      longint tq [CHIPS];
      make_code(user_code[u], ci, cq);
      for (int k = 0; k < 128; k++) begin
        si[k] = (k < 8 || $urandom % 2 == 0) ? 1 : -1;
        sq[k] = (k < 8 || $urandom % 2 == 0) ? 1 : -1;
      end
      // t = s c / 2 goes through h, so the replica function with v = s gives h * t
      replica(user_hi[u], user_hq[u], si, sq, ci, cq, ti, tq);
      for (int n = 0; n < CHIPS; n++) begin
        res_i[n] += ti[n];
        res_q[n] += tq[n];
      end
    end
    for (int n = 0; n < CHIPS; n++) begin
      res_i[n] = 16 * sat(res_i[n] + sext(longint'($urandom % 64), 6), 12);
      res_q[n] = 16 * sat(res_q[n] + sext(longint'($urandom % 64), 6), 12);
    end

    // a few extreme chips reach the saturation paths
    for (int j = 0; j < 40; j++) begin
      int n;
      n = int'($urandom % CHIPS);
      res_i[n] = ($urandom % 2 == 0) ? 32752 : -32768;
      res_q[n] = sext(longint'($urandom % 65536), 16);
    end
    for (int w = 0; w < 1024; w++) begin
      chip_mem[w] = {16'(res_q[2*w+1]), 16'(res_i[2*w+1]), 16'(res_q[2*w]), 16'(res_i[2*w])};
    end
    for (int u = 0; u < 8; u++) begin
      for (int k = 0; k < 128; k++) begin
        store_i[u][k] = sext(longint'($urandom % 64), 6);
        store_q[u][k] = sext(longint'($urandom % 64), 6);
      end
    end
    for (int a = 0; a < 512; a++) begin
      sym_mem[a] = {8'b0, 6'(store_q[a / 64][2*(a%64)+1]), 6'(store_i[a / 64][2*(a%64)+1]),
                    6'(store_q[a / 64][2*(a%64)]), 6'(store_i[a / 64][2*(a%64)])};
    end

    // reset with the clock gate closed
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // first iteration, then two more, each user in turn
    for (int it = 1; it <= 3; it++) begin
      for (int u = 0; u < 4; u++) begin
        string label;
        if (it == 1) begin
          user_scale[u] = pick_scale(user_slot[u], 1'b1, user_code[u], user_hi[u], user_hq[u],
                                     user_wi[u], user_wq[u]);
        end
        label = $sformatf("%0d.%0d", it, u);
        run_pass(user_slot[u], it == 1, user_code[u], user_hi[u], user_hq[u], user_wi[u],
                 user_wq[u], user_scale[u], label);
        repeat (int'($urandom % 5)) @(negedge clk);
      end
    end

    // the smallest and largest scale saturate most and fewest symbols
    run_pass(user_slot[0], 1'b0, user_code[0], user_hi[0], user_hq[0], user_wi[0], user_wq[0], 0, "low");
    run_pass(user_slot[1], 1'b0, user_code[1], user_hi[1], user_hq[1], user_wi[1], user_wq[1], 15, "high");

    if (errors == 0) begin
      $display("PASS pass_engine EQ_TAPS=%0d", EQ_TAPS);
    end else begin
      $display("FAIL pass_engine EQ_TAPS=%0d with %0d errors", EQ_TAPS, errors);
    end
    $finish;
  end

endmodule
