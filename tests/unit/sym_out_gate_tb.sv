// sym_out entry gate bench
`timescale 1ns/1ps

module sym_out_gate_tb;

  localparam int REGIONS = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_en = 1'b0;
  logic        push = 1'b0;
  logic [2:0]  push_user = '0;
  logic [7:0]  push_tag = '0;
  logic        push_final = 1'b0;
  logic [7:0]  pending;
  logic        drain_req;
  logic [8:0]  drain_addr;
  logic        drain_gnt;
  logic [31:0] rdata;
  logic        sym_valid;
  logic        sym_last;
  logic [26:0] sym_data;
  logic        sym_ready = 1'b0;
  logic        packet_done;

  sym_out u_dut (
    .clk(clk),
    .test_en(test_en),
    .rst_n(rst_n),
    .push(push),
    .push_user(push_user),
    .push_tag(push_tag),
    .push_final(push_final),
    .pending(pending),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_gnt(drain_gnt),
    .rdata(rdata),
    .sym_valid(sym_valid),
    .sym_last(sym_last),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .packet_done(packet_done)
  );

  always #4.1665 clk = ~clk;

  int errors = 0;

  task automatic error(input string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  // Symbol store stand-in, read on a grant and captured on the next edge
  logic [31:0] store [512];
  logic [31:0] pins;
  logic        grant_allowed = 1'b0;

  assign drain_gnt = drain_req & grant_allowed;

  always @(posedge clk) begin
    if (drain_gnt) begin
      pins <= store[drain_addr];
    end
    rdata <= pins;
  end

  // Count each entry's gated clock edges, queue entries first
  int rises [12];

  for (genvar e = 0; e < 8; e++) begin : g_queue_edges
    int count = 0;
    always @(posedge u_dut.g_queue[e].gclk) count++;
    assign rises[e] = count;
  end

  for (genvar e = 0; e < 4; e++) begin : g_fifo_edges
    int count = 0;
    always @(posedge u_dut.g_fifo[e].gclk) count++;
    assign rises[8 + e] = count;
  end

  // Expect each entry's write from the pushes and grants
  logic [2:0] queue_tail_model;
  logic [1:0] fifo_tail_model;
  logic [1:0] grant_delay;
  logic [7:0] queue_writes;
  logic [3:0] fifo_writes;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_tail_model <= '0;
      fifo_tail_model <= '0;
      grant_delay <= '0;
      queue_writes <= '0;
      fifo_writes <= '0;
    end else begin
      queue_writes <= push ? 8'(1) << queue_tail_model : '0;
      queue_tail_model <= queue_tail_model + 3'(push);
      fifo_writes <= grant_delay[1] ? 4'(1) << fifo_tail_model : '0;
      fifo_tail_model <= fifo_tail_model + 2'(grant_delay[1]);
      grant_delay <= {grant_delay[0], drain_gnt};
    end
  end

  // Compare the edges of every entry after each clock edge
  int seen [12];
  int queue_total = 0;
  int fifo_total = 0;
  int edges = 0;
  bit checking = 0;

  task automatic check_gates();
    logic [11:0] expected;

    expected = {fifo_writes, queue_writes} | {12{test_en}};
    edges++;
    for (int e = 0; e < 12; e++) begin
      int count;
      count = rises[e] - seen[e];
      seen[e] = rises[e];
      if (e < 8) begin
        queue_total += count;
      end else begin
        fifo_total += count;
      end
      if (checking && count != int'(expected[e]) && e < 8) begin
        error($sformatf("queue entry %0d: gclk rose %0d times at edge %0d, expected %0d", e, count, edges,
                        int'(expected[e])));
      end else if (checking && count != int'(expected[e])) begin
        error($sformatf("fifo entry %0d: gclk rose %0d times at edge %0d, expected %0d", e - 8, count, edges,
                        int'(expected[e])));
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #0.5;
      check_gates();
    end
  end

  // Expected symbols, region by region
  typedef struct {
    logic [2:0] user;
    logic [7:0] tag;
    logic       final_pass;
  } region_t;

  region_t regions [$];
  int beat = 0;
  int beats_taken = 0;
  int finals_expected = 0;
  int packets = 0;

  always @(posedge clk) begin
    if (rst_n && push) begin
      regions.push_back('{push_user, push_tag, push_final});
    end
    if (rst_n && packet_done) begin
      packets++;
    end
    if (rst_n && sym_valid && sym_ready) begin
      if (regions.size() == 0) begin
        error("symbol taken with no region queued");
      end else begin
        logic [6:0]  index;
        logic [31:0] word;
        logic [11:0] symbol;
        index = 7'(8 + beat);
        word = store[{regions[0].user, index[6:1]}];
        symbol = index[0] ? word[23:12] : word[11:0];
        if (sym_data !== {regions[0].tag, index, symbol} || sym_last !== (index == 7'd127)) begin
          error($sformatf("user %0d symbol %0d: got %h last %0b, expected %h last %0b", regions[0].user, index,
                          sym_data, sym_last, {regions[0].tag, index, symbol}, index == 7'd127));
        end
        beat++;
        beats_taken++;
        if (index == 7'd127) begin
          finals_expected += int'(regions[0].final_pass);
          void'(regions.pop_front());
          beat = 0;
        end
      end
    end
  end

  // Randomize the grant and the ready on every cycle
  initial begin
    forever begin
      @(posedge clk);
      #1;
      grant_allowed = ($urandom_range(0, 3) != 0);
      sym_ready = ($urandom_range(0, 3) != 0);
    end
  end

  task automatic report(input string step);
    $display("  %-36s edges %6d  regions left %2d  symbols %6d  queue gclk %4d  fifo gclk %5d  errors %0d",
             step, edges, regions.size(), beats_taken, queue_total, fifo_total, errors);
  endtask

  initial begin
    $display("sym_out_gate bench");
    for (int a = 0; a < 512; a++) begin
      store[a] = {8'h00, 24'($urandom)};
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    checking = 1;

    // Push each region once its user is free, with noise on the push fields between
    for (int n = 0; n < REGIONS; n++) begin
      int user;
      repeat ($urandom_range(0, 40)) begin
        @(posedge clk);
        #1;
        push_user = 3'($urandom);
        push_tag = 8'($urandom);
        push_final = 1'($urandom);
      end
      do begin
        user = $urandom_range(0, 7);
        if (pending[user]) begin
          @(posedge clk);
          #1;
        end
      end while (pending[user]);
      push = 1'b1;
      push_user = 3'(user);
      push_tag = 8'($urandom);
      push_final = ($urandom_range(0, 2) == 0);
      @(posedge clk);
      #1 push = 1'b0;
    end
    report("regions pushed");

    for (int wait_cycles = 0; regions.size() != 0 || pending != 8'h00; wait_cycles++) begin
      if (wait_cycles == 20000) begin
        error("regions not drained");
        break;
      end
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    report("regions drained");
    if (packets != finals_expected) begin
      error($sformatf("%0d packets done, expected %0d", packets, finals_expected));
    end

    // Open every gate in shift mode
    #1 test_en = 1'b1;
    repeat (16) @(posedge clk);
    #1 test_en = 1'b0;
    repeat (4) @(posedge clk);
    report("test_en high");

    $display("sym_out_gate bench: %0d regions, %0d symbols, %0d packets", REGIONS, beats_taken, packets);
    if (errors == 0) begin
      $display("PASS sym_out_gate_tb");
      $finish;
    end else begin
      $display("FAIL sym_out_gate_tb: %0d errors", errors);
      $fatal(1, "sym_out_gate_tb failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL sym_out_gate_tb: timeout");
    $fatal(1, "sym_out_gate_tb timed out");
  end

endmodule
