// cfg_sync unit bench
`timescale 1ns/1ps

module cfg_sync_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_raw = 1'b1;
  logic        rst_cfg_raw = 1'b1;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        rst_status_n;
  logic        fetch_req = 1'b0;
  logic        fetch_done;
  logic [1:0]  core_iterations;
  logic [19:0] core_noise_var;
  logic [31:0] core_status;
  logic [1:0]  cfg_iterations;
  logic [19:0] cfg_noise_var;
  logic [31:0] cfg_status;

  rst_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_raw),
    .test_mode(1'b0),
    .rst_out_n(rst_core_n)
  );

  rst_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_raw),
    .test_mode(1'b0),
    .rst_out_n(rst_cfg_n)
  );

  rst_sync u_rst_status (
    .clk(clk_cfg),
    .rst_in_n(rst_core_raw),
    .test_mode(1'b0),
    .rst_out_n(rst_status_n)
  );

  cfg_sync u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .rst_status_n(rst_status_n),
    .test_en(1'b0),
    .fetch_req(fetch_req),
    .fetch_done(fetch_done),
    .core_iterations(core_iterations),
    .core_noise_var(core_noise_var),
    .core_status(core_status),
    .cfg_iterations(cfg_iterations),
    .cfg_noise_var(cfg_noise_var),
    .cfg_status(cfg_status)
  );

  // Asynchronous clocks with a drifting phase
  initial begin
    #3.1;
    forever #4.1665 clk_core = ~clk_core;
  end

  always #10 clk_cfg = ~clk_cfg;

  localparam logic [21:0] RESET_WORD = {2'd3, 20'h00100};

  int errors = 0;
  int fetches = 0;
  int status_updates = 0;

  // Register side, reset like cfg_regs
  logic [21:0] registers = RESET_WORD;
  logic [21:0] written [$];

  assign {cfg_iterations, cfg_noise_var} = registers;

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      registers <= RESET_WORD;
    end
  end

  task automatic write_registers(input logic [21:0] value);
    @(posedge clk_cfg);
    #1;
    if (rst_cfg_n) begin
      registers = value;
      written.push_back(value);
    end
  endtask

  // Core counters, cleared by the core reset
  logic [7:0] counter = '0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else begin
      counter <= counter + 8'd1;
    end
  end

  assign core_status = {counter, ~counter, counter, ~counter};

  // Every status copy must be one whole word
  logic [31:0] last_status;

  always @(posedge clk_cfg) begin
    if (cfg_status !== last_status) begin
      status_updates++;
      if (cfg_status !== 32'b0 && cfg_status !== {cfg_status[31:24], ~cfg_status[31:24], cfg_status[31:24], ~cfg_status[31:24]}) begin
        $display("ERROR %0t: status copy %h mixes two words", $time, cfg_status);
        errors++;
      end
    end
    last_status = cfg_status;
  end

  // The copy survives a configuration reset
  logic [31:0] status_at_reset;

  always @(negedge rst_cfg_n) begin
    status_at_reset = cfg_status;
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n && rst_status_n && cfg_status !== status_at_reset) begin
      $display("ERROR %0t: status copy changed in configuration reset", $time);
      errors++;
    end
  end

  // Fetch once and return the captured word
  task automatic fetch(output logic [21:0] word, output int cycles);
    @(posedge clk_core);
    #1 fetch_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!fetch_done && cycles < 400);
    #1;
    word = {core_iterations, core_noise_var};
    fetch_req = 1'b0;
    fetches++;
    if (cycles >= 400) begin
      $display("ERROR %0t: fetch never completed", $time);
      errors++;
    end
  endtask

  task automatic expect_word(input string step, input logic [21:0] word, input logic [21:0] want);
    if (word !== want) begin
      $display("ERROR %0t: %s fetched %h, expected %h", $time, step, word, want);
      errors++;
    end
  endtask

  task automatic reset_core();
    #1 rst_core_raw = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1 rst_core_raw = 1'b1;
  endtask

  task automatic reset_cfg();
    #1 rst_cfg_raw = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1 rst_cfg_raw = 1'b1;
  endtask

  logic [21:0] word;
  logic [21:0] old_word;
  int cycles;
  int longest;

  initial begin
    $display("cfg_sync bench");
    #2;
    rst_core_raw = 1'b0;
    rst_cfg_raw = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1;
    rst_core_raw = 1'b1;
    rst_cfg_raw = 1'b1;

    // Plain fetches
    fetch(word, cycles);
    expect_word("first fetch", word, RESET_WORD);
    $display("  fetch after reset took %0d core cycles", cycles);
    write_registers(22'h2A5A5A);
    fetch(word, cycles);
    expect_word("fetch after a write", word, 22'h2A5A5A);
    write_registers(22'h15A5A5);
    write_registers(22'h3C3C3C);
    fetch(word, cycles);
    expect_word("fetch after two writes", word, 22'h3C3C3C);
    repeat (20) @(posedge clk_cfg);
    if (cfg_status === 32'b0 || status_updates < 3) begin
      $display("ERROR: status copy is not following the core");
      errors++;
    end

    // Core reset in every cycle of a fetch
    for (int offset = 0; offset < 40; offset++) begin
      write_registers(22'($urandom));
      fork
        begin
          fetch(word, cycles);
        end
        begin
          repeat (offset) @(posedge clk_core);
          reset_core();
        end
      join
      write_registers(22'($urandom));
      fetch(word, cycles);
      expect_word("fetch after a core reset", word, registers);
    end
    $display("  core reset swept over 40 cycles of a fetch, %0d errors", errors);

    // Configuration reset in every cycle of a fetch
    longest = 0;
    for (int offset = 0; offset < 40; offset++) begin
      old_word = 22'($urandom);
      write_registers(old_word);
      fork
        begin
          fetch(word, cycles);
          if (cycles > longest) begin
            longest = cycles;
          end
        end
        begin
          repeat (offset) @(posedge clk_core);
          reset_cfg();
        end
      join
      if (word !== old_word && word !== RESET_WORD) begin
        $display("ERROR %0t: fetch across a configuration reset took %h, neither %h nor %h", $time, word, old_word, RESET_WORD);
        errors++;
      end
      fetch(word, cycles);
      expect_word("fetch after a configuration reset", word, RESET_WORD);
    end
    $display("  configuration reset swept over 40 cycles of a fetch, longest fetch %0d cycles, %0d errors", longest, errors);

    // Core reset clears the status copy, configuration reset keeps it
    reset_core();
    repeat (3) @(posedge clk_cfg);
    if (cfg_status[31:24] > 8'd60) begin
      $display("ERROR %0t: status copy %h not cleared by the core reset", $time, cfg_status);
      errors++;
    end
    repeat (20) @(posedge clk_cfg);
    reset_cfg();
    repeat (20) @(posedge clk_cfg);

    // Random resets on both sides while fetches run
    for (int n = 0; n < 200; n++) begin
      fork
        begin
          fetch(word, cycles);
        end
        begin
          repeat ($urandom_range(0, 60)) @(posedge clk_core);
          case ($urandom_range(0, 3))
            0: reset_core();
            1: reset_cfg();
            2: fork
                 reset_core();
                 reset_cfg();
               join
            default: write_registers(22'($urandom));
          endcase
        end
      join
      repeat ($urandom_range(0, 5)) @(posedge clk_cfg);
      write_registers(22'($urandom));
      fetch(word, cycles);
      expect_word("fetch after random traffic", word, registers);
    end
    $display("  200 rounds of random resets and writes");

    $display("cfg_sync bench: %0d fetches, %0d status updates", fetches, status_updates);
    if (errors == 0) begin
      $display("PASS cfg_sync_tb");
    end else begin
      $display("FAIL cfg_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
