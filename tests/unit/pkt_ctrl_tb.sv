// pkt_ctrl bench, the real top around stand-in datapath units
`timescale 1ns/1ps

package ctrl_bench_pkg;

  typedef struct {
    logic [2:0]   user;
    logic         first;
    logic [15:0]  code;
    logic [119:0] taps;
    logic [159:0] weights;
    logic [3:0]   fs;
    logic [31:0]  chip_sum;
    logic [31:0]  old_sum;
  } pass_record_t;

  pass_record_t pass_log [$];

  // Symbol that the stand-in pass engine writes
  function automatic logic [11:0] symbol_of(input logic [15:0] code, input int iteration, input int k);
    return 12'(code ^ 16'(iteration << 8) ^ 16'(k * 37));
  endfunction

  // Weights and exponent that the stand-in solver returns
  function automatic logic [159:0] weights_of(input logic [119:0] taps, input logic [19:0] nv);
    logic [159:0] weights;
    for (int i = 0; i < 8; i++) begin
      weights[20*i +: 10] = taps[20*(i % 6) +: 10] + nv[9:0] + 10'(i / 6);
      weights[20*i+10 +: 10] = taps[20*(i % 6)+10 +: 10] ^ 10'(i);
    end
    return weights;
  endfunction

  function automatic logic [3:0] fs_of(input logic [119:0] taps, input logic [19:0] nv);
    return nv[3:0] ^ taps[3:0];
  endfunction

endpackage

// Stand-in estimator: sums the first 134 chips of the slot
module chan_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [15:0]  code,
  output logic         busy,
  output logic         done,
  output logic         cb_en,
  output logic [9:0]   cb_addr,
  input  logic [63:0]  cb_rdata,
  output logic [119:0] taps,
  output logic [21:0]  energy
);

  int tick;
  int sum;
  logic [15:0] code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cb_en <= 1'b0;
      tick <= 0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      tick <= 0;
      sum <= 0;
      code_q <= code;
      cb_en <= 1'b1;
      cb_addr <= '0;
    end else if (busy) begin
      tick <= tick + 1;
      cb_en <= (tick + 1 < 67);
      cb_addr <= 10'(tick + 1);
      if (tick >= 2 && tick < 69) begin
        sum <= sum + (int'($signed(cb_rdata[31:20])) + 2048) + (int'($signed(cb_rdata[15:4])) + 2048)
                   + (int'($signed(cb_rdata[63:52])) + 2048) + (int'($signed(cb_rdata[47:36])) + 2048);
      end
      if (tick == 140) begin
        done <= 1'b1;
        energy <= 22'(sum + int'(code_q));
        for (int l = 0; l < 6; l++) begin
          taps[20*l +: 10] <= 10'(sum + l);
          taps[20*l+10 +: 10] <= 10'(code_q + 16'(l));
        end
      end
      if (done) begin
        done <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

endmodule

// Stand-in user order: stable sort by energy, largest first
module user_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [3:0]      count,
  input  logic [8*22-1:0] energy,
  output logic            done,
  output logic [23:0]     order
);

  int wait_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      wait_cycles <= 0;
    end else begin
      done <= (wait_cycles == 1);
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end
      if (start) begin
        int position [8];
        int n;
        n = int'(count);
        for (int u = 0; u < 8; u++) begin
          position[u] = u;
        end
        for (int i = 1; i < n; i++) begin
          for (int j = i; j > 0; j--) begin
            if (energy[22*position[j] +: 22] > energy[22*position[j-1] +: 22]) begin
              int keep;
              keep = position[j];
              position[j] = position[j-1];
              position[j-1] = keep;
            end
          end
        end
        for (int p = 0; p < 8; p++) begin
          order[3*p +: 3] <= 3'(position[p]);
        end
        wait_cycles <= 10;
      end
    end
  end

endmodule

// Stand-in solver
module weight_solve #(
  parameter int EQ_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [119:0]          taps,
  input  logic [19:0]           nv,
  output logic                  busy,
  output logic                  done,
  output logic [EQ_TAPS*20-1:0] weights,
  output logic [3:0]            fs
);

  int tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick <= 0;
    end else if (start) begin
      busy <= 1'b1;
      tick <= 0;
    end else if (busy) begin
      tick <= tick + 1;
      done <= (tick == 198);
      if (tick == 198) begin
        weights <= (EQ_TAPS*20)'(ctrl_bench_pkg::weights_of(taps, nv));
        fs <= ctrl_bench_pkg::fs_of(taps, nv);
      end
      if (done) begin
        busy <= 1'b0;
        done <= 1'b0;
      end
    end
  end

endmodule

// Stand-in pass engine: reads every word, writes it back plus one per chip
module pass_engine #(
  parameter int EQ_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  first_iter,
  input  logic [15:0]           code,
  input  logic [2:0]            user,
  input  logic [119:0]          taps,
  input  logic [EQ_TAPS*20-1:0] weights,
  input  logic [3:0]            fs,
  output logic                  busy,
  output logic                  done,
  output logic                  cb_en,
  output logic                  cb_we,
  output logic [9:0]            cb_addr,
  output logic [63:0]           cb_wdata,
  input  logic [63:0]           cb_rdata,
  output logic                  ss_en,
  output logic                  ss_we,
  output logic [8:0]            ss_addr,
  output logic [31:0]           ss_wdata,
  input  logic [31:0]           ss_rdata
);

  localparam int LATENCY = 37;
  localparam int FIRST = 5;
  localparam int DONE_AT = FIRST + 2047 + LATENCY;

  int tick;
  int iteration [8];
  ctrl_bench_pkg::pass_record_t record;
  logic [63:0] words [1024];

  function automatic logic [63:0] bump(input logic [63:0] word);
    logic [63:0] result;
    for (int c = 0; c < 4; c++) begin
      result[16*c +: 16] = word[16*c +: 16] + 16'd1;
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      cb_en <= 1'b0;
      cb_we <= 1'b0;
      ss_en <= 1'b0;
      ss_we <= 1'b0;
      tick <= 0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      tick <= 0;
      record.user = user;
      record.first = first_iter;
      record.code = code;
      record.taps = taps;
      record.weights = 160'(weights);
      record.fs = fs;
      record.chip_sum = 0;
      record.old_sum = 0;
      if (first_iter) begin
        iteration[user] <= 1;
      end else begin
        iteration[user] <= iteration[user] + 1;
      end
    end else if (!busy) begin
      cb_en <= 1'b0;
      cb_we <= 1'b0;
      ss_en <= 1'b0;
      ss_we <= 1'b0;
    end else begin
      int next;
      next = tick + 1;
      tick <= next;

      // Chip buffer port
      cb_en <= 1'b0;
      cb_we <= 1'b0;
      if (next >= FIRST && next < FIRST + 2048 && (next - FIRST) % 2 == 0) begin
        cb_en <= 1'b1;
        cb_addr <= 10'((next - FIRST) / 2);
      end
      if (next >= FIRST + LATENCY && next < FIRST + LATENCY + 2048 && (next - FIRST - LATENCY) % 2 == 0) begin
        cb_en <= 1'b1;
        cb_we <= 1'b1;
        cb_addr <= 10'((next - FIRST - LATENCY) / 2);
        cb_wdata <= bump(words[(next - FIRST - LATENCY) / 2]);
      end
      if (tick >= FIRST + 2 && tick < FIRST + 2 + 2048 && (tick - FIRST - 2) % 2 == 0) begin
        words[(tick - FIRST - 2) / 2] <= cb_rdata;
        for (int c = 0; c < 4; c++) begin
          record.chip_sum = record.chip_sum + 32'(cb_rdata[16*c +: 16]);
        end
      end

      // Symbol store port
      ss_en <= 1'b0;
      ss_we <= 1'b0;
      if (!record.first && next >= 20 && next < 20 + 2048 && (next - 20) % 32 == 0) begin
        ss_en <= 1'b1;
        ss_addr <= {record.user, 6'((next - 20) / 32)};
      end
      if (next >= 40 && next < 40 + 2048 && (next - 40) % 32 == 0) begin
        int j;
        j = (next - 40) / 32;
        ss_en <= 1'b1;
        ss_we <= 1'b1;
        ss_addr <= {record.user, 6'(j)};
        ss_wdata <= {8'b0, ctrl_bench_pkg::symbol_of(record.code, iteration[record.user], 2 * j + 1),
                     ctrl_bench_pkg::symbol_of(record.code, iteration[record.user], 2 * j)};
      end
      if (!record.first && tick >= 22 && tick < 22 + 2048 && (tick - 22) % 32 == 0) begin
        record.old_sum = record.old_sum + ss_rdata;
      end

      done <= (next == DONE_AT);
      if (done) begin
        busy <= 1'b0;
        done <= 1'b0;
        ctrl_bench_pkg::pass_log.push_back(record);
      end
    end
  end

endmodule

module pkt_ctrl_tb #(
  parameter int EQ_TAPS = 6
);

  import ctrl_bench_pkg::*;

  localparam logic [1:0] STRAP = 2'd2;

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
  logic        sym_ready = 1'b1;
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

  siceq #(
    .EQ_TAPS(EQ_TAPS)
  ) u_dut (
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
    .sym_ready(sym_ready),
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
    #3.3;
    forever #10 clk_cfg = ~clk_cfg;
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Packets and what is expected of them
  class Packet;
    int          tag;
    int          count;
    logic [7:0]  user_tag [8];
    logic [15:0] code [8];
    logic [11:0] sample_i [2048];
    logic [11:0] sample_q [2048];
    int          iterations;
    logic [19:0] nv;
    int          order [8];
    longint      ready_cycle;
    logic [119:0] taps [8];

    function new(input int tag_value, input int users);
      tag = tag_value;
      count = users;
      for (int u = 0; u < 8; u++) begin
        user_tag[u] = 8'($urandom);
        code[u] = 16'($urandom);
      end
      for (int n = 0; n < 2048; n++) begin
        sample_i[n] = 12'($urandom);
        sample_q[n] = 12'($urandom);
      end
    endfunction

    // Mirror the stand-in estimator and the stable sort
    function void model(input int iteration_setting, input logic [19:0] noise_var);
      int sum;
      logic [21:0] energy [8];
      iterations = (iteration_setting == 0) ? 1 : iteration_setting;
      nv = noise_var;
      sum = 0;
      for (int n = 0; n < 134; n++) begin
        sum += int'($signed(sample_i[n])) + 2048 + int'($signed(sample_q[n])) + 2048;
      end
      for (int u = 0; u < count; u++) begin
        energy[u] = 22'(sum + int'(code[u]));
        for (int l = 0; l < 6; l++) begin
          taps[u][20*l +: 10] = 10'(sum + l);
          taps[u][20*l+10 +: 10] = 10'(code[u] + 16'(l));
        end
        order[u] = u;
      end
      for (int i = 1; i < count; i++) begin
        for (int j = i; j > 0; j--) begin
          if (energy[order[j]] > energy[order[j-1]]) begin
            int keep;
            keep = order[j];
            order[j] = order[j-1];
            order[j-1] = keep;
          end
        end
      end
    endfunction
  endclass

  Packet expect_output [$];
  Packet expect_passes [$];
  int packets_out = 0;
  int counter_done = 0;
  int counter_packet_dropped = 0;
  int counter_descriptor_dropped = 0;
  int counter_fill_errors = 0;
  longint worst_packet_cycles = 0;

  // Check the east side of the chain against the west side two cycles earlier
  logic [32:0] west_history [2];

  always @(posedge clk_core) begin
    if (cycle > 4 && {smp_e_valid, smp_e_sop, smp_e_carrier, smp_e_tag, smp_e_i, smp_e_q} !== west_history[1]) begin
      fail("sample chain east side differs from the west side two cycles earlier");
    end
    west_history[1] <= west_history[0];
    west_history[0] <= {smp_w_valid, smp_w_sop, smp_w_carrier, smp_w_tag, smp_w_i, smp_w_q};
  end

  // Check the south link beat by beat
  int out_position = 0;
  int out_index = 8;
  Packet out_packet;

  always @(posedge clk_core) begin
    if (sym_valid && sym_ready && rst_core_n && !discard) begin
      if (out_packet == null) begin
        if (expect_output.size() == 0) begin
          fail("soft symbol on the south link while none is expected");
        end else begin
          out_packet = expect_output.pop_front();
          out_position = 0;
          out_index = 8;
        end
      end
      if (out_packet != null) begin
        int u;
        logic [26:0] want;
        u = out_packet.order[out_position];
        want = {out_packet.user_tag[u], 7'(out_index), symbol_of(out_packet.code[u], out_packet.iterations, out_index)};
        if (sym_data !== want || sym_last !== (out_index == 127)) begin
          fail($sformatf("packet %0d position %0d symbol %0d: got %h last %b, expected %h", out_packet.tag, out_position, out_index, sym_data, sym_last, want));
        end
        out_index++;
        if (out_index == 128) begin
          out_index = 8;
          out_position++;
          if (out_position == out_packet.count) begin
            longint span;
            span = cycle - out_packet.ready_cycle;
            if (out_packet.count == 8 && out_packet.iterations == 3 && span > worst_packet_cycles) begin
              worst_packet_cycles = span;
            end
            $display("  packet %0d out: %0d users, %0d iterations, %0d cycles from ready", out_packet.tag, out_packet.count, out_packet.iterations, span);
            out_packet = null;
            packets_out++;
          end
        end
      end
    end
  end

  // Hold each beat steady until it is taken
  logic        held_valid = 1'b0;
  logic [27:0] held_beat;

  always @(posedge clk_core) begin
    if (rst_core_n && held_valid && !sym_valid) begin
      fail("sym_valid dropped before the beat was taken");
    end
    if (rst_core_n && held_valid && sym_valid && {sym_last, sym_data} !== held_beat) begin
      fail("beat changed before it was taken");
    end
    held_valid <= sym_valid & ~sym_ready & rst_core_n;
    held_beat <= {sym_last, sym_data};
  end

  // Check each pass against the packet model
  int pass_number = 0;
  Packet pass_packet;

  bit discard = 0;

  always @(posedge clk_core) begin
    while (pass_log.size() > 0) begin
      pass_record_t got;
      got = pass_log.pop_front();
      if (discard) begin
        continue;
      end
      if (pass_packet == null) begin
        if (expect_passes.size() == 0) begin
          fail("pass run while none is expected");
          continue;
        end
        pass_packet = expect_passes.pop_front();
        pass_number = 0;
      end
      begin
        int iteration;
        int position;
        int u;
        logic [31:0] chip_sum;
        logic [31:0] old_sum;
        iteration = pass_number / pass_packet.count + 1;
        position = pass_number % pass_packet.count;
        u = pass_packet.order[position];
        chip_sum = 0;
        for (int n = 0; n < 2048; n++) begin
          logic [15:0] residual_i;
          logic [15:0] residual_q;
          residual_i = {pass_packet.sample_i[n], 4'b0} + 16'(pass_number);
          residual_q = {pass_packet.sample_q[n], 4'b0} + 16'(pass_number);
          chip_sum += 32'(residual_i) + 32'(residual_q);
        end
        old_sum = 0;
        if (iteration > 1) begin
          for (int j = 0; j < 64; j++) begin
            old_sum += {8'b0, symbol_of(pass_packet.code[u], iteration - 1, 2 * j + 1), symbol_of(pass_packet.code[u], iteration - 1, 2 * j)};
          end
        end
        if (got.user !== 3'(u) || got.first !== (iteration == 1) || got.code !== pass_packet.code[u]) begin
          fail($sformatf("packet %0d pass %0d: user %0d first %b code %h, expected %0d %b %h", pass_packet.tag, pass_number, got.user, got.first, got.code, u, iteration == 1, pass_packet.code[u]));
        end
        if (got.taps !== pass_packet.taps[u]) begin
          fail($sformatf("packet %0d pass %0d: wrong taps", pass_packet.tag, pass_number));
        end
        if (got.weights[EQ_TAPS*20-1:0] !== (EQ_TAPS*20)'(weights_of(pass_packet.taps[u], pass_packet.nv)) || got.fs !== fs_of(pass_packet.taps[u], pass_packet.nv)) begin
          fail($sformatf("packet %0d pass %0d: wrong weights or fs", pass_packet.tag, pass_number));
        end
        if (got.chip_sum !== chip_sum) begin
          fail($sformatf("packet %0d pass %0d: chip sum %h, expected %h", pass_packet.tag, pass_number, got.chip_sum, chip_sum));
        end
        if (got.old_sum !== old_sum) begin
          fail($sformatf("packet %0d pass %0d: previous symbols %h, expected %h", pass_packet.tag, pass_number, got.old_sum, old_sum));
        end
      end
      pass_number++;
      if (pass_number == pass_packet.count * pass_packet.iterations) begin
        pass_packet = null;
      end
    end
  end

  // Register port master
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

  task automatic cfg_write(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1'b1, register, value, ignored);
  endtask

  task automatic check_status(input string step);
    logic [31:0] status;
    repeat (12) @(posedge clk_cfg);
    cfg_access(1'b0, 8'h03, 32'b0, status);
    if (status !== {8'(counter_done), 8'(counter_packet_dropped), 8'(counter_descriptor_dropped), 8'(counter_fill_errors)}) begin
      fail($sformatf("%s: STATUS %h, expected %02h%02h%02h%02h", step, status, 8'(counter_done), 8'(counter_packet_dropped), 8'(counter_descriptor_dropped), 8'(counter_fill_errors)));
    end else begin
      $display("  %-44s STATUS %h", step, status);
    end
  endtask

  // Sample driver, with samples of other carriers mixed in
  task automatic send_sample(input logic sop, input logic [1:0] carrier, input logic [3:0] tag, input logic [11:0] i, input logic [11:0] q);
    #1;
    smp_w_valid = 1'b1;
    smp_w_sop = sop;
    smp_w_carrier = carrier;
    smp_w_tag = tag;
    smp_w_i = i;
    smp_w_q = q;
    @(posedge clk_core);
    #1;
    smp_w_valid = 1'b0;
    smp_w_sop = 1'($urandom);
    smp_w_carrier = 2'($urandom);
    smp_w_tag = 4'($urandom);
    smp_w_i = 12'($urandom);
    smp_w_q = 12'($urandom);
  endtask

  longint last_sample_cycle;

  task automatic send_packet(input Packet p, input int chips, input int extra, input int first = 0);
    for (int n = first; n < chips + extra; n++) begin
      if ($urandom_range(0, 4) == 0) begin
        send_sample($urandom_range(0, 1), STRAP ^ 2'($urandom_range(1, 3)), 4'($urandom), 12'($urandom), 12'($urandom));
      end
      send_sample(n == 0, STRAP, 4'(p.tag), p.sample_i[n % 2048], p.sample_q[n % 2048]);
      if (n == chips - 1) begin
        last_sample_cycle = cycle;
      end
    end
  endtask

  // Descriptor driver
  longint desc_cycle;

  task automatic send_beat(input logic last, input logic [31:0] data);
    #1;
    desc_valid = 1'b1;
    desc_last = last;
    desc_data = data;
    do @(posedge clk_core); while (!desc_ready);
    desc_cycle = cycle;
    #1;
    desc_valid = 1'b0;
    desc_last = 1'b0;
  endtask

  task automatic send_descriptor(input Packet p);
    send_beat(1'b0, {1'b1, 23'b0, 4'(p.tag), 4'(p.count)});
    for (int u = 0; u < p.count; u++) begin
      send_beat(u == p.count - 1, {1'b0, 7'b0, p.user_tag[u], p.code[u]});
    end
  endtask

  // Expect a packet to be processed with the given settings
  task automatic expect_processed(input Packet p, input int iteration_setting, input logic [19:0] noise_var);
    p.model(iteration_setting, noise_var);
    p.ready_cycle = (last_sample_cycle > desc_cycle) ? last_sample_cycle : desc_cycle;
    expect_output.push_back(p);
    expect_passes.push_back(p);
  endtask

  task automatic wait_out(input int total, input string step);
    longint start_cycle;
    start_cycle = cycle;
    while (packets_out < total && cycle - start_cycle < 400000) begin
      @(posedge clk_core);
    end
    if (packets_out < total) begin
      fail($sformatf("%s: only %0d of %0d packets came out", step, packets_out, total));
    end
  endtask

  task automatic reset_core();
    #1 rst_core_n = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1 rst_core_n = 1'b1;
  endtask

  // Random backpressure on the south link
  bit backpressure = 0;
  bit stall = 0;

  always @(posedge clk_core) begin
    #1 sym_ready = stall ? 1'b0 : backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  Packet a;
  Packet b;
  Packet c;
  Packet d;
  int total;

  // Start-offset sweep
  localparam int SWEEP_LAST_OFFSET = 8;
  localparam int SWEEP_OVERRUNS = 16;
  localparam int SWEEP_LATER = 2;
  localparam int SWEEP_PACKETS = 3 + SWEEP_OVERRUNS + 1 + SWEEP_LATER;
  localparam int SWEEP_FIRST_AFTER = 3 + SWEEP_OVERRUNS;
  localparam int SWEEP_DROP_CYCLES = 8;
  localparam int SWEEP_WAIT_CYCLES = 30000;
  localparam logic [19:0] SWEEP_NOISE = 20'h00300;

  Packet  sweep_packet [$];
  int     described = 0;
  int     link_taken = 0;
  bit     sweep_watch = 0;
  longint ready_edge;
  longint sop_edge;
  longint held_edge;
  longint block_start_edge;
  longint header_edges [$];
  longint last_edges [$];
  bit     ready_before = 1'b0;
  bit     held_before = 1'b0;
  int     phase_count [3] = '{0, 0, 0};
  string  failing_offsets = "";

  // Note the edges of the race at the ports and at the block's inputs
  // Each is the edge that opens the cycle in question. A register seen high
  // at an edge was set at the edge before, and a start of packet seen at an
  // edge acts in the cycle that the edge before opened.
  always @(posedge clk_core) begin
    if (sweep_watch) begin
      if (desc_ready && !ready_before && ready_edge < 0) begin
        ready_edge = cycle - 1;
      end
      if (ready_edge >= 0 && desc_valid && desc_ready) begin
        if (desc_data[31]) begin
          header_edges.push_back(cycle);
        end
        if (desc_last) begin
          last_edges.push_back(cycle);
        end
      end
      if (smp_w_valid && smp_w_sop && smp_w_carrier == STRAP && sop_edge < 0) begin
        sop_edge = cycle;
      end
      if (ready_edge >= 0 && u_dut.desc_held && !held_before && held_edge < 0) begin
        held_edge = cycle - 1;
      end
      if ((u_dut.fill_start || u_dut.fill_overrun) && block_start_edge < 0) begin
        block_start_edge = cycle - 1;
      end
    end
    ready_before = desc_ready;
    held_before = u_dut.desc_held;
  end

  // Offer the descriptors in packet order, each once it is described
  task automatic sweep_link();
    for (int n = 0; n < SWEEP_PACKETS; n++) begin
      wait (described > n);
      send_descriptor(sweep_packet[n]);
      link_taken = n + 1;
    end
  endtask

  // Wait a bounded time for the packets to leave
  task automatic sweep_wait_out(input string step);
    longint start_cycle;
    start_cycle = cycle;
    while (packets_out < total && cycle - start_cycle < SWEEP_WAIT_CYCLES) begin
      @(posedge clk_core);
    end
    if (packets_out < total) begin
      fail($sformatf("%s: only %0d of %0d packets came out", step, packets_out, total));
    end
  endtask

  // Sixteen overruns in a south stall, then f + 17 starts offset cycles after f is taken
  // Packet n of the section is packet t + n, so f is 2 and f + 17 is 19.
  task automatic start_offset_section(input int offset);
    string  step;
    string  order;
    int     errors_before;
    int     base_tag;
    longint taken_edge;
    longint phase;
    Packet  p [$];
    errors_before = errors;
    step = $sformatf("offset %0d", offset);

    // Begin from a core reset
    discard = 1;
    reset_core();
    expect_output.delete();
    expect_passes.delete();
    pass_log.delete();
    pass_packet = null;
    out_packet = null;
    counter_done = 0;
    counter_packet_dropped = 0;
    counter_descriptor_dropped = 0;
    counter_fill_errors = 0;
    total = packets_out;
    discard = 0;

    // Draw one-user packets t to f + 19 with their own user tags
    base_tag = (5 * offset + 3) % 16;
    for (int n = 0; n < SWEEP_PACKETS; n++) begin
      Packet drawn;
      drawn = new((base_tag + n) % 16, 1);
      drawn.user_tag[0] = 8'(8'h40 + n);
      p.push_back(drawn);
    end
    sweep_packet = p;
    described = 0;
    link_taken = 0;
    stall = 1;

    fork
      sweep_link();
      begin
        // Send t and t + 1, each described ahead of its start
        for (int n = 0; n < 2; n++) begin
          described = n + 1;
          repeat (50) @(posedge clk_core);
          send_packet(p[n], 2048, 0);
          expect_processed(p[n], 1, SWEEP_NOISE);
        end

        // Send f into the slot of t once the output of t waits at the south link
        while (sym_valid !== 1'b1) begin
          @(posedge clk_core);
        end
        described = 3;
        repeat ($urandom_range(100, 300)) @(posedge clk_core);
        send_packet(p[2], 2048, 0);
        expect_processed(p[2], 1, SWEEP_NOISE);

        // Send f + 1 to f + 16, which find no slot free
        for (int n = 3; n < SWEEP_FIRST_AFTER; n++) begin
          described = n + 1;
          repeat ($urandom_range(20, 100)) @(posedge clk_core);
          if (n == 3 && link_taken < 3) begin
            fail($sformatf("%s: descriptor of f not taken before f + 1 starts", step));
          end
          send_packet(p[n], 2048, 0);
        end
        counter_packet_dropped += SWEEP_OVERRUNS;
        check_status($sformatf("%s, sixteen overruns", step));

        // Release the south link and describe f + 17 behind the waiting descriptors
        ready_edge = -1;
        sop_edge = -1;
        held_edge = -1;
        block_start_edge = -1;
        header_edges.delete();
        last_edges.delete();
        sweep_watch = 1;
        stall = 0;
        described = SWEEP_FIRST_AFTER + 1;

        // Start f + 17 offset cycles after the edge at which f is taken
        // The consume is seen in the cycle before that edge, so an offset of
        // 0 drives the first sample at once.
        do begin
          @(posedge clk_core);
          #0.5;
        end while (u_dut.desc_consume !== 1'b1);
        taken_edge = cycle;
        repeat (offset) @(posedge clk_core);
        send_sample(1'b1, STRAP, 4'(p[SWEEP_FIRST_AFTER].tag), p[SWEEP_FIRST_AFTER].sample_i[0], p[SWEEP_FIRST_AFTER].sample_q[0]);
        send_packet(p[SWEEP_FIRST_AFTER], 2048, 0, 1);
        expect_processed(p[SWEEP_FIRST_AFTER], 1, SWEEP_NOISE);
        counter_descriptor_dropped += SWEEP_OVERRUNS;

        // Check the race as it was met
        if (ready_edge != taken_edge) begin
          fail($sformatf("%s: desc_ready rose at edge %0d, f was taken at %0d", step, ready_edge, taken_edge));
        end
        if (sop_edge != taken_edge + offset) begin
          fail($sformatf("%s: f + 17 entered at R + %0d", step, sop_edge - taken_edge));
        end
        if (last_edges.size() < 1 || held_edge < 0 || block_start_edge < 0) begin
          fail($sformatf("%s: descriptor of f + 1 or start of f + 17 not seen after R", step));
        end else begin
          phase = block_start_edge - held_edge;
          if (phase < 0) begin
            phase_count[0]++;
            order = "start first";
          end else if (phase == 0) begin
            phase_count[1]++;
            order = "same cycle";
          end else begin
            phase_count[2]++;
            order = "descriptor first";
          end
          $display("  %s: f taken at R = %0d, f + 1 described at R + %0d to R + %0d and held from R + %0d, f + 17 starts at R + %0d, %s",
                   step, taken_edge, header_edges[0] - taken_edge, last_edges[0] - taken_edge, held_edge - taken_edge,
                   block_start_edge - taken_edge, order);
          if (header_edges.size() < 2 || header_edges[1] - last_edges[0] > SWEEP_DROP_CYCLES) begin
            fail($sformatf("%s: descriptor of f + 1 not dropped within %0d cycles of its last beat", step, SWEEP_DROP_CYCLES));
          end
        end

        // Send the later packets, each described 300 cycles ahead of its start
        for (int n = SWEEP_FIRST_AFTER + 1; n < SWEEP_PACKETS; n++) begin
          repeat (200) @(posedge clk_core);
          described = n + 1;
          repeat (300) @(posedge clk_core);
          send_packet(p[n], 2048, 0);
          expect_processed(p[n], 1, SWEEP_NOISE);
        end
      end
    join

    // Wait for t, t + 1, f, f + 17 and the later packets, and one pass more for anything else
    total += 3 + 1 + SWEEP_LATER;
    sweep_wait_out(step);
    repeat (3000) @(posedge clk_core);
    sweep_watch = 0;
    counter_done += 3 + 1 + SWEEP_LATER;
    check_status($sformatf("%s, at the end", step));
    if (expect_output.size() != 0 || expect_passes.size() != 0) begin
      fail($sformatf("%s: %0d packets expected but not out", step, expect_output.size()));
    end
    if (errors != errors_before) begin
      failing_offsets = $sformatf("%s %0d", failing_offsets, offset);
    end
    $display("  %s: %s", step, (errors == errors_before) ? "pass" : "FAIL");
  endtask

  initial begin
    $display("pkt_ctrl bench, EQ_TAPS %0d", EQ_TAPS);
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    total = 0;

    // One full packet, eight users, three iterations, descriptor first
    a = new(0, 8);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 3, 20'h100);
    wait_out(++total, "full packet");
    counter_done++;
    check_status("eight users, three iterations");

    // Packet first, then its descriptor, the next one filling meanwhile
    cfg_write(8'h01, 32'h2);
    cfg_write(8'h02, 32'h12345);
    a = new(1, 3);
    b = new(2, 1);
    send_packet(a, 2048, 0);
    send_descriptor(a);
    expect_processed(a, 2, 20'h12345);
    fork
      send_descriptor(b);
      begin
        repeat (200) @(posedge clk_core);
        send_packet(b, 2048, 0);
      end
      begin
        repeat (3000) @(posedge clk_core);
        cfg_write(8'h01, 32'h0);
      end
    join
    expect_processed(b, 0, 20'h12345);
    total += 2;
    wait_out(total, "two packets back to back");
    counter_done += 2;
    check_status("write during a packet applies to the next");

    // Short packet, then a stale descriptor for it
    cfg_write(8'h01, 32'h1);
    a = new(3, 2);
    b = new(4, 2);
    send_packet(a, 700, 0);
    send_packet(b, 2048, 0);
    counter_fill_errors++;
    send_descriptor(a);
    counter_descriptor_dropped++;
    send_descriptor(b);
    expect_processed(b, 1, 20'h12345);
    wait_out(++total, "short packet");
    counter_done++;
    check_status("short packet, stale descriptor");

    // Over-long packet is processed and counted once
    a = new(5, 2);
    send_descriptor(a);
    send_packet(a, 2048, 30);
    counter_fill_errors++;
    expect_processed(a, 1, 20'h12345);
    wait_out(++total, "over-long packet");
    counter_done++;
    check_status("over-long packet");

    // Overrun: engine busy, the full slot bound, a third packet arrives
    cfg_write(8'h01, 32'h3);
    a = new(6, 8);
    b = new(7, 2);
    c = new(8, 2);
    d = new(9, 2);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 3, 20'h12345);
    send_packet(b, 2048, 0);
    send_descriptor(b);
    expect_processed(b, 3, 20'h12345);
    send_packet(c, 2048, 0);
    counter_packet_dropped++;
    fork
      send_descriptor(c);
      begin
        wait_out(total + 1, "overrun, first packet");
        repeat (100) @(posedge clk_core);
        send_packet(d, 2048, 0);
      end
    join
    counter_descriptor_dropped++;
    send_descriptor(d);
    expect_processed(d, 3, 20'h12345);
    total += 3;
    wait_out(total, "overrun");
    counter_done += 3;
    check_status("overrun and a late descriptor");

    // Displacement: engine busy, the full slot has no descriptor
    a = new(10, 4);
    b = new(11, 2);
    c = new(12, 2);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 3, 20'h12345);
    send_packet(b, 2048, 0);
    send_packet(c, 2048, 0);
    counter_packet_dropped++;
    send_descriptor(b);
    counter_descriptor_dropped++;
    send_descriptor(c);
    expect_processed(c, 3, 20'h12345);
    total += 2;
    wait_out(total, "displacement");
    counter_done += 2;
    check_status("displaced packet");

    // Stale packet: a newer descriptor meets an older full packet
    cfg_write(8'h01, 32'h1);
    a = new(13, 2);
    b = new(14, 5);
    send_packet(a, 2048, 0);
    send_descriptor(b);
    counter_packet_dropped++;
    send_packet(b, 2048, 0);
    expect_processed(b, 1, 20'h12345);
    wait_out(++total, "stale packet");
    counter_done++;
    check_status("stale packet, early descriptor");

    // Backpressure on the south link across packets
    cfg_write(8'h01, 32'h2);
    backpressure = 1;
    a = new(15, 8);
    b = new(0, 8);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 2, 20'h12345);
    send_descriptor(b);
    send_packet(b, 2048, 0);
    expect_processed(b, 2, 20'h12345);
    total += 2;
    wait_out(total, "backpressure");
    counter_done += 2;
    backpressure = 0;
    check_status("backpressure across two packets");

    // Two full slots without descriptors: the older one gives way
    cfg_write(8'h01, 32'h1);
    a = new(1, 2);
    b = new(2, 2);
    c = new(3, 3);
    send_packet(a, 2048, 0);
    send_packet(b, 2048, 0);
    send_packet(c, 2048, 0);
    counter_packet_dropped++;
    send_descriptor(b);
    expect_processed(b, 1, 20'h12345);
    send_descriptor(c);
    expect_processed(c, 1, 20'h12345);
    total += 2;
    wait_out(total, "older full slot displaced");
    counter_done += 2;
    check_status("older of two full slots displaced");

    // South link stalled while the next packet reuses the same regions
    stall = 1;
    a = new(4, 3);
    b = new(5, 3);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 1, 20'h12345);
    send_descriptor(b);
    send_packet(b, 2048, 0);
    expect_processed(b, 1, 20'h12345);
    repeat (30000) @(posedge clk_core);
    stall = 0;
    total += 2;
    wait_out(total, "stalled south link");
    counter_done += 2;
    check_status("drain interlock across packets");

    // Core reset in the middle of processing, then a clean packet
    cfg_write(8'h01, 32'h2);
    discard = 1;
    a = new(1, 4);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    repeat (9000) @(posedge clk_core);
    reset_core();
    expect_output.delete();
    expect_passes.delete();
    pass_log.delete();
    pass_packet = null;
    out_packet = null;
    counter_done = 0;
    counter_packet_dropped = 0;
    counter_descriptor_dropped = 0;
    counter_fill_errors = 0;
    discard = 0;
    check_status("core reset clears the counters");
    cfg_write(8'h02, 32'h00777);
    a = new(2, 3);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 2, 20'h00777);
    wait_out(++total, "after a core reset");
    counter_done++;
    check_status("packet after a core reset");

    // Core reset in the middle of a fill, then a packet right away
    a = new(3, 2);
    fork
      send_packet(a, 2048, 0);
      begin
        repeat (1500) @(posedge clk_core);
        reset_core();
      end
    join
    counter_done = 0;
    a = new(4, 6);
    fork
      send_descriptor(a);
      send_packet(a, 2048, 0);
    join
    expect_processed(a, 2, 20'h00777);
    wait_out(++total, "after a reset in a fill");
    counter_done++;
    check_status("core reset during a fill");

    // Configuration reset returns the registers to their reset values
    #1 rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk_cfg);
    #1 rst_cfg_n = 1'b1;
    check_status("status kept through a configuration reset");
    a = new(5, 2);
    send_descriptor(a);
    send_packet(a, 2048, 0);
    expect_processed(a, 3, 20'h00100);
    wait_out(++total, "after a configuration reset");
    counter_done++;
    check_status("packet after a configuration reset");

    // Sweep the start of f + 17 against the release of f
    $display("start-offset sweep, offsets 0 to %0d", SWEEP_LAST_OFFSET);
    cfg_write(8'h01, 32'h1);
    cfg_write(8'h02, 32'(SWEEP_NOISE));
    for (int offset = 0; offset <= SWEEP_LAST_OFFSET; offset++) begin
      start_offset_section(offset);
    end
    if (phase_count[0] == 0 || phase_count[1] == 0 || phase_count[2] == 0) begin
      fail($sformatf("start-offset sweep: f + 17 started %0d times before, %0d in and %0d after the cycle in which f + 1 was held",
                     phase_count[0], phase_count[1], phase_count[2]));
    end
    $display("start-offset sweep: offsets failing:%s", (failing_offsets == "") ? " none" : failing_offsets);

    repeat (100) @(posedge clk_core);
    if (expect_output.size() != 0 || expect_passes.size() != 0 || pass_log.size() != 0) begin
      fail("expected work left over at the end");
    end
    $display("pkt_ctrl bench: %0d packets out, 8 users at 3 iterations took at most %0d cycles", packets_out, worst_packet_cycles);
    if (errors == 0) begin
      $display("PASS pkt_ctrl_tb");
    end else begin
      $display("FAIL pkt_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL pkt_ctrl_tb: timeout");
    $finish;
  end

endmodule
