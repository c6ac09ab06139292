// User order unit testbench

module user_order_tb;

  localparam int CASES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [3:0] count;
  logic [8*22-1:0] energy;
  logic done;
  logic [23:0] order;

  always #4 clk = !clk;

  user_order dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .count  (count),
    .energy (energy),
    .done   (done),
    .order  (order)
  );

  int errors = 0;

  initial begin
    int seed;
    int unused;
    seed = 1;
    unused = $value$plusargs("seed=%d", seed);
    unused = $urandom(seed);
    $display("seed %0d", seed);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < CASES; c++) begin
      int users;
      int value [8];
      int expected [8];
      int placed;
      int cycles;

      // draw energies from a small set so that ties are common
      users = 1 + int'($urandom % 8);
      for (int u = 0; u < 8; u++) begin
        value[u] = (c % 2 == 0) ? int'($urandom % 4) : int'($urandom % (1 << 22));
        if (c % 5 == 0) begin
          value[u] = (1 << 22) - 1 - int'($urandom % 2);
        end
        energy[22*u +: 22] = 22'(value[u]);
      end

      // stable sort, largest first
      placed = 0;
      for (int level = 0; level < users; level++) begin
        int best;
        best = -1;
        for (int u = 0; u < users; u++) begin
          logic taken;
          taken = 1'b0;
          for (int p = 0; p < placed; p++) begin
            if (expected[p] == u) begin
              taken = 1'b1;
            end
          end
          if (!taken && (best < 0 || value[u] > value[best])) begin
            best = u;
          end
        end
        expected[placed] = best;
        placed++;
      end

      @(negedge clk);
      start = 1'b1;
      count = 4'(users);
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      for (int p = 0; p < users; p++) begin
        if (int'(order[3*p +: 3]) != expected[p]) begin
          errors++;
          if (errors < 5) begin
            $display("FAIL case %0d position %0d holds user %0d, model %0d", c, p, order[3*p +: 3], expected[p]);
          end
        end
      end
      if (cycles != users + 1) begin
        errors++;
        $display("FAIL case %0d took %0d cycles for %0d users", c, cycles, users);
      end
      @(negedge clk);
      if (done) begin
        errors++;
        $display("FAIL done longer than one cycle");
      end
    end

    if (errors == 0) begin
      $display("PASS user_order, %0d cases", CASES);
    end else begin
      $display("FAIL user_order with %0d errors", errors);
    end
    $finish;
  end

endmodule
