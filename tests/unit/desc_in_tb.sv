// desc_in unit bench
`timescale 1ns/1ps

module desc_in_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_last = 1'b0;
  logic [31:0]  desc_data = '0;
  logic         desc_ready;
  logic         consume = 1'b0;
  logic         held;
  logic [3:0]   held_tag;
  logic [3:0]   held_count;
  logic [63:0]  held_user_tags;
  logic [127:0] held_codes;
  logic [1:0]   dropped;

  desc_in u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(1'b0),
    .desc_valid(desc_valid),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .consume(consume),
    .held(held),
    .held_tag(held_tag),
    .held_count(held_count),
    .held_user_tags(held_user_tags),
    .held_codes(held_codes),
    .dropped(dropped)
  );

  always #4.1665 clk = ~clk;

  int errors = 0;
  int dut_drops = 0;
  int model_drops = 0;
  int held_seen = 0;
  int beats_taken = 0;

  // Reference parser
  typedef struct {
    logic [3:0]  tag;
    logic [3:0]  count;
    logic [7:0]  user_tag [8];
    logic [15:0] code [8];
  } descriptor_t;

  descriptor_t expected [$];
  descriptor_t building;
  bit collecting = 0;
  int users = 0;

  task automatic model_beat(input logic last, input logic [31:0] data);
    if (data[31]) begin
      if (collecting) begin
        model_drops++;
      end
      collecting = 0;
      if (last || data[3:0] == 0 || data[3:0] > 8) begin
        model_drops++;
      end else begin
        collecting = 1;
        building.tag = data[7:4];
        building.count = data[3:0];
        users = 0;
      end
    end else if (collecting) begin
      if (users >= building.count) begin
        model_drops++;
        collecting = 0;
      end else begin
        building.user_tag[users] = data[23:16];
        building.code[users] = data[15:0];
        users++;
        if (last) begin
          collecting = 0;
          if (users == building.count) begin
            expected.push_back(building);
          end else begin
            model_drops++;
          end
        end
      end
    end
  endtask

  // Watch the link and the outputs
  always @(posedge clk) begin
    if (rst_n && desc_valid && desc_ready) begin
      beats_taken++;
      model_beat(desc_last, desc_data);
    end
    if (rst_n) begin
      dut_drops += int'(dropped);
    end
    if (rst_n && held && desc_ready) begin
      $display("ERROR %0t: desc_ready high while a descriptor is held", $time);
      errors++;
    end
  end

  // Check and release each held descriptor
  bit auto_consume = 1;
  int hold_cycles = 3;

  initial begin
    forever begin
      @(posedge clk);
      if (held && auto_consume) begin
        descriptor_t want;
        if (expected.size() == 0) begin
          $display("ERROR %0t: descriptor held that the model did not expect", $time);
          errors++;
        end else begin
          want = expected.pop_front();
          if (held_tag !== want.tag || held_count !== want.count) begin
            $display("ERROR %0t: held tag %0d count %0d, expected %0d %0d", $time, held_tag, held_count, want.tag, want.count);
            errors++;
          end
          for (int u = 0; u < int'(want.count); u++) begin
            if (held_user_tags[8*u +: 8] !== want.user_tag[u] || held_codes[16*u +: 16] !== want.code[u]) begin
              $display("ERROR %0t: user %0d holds %h/%h, expected %h/%h", $time, u, held_user_tags[8*u +: 8], held_codes[16*u +: 16], want.user_tag[u], want.code[u]);
              errors++;
            end
          end
        end
        held_seen++;
        repeat (hold_cycles) @(posedge clk);
        #1 consume = 1'b1;
        @(posedge clk);
        #1 consume = 1'b0;
      end
    end
  end

  // Offer one beat and wait until it is taken
  task automatic send(input logic last, input logic [31:0] data);
    #1;
    desc_valid = 1'b1;
    desc_last = last;
    desc_data = data;
    do @(posedge clk); while (!desc_ready);
    #1;
    desc_valid = 1'b0;
    desc_last = 1'b0;
    desc_data = $urandom;
  endtask

  function automatic logic [31:0] header(input int tag, input int count);
    return {1'b1, 23'($urandom) & 23'h0, 4'(tag), 4'(count)};
  endfunction

  function automatic logic [31:0] user(input int index);
    return {1'b0, 7'b0, 8'(8'hA0 + index), 16'($urandom)};
  endfunction

  task automatic send_descriptor(input int tag, input int count, input int beats, input bit last_on_final);
    send(beats == 0 && last_on_final, header(tag, count));
    for (int b = 0; b < beats; b++) begin
      send(last_on_final && b == beats - 1, user(b));
    end
  endtask

  task automatic check_drops(input string step);
    repeat (4) @(posedge clk);
    if (dut_drops != model_drops) begin
      $display("ERROR %s: %0d drops counted, model says %0d", step, dut_drops, model_drops);
      errors++;
    end else begin
      $display("  %-40s drops %0d, held %0d", step, dut_drops, held_seen);
    end
  endtask

  initial begin
    $display("desc_in bench");
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;

    // Ready rises on the first cycle out of reset
    @(posedge clk);
    #1;
    if (!desc_ready) begin
      $display("ERROR: desc_ready low after reset");
      errors++;
    end

    send_descriptor(5, 3, 3, 1);
    check_drops("complete descriptor of three");

    send(1'b0, user(0));
    send(1'b1, user(1));
    check_drops("user beats while idle");

    send_descriptor(6, 4, 2, 0);
    send_descriptor(7, 2, 2, 1);
    check_drops("header cuts a descriptor short");

    send_descriptor(8, 4, 2, 1);
    check_drops("early last");

    send_descriptor(9, 8, 9, 1);
    check_drops("ninth user beat");

    send_descriptor(10, 2, 3, 1);
    check_drops("user beat beyond the count");

    send_descriptor(11, 0, 1, 1);
    send_descriptor(12, 9, 1, 1);
    send_descriptor(13, 3, 0, 1);
    check_drops("count 0, count 9, header with last");

    send_descriptor(14, 4, 1, 0);
    send_descriptor(15, 0, 0, 0);
    check_drops("cut short by a bad header");

    send_descriptor(0, 8, 8, 1);
    send_descriptor(1, 1, 1, 1);
    check_drops("eight users, then one");

    // Hold a descriptor for long and offer beats meanwhile
    hold_cycles = 40;
    send_descriptor(2, 2, 2, 1);
    send_descriptor(3, 1, 1, 1);
    hold_cycles = 3;
    check_drops("beats wait while a descriptor is held");

    // Reset in the middle of a descriptor
    send(1'b0, header(4, 3));
    send(1'b0, user(0));
    #1 rst_n = 1'b0;
    collecting = 0;
    repeat (16) @(posedge clk);
    if (desc_ready) begin
      $display("ERROR: desc_ready high in reset");
      errors++;
    end
    #1 rst_n = 1'b1;
    send_descriptor(5, 2, 2, 1);
    check_drops("reset inside a descriptor");

    // Random beats against the model, with the link held valid
    for (int n = 0; n < 3000; n++) begin
      int kind;
      logic last;
      kind = $urandom_range(0, 9);
      last = ($urandom_range(0, 5) == 0);
      if (kind < 2) begin
        send(last & ($urandom_range(0, 3) == 0), header($urandom_range(0, 15), $urandom_range(0, 10)));
      end else begin
        send(last, user($urandom_range(0, 7)));
      end
    end
    check_drops("3000 random beats");

    // Random descriptors, mostly well formed
    for (int n = 0; n < 400; n++) begin
      int count;
      int beats;
      count = $urandom_range(1, 8);
      beats = count;
      if ($urandom_range(0, 4) == 0) begin
        beats = $urandom_range(0, 9);
      end
      hold_cycles = $urandom_range(0, 6);
      send_descriptor($urandom_range(0, 15), count, beats, $urandom_range(0, 9) != 0);
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    check_drops("400 random descriptors");

    repeat (60) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d expected descriptors never held", expected.size());
      errors++;
    end
    $display("desc_in bench: %0d beats taken, %0d descriptors held, %0d dropped", beats_taken, held_seen, dut_drops);
    if (errors == 0) begin
      $display("PASS desc_in_tb");
    end else begin
      $display("FAIL desc_in_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
