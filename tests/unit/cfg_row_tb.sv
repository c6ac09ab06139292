// Register port bench, four copies in a row
`timescale 1ns/1ps

module cfg_row_tb;

  localparam int COPIES = 4;
  localparam int EQ_TAPS = 6;

  logic        clk = 1'b0;
  logic [COPIES-1:0] rst_n = '1;
  logic [1:0]  strap [COPIES];

  // Links between neighbours, index k is the west side of copy k
  logic        req [COPIES+1];
  logic        we [COPIES+1];
  logic [9:0]  addr [COPIES+1];
  logic [31:0] wdata [COPIES+1];
  logic        ack [COPIES+1];
  logic [31:0] rdata [COPIES+1];

  logic        master_req = 1'b0;
  logic        master_we = 1'b0;
  logic [9:0]  master_addr = '0;
  logic [31:0] master_wdata = '0;

  assign req[0] = master_req;
  assign we[0] = master_we;
  assign addr[0] = master_addr;
  assign wdata[0] = master_wdata;
  assign ack[COPIES] = 1'b0;
  assign rdata[COPIES] = '0;

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic        own_ack;
    logic [31:0] own_rdata;
    logic [1:0]  iterations;
    logic [19:0] noise_var;

    cfg_chain u_chain (
      .clk(clk),
      .w_req(req[k]),
      .w_we(we[k]),
      .w_addr(addr[k]),
      .w_wdata(wdata[k]),
      .w_ack(ack[k]),
      .w_rdata(rdata[k]),
      .e_req(req[k+1]),
      .e_we(we[k+1]),
      .e_addr(addr[k+1]),
      .e_wdata(wdata[k+1]),
      .e_ack(ack[k+1]),
      .e_rdata(rdata[k+1]),
      .own_ack(own_ack),
      .own_rdata(own_rdata)
    );

    cfg_regs #(
      .EQ_TAPS(EQ_TAPS)
    ) u_regs (
      .clk(clk),
      .rst_n(rst_n[k]),
      .test_en(1'b0),
      .strap_pos(strap[k]),
      .req(req[k+1]),
      .we(we[k+1]),
      .addr(addr[k+1]),
      .wdata(wdata[k+1]),
      .own_ack(own_ack),
      .own_rdata(own_rdata),
      .status({8'h5A, 6'b0, strap[k], 16'hC0DE}),
      .iterations(iterations),
      .noise_var(noise_var)
    );
  end

  always #10 clk = ~clk;

  int errors = 0;
  int accesses = 0;
  int position [4];
  logic [31:0] model [4][4];

  // Run one handshake and check both latencies
  task automatic access(input int copy, input logic write, input logic [7:0] register, input logic [31:0] value, output logic [31:0] result);
    int rise;
    int fall;
    int k;
    k = position[copy];
    @(posedge clk);
    #1;
    master_req = 1'b1;
    master_we = write;
    master_addr = {2'(copy), register};
    master_wdata = value;
    rise = 0;
    do begin
      @(posedge clk);
      #1;
      rise++;
    end while (!ack[0] && rise < 40);
    result = rdata[0];
    master_req = 1'b0;
    fall = 0;
    do begin
      @(posedge clk);
      #1;
      fall++;
    end while (ack[0] && fall < 40);
    master_we = 1'($urandom);
    master_addr = 10'($urandom);
    master_wdata = $urandom;
    if (rise != 2 * k + 3 || fall != 2 * k + 3) begin
      $display("ERROR %0t: copy %0d at position %0d answered in %0d/%0d cycles, expected %0d", $time, copy, k, rise, fall, 2 * k + 3);
      errors++;
    end
    accesses++;
  endtask

  function automatic logic [31:0] expected_read(input int copy, input logic [7:0] register);
    case (register)
      8'h00: return {16'h51CE, 8'h01, 4'h0, 4'(EQ_TAPS)};
      8'h01: return {30'b0, model[copy][1][1:0]};
      8'h02: return {12'b0, model[copy][2][19:0]};
      8'h03: return {8'h5A, 6'b0, 2'(copy), 16'hC0DE};
      default: return 32'b0;
    endcase
  endfunction

  task automatic write_check(input int copy, input logic [7:0] register, input logic [31:0] value);
    logic [31:0] ignored;
    access(copy, 1'b1, register, value, ignored);
    if (register == 8'h01 || register == 8'h02) begin
      model[copy][register] = value;
    end
  endtask

  task automatic read_check(input int copy, input logic [7:0] register);
    logic [31:0] result;
    access(copy, 1'b0, register, 32'b0, result);
    if (result !== expected_read(copy, register)) begin
      $display("ERROR %0t: copy %0d register %h read %h, expected %h", $time, copy, register, result, expected_read(copy, register));
      errors++;
    end
  endtask

  task automatic reset_model();
    for (int c = 0; c < 4; c++) begin
      model[c][1] = 32'h3;
      model[c][2] = 32'h100;
    end
  endtask

  task automatic run_row(input string name);
    reset_model();
    for (int k = 0; k < COPIES; k++) begin
      position[strap[k]] = k;
    end
    $display("  row %s", name);

    // Read the reset values of every copy
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 5; r++) begin
        read_check(c, 8'(r));
      end
      read_check(c, 8'hFF);
    end

    // Write and read back every register of every copy
    for (int c = 0; c < 4; c++) begin
      write_check(c, 8'h01, $urandom);
      write_check(c, 8'h02, $urandom);
      write_check(c, 8'h00, $urandom);
      write_check(c, 8'h03, $urandom);
      write_check(c, 8'h7E, $urandom);
    end
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        read_check(c, 8'(r));
      end
    end

    // Alternate the farthest and the nearest copy
    for (int n = 0; n < 40; n++) begin
      int c;
      c = (n % 2 == 0) ? strap[COPIES-1] : strap[0];
      if ($urandom_range(0, 1) == 1) begin
        write_check(c, 8'($urandom_range(1, 2)), $urandom);
      end else begin
        read_check(c, 8'($urandom_range(0, 3)));
      end
    end
    $display("    %0d accesses so far, %0d errors", accesses, errors);
  endtask

  initial begin
    $display("cfg_row bench");
    strap[0] = 2'd0;
    strap[1] = 2'd1;
    strap[2] = 2'd2;
    strap[3] = 2'd3;

    // Start from unknown chain stages, reset for 16 cycles
    #1 rst_n = '0;
    repeat (16) @(posedge clk);
    #1 rst_n = '1;
    run_row("straps 0 1 2 3");

    // Reorder the straps so each copy sits at another position
    strap[0] = 2'd2;
    strap[1] = 2'd0;
    strap[2] = 2'd3;
    strap[3] = 2'd1;
    #1 rst_n = '0;
    repeat (16) @(posedge clk);
    #1 rst_n = '1;
    run_row("straps 2 0 3 1");

    strap[0] = 2'd3;
    strap[1] = 2'd2;
    strap[2] = 2'd1;
    strap[3] = 2'd0;
    #1 rst_n = '0;
    repeat (16) @(posedge clk);
    #1 rst_n = '1;
    run_row("straps 3 2 1 0");

    // Hold copy 1 in reset while the copies east of it are used
    #1 rst_n[1] = 1'b0;
    for (int n = 0; n < 10; n++) begin
      write_check(strap[3], 8'h02, $urandom);
      read_check(strap[3], 8'h02);
      read_check(strap[2], 8'h01);
    end
    #1 rst_n[1] = 1'b1;
    model[strap[1]][1] = 32'h3;
    model[strap[1]][2] = 32'h100;
    read_check(strap[1], 8'h01);
    read_check(strap[1], 8'h02);
    $display("  copy at position 1 in reset, eastern copies still served");

    $display("cfg_row bench: %0d accesses", accesses);
    if (errors == 0) begin
      $display("PASS cfg_row_tb");
    end else begin
      $display("FAIL cfg_row_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
