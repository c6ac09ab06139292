// siceq bench common code

  // Port timing
  localparam real CFG_PERIOD = 20.0;
  localparam real CORE_SKEW = 1.0;
  localparam real CFG_SKEW = 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int STATUS_SETTLE = 30;

  // Registers
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_NOISE_VAR = 8'h02;
  localparam bit [7:0] ADDR_STATUS = 8'h03;
  localparam int CTRL_RESET = 3;
  localparam int NOISE_VAR_RESET = 256;

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period = 8.333;
  real watchdog_ns = 1.0e6;
  int eq_taps = 6;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0t: %s", $realtime, message);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Take the test name and the seed, then seed this process
  function automatic void read_run_settings(string default_test);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = default_test;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  endfunction

  typedef struct packed {
    logic valid;
    logic sop;
    logic [1:0] carrier;
    logic [3:0] tag;
    logic [11:0] i;
    logic [11:0] q;
  } chain_beat_t;

  // Clock loops
  // Each bench defines sample_core and sample_cfg, which read the ports at
  // the edge, and drive_core and drive_cfg, which drive them a skew later.
  event core_tick;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin : core_loop
    forever begin
      @(posedge clk_core);
      core_cycle++;
      sample_core();
      ->core_tick;
      #(CORE_SKEW);
      drive_core();
    end
  end

  initial begin : cfg_loop
    forever begin
      @(posedge clk_cfg);
      cfg_cycle++;
      sample_cfg();
      #(CFG_SKEW);
      drive_cfg();
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask
