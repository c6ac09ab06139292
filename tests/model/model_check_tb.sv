// Reference model self-check

module model_check_tb;

  import siceq_model::*;

  localparam int SMALL_AMPLITUDE = 2;
  localparam int LARGE_AMPLITUDE = 200;
  localparam int MULTI_USER_PACKETS = 6;
  localparam int PATH_AMPLITUDE = 120;
  localparam int PATH_NOISE_VAR = 64;
  localparam string PATH_AXIS[2] = '{"I", "Q"};

  packet_model model;
  packet_source source;
  int failures;
  int errors[MAX_ITERATIONS];
  int weak_errors[MAX_ITERATIONS];
  int soft_low;
  int soft_high;
  int hard_errors;
  int delay_expected[MAX_EQ_TAPS + 1];
  int strongest;
  string what;

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) begin
      $display("MISMATCH %s: expected %0d, got %0d", what, expected, got);
      failures++;
    end
  endfunction

  // Check every symbol of one user against +-16 times the sent data
  function automatic int exact_symbol_errors(packet_model m, packet_source s, int iteration, int u);
    int wrong;
    wrong = 0;
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      if (m.soft_by_iteration_i[iteration - 1][u][k] != PILOT_SOFT * s.symbol_i[u][k] ||
          m.soft_by_iteration_q[iteration - 1][u][k] != PILOT_SOFT * s.symbol_q[u][k]) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Set up one clean single-path user
  function automatic void single_path(int amplitude, longint noise_var);
    source = new();
    source.randomize_users(1);
    source.code_number[0] = 16'h1d2c;
    source.channel_i[0][0] = amplitude;
    source.transmit();
    model = new();
    source.load(model);
    model.noise_var = noise_var;
    model.ctrl_iterations = 3;
    model.run();
  endfunction

  // Draw Gaussian noise of half an LSB, rounded to whole LSBs
  function automatic longint half_lsb_noise();
    longint sum;
    sum = 0;
    for (int i = 0; i < 12; i++) begin
      sum += longint'($urandom_range(0, 65535));
    end
    return rnd(sum - 12 * 32768, 17);
  endfunction

  // Set up one user on a single path at a given EQ_TAPS, one iteration
  function automatic void single_path_at(int taps, longint path_i, longint path_q);
    source = new();
    source.randomize_users(1);
    source.channel_i[0][0] = path_i;
    source.channel_q[0][0] = path_q;
    source.transmit();
    for (int n = 0; n < CHIPS; n++) begin
      source.x_i[n] = sat(source.x_i[n] + half_lsb_noise(), 12);
      source.x_q[n] = sat(source.x_q[n] + half_lsb_noise(), 12);
    end
    model = new();
    source.load(model);
    model.eq_taps = taps;
    model.noise_var = PATH_NOISE_VAR;
    model.ctrl_iterations = 1;
    model.run();
  endfunction

  // Find the soft values of one user times the sent signs
  function automatic void soft_range(packet_model m, packet_source s, output int low, output int high);
    int value;
    low = 1000;
    high = -1000;
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      value = int'(m.soft_i[0][k] * s.symbol_i[0][k]);
      low = (value < low) ? value : low;
      high = (value > high) ? value : high;
      value = int'(m.soft_q[0][k] * s.symbol_q[0][k]);
      low = (value < low) ? value : low;
      high = (value > high) ? value : high;
    end
  endfunction

  initial begin
    failures = 0;
    void'($urandom(7));

    // Check the narrowing operators on worked values
    $display("case r: rounding, saturation and the code generator");
    expect_value("rnd(5, 0)", rnd(5, 0), 5);
    expect_value("rnd(3, 1)", rnd(3, 1), 2);
    expect_value("rnd(-3, 1)", rnd(-3, 1), -2);
    expect_value("rnd(-1, 1)", rnd(-1, 1), -1);
    expect_value("rnd(-2, 2)", rnd(-2, 2), -1);
    expect_value("rnd(-5, 2)", rnd(-5, 2), -1);
    expect_value("rnd(-6, 2)", rnd(-6, 2), -2);
    expect_value("rnd(383, 8)", rnd(383, 8), 1);
    expect_value("rnd(384, 8)", rnd(384, 8), 2);
    expect_value("rnd(-384, 8)", rnd(-384, 8), -2);
    expect_value("sat(600, 10)", sat(600, 10), 511);
    expect_value("sat(-600, 10)", sat(-600, 10), -512);
    expect_value("sat(-32, 6)", sat(-32, 6), -32);
    expect_value("sat(32, 6)", sat(32, 6), 31);
    delay_expected = '{0, 0, 0, 0, 3, 4, 5, 6, 6};
    for (int taps = 4; taps <= MAX_EQ_TAPS; taps++) begin
      expect_value($sformatf("d at L %0d", taps), decision_delay(taps), delay_expected[taps]);
    end

    // Follow code 0 through the first feedback
    model = new();
    model.code_number[0] = 16'h0000;
    model.make_code(0);
    expect_value("code 0 chip 0 I", model.chip_i[0][0], 1);
    expect_value("code 0 chip 0 Q", model.chip_q[0][0], 1);
    expect_value("code 0 chip 7 Q", model.chip_q[0][7], -1);
    expect_value("code 0 chip 15 I", model.chip_i[0][15], 1);
    expect_value("code 0 chip 16 I", model.chip_i[0][16], -1);
    expect_value("code 0 chip 16 Q", model.chip_q[0][16], 1);

    // Work the small single-path case by hand
    $display("case a1: one user, h = (%0d, 0), nv 0, three iterations", SMALL_AMPLITUDE);
    single_path(SMALL_AMPLITUDE, 0);
    model.report();
    expect_value("h[0] I", model.tap_i[0][0], SMALL_AMPLITUDE);
    expect_value("h[0] Q", model.tap_q[0][0], 0);
    for (int l = 1; l < CHANNEL_TAPS; l++) begin
      expect_value($sformatf("h[%0d] I", l), model.tap_i[0][l], 0);
      expect_value($sformatf("h[%0d] Q", l), model.tap_q[0][l], 0);
    end
    expect_value("energy", model.energy[0], 4);
    expect_value("s", model.significant[0], 3);
    expect_value("q", model.reciprocal[0], 65535);
    expect_value("fs", model.fs[0], 1);
    for (int i = 0; i < model.eq_taps; i++) begin
      expect_value($sformatf("w[%0d] I", i), model.weight_i[0][i], (i == model.delay) ? 256 : 0);
      expect_value($sformatf("w[%0d] Q", i), model.weight_q[0][i], 0);
    end
    for (int it = 1; it <= 3; it++) begin
      hard_errors = exact_symbol_errors(model, source, it, 0);
      $display("case a1: iteration %0d, %0d of %0d symbols differ from +-16 times the sent data",
               it, hard_errors, DATA_SYMBOLS);
      expect_value($sformatf("a1 iteration %0d inexact symbols", it), hard_errors, 0);
    end
    $display("FIGURE a1_inexact_symbols %0d", exact_symbol_errors(model, source, 3, 0));

    // Run a large single-path user, where pilot code leakage adds small taps
    $display("case a2: one user, h = (%0d, 0), nv 256, three iterations", LARGE_AMPLITUDE);
    single_path(LARGE_AMPLITUDE, 256);
    model.report_user(0);
    expect_value("h[0] I", model.tap_i[0][0], LARGE_AMPLITUDE);
    expect_value("h[0] Q", model.tap_q[0][0], 0);
    soft_low = 1000;
    soft_high = -1000;
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      soft_low = (model.soft_i[0][k] * source.symbol_i[0][k] < soft_low) ? int'(model.soft_i[0][k] * source.symbol_i[0][k]) : soft_low;
      soft_low = (model.soft_q[0][k] * source.symbol_q[0][k] < soft_low) ? int'(model.soft_q[0][k] * source.symbol_q[0][k]) : soft_low;
      soft_high = (model.soft_i[0][k] * source.symbol_i[0][k] > soft_high) ? int'(model.soft_i[0][k] * source.symbol_i[0][k]) : soft_high;
      soft_high = (model.soft_q[0][k] * source.symbol_q[0][k] > soft_high) ? int'(model.soft_q[0][k] * source.symbol_q[0][k]) : soft_high;
    end
    hard_errors = source.symbol_errors(model, 3, 0);
    $display("case a2: soft value times sent sign lies in %0d..%0d, %0d hard errors, %0d inexact symbols",
             soft_low, soft_high, hard_errors, exact_symbol_errors(model, source, 3, 0));
    expect_value("a2 hard errors", hard_errors, 0);
    if (soft_low < 12 || soft_high > 20) begin
      $display("MISMATCH a2: soft values stray more than 4 from 16");
      failures++;
    end
    $display("FIGURE a2_soft_min %0d", soft_low);
    $display("FIGURE a2_soft_max %0d", soft_high);

    // Run eight users of unequal power over multipath
    $display("case b: eight users, unequal powers, multipath, low noise, %0d packets", MULTI_USER_PACKETS);
    foreach (errors[it]) begin
      errors[it] = 0;
      weak_errors[it] = 0;
    end
    for (int packet = 0; packet < MULTI_USER_PACKETS; packet++) begin
      source = new();
      source.randomize_users(8);
      for (int u = 0; u < 8; u++) begin
        source.random_channel(u, 300 - 20 * u, 10);
      end
      source.noise_sigma = 4;
      source.transmit();
      model = new();
      source.load(model);
      model.noise_var = 2 * 4 * 4;
      model.ctrl_iterations = 3;
      model.run();
      for (int it = 1; it <= 3; it++) begin
        for (int u = 0; u < 8; u++) begin
          errors[it - 1] += source.symbol_errors(model, it, u);
          if (u >= 4) begin
            weak_errors[it - 1] += source.symbol_errors(model, it, u);
          end
        end
      end
      $display("case b: packet %0d, %0d clipped samples, error totals so far after iterations 1, 2, 3: %0d %0d %0d",
               packet, source.clipped, errors[0], errors[1], errors[2]);
    end
    for (int it = 1; it <= 3; it++) begin
      $display("FIGURE b_symbol_errors_iteration_%0d %0d", it, errors[it - 1]);
      $display("FIGURE b_weak_user_errors_iteration_%0d %0d", it, weak_errors[it - 1]);
    end
    $display("FIGURE b_symbols %0d", MULTI_USER_PACKETS * 8 * DATA_SYMBOLS);
    if (!(errors[1] < errors[0] && errors[2] < errors[1])) begin
      $display("MISMATCH b: cancellation does not lower the error count over the iterations");
      failures++;
    end

    // Run a single path at every EQ_TAPS, on I and on Q
    for (int taps = 4; taps <= MAX_EQ_TAPS; taps++) begin
      foreach (PATH_AXIS[a]) begin
        if (a == 0) begin
          single_path_at(taps, PATH_AMPLITUDE, 0);
        end else begin
          single_path_at(taps, 0, -PATH_AMPLITUDE);
        end
        soft_range(model, source, soft_low, soft_high);
        hard_errors = source.symbol_errors(model, 1, 0);
        strongest = 0;
        for (int i = 1; i < taps; i++) begin
          if (model.weight_i[0][i] ** 2 + model.weight_q[0][i] ** 2 >
              model.weight_i[0][strongest] ** 2 + model.weight_q[0][strongest] ** 2) begin
            strongest = i;
          end
        end
        $display("case a3: EQ_TAPS %0d, d %0d, path on %s, h[0] = (%0d, %0d), largest weight w[%0d] = (%0d, %0d)",
                 taps, model.delay, PATH_AXIS[a], model.tap_i[0][0], model.tap_q[0][0], strongest,
                 model.weight_i[0][strongest], model.weight_q[0][strongest]);
        $display("case a3: soft value times sent sign lies in %0d..%0d, %0d hard errors", soft_low, soft_high,
                 hard_errors);
        what = $sformatf("a3 EQ_TAPS %0d on %s", taps, PATH_AXIS[a]);
        expect_value({what, " largest weight"}, strongest, model.delay);
        expect_value({what, " hard errors"}, hard_errors, 0);
        if (soft_low < 12 || soft_high > 20) begin
          $display("MISMATCH %s: soft values stray more than 4 from 16", what);
          model.report();
          failures++;
        end
        $display("FIGURE a3_soft_min_%0d_%s %0d", taps, PATH_AXIS[a], soft_low);
        $display("FIGURE a3_soft_max_%0d_%s %0d", taps, PATH_AXIS[a], soft_high);
      end
    end

    // Finish
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
