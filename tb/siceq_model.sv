// siceq reference model

package siceq_model;

  localparam int CHIPS = 2048;
  localparam int SYMBOLS = 128;
  localparam int PILOT_SYMBOLS = 8;
  localparam int DATA_SYMBOLS = SYMBOLS - PILOT_SYMBOLS;
  localparam int SPREAD = 16;
  localparam int MAX_USERS = 8;
  localparam int CHANNEL_TAPS = 6;
  localparam int MAX_EQ_TAPS = 8;
  localparam int MAX_ITERATIONS = 3;
  localparam int SWEEPS = 4;
  localparam int PILOT_SOFT = 16;

  // Round to nearest, ties away from zero
  function automatic longint rnd(longint x, int m);
    longint half;
    if (m == 0) begin
      return x;
    end
    half = longint'(1) <<< (m - 1);
    if (x < 0) begin
      return (x + half - 1) >>> m;
    end
    return (x + half) >>> m;
  endfunction

  // Clamp to an N-bit two's complement range
  function automatic longint sat(longint x, int n);
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  // Keep y[n] inside the window, so that the channel's first tap is seen
  function automatic int decision_delay(int eq_taps);
    int centred;
    centred = (eq_taps + 5) / 2;
    return (centred < eq_taps - 1) ? centred : eq_taps - 1;
  endfunction

  // Count the significant bits of an unsigned value
  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >>> 1;
    end
    return length;
  endfunction

  // Sign-extend a field of N bits
  function automatic longint signed_field(longint value, int n);
    longint mask;
    mask = (longint'(1) <<< n) - 1;
    value = value & mask;
    if (value >= (longint'(1) <<< (n - 1))) begin
      value = value - (longint'(1) <<< n);
    end
    return value;
  endfunction

  class packet_model;

    // Inputs of one packet
    int eq_taps;
    int ctrl_iterations;
    longint noise_var;
    int user_count;
    bit [7:0] user_tag[MAX_USERS];
    bit [15:0] code_number[MAX_USERS];
    longint x_i[CHIPS];
    longint x_q[CHIPS];

    // Scrambling chips as +1 or -1
    int chip_i[MAX_USERS][CHIPS];
    int chip_q[MAX_USERS][CHIPS];

    // Estimation and ordering
    longint tap_i[MAX_USERS][CHANNEL_TAPS];
    longint tap_q[MAX_USERS][CHANNEL_TAPS];
    longint energy[MAX_USERS];
    int order[MAX_USERS];

    // Weight solve
    int delay;
    longint r0[MAX_USERS];
    int significant[MAX_USERS];
    longint reciprocal[MAX_USERS];
    int fs[MAX_USERS];
    longint rho_i[MAX_USERS][MAX_EQ_TAPS];
    longint rho_q[MAX_USERS][MAX_EQ_TAPS];
    longint pi_i[MAX_USERS][MAX_EQ_TAPS];
    longint pi_q[MAX_USERS][MAX_EQ_TAPS];
    longint weight_i[MAX_USERS][MAX_EQ_TAPS];
    longint weight_q[MAX_USERS][MAX_EQ_TAPS];

    // Passes
    int iterations;
    longint res_i[CHIPS];
    longint res_q[CHIPS];
    longint soft_i[MAX_USERS][SYMBOLS];
    longint soft_q[MAX_USERS][SYMBOLS];
    longint soft_by_iteration_i[MAX_ITERATIONS][MAX_USERS][SYMBOLS];
    longint soft_by_iteration_q[MAX_ITERATIONS][MAX_USERS][SYMBOLS];
    longint despread_by_iteration_i[MAX_ITERATIONS][MAX_USERS][SYMBOLS];
    longint despread_by_iteration_q[MAX_ITERATIONS][MAX_USERS][SYMBOLS];

    // Pass working values
    longint work_i[CHIPS];
    longint work_q[CHIPS];
    longint y_i[CHIPS];
    longint y_q[CHIPS];
    longint z_i[CHIPS];
    longint z_q[CHIPS];
    longint spread_i[CHIPS];
    longint spread_q[CHIPS];
    longint replica_i[CHIPS];
    longint replica_q[CHIPS];

    // Output beats in south order
    int beat_count;
    bit [26:0] beat[MAX_USERS * DATA_SYMBOLS];

    function new();
      eq_taps = 6;
      ctrl_iterations = 3;
      noise_var = 256;
      user_count = 1;
      foreach (user_tag[u]) begin
        user_tag[u] = 0;
        code_number[u] = 0;
      end
      foreach (x_i[n]) begin
        x_i[n] = 0;
        x_q[n] = 0;
      end
    endfunction

    // Generate the scrambling chips of one user
    function void make_code(int u);
      bit [16:0] g;
      g = {1'b1, code_number[u]};
      for (int n = 0; n < CHIPS; n++) begin
        chip_i[u][n] = g[0] ? -1 : 1;
        chip_q[u][n] = g[9] ? -1 : 1;
        g = {g[0] ^ g[3], g[16:1]};
      end
    endfunction

    // Correlate the pilot chips against six lags
    function void estimate(int u);
      longint acc_i;
      longint acc_q;
      longint m_i;
      longint m_q;
      energy[u] = 0;
      for (int l = 0; l < CHANNEL_TAPS; l++) begin
        acc_i = 0;
        acc_q = 0;
        for (int n = 0; n < PILOT_SYMBOLS * SPREAD; n++) begin
          m_i = chip_i[u][n] - chip_q[u][n];
          m_q = -(chip_i[u][n] + chip_q[u][n]);
          acc_i += x_i[n + l] * m_i - x_q[n + l] * m_q;
          acc_q += x_i[n + l] * m_q + x_q[n + l] * m_i;
        end
        tap_i[u][l] = sat(rnd(acc_i, 8), 10);
        tap_q[u][l] = sat(rnd(acc_q, 8), 10);
        energy[u] += tap_i[u][l] * tap_i[u][l] + tap_q[u][l] * tap_q[u][l];
      end
    endfunction

    // Sort by energy, largest first, ties in descriptor order
    function void sort_users();
      int pick;
      bit taken[MAX_USERS];
      foreach (taken[u]) begin
        taken[u] = 0;
        order[u] = 0;
      end
      for (int p = 0; p < user_count; p++) begin
        pick = -1;
        for (int u = 0; u < user_count; u++) begin
          if (!taken[u] && (pick < 0 || energy[u] > energy[pick])) begin
            pick = u;
          end
        end
        taken[pick] = 1;
        order[p] = pick;
      end
    endfunction

    // Solve the Toeplitz system of one user
    function void solve_weights(int u);
      longint a_i[CHANNEL_TAPS];
      longint a_q[CHANNEL_TAPS];
      longint acc_i;
      longint acc_q;
      longint r_i;
      longint r_q;
      int lag;
      int tap;
      int pi_shift;

      // Build the correlation terms
      for (int k = 0; k < CHANNEL_TAPS; k++) begin
        a_i[k] = 0;
        a_q[k] = 0;
        for (int l = 0; l + k < CHANNEL_TAPS; l++) begin
          a_i[k] += tap_i[u][l + k] * tap_i[u][l] + tap_q[u][l + k] * tap_q[u][l];
          a_q[k] += tap_q[u][l + k] * tap_i[u][l] - tap_i[u][l + k] * tap_q[u][l];
        end
      end

      // Clear the results
      for (int i = 0; i < MAX_EQ_TAPS; i++) begin
        rho_i[u][i] = 0;
        rho_q[u][i] = 0;
        pi_i[u][i] = 0;
        pi_q[u][i] = 0;
        weight_i[u][i] = 0;
        weight_q[u][i] = 0;
      end

      // Form the reciprocal of the diagonal
      r0[u] = energy[u] + noise_var;
      significant[u] = bit_length(r0[u]);
      if (r0[u] == 0) begin
        reciprocal[u] = 0;
        fs[u] = 0;
        return;
      end
      reciprocal[u] = (longint'(1) <<< (significant[u] + 15)) / r0[u];
      if (reciprocal[u] > 65535) begin
        reciprocal[u] = 65535;
      end
      fs[u] = significant[u] / 2;

      // Normalise the row terms and the right-hand side
      for (int k = 1; k < eq_taps; k++) begin
        if (k < CHANNEL_TAPS) begin
          rho_i[u][k] = sat(rnd(a_i[k] * reciprocal[u], significant[u]), 18);
          rho_q[u][k] = sat(rnd(a_q[k] * reciprocal[u], significant[u]), 18);
        end
      end
      pi_shift = (significant[u] + 1) / 2 + 7;
      for (int i = 0; i < eq_taps; i++) begin
        tap = delay - i;
        if (tap >= 0 && tap < CHANNEL_TAPS) begin
          pi_i[u][i] = rnd(tap_i[u][tap] * reciprocal[u], pi_shift);
          pi_q[u][i] = rnd(-tap_q[u][tap] * reciprocal[u], pi_shift);
        end
      end

      // Run the Gauss-Seidel sweeps
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        for (int i = 0; i < eq_taps; i++) begin
          acc_i = pi_i[u][i] <<< 15;
          acc_q = pi_q[u][i] <<< 15;
          for (int j = 0; j < eq_taps; j++) begin
            if (j != i) begin
              lag = i - j;
              if (lag > 0) begin
                r_i = rho_i[u][lag];
                r_q = rho_q[u][lag];
              end else begin
                r_i = rho_i[u][-lag];
                r_q = -rho_q[u][-lag];
              end
              acc_i -= r_i * weight_i[u][j] - r_q * weight_q[u][j];
              acc_q -= r_i * weight_q[u][j] + r_q * weight_i[u][j];
            end
          end
          weight_i[u][i] = sat(rnd(acc_i, 15), 10);
          weight_q[u][i] = sat(rnd(acc_q, 15), 10);
        end
      end
    endfunction

    // Regenerate the replica of one user from its stored soft symbols
    function void replica(int u);
      longint acc_i;
      longint acc_q;
      int k;
      for (int n = 0; n < CHIPS; n++) begin
        k = n / SPREAD;
        spread_i[n] = soft_i[u][k] * chip_i[u][n] - soft_q[u][k] * chip_q[u][n];
        spread_q[n] = soft_i[u][k] * chip_q[u][n] + soft_q[u][k] * chip_i[u][n];
      end
      for (int n = 0; n < CHIPS; n++) begin
        acc_i = 0;
        acc_q = 0;
        for (int l = 0; l < CHANNEL_TAPS; l++) begin
          if (n - l >= 0) begin
            acc_i += tap_i[u][l] * spread_i[n - l] - tap_q[u][l] * spread_q[n - l];
            acc_q += tap_i[u][l] * spread_q[n - l] + tap_q[u][l] * spread_i[n - l];
          end
        end
        replica_i[n] = rnd(acc_i, 1);
        replica_q[n] = rnd(acc_q, 1);
      end
    endfunction

    // Run one pass of one user over the residual
    function void run_pass(int u, int iteration);
      longint d_i;
      longint d_q;
      int index;

      // Add back the previous replica
      if (iteration == 1) begin
        foreach (replica_i[n]) begin
          replica_i[n] = 0;
          replica_q[n] = 0;
        end
      end else begin
        replica(u);
      end
      for (int n = 0; n < CHIPS; n++) begin
        work_i[n] = sat(res_i[n] + replica_i[n], 16);
        work_q[n] = sat(res_q[n] + replica_q[n], 16);
        y_i[n] = sat(rnd(work_i[n], 4), 12);
        y_q[n] = sat(rnd(work_q[n], 4), 12);
      end

      // Equalize
      for (int n = 0; n < CHIPS; n++) begin
        z_i[n] = 0;
        z_q[n] = 0;
        for (int i = 0; i < eq_taps; i++) begin
          index = n + delay - i;
          if (index >= 0 && index < CHIPS) begin
            z_i[n] += weight_i[u][i] * y_i[index] - weight_q[u][i] * y_q[index];
            z_q[n] += weight_i[u][i] * y_q[index] + weight_q[u][i] * y_i[index];
          end
        end
      end

      // Despread and scale to soft symbols
      for (int k = 0; k < SYMBOLS; k++) begin
        d_i = 0;
        d_q = 0;
        for (int n = k * SPREAD; n < (k + 1) * SPREAD; n++) begin
          d_i += z_i[n] * chip_i[u][n] + z_q[n] * chip_q[u][n];
          d_q += z_q[n] * chip_i[u][n] - z_i[n] * chip_q[u][n];
        end
        if (k < PILOT_SYMBOLS) begin
          soft_i[u][k] = PILOT_SOFT;
          soft_q[u][k] = PILOT_SOFT;
        end else begin
          soft_i[u][k] = sat(rnd(d_i, 8 + fs[u]), 6);
          soft_q[u][k] = sat(rnd(d_q, 8 + fs[u]), 6);
        end
        soft_by_iteration_i[iteration - 1][u][k] = soft_i[u][k];
        soft_by_iteration_q[iteration - 1][u][k] = soft_q[u][k];
        despread_by_iteration_i[iteration - 1][u][k] = d_i;
        despread_by_iteration_q[iteration - 1][u][k] = d_q;
      end

      // Subtract the new replica
      replica(u);
      for (int n = 0; n < CHIPS; n++) begin
        res_i[n] = sat(work_i[n] - replica_i[n], 16);
        res_q[n] = sat(work_q[n] - replica_q[n], 16);
      end
    endfunction

    // Process a whole packet
    function void run();
      int u;
      delay = decision_delay(eq_taps);
      iterations = (ctrl_iterations == 0) ? 1 : ctrl_iterations;

      // Estimate in descriptor order
      for (u = 0; u < MAX_USERS; u++) begin
        energy[u] = 0;
        for (int l = 0; l < CHANNEL_TAPS; l++) begin
          tap_i[u][l] = 0;
          tap_q[u][l] = 0;
        end
      end
      for (u = 0; u < user_count; u++) begin
        make_code(u);
        estimate(u);
      end

      // Order and solve
      sort_users();
      for (int p = 0; p < user_count; p++) begin
        solve_weights(order[p]);
      end

      // Load the residual
      for (int n = 0; n < CHIPS; n++) begin
        res_i[n] = 16 * x_i[n];
        res_q[n] = 16 * x_q[n];
      end
      for (u = 0; u < MAX_USERS; u++) begin
        for (int k = 0; k < SYMBOLS; k++) begin
          soft_i[u][k] = 0;
          soft_q[u][k] = 0;
          for (int it = 0; it < MAX_ITERATIONS; it++) begin
            soft_by_iteration_i[it][u][k] = 0;
            soft_by_iteration_q[it][u][k] = 0;
            despread_by_iteration_i[it][u][k] = 0;
            despread_by_iteration_q[it][u][k] = 0;
          end
        end
      end

      // Run the passes
      for (int it = 1; it <= iterations; it++) begin
        for (int p = 0; p < user_count; p++) begin
          run_pass(order[p], it);
        end
      end

      // Collect the output beats
      beat_count = 0;
      for (int p = 0; p < user_count; p++) begin
        u = order[p];
        for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
          beat[beat_count] = {user_tag[u], 7'(k), 6'(soft_q[u][k]), 6'(soft_i[u][k])};
          beat_count++;
        end
      end
    endfunction

    // Print the intermediate values of one user
    function void report_user(int u);
      $display("model: user %0d tag 0x%02h code 0x%04h energy %0d r0 %0d s %0d q %0d fs %0d",
               u, user_tag[u], code_number[u], energy[u], r0[u], significant[u], reciprocal[u], fs[u]);
      for (int l = 0; l < CHANNEL_TAPS; l++) begin
        $display("model:   h[%0d] = (%0d, %0d)", l, tap_i[u][l], tap_q[u][l]);
      end
      for (int i = 0; i < eq_taps; i++) begin
        $display("model:   rho[%0d] = (%0d, %0d) pi[%0d] = (%0d, %0d) w[%0d] = (%0d, %0d)",
                 i, rho_i[u][i], rho_q[u][i], i, pi_i[u][i], pi_q[u][i], i, weight_i[u][i], weight_q[u][i]);
      end
    endfunction

    function void report();
      $display("model: %0d users, %0d iterations, nv %0d, EQ_TAPS %0d, d %0d",
               user_count, iterations, noise_var, eq_taps, delay);
      for (int p = 0; p < user_count; p++) begin
        $display("model: position %0d is user %0d", p, order[p]);
      end
      for (int u = 0; u < user_count; u++) begin
        report_user(u);
      end
    endfunction

  endclass

  // Transmitter, channel and noise for test packets
  class packet_source;

    int user_count;
    bit [7:0] user_tag[MAX_USERS];
    bit [15:0] code_number[MAX_USERS];
    longint channel_i[MAX_USERS][CHANNEL_TAPS];
    longint channel_q[MAX_USERS][CHANNEL_TAPS];
    int symbol_i[MAX_USERS][SYMBOLS];
    int symbol_q[MAX_USERS][SYMBOLS];
    bit pilot_only;
    int noise_sigma;
    longint x_i[CHIPS];
    longint x_q[CHIPS];
    longint t_i[MAX_USERS][CHIPS];
    longint t_q[MAX_USERS][CHIPS];
    int clipped;

    function new();
      user_count = 1;
      pilot_only = 0;
      noise_sigma = 0;
      clipped = 0;
      for (int u = 0; u < MAX_USERS; u++) begin
        user_tag[u] = 0;
        code_number[u] = 0;
        for (int l = 0; l < CHANNEL_TAPS; l++) begin
          channel_i[u][l] = 0;
          channel_q[u][l] = 0;
        end
      end
    endfunction

    // Draw distinct tags and codes, and random data
    function void randomize_users(int count);
      user_count = count;
      for (int u = 0; u < MAX_USERS; u++) begin
        user_tag[u] = 8'(u * 37 + $urandom_range(0, 36));
        code_number[u] = 16'($urandom);
        for (int k = 0; k < SYMBOLS; k++) begin
          symbol_i[u][k] = $urandom_range(0, 1) ? 1 : -1;
          symbol_q[u][k] = $urandom_range(0, 1) ? 1 : -1;
        end
      end
    endfunction

    // Draw a multipath channel with a main tap of the given amplitude
    function void random_channel(int u, int amplitude, int spread_percent);
      int main;
      int limit;
      main = $urandom_range(0, 2);
      limit = amplitude * spread_percent / 100;
      for (int l = 0; l < CHANNEL_TAPS; l++) begin
        if (l == main) begin
          channel_i[u][l] = longint'(amplitude) - longint'($urandom_range(0, amplitude / 4));
          channel_q[u][l] = longint'($urandom_range(0, amplitude / 2)) - amplitude / 4;
        end else if (limit > 0) begin
          channel_i[u][l] = longint'($urandom_range(0, 2 * limit)) - limit;
          channel_q[u][l] = longint'($urandom_range(0, 2 * limit)) - limit;
        end else begin
          channel_i[u][l] = 0;
          channel_q[u][l] = 0;
        end
      end
    endfunction

    // Draw one Gaussian sample of the given deviation
    function longint gaussian(int sigma);
      longint sum;
      sum = 0;
      for (int i = 0; i < 12; i++) begin
        sum += longint'($urandom_range(0, 65535));
      end
      sum -= 12 * 32768;
      return rnd(sum * sigma, 16);
    endfunction

    // Build the received samples
    function void transmit();
      bit [16:0] g;
      int c_i;
      int c_q;
      int s_i;
      int s_q;
      int k;
      longint sum_i;
      longint sum_q;

      // Spread and scramble every user
      for (int u = 0; u < user_count; u++) begin
        g = {1'b1, code_number[u]};
        for (int n = 0; n < CHIPS; n++) begin
          k = n / SPREAD;
          c_i = g[0] ? -1 : 1;
          c_q = g[9] ? -1 : 1;
          g = {g[0] ^ g[3], g[16:1]};
          if (k < PILOT_SYMBOLS) begin
            s_i = 1;
            s_q = 1;
          end else begin
            s_i = symbol_i[u][k];
            s_q = symbol_q[u][k];
          end
          if (pilot_only && k >= PILOT_SYMBOLS) begin
            t_i[u][n] = 0;
            t_q[u][n] = 0;
          end else begin
            t_i[u][n] = (s_i * c_i - s_q * c_q) / 2;
            t_q[u][n] = (s_i * c_q + s_q * c_i) / 2;
          end
        end
      end

      // Pass through the channels and add noise
      clipped = 0;
      for (int n = 0; n < CHIPS; n++) begin
        sum_i = 0;
        sum_q = 0;
        for (int u = 0; u < user_count; u++) begin
          for (int l = 0; l < CHANNEL_TAPS; l++) begin
            if (n - l >= 0) begin
              sum_i += channel_i[u][l] * t_i[u][n - l] - channel_q[u][l] * t_q[u][n - l];
              sum_q += channel_i[u][l] * t_q[u][n - l] + channel_q[u][l] * t_i[u][n - l];
            end
          end
        end
        if (noise_sigma > 0) begin
          sum_i += gaussian(noise_sigma);
          sum_q += gaussian(noise_sigma);
        end
        x_i[n] = sat(sum_i, 12);
        x_q[n] = sat(sum_q, 12);
        if (x_i[n] != sum_i || x_q[n] != sum_q) begin
          clipped++;
        end
      end
    endfunction

    // Hand the packet to a model
    function void load(packet_model model);
      model.user_count = user_count;
      for (int u = 0; u < MAX_USERS; u++) begin
        model.user_tag[u] = user_tag[u];
        model.code_number[u] = code_number[u];
      end
      for (int n = 0; n < CHIPS; n++) begin
        model.x_i[n] = x_i[n];
        model.x_q[n] = x_q[n];
      end
    endfunction

    // Count hard decision errors of one user against the sent data
    function int symbol_errors(packet_model model, int iteration, int u);
      int errors;
      errors = 0;
      for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
        if ((model.soft_by_iteration_i[iteration - 1][u][k] > 0 ? 1 : -1) != symbol_i[u][k]) begin
          errors++;
        end else if ((model.soft_by_iteration_q[iteration - 1][u][k] > 0 ? 1 : -1) != symbol_q[u][k]) begin
          errors++;
        end
      end
      return errors;
    endfunction

  endclass

endpackage
