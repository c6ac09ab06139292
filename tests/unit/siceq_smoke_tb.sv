// siceq smoke bench with the real datapath
`timescale 1ns/1ps

module siceq_smoke_tb;

  localparam logic [1:0] STRAP = 2'd1;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic [7:0]  scan_e_so;
  logic        smp_w_valid = 1'b0;
  logic        smp_w_sop = 1'b0;
  logic [1:0]  smp_w_carrier = '0;
  logic [3:0]  smp_w_tag = '0;
  logic [11:0] smp_w_i = '0;
  logic [11:0] smp_w_q = '0;
  logic        smp_e_valid;
  logic        smp_e_sop;
  logic [1:0]  smp_e_carrier;
  logic [3:0]  smp_e_tag;
  logic [11:0] smp_e_i;
  logic [11:0] smp_e_q;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic        desc_last = 1'b0;
  logic [31:0] desc_data = '0;
  logic        sym_valid;
  logic        sym_last;
  logic [26:0] sym_data;
  logic        cfg_w_req = 1'b0;
  logic        cfg_w_we = 1'b0;
  logic [9:0]  cfg_w_addr = '0;
  logic [31:0] cfg_w_wdata = '0;
  logic        cfg_w_ack;
  logic [31:0] cfg_w_rdata;
  logic        cfg_e_req;
  logic        cfg_e_we;
  logic [9:0]  cfg_e_addr;
  logic [31:0] cfg_e_wdata;

  siceq u_dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .strap_pos(STRAP),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_w_si(8'b0),
    .scan_e_so(scan_e_so),
    .smp_w_valid(smp_w_valid),
    .smp_w_sop(smp_w_sop),
    .smp_w_carrier(smp_w_carrier),
    .smp_w_tag(smp_w_tag),
    .smp_w_i(smp_w_i),
    .smp_w_q(smp_w_q),
    .smp_e_valid(smp_e_valid),
    .smp_e_sop(smp_e_sop),
    .smp_e_carrier(smp_e_carrier),
    .smp_e_tag(smp_e_tag),
    .smp_e_i(smp_e_i),
    .smp_e_q(smp_e_q),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .sym_valid(sym_valid),
    .sym_ready(1'b1),
    .sym_last(sym_last),
    .sym_data(sym_data),
    .cfg_w_req(cfg_w_req),
    .cfg_w_we(cfg_w_we),
    .cfg_w_addr(cfg_w_addr),
    .cfg_w_wdata(cfg_w_wdata),
    .cfg_w_ack(cfg_w_ack),
    .cfg_w_rdata(cfg_w_rdata),
    .cfg_e_req(cfg_e_req),
    .cfg_e_we(cfg_e_we),
    .cfg_e_addr(cfg_e_addr),
    .cfg_e_wdata(cfg_e_wdata),
    .cfg_e_ack(1'b0),
    .cfg_e_rdata(32'b0)
  );

  always #4.1665 clk_core = ~clk_core;

  initial begin
    #2.9;
    forever #10 clk_cfg = ~clk_cfg;
  end

  int errors = 0;
  longint cycle = 0;
  longint ready_cycle;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Offer one beat and wait until it is taken
  task automatic send_beat(input logic last, input logic [31:0] data);
    #1;
    desc_valid = 1'b1;
    desc_last = last;
    desc_data = data;
    do @(posedge clk_core); while (!desc_ready);
    #1;
    desc_valid = 1'b0;
    desc_last = 1'b0;
  endtask

  // Send a packet of channel-like samples, one a cycle
  task automatic send_packet(input int tag);
    for (int n = 0; n < 2048; n++) begin
      #1;
      smp_w_valid = 1'b1;
      smp_w_sop = (n == 0);
      smp_w_carrier = STRAP;
      smp_w_tag = 4'(tag);
      smp_w_i = 12'($urandom_range(0, 400)) - 12'd200;
      smp_w_q = 12'($urandom_range(0, 400)) - 12'd200;
      @(posedge clk_core);
    end
    #1 smp_w_valid = 1'b0;
  endtask

  task automatic cfg_access(input logic write, input logic [7:0] register, input logic [31:0] value, output logic [31:0] result);
    @(posedge clk_cfg);
    #1;
    cfg_w_req = 1'b1;
    cfg_w_we = write;
    cfg_w_addr = {STRAP, register};
    cfg_w_wdata = value;
    do @(posedge clk_cfg); while (!cfg_w_ack);
    #1;
    result = cfg_w_rdata;
    cfg_w_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_w_ack);
  endtask

  // Check the shape of the output of one packet
  task automatic expect_packet(input int users, input logic [7:0] first_tag, input string step);
    bit seen [8];
    int position;
    int index;
    logic [7:0] current;
    position = 0;
    index = 8;
    while (position < users) begin
      @(posedge clk_core);
      if (cycle - ready_cycle > 200000) begin
        $display("ERROR: %s timed out after %0d beats of user position %0d", step, index - 8, position);
        errors++;
        return;
      end
      if (sym_valid) begin
        if (index == 8) begin
          current = sym_data[26:19];
          if (current - first_tag >= 8'(users) || seen[current - first_tag]) begin
            $display("ERROR: %s user tag %h unexpected", step, current);
            errors++;
          end else begin
            seen[current - first_tag] = 1;
          end
        end
        if (sym_data[26:19] !== current || sym_data[18:12] !== 7'(index) || sym_last !== (index == 127)) begin
          $display("ERROR: %s beat %h last %b, expected tag %h index %0d", step, sym_data, sym_last, current, index);
          errors++;
        end
        index++;
        if (index == 128) begin
          index = 8;
          position++;
        end
      end
    end
    $display("  %-36s %0d users out %0d cycles after the packet was ready", step, users, cycle - ready_cycle);
  endtask

  logic [31:0] status;

  initial begin
    $display("siceq smoke bench");
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    // Eight users at three iterations
    send_beat(1'b0, {1'b1, 23'b0, 4'd3, 4'd8});
    for (int u = 0; u < 8; u++) begin
      send_beat(u == 7, {1'b0, 7'b0, 8'h40 + 8'(u), 16'($urandom)});
    end
    send_packet(3);
    ready_cycle = cycle;
    expect_packet(8, 8'h40, "eight users, three iterations");

    // Two users at one iteration
    cfg_access(1'b1, 8'h01, 32'h1, status);
    send_beat(1'b0, {1'b1, 23'b0, 4'd4, 4'd2});
    send_beat(1'b0, {1'b0, 7'b0, 8'h80, 16'h1234});
    send_beat(1'b1, {1'b0, 7'b0, 8'h81, 16'hBEEF});
    send_packet(4);
    ready_cycle = cycle;
    expect_packet(2, 8'h80, "two users, one iteration");

    repeat (20) @(posedge clk_cfg);
    cfg_access(1'b0, 8'h03, 32'b0, status);
    $display("  STATUS %h", status);
    if (status !== 32'h02000000) begin
      $display("ERROR: STATUS %h, expected 02000000", status);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS siceq_smoke_tb");
    end else begin
      $display("FAIL siceq_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
