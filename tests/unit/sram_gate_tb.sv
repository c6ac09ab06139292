// SRAM capture gate bench
`timescale 1ns/1ps

// Stimulus and checks for one wrapper
module sram_gate_check #(
  parameter string NAME = "sram",
  parameter int    ADDR_BITS = 9,
  parameter int    DATA_BITS = 32,
  parameter int    CYCLES = 20000
) (
  input  logic                 clk,
  output logic                 test_en,
  output logic                 en,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] rdata,
  input  logic                 rclk,
  output logic                 done,
  output int                   errors
);

  localparam int WORDS = 2 ** ADDR_BITS;

  initial begin
    test_en = 1'b0;
    en = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    done = 1'b0;
    errors = 0;
  end

  // Reference model of the macro and the capture register
  logic [DATA_BITS-1:0] memory [WORDS];
  logic [DATA_BITS-1:0] pins;
  logic [DATA_BITS-1:0] expected;
  bit pins_known = 0;
  bit expected_known = 0;
  bit read_pending = 0;

  // Count the gated clock's rising edges
  int rises = 0;
  realtime rise_time;

  always @(posedge rclk) begin
    rises++;
    rise_time = $realtime;
  end

  int edges = 0;
  int reads = 0;
  int writes = 0;
  int idles = 0;
  int captures = 0;
  int data_checks = 0;

  task automatic error(input string message);
    if (errors < 10) begin
      $display("ERROR %s: %s", NAME, message);
    end
    errors++;
  endtask

  function automatic logic [DATA_BITS-1:0] random_word();
    return DATA_BITS'({$urandom, $urandom});
  endfunction

  // Apply one cycle, model its edge and check the capture
  task automatic cycle(input bit access, input bit write, input logic [ADDR_BITS-1:0] address,
                       input logic [DATA_BITS-1:0] data);
    int rises_before;
    bit capture;
    realtime edge_time;

    rises_before = rises;
    #1;
    en = access;
    we = write;
    addr = address;
    wdata = data;
    capture = read_pending | test_en;

    @(posedge clk);
    edge_time = $realtime;
    edges++;

    // Model the capture before the macro's own update
    if (capture) begin
      expected = pins;
      expected_known = pins_known;
    end
    if (access && !write) begin
      pins = memory[address];
      pins_known = 1;
      reads++;
    end else if (access) begin
      memory[address] = data;
      writes++;
    end else begin
      idles++;
    end
    read_pending = access & ~write;

    #0.5;
    if (rises - rises_before != int'(capture)) begin
      error($sformatf("rclk rose %0d times at edge %0d, expected %0d (test_en %0b, read before %0b)",
                      rises - rises_before, edges, int'(capture), test_en, capture & ~test_en));
    end else if (capture && rise_time != edge_time) begin
      error($sformatf("rclk rose at %0t, not with the clock edge %0d at %0t", rise_time, edges, edge_time));
    end
    captures += rises - rises_before;
    if (expected_known) begin
      data_checks++;
      if (rdata !== expected) begin
        error($sformatf("rdata %h after edge %0d, expected %h", rdata, edges, expected));
      end
    end
  endtask

  // Run random reads, writes and idle cycles
  task automatic random_run(input int count);
    for (int n = 0; n < count; n++) begin
      int kind;
      kind = $urandom_range(0, 9);
      if (kind < 4) begin
        cycle(1'b1, 1'b0, ADDR_BITS'($urandom), random_word());
      end else if (kind < 7) begin
        cycle(1'b1, 1'b1, ADDR_BITS'($urandom), random_word());
      end else begin
        cycle(1'b0, 1'($urandom), ADDR_BITS'($urandom), random_word());
      end
    end
  endtask

  task automatic report(input string step);
    $display("  %-10s %-28s edges %6d  reads %6d  writes %6d  idle %6d  rclk %6d  checked %6d  errors %0d",
             NAME, step, edges, reads, writes, idles, captures, data_checks, errors);
  endtask

  initial begin
    @(posedge clk);

    // Fill every word, with no capture expected
    for (int a = 0; a < WORDS; a++) begin
      memory[a] = random_word();
      cycle(1'b1, 1'b1, ADDR_BITS'(a), memory[a]);
    end
    cycle(1'b0, 1'b0, '0, '0);
    report("fill");

    random_run(CYCLES);
    report("random, test_en low");

    // Back-to-back reads, then writes after a read
    for (int n = 0; n < 200; n++) begin
      cycle(1'b1, 1'b0, ADDR_BITS'($urandom), random_word());
    end
    for (int n = 0; n < 200; n++) begin
      cycle(1'b1, n % 4 != 0, ADDR_BITS'($urandom), random_word());
    end
    report("read bursts");

    #1 test_en = 1'b1;
    random_run(CYCLES / 10);
    report("random, test_en high");

    #1 test_en = 1'b0;
    random_run(CYCLES / 10);
    report("random, test_en low again");

    done = 1'b1;
  end

endmodule

// All three wrappers side by side
module sram_gate_tb;

  logic clk = 1'b0;

  always #4.1665 clk = ~clk;

  // Chip buffer
  logic        chip_test_en;
  logic        chip_en;
  logic        chip_we;
  logic [8:0]  chip_addr;
  logic [63:0] chip_wdata;
  logic [63:0] chip_rdata;
  logic        chip_done;
  int          chip_errors;

  sram_chip u_chip (
    .clk(clk),
    .test_en(chip_test_en),
    .en(chip_en),
    .we(chip_we),
    .addr(chip_addr),
    .wdata(chip_wdata),
    .rdata(chip_rdata)
  );

  sram_gate_check #(.NAME("sram_chip"), .ADDR_BITS(9), .DATA_BITS(64)) u_chip_check (
    .clk(clk),
    .test_en(chip_test_en),
    .en(chip_en),
    .we(chip_we),
    .addr(chip_addr),
    .wdata(chip_wdata),
    .rdata(chip_rdata),
    .rclk(u_chip.rclk),
    .done(chip_done),
    .errors(chip_errors)
  );

  // Symbol store
  logic        sym_test_en;
  logic        sym_en;
  logic        sym_we;
  logic [8:0]  sym_addr;
  logic [31:0] sym_wdata;
  logic [31:0] sym_rdata;
  logic        sym_done;
  int          sym_errors;

  sram_sym u_sym (
    .clk(clk),
    .test_en(sym_test_en),
    .en(sym_en),
    .we(sym_we),
    .addr(sym_addr),
    .wdata(sym_wdata),
    .rdata(sym_rdata)
  );

  sram_gate_check #(.NAME("sram_sym"), .ADDR_BITS(9), .DATA_BITS(32)) u_sym_check (
    .clk(clk),
    .test_en(sym_test_en),
    .en(sym_en),
    .we(sym_we),
    .addr(sym_addr),
    .wdata(sym_wdata),
    .rdata(sym_rdata),
    .rclk(u_sym.rclk),
    .done(sym_done),
    .errors(sym_errors)
  );

  // Tap store
  logic        tap_test_en;
  logic        tap_en;
  logic        tap_we;
  logic [7:0]  tap_addr;
  logic [31:0] tap_wdata;
  logic [31:0] tap_rdata;
  logic        tap_done;
  int          tap_errors;

  sram_tap u_tap (
    .clk(clk),
    .test_en(tap_test_en),
    .en(tap_en),
    .we(tap_we),
    .addr(tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata)
  );

  sram_gate_check #(.NAME("sram_tap"), .ADDR_BITS(8), .DATA_BITS(32)) u_tap_check (
    .clk(clk),
    .test_en(tap_test_en),
    .en(tap_en),
    .we(tap_we),
    .addr(tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata),
    .rclk(u_tap.rclk),
    .done(tap_done),
    .errors(tap_errors)
  );

  initial begin
    $display("sram_gate bench");
    wait (chip_done && sym_done && tap_done);
    $display("sram_gate bench: errors sram_chip %0d, sram_sym %0d, sram_tap %0d", chip_errors, sym_errors, tap_errors);
    if (chip_errors + sym_errors + tap_errors == 0) begin
      $display("PASS sram_gate_tb");
      $finish;
    end else begin
      $display("FAIL sram_gate_tb");
      $fatal(1, "sram_gate_tb failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL sram_gate_tb: timeout");
    $fatal(1, "sram_gate_tb timed out");
  end

endmodule
