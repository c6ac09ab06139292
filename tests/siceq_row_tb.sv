// siceq row of four testbench

module siceq_row_tb;

  import siceq_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COPIES = 4;
  localparam int SWEEP_CYCLES = 24;

  // Row ports
  // The copies meet at shared array elements, so the row declares its own
  // ports and instances instead of taking tb/siceq_dut.svh.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n[COPIES];
  logic rst_cfg_n[COPIES];
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan[COPIES + 1];
  logic smp_valid[COPIES + 1];
  logic smp_sop[COPIES + 1];
  logic [1:0] smp_carrier[COPIES + 1];
  logic [3:0] smp_tag[COPIES + 1];
  logic [11:0] smp_i[COPIES + 1];
  logic [11:0] smp_q[COPIES + 1];
  logic desc_valid[COPIES];
  logic desc_ready[COPIES];
  logic desc_last[COPIES];
  logic [31:0] desc_data[COPIES];
  logic sym_valid[COPIES];
  logic sym_ready[COPIES];
  logic sym_last[COPIES];
  logic [26:0] sym_data[COPIES];
  logic cfg_req[COPIES + 1];
  logic cfg_we[COPIES + 1];
  logic [9:0] cfg_addr[COPIES + 1];
  logic [31:0] cfg_wdata[COPIES + 1];
  logic cfg_ack[COPIES + 1];
  logic [31:0] cfg_rdata[COPIES + 1];

  assign scan[0] = 8'd0;
  assign cfg_ack[COPIES] = 1'b0;
  assign cfg_rdata[COPIES] = 32'd0;

  // Four abutted copies, each east edge on the next west edge
  for (genvar k = 0; k < COPIES; k++) begin : row
    siceq dut (
      .clk_core      (clk_core),
      .clk_cfg       (clk_cfg),
      .rst_core_n    (rst_core_n[k]),
      .rst_cfg_n     (rst_cfg_n[k]),
      .strap_pos     (2'(k)),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_w_si     (scan[k]),
      .scan_e_so     (scan[k + 1]),
      .smp_w_valid   (smp_valid[k]),
      .smp_w_sop     (smp_sop[k]),
      .smp_w_carrier (smp_carrier[k]),
      .smp_w_tag     (smp_tag[k]),
      .smp_w_i       (smp_i[k]),
      .smp_w_q       (smp_q[k]),
      .smp_e_valid   (smp_valid[k + 1]),
      .smp_e_sop     (smp_sop[k + 1]),
      .smp_e_carrier (smp_carrier[k + 1]),
      .smp_e_tag     (smp_tag[k + 1]),
      .smp_e_i       (smp_i[k + 1]),
      .smp_e_q       (smp_q[k + 1]),
      .desc_valid    (desc_valid[k]),
      .desc_ready    (desc_ready[k]),
      .desc_last     (desc_last[k]),
      .desc_data     (desc_data[k]),
      .sym_valid     (sym_valid[k]),
      .sym_ready     (sym_ready[k]),
      .sym_last      (sym_last[k]),
      .sym_data      (sym_data[k]),
      .cfg_w_req     (cfg_req[k]),
      .cfg_w_we      (cfg_we[k]),
      .cfg_w_addr    (cfg_addr[k]),
      .cfg_w_wdata   (cfg_wdata[k]),
      .cfg_w_ack     (cfg_ack[k]),
      .cfg_w_rdata   (cfg_rdata[k]),
      .cfg_e_req     (cfg_req[k + 1]),
      .cfg_e_we      (cfg_we[k + 1]),
      .cfg_e_addr    (cfg_addr[k + 1]),
      .cfg_e_wdata   (cfg_wdata[k + 1]),
      .cfg_e_ack     (cfg_ack[k + 1]),
      .cfg_e_rdata   (cfg_rdata[k + 1])
    );
  end

  `include "tb/siceq_bench.svh"

  real cfg_phase = 0.0;
  real core_start = 0.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog expired at %0t", $realtime));
  end

  // Clocks with a chosen start phase
  // Both clocks wait 1 ps, so that main has drawn the phases from the seed.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    #0.001;
    #(core_start);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.001;
    #(cfg_phase);
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // Core side

  chain_beat_t chain_history[COPIES + 1][4];
  chain_beat_t own_queue[COPIES][$];
  int next_carrier = 0;
  bit chain_random = 1'b1;
  bit port_random = 1'b1;
  int chain_checked_from = 1000000;

  bit [26:0] expected[COPIES][$];
  packet_model model_of[COPIES];
  int symbols_checked[COPIES];
  bit sym_holding[COPIES];
  logic [26:0] sym_held[COPIES];
  int core_low_edges[COPIES];
  bit judging = 1'b0;

  initial begin
    for (int k = 0; k < COPIES; k++) begin
      rst_core_n[k] = 1'($urandom);
      rst_cfg_n[k] = 1'($urandom);
      desc_valid[k] = 1'($urandom);
      desc_last[k] = 1'($urandom);
      desc_data[k] = $urandom;
      sym_ready[k] = 1'($urandom);
      symbols_checked[k] = 0;
      sym_holding[k] = 1'b0;
      sym_held[k] = 27'd0;
      core_low_edges[k] = 0;
      for (int h = 0; h < 4; h++) begin
        chain_history[k][h] = '0;
      end
    end
    for (int h = 0; h < 4; h++) begin
      chain_history[COPIES][h] = '0;
    end
    {smp_valid[0], smp_sop[0], smp_carrier[0], smp_tag[0], smp_i[0], smp_q[0]} = $urandom;
    cfg_req[0] = 1'($urandom);
    cfg_we[0] = 1'($urandom);
    cfg_addr[0] = 10'($urandom);
    cfg_wdata[0] = $urandom;
  end

  function automatic chain_beat_t edge_beat(int k);
    return '{valid: smp_valid[k], sop: smp_sop[k], carrier: smp_carrier[k], tag: smp_tag[k], i: smp_i[k], q: smp_q[k]};
  endfunction

  // Check every hop of the chain and the soft symbols of every copy
  function automatic void sample_core();
    for (int k = 0; k <= COPIES; k++) begin
      chain_history[k][core_cycle % 4] = edge_beat(k);
    end
    if (core_cycle >= chain_checked_from) begin
      for (int k = 1; k <= COPIES; k++) begin
        if (chain_history[k][core_cycle % 4] !== chain_history[k - 1][(core_cycle - 2) % 4]) begin
          fail($sformatf("sample chain of copy %0d at cycle %0d: east %h, west two cycles earlier %h", k - 1,
                         core_cycle, chain_history[k][core_cycle % 4], chain_history[k - 1][(core_cycle - 2) % 4]));
        end
      end
    end
    for (int k = 0; k < COPIES; k++) begin
      core_low_edges[k] = rst_core_n[k] ? 0 : core_low_edges[k] + 1;
      if (!judging) begin
        continue;
      end
      if (core_low_edges[k] >= 4 && (sym_valid[k] !== 1'b0 || desc_ready[k] !== 1'b0)) begin
        fail($sformatf("copy %0d in core reset with sym_valid %b desc_ready %b", k, sym_valid[k], desc_ready[k]));
      end
      if (rst_core_n[k] && sym_holding[k] && (sym_valid[k] !== 1'b1 || sym_data[k] !== sym_held[k])) begin
        fail($sformatf("copy %0d changed a soft symbol before it was taken", k));
      end
      if (sym_valid[k] === 1'b1 && sym_ready[k]) begin
        if (expected[k].size() == 0) begin
          fail($sformatf("copy %0d gave a soft symbol %h with none expected", k, sym_data[k]));
        end
        if (sym_data[k] !== expected[k][0] || sym_last[k] !== (expected[k][0][18:12] == 7'd127)) begin
          $display("MISMATCH copy %0d symbol %0d of its packet: expected %h, got %h last %b", k,
                   symbols_checked[k], expected[k][0], sym_data[k], sym_last[k]);
          model_of[k].report();
          fail("soft symbol differs from the model");
        end
        void'(expected[k].pop_front());
        symbols_checked[k]++;
        if (expected[k].size() == 0) begin
          $display("copy %0d: packet done, %0d symbols checked", k, symbols_checked[k]);
        end
      end
      sym_holding[k] = (sym_valid[k] === 1'b1) && !sym_ready[k];
      sym_held[k] = sym_data[k];
    end
  endfunction

  // Drive the west end of the chain and the north and south links
  function automatic void drive_core();
    chain_beat_t beat;
    bit sent;
    beat = chain_beat_t'($urandom);
    if (!chain_random) begin
      beat.valid = 1'b0;
    end
    sent = 1'b0;
    for (int n = 0; n < COPIES && !sent; n++) begin
      if (own_queue[(next_carrier + n) % COPIES].size() > 0) begin
        beat = own_queue[(next_carrier + n) % COPIES].pop_front();
        next_carrier = (next_carrier + n + 1) % COPIES;
        sent = 1'b1;
      end
    end
    {smp_valid[0], smp_sop[0], smp_carrier[0], smp_tag[0], smp_i[0], smp_q[0]} = beat;
    for (int k = 0; k < COPIES; k++) begin
      if (port_random) begin
        desc_valid[k] = 1'($urandom);
        desc_last[k] = 1'($urandom);
        desc_data[k] = $urandom;
        sym_ready[k] = 1'($urandom);
      end else begin
        sym_ready[k] = 1'b1;
      end
    end
  endfunction

  // Send one descriptor on a copy's north link
  task automatic send_descriptor(int k, packet_source source, int tag);
    bit [31:0] beats[$];
    beats.push_back({1'b1, 23'd0, 4'(tag), 4'(source.user_count)});
    for (int u = 0; u < source.user_count; u++) begin
      beats.push_back({1'b0, 7'd0, source.user_tag[u], source.code_number[u]});
    end
    foreach (beats[b]) begin
      @(core_tick);
      #(CORE_SKEW + 0.5);
      desc_valid[k] = 1'b1;
      desc_data[k] = beats[b];
      desc_last[k] = (b == beats.size() - 1);
      do begin
        @(core_tick);
      end while (desc_ready[k] !== 1'b1);
      #(CORE_SKEW + 0.5);
      desc_valid[k] = 1'b0;
    end
  endtask

  // Register side

  logic prev_req[COPIES];
  logic prev_we[COPIES];
  logic [9:0] prev_addr[COPIES];
  logic [31:0] prev_wdata[COPIES];
  bit master_idle = 1'b0;
  bit cfg_random = 1'b1;

  initial begin
    for (int k = 0; k < COPIES; k++) begin
      prev_req[k] = 1'b0;
      prev_we[k] = 1'b0;
      prev_addr[k] = 10'd0;
      prev_wdata[k] = 32'd0;
    end
  end

  // Check each forwarding stage and that no acknowledge comes unasked
  function automatic void sample_cfg();
    if (cfg_cycle > 2) begin
      for (int k = 0; k < COPIES; k++) begin
        if (cfg_req[k + 1] !== prev_req[k] || cfg_we[k + 1] !== prev_we[k] || cfg_addr[k + 1] !== prev_addr[k] ||
            cfg_wdata[k + 1] !== prev_wdata[k]) begin
          fail($sformatf("copy %0d forwarded req %b addr %h at clk_cfg cycle %0d, west had %b %h", k,
                         cfg_req[k + 1], cfg_addr[k + 1], cfg_cycle, prev_req[k], prev_addr[k]));
        end
      end
    end
    if (master_idle && cfg_ack[0] !== 1'b0) begin
      fail($sformatf("acknowledge %b at the west end with no request at clk_cfg cycle %0d", cfg_ack[0], cfg_cycle));
    end
    for (int k = 0; k < COPIES; k++) begin
      prev_req[k] = cfg_req[k];
      prev_we[k] = cfg_we[k];
      prev_addr[k] = cfg_addr[k];
      prev_wdata[k] = cfg_wdata[k];
    end
  endfunction

  // Drive random requests into the west end until power-up quiets it
  function automatic void drive_cfg();
    if (cfg_random) begin
      cfg_req[0] = 1'($urandom);
      cfg_we[0] = 1'($urandom);
      cfg_addr[0] = 10'($urandom);
      cfg_wdata[0] = $urandom;
    end
  endfunction

  // Run one request from the west end and hold it to 2k + 3 cycles
  task automatic reg_access(input bit write, input int copy, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int rise;
    int fall;
    @(posedge clk_cfg);
    #(CFG_SKEW);
    master_idle = 1'b0;
    cfg_we[0] = write;
    cfg_addr[0] = {2'(copy), address};
    cfg_wdata[0] = wdata;
    cfg_req[0] = 1'b1;
    rise = 0;
    do begin
      @(posedge clk_cfg);
      rise++;
      if (rise > 100) begin
        fail($sformatf("no acknowledge from copy %0d", copy));
      end
    end while (cfg_ack[0] !== 1'b1);
    rdata = cfg_rdata[0];
    #(CFG_SKEW);
    cfg_req[0] = 1'b0;
    cfg_wdata[0] = $urandom;
    fall = 0;
    do begin
      @(posedge clk_cfg);
      fall++;
      if (fall > 100) begin
        fail($sformatf("acknowledge from copy %0d stuck high", copy));
      end
    end while (cfg_ack[0] !== 1'b0);
    master_idle = 1'b1;
    if (rise - 1 != 2 * copy + 3 || fall - 1 != 2 * copy + 3) begin
      fail($sformatf("copy %0d: acknowledge rose after %0d and fell after %0d cycles, expected %0d", copy, rise - 1,
                     fall - 1, 2 * copy + 3));
    end
  endtask

  task automatic expect_register(int copy, bit [7:0] address, bit [31:0] value, string what);
    bit [31:0] got;
    reg_access(1'b0, copy, address, 32'($urandom), got);
    if (got !== value) begin
      fail($sformatf("%s: copy %0d register 0x%02h reads 0x%08h, expected 0x%08h", what, copy, address, got, value));
    end
  endtask

  task automatic reg_write(int copy, bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, copy, address, value, unused);
  endtask

  // Resets

  // Set the resets of every copy at the next core edge
  task automatic set_all_resets(logic core_level, logic cfg_level);
    @(core_tick);
    #(CORE_SKEW);
    for (int k = 0; k < COPIES; k++) begin
      rst_core_n[k] = core_level;
      rst_cfg_n[k] = cfg_level;
    end
  endtask

  // Hold chosen resets of chosen copies for the minimum length
  task automatic pulse_resets(bit [COPIES-1:0] core_mask, bit [COPIES-1:0] cfg_mask);
    @(posedge clk_cfg);
    #(CFG_SKEW);
    for (int k = 0; k < COPIES; k++) begin
      if (core_mask[k]) begin
        rst_core_n[k] = 1'b0;
      end
      if (cfg_mask[k]) begin
        rst_cfg_n[k] = 1'b0;
      end
    end
    cfg_wait(RESET_CYCLES);
    #(CFG_SKEW);
    for (int k = 0; k < COPIES; k++) begin
      rst_core_n[k] = 1'b1;
      rst_cfg_n[k] = 1'b1;
    end
  endtask

  // Power up from random port values, with random reset lengths
  task automatic power_up();
    int length;
    core_wait($urandom_range(5, 40));
    @(posedge clk_cfg);
    #(CFG_SKEW);
    for (int k = 0; k < COPIES; k++) begin
      rst_core_n[k] = 1'b0;
      rst_cfg_n[k] = 1'b0;
    end
    length = $urandom_range(RESET_CYCLES, RESET_CYCLES + 8);
    cfg_wait(length - 6);

    // Quiet the links before the release, so that no stale start of packet is left on the chain
    cfg_random = 1'b0;
    chain_random = 1'b0;
    #(CFG_SKEW);
    cfg_req[0] = 1'b0;
    cfg_wait(6);
    port_random = 1'b0;
    for (int k = 0; k < COPIES; k++) begin
      desc_valid[k] = 1'b0;
    end
    for (int k = 0; k < COPIES; k++) begin
      fork
        automatic int copy = k;
        begin
          #($urandom_range(0, 80) * 1.0);
          rst_cfg_n[copy] = 1'b1;
        end
        begin
          #($urandom_range(0, 80) * 1.0);
          rst_core_n[copy] = 1'b1;
        end
      join_none
    end
    #100;
    judging = 1'b1;
    master_idle = 1'b1;
    chain_checked_from = core_cycle + 4;
    $display("power-up: reset held %0d clk_cfg cycles, released at %0t", length, $realtime);
  endtask

  // Runs

  task automatic read_identity();
    bit [31:0] id;
    for (int k = 0; k < COPIES; k++) begin
      reg_access(1'b0, k, ADDR_ID, 32'd0, id);
      if (id[31:8] !== 24'h51ce01 || id[7:4] !== 4'h0 || id[3:0] < 4 || id[3:0] > 8) begin
        fail($sformatf("copy %0d ID reads 0x%08h", k, id));
      end
      eq_taps = int'(id[3:0]);
    end
    $display("row: four copies answer, EQ_TAPS %0d", eq_taps);
  endtask

  // Check that every copy's counters read the expected values
  task automatic check_status(int done, string when);
    cfg_wait(STATUS_SETTLE);
    for (int k = 0; k < COPIES; k++) begin
      expect_register(k, ADDR_STATUS, {8'(done), 24'd0}, $sformatf("STATUS %s", when));
    end
    $display("status %s: every copy reads pkt_done %0d and no drops or errors", when, done);
  endtask

  // Send one packet to every copy over the shared chain
  task automatic packets_to_all(int ctrl[COPIES], int noise[COPIES], int tag);
    packet_source source[COPIES];
    chain_beat_t beat;
    for (int k = 0; k < COPIES; k++) begin
      reg_write(k, ADDR_CTRL, 32'(ctrl[k]));
      reg_write(k, ADDR_NOISE_VAR, 32'(noise[k]));
      source[k] = new();
      source[k].randomize_users(1 + k % 2);
      for (int u = 0; u < source[k].user_count; u++) begin
        source[k].random_channel(u, 320 - 90 * u, 20);
      end
      source[k].noise_sigma = 3;
      source[k].transmit();
      model_of[k] = new();
      source[k].load(model_of[k]);
      model_of[k].eq_taps = eq_taps;
      model_of[k].ctrl_iterations = ctrl[k];
      model_of[k].noise_var = noise[k];
      model_of[k].run();
      for (int b = 0; b < model_of[k].beat_count; b++) begin
        expected[k].push_back(model_of[k].beat[b]);
      end
      symbols_checked[k] = 0;
    end
    fork
      send_descriptor(0, source[0], tag);
      send_descriptor(1, source[1], tag);
      send_descriptor(2, source[2], tag);
      send_descriptor(3, source[3], tag);
    join
    for (int k = 0; k < COPIES; k++) begin
      for (int n = 0; n < CHIPS; n++) begin
        beat = '{valid: 1'b1, sop: (n == 0), carrier: 2'(k), tag: 4'(tag), i: 12'(source[k].x_i[n]),
                 q: 12'(source[k].x_q[n])};
        own_queue[k].push_back(beat);
      end
    end
    $display("row: one packet sent to each copy, tag %0d", tag);
    for (int k = 0; k < COPIES; k++) begin
      while (expected[k].size() > 0) begin
        @(core_tick);
      end
    end
  endtask

  // Register port through four copies
  task automatic run_registers();
    bit [31:0] value;
    watchdog_ns = 4.0e5;
    power_up();
    cfg_wait(8);
    read_identity();

    // Each copy keeps its own registers
    for (int k = 0; k < COPIES; k++) begin
      expect_register(k, ADDR_CTRL, CTRL_RESET, "CTRL reset value");
      expect_register(k, ADDR_NOISE_VAR, NOISE_VAR_RESET, "NOISE_VAR reset value");
      reg_write(k, ADDR_CTRL, 32'(k));
      reg_write(k, ADDR_NOISE_VAR, 32'(1000 + k));
    end
    for (int k = 0; k < COPIES; k++) begin
      expect_register(k, ADDR_CTRL, 32'(k), "CTRL written per copy");
      expect_register(k, ADDR_NOISE_VAR, 32'(1000 + k), "NOISE_VAR written per copy");
      expect_register(k, 8'h44, 32'd0, "unused address");
    end
    $display("row: every copy kept its own CTRL and NOISE_VAR");

    // Back-to-back accesses alternating between the ends of the row
    for (int n = 0; n < 16; n++) begin
      reg_write(3, ADDR_NOISE_VAR, 32'(n * 7919));
      reg_write(0, ADDR_NOISE_VAR, 32'(n * 104729 & 20'hfffff));
      expect_register(3, ADDR_NOISE_VAR, 32'(n * 7919), "copy 3 after alternating writes");
      expect_register(0, ADDR_NOISE_VAR, 32'(n * 104729 & 20'hfffff), "copy 0 after alternating writes");
      expect_register(3, ADDR_CTRL, 32'd3, "copy 3 CTRL between reads of copy 0");
      expect_register(0, ADDR_CTRL, 32'd0, "copy 0 CTRL between reads of copy 3");
    end
    $display("row: 96 alternating accesses between copies 0 and 3 checked");

    // A reset of copy 1 leaves copy 3 reachable
    fork
      pulse_resets(4'b0010, 4'b0010);
      begin
        cfg_wait(3);
        expect_register(3, ADDR_NOISE_VAR, 32'(15 * 7919), "copy 3 during a reset of copy 1");
        expect_register(2, ADDR_NOISE_VAR, 32'd1002, "copy 2 during a reset of copy 1");
      end
    join
    cfg_wait(4);
    expect_register(1, ADDR_NOISE_VAR, NOISE_VAR_RESET, "copy 1 after its configuration reset");
    $display("row: copies 2 and 3 answered through copy 1 in reset");
    $display("BENCH PASS");
    $finish;
  endtask

  // Random start, minimum resets and resets across the clock crossings
  task automatic run_resets();
    int ctrl[COPIES];
    int noise[COPIES];
    watchdog_ns = 2.0e6;
    power_up();
    cfg_wait(8);
    read_identity();
    check_status(0, "after power-up");

    // Core reset of copy 1 alone while copy 2 fills through it
    foreach (ctrl[k]) begin
      ctrl[k] = 1;
      noise[k] = 200;
    end
    fork
      packets_to_all(ctrl, noise, 1);
      begin
        while (own_queue[2].size() == 0 || own_queue[2].size() > CHIPS - 300) begin
          @(core_tick);
        end
        pulse_resets(4'b0010, 4'b0000);
        $display("row: core reset of copy 1 at minimum length in mid-fill");
        expected[1].delete();
      end
    join
    cfg_wait(STATUS_SETTLE);
    expect_register(0, ADDR_STATUS, 32'h0100_0000, "copy 0 STATUS");
    expect_register(1, ADDR_STATUS, 32'h0000_0000, "copy 1 STATUS after its core reset");
    expect_register(2, ADDR_STATUS, 32'h0100_0000, "copy 2 STATUS");
    expect_register(3, ADDR_STATUS, 32'h0100_0000, "copy 3 STATUS");

    // Configuration reset of each side at every cycle of the fetch after a core reset
    for (int step = 0; step < SWEEP_CYCLES; step++) begin

      // Release the core resets, then reset the register side step cycles later
      set_all_resets(1'b0, 1'b1);
      cfg_wait(RESET_CYCLES);
      set_all_resets(1'b1, 1'b1);
      core_wait(step);
      #(CORE_SKEW);
      for (int k = 0; k < COPIES; k++) begin
        rst_cfg_n[k] = 1'b0;
      end
      cfg_wait(RESET_CYCLES);

      // Release the register side, then reset the cores step cycles later
      set_all_resets(1'b1, 1'b1);
      core_wait(step);
      #(CORE_SKEW);
      for (int k = 0; k < COPIES; k++) begin
        rst_core_n[k] = 1'b0;
      end
      cfg_wait(RESET_CYCLES);
      set_all_resets(1'b1, 1'b1);
      check_status(0, $sformatf("after reset offset %0d", step));
    end
    $display("row: %0d offsets of each reset against the other's release", SWEEP_CYCLES);

    // Both resets together at minimum length
    pulse_resets(4'b1111, 4'b1111);
    cfg_wait(8);
    check_status(0, "after the reset sweep");

    // Every copy still runs a packet with its own settings
    for (int k = 0; k < COPIES; k++) begin
      ctrl[k] = k;
      noise[k] = 50 + 100 * k;
    end
    packets_to_all(ctrl, noise, 2);
    check_status(1, "at the end");
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    read_run_settings("registers");
    cfg_phase = $urandom_range(0, 19999) / 1000.0;
    core_start = $urandom_range(0, 8332) / 1000.0;
    $display("run %s: seed %0d, clk_cfg phase %0.3f ns, clk_core start %0.3f ns", test_name, seed, cfg_phase,
             core_start);
    case (test_name)
      "registers": run_registers();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
