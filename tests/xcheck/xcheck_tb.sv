// siceq four-state reset check

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.333;
  localparam real CFG_PERIOD = 20.0;
  localparam real CORE_SKEW = 1.0;
  localparam real CFG_SKEW = 2.0;
  localparam int RESET_CYCLES = 16;
  localparam int JUDGE_AFTER = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int CHIPS = 2048;
  localparam int DATA_SYMBOLS = 120;
  localparam int PACKET_TIMEOUT = 20000;
  localparam bit [3:0] PACKET_TAG = 4'd5;
  localparam bit [7:0] USER_TAG = 8'ha5;
  localparam bit [15:0] CODE = 16'h1234;

  `include "tb/siceq_dut.svh"

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;

  int core_cycle = 0;
  int cfg_cycle = 0;
  int core_judged = 0;
  int cfg_judged = 0;
  bit core_judging = 1'b0;
  bit cfg_judging = 1'b0;
  bit failed = 1'b0;
  int symbols = 0;
  int users_done = 0;

  // run.sh judges the XCHECK verdict and the checks run on the raw clock
  // edges, so this bench keeps its own fail, waits and a register access
  // that holds the idle request fields steady.
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("xcheck: ERROR at %0.1f ns: %s", $realtime, message);
      $fflush();
      $display("XCHECK FAIL");
      $fflush();
    end
    $finish;
  endtask

  // Judge the core-side outputs at every clk_core edge
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_judging) begin
      core_judged <= core_judged + 1;
      if ($isunknown(desc_ready)) begin
        fail($sformatf("desc_ready is %b at clk_core cycle %0d", desc_ready, core_cycle));
      end
      if ($isunknown(sym_valid)) begin
        fail($sformatf("sym_valid is %b at clk_core cycle %0d", sym_valid, core_cycle));
      end
      if ($isunknown(sym_last)) begin
        fail($sformatf("sym_last is %b at clk_core cycle %0d", sym_last, core_cycle));
      end
      if ($isunknown(smp_e_valid)) begin
        fail($sformatf("smp_e_valid is %b at clk_core cycle %0d", smp_e_valid, core_cycle));
      end
      if ($isunknown(smp_e_sop)) begin
        fail($sformatf("smp_e_sop is %b at clk_core cycle %0d", smp_e_sop, core_cycle));
      end
      if ($isunknown(scan_e_so)) begin
        fail($sformatf("scan_e_so is %b at clk_core cycle %0d", scan_e_so, core_cycle));
      end
      if (!rst_core_n && (desc_ready !== 1'b0 || sym_valid !== 1'b0)) begin
        fail($sformatf("desc_ready %b and sym_valid %b in core reset at clk_core cycle %0d", desc_ready, sym_valid,
                       core_cycle));
      end
      if (sym_valid === 1'b1 && $isunknown(sym_data)) begin
        fail($sformatf("sym_data is %h with sym_valid high at clk_core cycle %0d", sym_data, core_cycle));
      end
      if (sym_valid === 1'b1 && sym_ready) begin
        symbols <= symbols + 1;
        if (sym_last === 1'b1) begin
          users_done <= users_done + 1;
        end
      end
    end
  end

  // Judge the register-side outputs at every clk_cfg edge
  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_judging) begin
      cfg_judged <= cfg_judged + 1;
      if ($isunknown(cfg_w_ack)) begin
        fail($sformatf("cfg_w_ack is %b at clk_cfg cycle %0d", cfg_w_ack, cfg_cycle));
      end
      if ($isunknown(cfg_e_req)) begin
        fail($sformatf("cfg_e_req is %b at clk_cfg cycle %0d", cfg_e_req, cfg_cycle));
      end
      if ($isunknown(scan_e_so)) begin
        fail($sformatf("scan_e_so is %b at clk_cfg cycle %0d", scan_e_so, cfg_cycle));
      end
      if (cfg_w_ack === 1'b1 && $isunknown(cfg_w_rdata)) begin
        fail($sformatf("cfg_w_rdata is %h with cfg_w_ack high at clk_cfg cycle %0d", cfg_w_rdata, cfg_cycle));
      end
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // Run one four-phase register access on this copy
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int cycles;
    @(posedge clk_cfg);
    #(CFG_SKEW);
    cfg_w_we = write;
    cfg_w_addr = {strap_pos, address};
    cfg_w_wdata = wdata;
    cfg_w_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("no acknowledge for address 0x%02h", address));
      end
    end while (cfg_w_ack !== 1'b1);
    rdata = cfg_w_rdata;
    #(CFG_SKEW);
    cfg_w_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("acknowledge stuck high for address 0x%02h", address));
      end
    end while (cfg_w_ack !== 1'b0);
  endtask

  // Offer one descriptor beat and wait until it is taken
  task automatic desc_beat(input bit [31:0] data, input bit last);
    int cycles;
    @(posedge clk_core);
    #(CORE_SKEW);
    desc_valid = 1'b1;
    desc_data = data;
    desc_last = last;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 100) begin
        fail("descriptor beat not taken");
      end
    end while (desc_ready !== 1'b1);
    #(CORE_SKEW);
    desc_valid = 1'b0;
    desc_data = 32'd0;
    desc_last = 1'b0;
  endtask

  // Send the packet's chips, one a cycle, with a fixed pseudo-random QPSK pattern
  task automatic send_packet();
    bit [15:0] lfsr;
    lfsr = 16'hace1;
    for (int n = 0; n < CHIPS; n++) begin
      @(posedge clk_core);
      #(CORE_SKEW);
      smp_w_valid = 1'b1;
      smp_w_sop = (n == 0);
      smp_w_carrier = strap_pos;
      smp_w_tag = (n == 0) ? PACKET_TAG : 4'd0;
      smp_w_i = lfsr[0] ? -12'sd160 : 12'sd160;
      smp_w_q = lfsr[1] ? -12'sd160 : 12'sd160;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    @(posedge clk_core);
    #(CORE_SKEW);
    smp_w_valid = 1'b0;
    smp_w_sop = 1'b0;
    smp_w_i = 12'd0;
    smp_w_q = 12'd0;
  endtask

  initial begin : main
    bit [31:0] value;
    bit traffic;
    int waited;
    if (!$value$plusargs("traffic=%d", traffic)) begin
      traffic = 1'b1;
    end

    // Take every soft symbol
    sym_ready = 1'b1;
    $display("xcheck: both resets asserted at 0 ns, clocks running, inputs idle");
    $fflush();

    // Start judging once the reset has passed the synchronizers
    fork
      begin
        core_wait(JUDGE_AFTER);
        core_judging = 1'b1;
      end
      begin
        cfg_wait(JUDGE_AFTER);
        cfg_judging = 1'b1;
      end
    join

    // Hold both resets for the minimum of sixteen cycles of the slower clock
    cfg_wait(RESET_CYCLES - JUDGE_AFTER);
    #(CFG_SKEW);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns after %0d clk_cfg cycles", $realtime, RESET_CYCLES);
    $fflush();

    // Stay idle and judge every cycle
    core_wait(IDLE_CYCLES);
    $display("xcheck: %0d clk_core and %0d clk_cfg cycles judged, no unknown control output", core_judged,
             cfg_judged);
    $fflush();

    // Read the identity and set one iteration
    reg_access(1'b0, 8'h00, 32'd0, value);
    $display("xcheck: ID reads 0x%08h", value);
    $fflush();
    reg_access(1'b1, 8'h01, 32'd1, value);
    reg_access(1'b1, 8'h02, 32'd64, value);
    if (traffic) begin

      // Send one single-user packet and take its soft symbols
      desc_beat({1'b1, 23'd0, PACKET_TAG, 4'd1}, 1'b0);
      desc_beat({1'b0, 7'd0, USER_TAG, CODE}, 1'b1);
      $display("xcheck: descriptor taken");
      $fflush();
      send_packet();
      $display("xcheck: %0d chips sent at %0.1f ns", CHIPS, $realtime);
      $fflush();
      waited = 0;
      while (users_done < 1) begin
        core_wait(1);
        waited++;
        if (waited > PACKET_TIMEOUT) begin
          fail($sformatf("no sym_last within %0d cycles, %0d soft symbols taken", PACKET_TIMEOUT, symbols));
        end
      end
      $display("xcheck: %0d soft symbols taken, last at %0.1f ns", symbols, $realtime);
      $fflush();
      if (symbols != DATA_SYMBOLS) begin
        fail($sformatf("%0d soft symbols taken, expected %0d", symbols, DATA_SYMBOLS));
      end

      // Give the status copy time to cross, then read it
      cfg_wait(30);
      reg_access(1'b0, 8'h03, 32'd0, value);
      $display("xcheck: STATUS reads 0x%08h", value);
      $fflush();
      if (value !== 32'h0100_0000) begin
        fail($sformatf("STATUS reads 0x%08h, expected one packet done", value));
      end
    end
    core_wait(50);
    $display("xcheck: %0d clk_core and %0d clk_cfg cycles judged in all", core_judged, cfg_judged);
    $fflush();
    $display("XCHECK PASS");
    $fflush();
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    fail("watchdog expired");
  end

endmodule
