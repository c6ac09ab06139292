// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;
  parameter int CHAINS = 8;
  parameter int CYCLES = 2048;
  parameter int PERIOD = 40;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];

  // Both clocks in phase, shift mode held for the whole run
  siceq dut (
    .clk_core(clock),
    .clk_cfg(clock),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_w_si(scan_in),
    .scan_e_so(scan_out)
`include "scan_flush_ties.svh"
  );

  always #(PERIOD / 2) clock = ~clock;

  // Drive each bit in the low phase and sample the chain outputs before the
  // next rising edge, after the end lockup latches have opened
  initial begin
    string stimulus;
    string response;
    int handle;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
      $display("scan_flush_tb: give +stimulus=FILE and +response=FILE");
      $finish;
    end
    $readmemb(stimulus, pattern);
    handle = $fopen(response, "w");
    if (handle == 0) begin
      $display("scan_flush_tb: cannot write %s", response);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4) scan_in = pattern[cycle];
      #(PERIOD / 8) $fdisplay(handle, "%0d %b %b", cycle, scan_in, scan_out);
      #(PERIOD - PERIOD / 4 - PERIOD / 8);
      if (cycle % 256 == 255) $display("scan_flush_tb: %0d of %0d cycles", cycle + 1, CYCLES);
    end
    $fclose(handle);
    $display("scan_flush_tb: done after %0d cycles", CYCLES);
    $finish;
  end
endmodule
