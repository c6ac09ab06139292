// siceq top-level testbench

module siceq_tb;

  import siceq_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PACKETS = 128;
  localparam int MAX_DESCRIPTORS = 256;
  localparam int REAL_RATE_STEP = 4096;
  localparam int REAL_RATE_PERIOD = 120000;
  localparam int PORT_STOP_CYCLES = 4;
  localparam int READY_AFTER_RESET = 8;
  localparam int CLAIM_AFTER_RESET = 8;
  localparam int STALL_PACKETS = 20;
  localparam int STALL_RELEASE = 13;
  localparam int STALL_QUIET_CYCLES = 8000;
  localparam int CUT_PACKETS = 8;
  localparam int CUT_CHIPS = 300;
  localparam int CUT_FULL_PACKETS = 9;
  localparam int CUT_GAP_CYCLES = 3000;
  localparam int MARK_PACKETS = 18;
  localparam int MARK_FIRST_TAG = 6;
  localparam int MARK_GAP_CYCLES = 100;
  localparam int MARK_DESC_DELAY = 400;
  localparam int MARK_DESC_LEAD = 300;
  localparam int DISPLACE_PACKETS = 4;
  localparam int DISPLACE_FIRST_TAG = 13;
  localparam int DISPLACE_DESC_DELAY = 50;
  localparam int OVERRUN_COUNT = 15;
  localparam int OVERRUN_LATE_PACKETS = 12;
  localparam int OVERRUN_PACKETS = 3 + OVERRUN_COUNT + OVERRUN_LATE_PACKETS;
  localparam int OVERRUN_FIRST_TAG = 3;
  localparam int OVERRUN_LATE_GAP_CYCLES = 3000;
  localparam int OVERRUN_DESC_LEAD = 300;
  localparam int OVERRUN_SIXTEEN_COUNT = 16;
  localparam int OVERRUN_LONG_COUNT = 33;
  localparam int OVERRUN_AFTER_PACKETS = 13;
  localparam int RACE_SIXTEEN_START = 2;
  localparam int RACE_LONG_START = 30;
  localparam int RACE_DROP_CYCLES = 8;
  localparam int MALFORMED_COUNT = 9;
  localparam int MALFORMED_FIRST_TAG = 10;
  localparam int MALFORMED_GAP_CYCLES = 100;
  localparam int MALFORMED_START_DELAY = 200;
  localparam int MALFORMED_DESC_LEAD = 300;
  localparam int MALFORMED_LONG_COUNT = 17;
  localparam int LATE_PACKETS = 10;
  localparam int LATE_DISPLACED = LATE_PACKETS - 2;
  localparam int LATE_FIRST_TAG = 4;
  localparam int LATE_DESC_DELAY = 50;
  localparam int LEAVE_LIMIT = 60000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int OTHER_NONE = 0;
  localparam int OTHER_RANDOM = 1;
  localparam int OTHER_REAL = 2;

  `include "tb/siceq_dut.svh"

  `include "tb/siceq_bench.svh"

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(CFG_PERIOD / 2.0);
      clk_cfg = ~clk_cfg;
    end
  end

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog expired at %0t with %0d symbols still expected", $realtime, sym_expected.size()));
  end

  // Core side links

  typedef struct {
    chain_beat_t beat;
    int packet;
    int chip;
  } own_sample_t;

  typedef struct {
    bit last;
    bit [31:0] data;
    int descriptor;
  } desc_beat_t;

  typedef struct {
    bit [26:0] data0;
    bit [26:0] data1;
    int packet;
    int position;
    int user;
  } sym_expect_t;

  // Sample chain state
  own_sample_t own_queue[$];
  chain_beat_t chain_history[8];
  bit chain_match[8];
  int chain_latency = 0;
  bit own_rate_real = 1'b0;
  int own_percent = 100;
  int own_phase = 0;
  int own_packet_on_port = -1;
  int own_chip_on_port = -1;
  int other_mode = OTHER_RANDOM;
  int other_percent = 30;
  int other_phase[4];
  bit other_pending[4];

  // Descriptor link state
  desc_beat_t desc_queue[$];
  desc_beat_t desc_current;
  bit desc_offering = 1'b0;
  bit desc_filler = 1'b0;
  int desc_gap_percent = 0;
  bit desc_junk_fields = 1'b0;
  int descriptor_count = 0;
  longint desc_first_cycle[MAX_DESCRIPTORS];
  longint desc_last_cycle[MAX_DESCRIPTORS];
  longint desc_ready_low_cycle = -1;

  // Soft-symbol link state
  sym_expect_t sym_expected[$];
  int sym_ready_mode = READY_ALWAYS;
  int sym_ready_percent = 100;
  bit sym_holding = 1'b0;
  logic [26:0] sym_held_data = 27'd0;
  logic sym_held_last = 1'b0;
  longint symbols_checked = 0;

  // Reset observation
  bit core_judging = 1'b0;
  int core_reset_edges = 0;
  int core_release_edges = -1;
  int ready_rise_latency = -1;
  int worst_ready_rise = 0;

  // Packets
  packet_source source_of[MAX_PACKETS];
  packet_model model_of[MAX_PACKETS];
  int packet_count = 0;
  int packet_tag[MAX_PACKETS];
  int packet_ctrl[MAX_PACKETS][2];
  int packet_noise[MAX_PACKETS][2];
  int packet_alternatives[MAX_PACKETS];
  bit packet_alive[MAX_PACKETS][2];
  int packet_descriptor[MAX_PACKETS];
  longint packet_last_sample_cycle[MAX_PACKETS];
  longint packet_first_beat_cycle[MAX_PACKETS];
  longint packet_done_cycle[MAX_PACKETS];
  int packet_beats_checked[MAX_PACKETS];
  int packet_beats_total[MAX_PACKETS];
  int packet_sent_chip[MAX_PACKETS];
  bit packet_killed[MAX_PACKETS];

  // Packets that may leave or be dropped, expected once a beat carries their user tag
  int claim_queue[$];
  int claim_left[$];
  int claim_ctrl = 1;
  int claim_noise = 0;

  // Expected status counters
  int expect_done = 0;
  int expect_pkt_dropped = 0;
  int expect_desc_dropped = 0;
  int expect_fill_errors = 0;

  initial begin
    foreach (chain_history[k]) begin
      chain_history[k] = '0;
      chain_match[k] = 1'b1;
    end
    foreach (other_phase[k]) begin
      other_phase[k] = k * 29000;
      other_pending[k] = 1'b0;
    end
    foreach (desc_last_cycle[k]) begin
      desc_first_cycle[k] = -1;
      desc_last_cycle[k] = -1;
    end
    for (int p = 0; p < MAX_PACKETS; p++) begin
      packet_last_sample_cycle[p] = -1;
      packet_first_beat_cycle[p] = -1;
      packet_done_cycle[p] = -1;
      packet_beats_checked[p] = 0;
      packet_beats_total[p] = 0;
      packet_sent_chip[p] = -1;
      packet_killed[p] = 1'b0;
      packet_descriptor[p] = -1;
      packet_alternatives[p] = 1;
      packet_alive[p][0] = 1'b0;
      packet_alive[p][1] = 1'b0;
    end
    desc_current = '{last: 1'b0, data: 32'd0, descriptor: -1};
  end

  function automatic chain_beat_t west_beat();
    return '{valid: smp_w_valid, sop: smp_w_sop, carrier: smp_w_carrier, tag: smp_w_tag, i: smp_w_i, q: smp_w_q};
  endfunction

  function automatic chain_beat_t east_beat();
    return '{valid: smp_e_valid, sop: smp_e_sop, carrier: smp_e_carrier, tag: smp_e_tag, i: smp_e_i, q: smp_e_q};
  endfunction

  function automatic chain_beat_t idle_beat();
    chain_beat_t beat;
    beat = chain_beat_t'($urandom);
    beat.valid = 1'b0;
    return beat;
  endfunction

  function automatic chain_beat_t other_beat(int carrier);
    chain_beat_t beat;
    beat = chain_beat_t'($urandom);
    beat.valid = 1'b1;
    beat.carrier = 2'(carrier);
    beat.sop = ($urandom_range(0, 511) == 0);
    return beat;
  endfunction

  // Check the chain and record the own samples that entered
  function automatic void sample_chain();
    chain_beat_t east;
    chain_history[core_cycle % 8] = west_beat();
    if (own_packet_on_port >= 0) begin
      packet_sent_chip[own_packet_on_port] = own_chip_on_port;
      if (own_chip_on_port == CHIPS - 1) begin
        packet_last_sample_cycle[own_packet_on_port] = core_cycle;
      end
    end
    if (core_cycle < 6) begin
      return;
    end
    east = east_beat();

    // Find the latency over the first cycles, then hold it to two
    if (core_cycle <= 40) begin
      for (int lag = 1; lag < 6; lag++) begin
        if (east !== chain_history[(core_cycle - lag) % 8]) begin
          chain_match[lag] = 1'b0;
        end
      end
      if (core_cycle == 40) begin
        chain_latency = 0;
        for (int lag = 5; lag >= 1; lag--) begin
          if (chain_match[lag]) begin
            chain_latency = lag;
          end
        end
        $display("chain: west to east in %0d cycles", chain_latency);
        if (chain_latency != 2) begin
          fail($sformatf("sample chain latency is %0d cycles, the interface guide gives 2", chain_latency));
        end
      end
    end else if (east !== chain_history[(core_cycle - 2) % 8]) begin
      fail($sformatf("sample chain at cycle %0d: east %h, west two cycles earlier %h",
                     core_cycle, east, chain_history[(core_cycle - 2) % 8]));
    end
  endfunction

  // Pick the next beat of the sample chain
  function automatic void drive_chain();
    chain_beat_t beat;
    bit own_slot;
    bit sent;
    own_sample_t sample;
    beat = idle_beat();
    own_packet_on_port = -1;
    own_chip_on_port = -1;
    sent = 1'b0;

    // Decide whether the own carrier has a sample this cycle
    if (own_rate_real) begin
      own_phase += REAL_RATE_STEP;
      own_slot = (own_phase >= REAL_RATE_PERIOD);
      if (own_slot) begin
        own_phase -= REAL_RATE_PERIOD;
      end
    end else begin
      own_slot = ($urandom_range(1, 100) <= own_percent);
    end
    if (own_slot && own_queue.size() > 0) begin
      sample = own_queue.pop_front();
      beat = sample.beat;
      own_packet_on_port = sample.packet;
      own_chip_on_port = sample.chip;
      sent = 1'b1;
    end

    // Fill free cycles with the other carriers
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (carrier != int'(strap_pos) && other_mode == OTHER_REAL) begin
        other_phase[carrier] += REAL_RATE_STEP;
        if (other_phase[carrier] >= REAL_RATE_PERIOD) begin
          other_phase[carrier] -= REAL_RATE_PERIOD;
          other_pending[carrier] = 1'b1;
        end
      end
    end
    if (!sent && other_mode == OTHER_REAL) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (!sent && other_pending[carrier]) begin
          beat = other_beat(carrier);
          other_pending[carrier] = 1'b0;
          sent = 1'b1;
        end
      end
    end
    if (!sent && other_mode == OTHER_RANDOM && $urandom_range(1, 100) <= other_percent) begin
      beat = other_beat((int'(strap_pos) + $urandom_range(1, 3)) % 4);
    end

    smp_w_valid = beat.valid;
    smp_w_sop = beat.sop;
    smp_w_carrier = beat.carrier;
    smp_w_tag = beat.tag;
    smp_w_i = beat.i;
    smp_w_q = beat.q;
  endfunction

  // Take descriptor beats at the edge
  function automatic void sample_desc();
    if (desc_ready !== 1'b1) begin
      desc_ready_low_cycle = core_cycle;
    end
    if (desc_valid && desc_ready === 1'b1) begin
      if (desc_current.descriptor >= 0 && desc_first_cycle[desc_current.descriptor] < 0) begin
        desc_first_cycle[desc_current.descriptor] = core_cycle;
      end
      if (desc_current.descriptor >= 0 && desc_current.last) begin
        desc_last_cycle[desc_current.descriptor] = core_cycle;
      end
      desc_offering = 1'b0;
    end
  endfunction

  function automatic void drive_desc();
    if (!desc_offering) begin
      if (desc_queue.size() > 0 && $urandom_range(1, 100) > desc_gap_percent) begin
        desc_current = desc_queue.pop_front();
        desc_offering = 1'b1;
      end else if (desc_filler && desc_queue.size() == 0) begin
        desc_current = '{last: 1'b0, data: {1'b0, 7'd0, 8'($urandom), 16'($urandom)}, descriptor: -1};
        desc_offering = 1'b1;
      end
    end
    desc_valid = desc_offering;
    desc_last = desc_offering ? desc_current.last : 1'($urandom);
    desc_data = desc_offering ? desc_current.data : 32'($urandom);
  endfunction

  function automatic string soft_text(bit [26:0] beat);
    return $sformatf("tag 0x%02h symbol %0d I %0d Q %0d", beat[26:19], beat[18:12],
                     signed_field(beat[5:0], 6), signed_field(beat[11:6], 6));
  endfunction

  // Expect the next listed packet whose user tag the beat carries
  // The listed packets ahead of it can no longer leave, so they are taken
  // as dropped. A beat that names no listed packet is left to fail.
  function automatic void claim_packet(bit [7:0] user_tag);
    int index;
    int p;
    index = -1;
    foreach (claim_queue[k]) begin
      if (index < 0 && source_of[claim_queue[k]].user_tag[0] == user_tag) begin
        index = k;
      end
    end
    if (index < 0) begin
      for (int q = 0; q < packet_count; q++) begin
        if (source_of[q].user_tag[0] == user_tag) begin
          $display("MISMATCH user tag 0x%02h belongs to packet %0d (tag %0d), which can no longer leave", user_tag,
                   q, packet_tag[q]);
        end
      end
      return;
    end
    repeat (index) begin
      p = claim_queue.pop_front();
      $display("packet %0d (tag %0d): passed over, taken as dropped", p, packet_tag[p]);
    end
    p = claim_queue.pop_front();
    claim_left.push_back(p);
    expect_packet(p, claim_ctrl, claim_noise);
    $display("packet %0d (tag %0d): first beat at cycle %0d", p, packet_tag[p], core_cycle);
  endfunction

  // Compare a taken soft symbol with the model
  function automatic void check_symbol();
    sym_expect_t expected;
    int p;
    bit any;
    bit expected_last;
    if (sym_expected.size() == 0 && claim_queue.size() > 0) begin
      claim_packet(sym_data[26:19]);
    end
    if (sym_expected.size() == 0) begin
      fail($sformatf("soft symbol taken with no packet expected: %s last %0b", soft_text(sym_data), sym_last));
    end
    expected = sym_expected.pop_front();
    p = expected.packet;
    expected_last = (expected.data0[18:12] == 7'd127);
    if (sym_data !== expected.data0 || sym_last !== expected_last) begin
      packet_alive[p][0] = 1'b0;
    end
    if (sym_data !== expected.data1 || sym_last !== expected_last) begin
      packet_alive[p][1] = 1'b0;
    end
    any = packet_alive[p][0] || (packet_alternatives[p] > 1 && packet_alive[p][1]);
    if (!any) begin
      $display("MISMATCH packet %0d (tag %0d), position %0d, user %0d, symbol %0d, beat %0d of the packet",
               p, packet_tag[p], expected.position, expected.user, expected.data0[18:12], packet_beats_checked[p]);
      $display("  expected %s last %0b (CTRL %0d, NOISE_VAR %0d)", soft_text(expected.data0), expected_last,
               packet_ctrl[p][0], packet_noise[p][0]);
      if (packet_alternatives[p] > 1) begin
        $display("  or       %s last %0b (CTRL %0d, NOISE_VAR %0d)", soft_text(expected.data1), expected_last,
                 packet_ctrl[p][1], packet_noise[p][1]);
      end
      $display("  got      %s last %0b", soft_text(sym_data), sym_last);
      model_of[p].report();
      fail("soft symbol differs from the model");
    end
    symbols_checked++;
    if (packet_beats_checked[p] == 0) begin
      packet_first_beat_cycle[p] = core_cycle;
    end
    packet_beats_checked[p]++;
    if (packet_beats_checked[p] == packet_beats_total[p]) begin
      packet_done_cycle[p] = core_cycle;
      expect_done++;
      $display("packet %0d (tag %0d, %0d users): %0d symbols checked, done at cycle %0d, %0d symbols in the run",
               p, packet_tag[p], source_of[p].user_count, packet_beats_total[p], core_cycle, symbols_checked);
    end
  endfunction

  function automatic void sample_sym();
    if (!core_judging) begin
      return;
    end
    if (rst_core_n && sym_holding) begin
      if (sym_valid !== 1'b1 || sym_data !== sym_held_data || sym_last !== sym_held_last) begin
        fail($sformatf("sym_valid beat changed before it was taken: held %s, now valid %0b %s",
                       soft_text(sym_held_data), sym_valid, soft_text(sym_data)));
      end
    end
    if (sym_valid === 1'b1 && sym_ready) begin
      check_symbol();
    end
    sym_holding = (sym_valid === 1'b1) && !sym_ready;
    sym_held_data = sym_data;
    sym_held_last = sym_last;
  endfunction

  function automatic void drive_sym();
    case (sym_ready_mode)
      READY_ALWAYS: sym_ready = 1'b1;
      READY_LOW: sym_ready = 1'b0;
      default: sym_ready = ($urandom_range(1, 100) <= sym_ready_percent);
    endcase
  endfunction

  // Follow the core reset as the ports see it
  function automatic void sample_reset();
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = -1;
      if (core_reset_edges >= PORT_STOP_CYCLES) begin
        if (desc_ready !== 1'b0 || sym_valid !== 1'b0) begin
          fail($sformatf("core reset for %0d cycles but desc_ready %b sym_valid %b", core_reset_edges,
                         desc_ready, sym_valid));
        end
      end
      if (core_reset_edges == PORT_STOP_CYCLES) begin
        core_judging = 1'b1;
        for (int i = 0; i < sym_expected.size(); i++) begin
          packet_killed[sym_expected[i].packet] = 1'b1;
        end
        sym_expected.delete();
        sym_holding = 1'b0;
        expect_done = 0;
        expect_pkt_dropped = 0;
        expect_desc_dropped = 0;
        expect_fill_errors = 0;
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges >= 0) begin
        core_release_edges++;
        if (desc_ready === 1'b1 && ready_rise_latency < 0) begin
          ready_rise_latency = core_release_edges;
          worst_ready_rise = (ready_rise_latency > worst_ready_rise) ? ready_rise_latency : worst_ready_rise;
        end
      end
      if (core_judging && ($isunknown(desc_ready) || $isunknown(sym_valid))) begin
        fail($sformatf("unknown on desc_ready %b or sym_valid %b after reset", desc_ready, sym_valid));
      end
    end
  endfunction

  function automatic void sample_core();
    sample_chain();
    sample_reset();
    sample_desc();
    sample_sym();
  endfunction

  function automatic void drive_core();
    drive_chain();
    drive_desc();
    drive_sym();
  endfunction

  // Register master and eastern copies

  logic prev_w_req = 1'b0;
  logic prev_w_we = 1'b0;
  logic [9:0] prev_w_addr = 10'd0;
  logic [31:0] prev_w_wdata = 32'd0;
  logic prev_e_ack = 1'b0;
  logic [31:0] prev_e_rdata = 32'd0;
  int master_copy = 0;
  int cycles_since_own = 100;
  bit cfg_judging = 1'b0;
  int cfg_reset_edges = 0;

  // Eastern copies at distance 1 to 3
  bit east_req[4];
  bit east_we[4];
  bit [9:0] east_addr[4];
  bit [31:0] east_wdata[4];
  bit east_own_ack[4];
  bit [31:0] east_own_rdata[4];
  bit east_out_ack[4];
  bit [31:0] east_out_rdata[4];
  bit [31:0] east_regs[4][4];
  int east_writes[4];

  initial begin
    for (int m = 0; m < 4; m++) begin
      east_req[m] = 1'b0;
      east_we[m] = 1'b0;
      east_addr[m] = 10'd0;
      east_wdata[m] = 32'd0;
      east_own_ack[m] = 1'b0;
      east_own_rdata[m] = 32'd0;
      east_out_ack[m] = 1'b0;
      east_out_rdata[m] = 32'd0;
      east_writes[m] = 0;
      east_regs[m][0] = 32'h51ce_0106;
      east_regs[m][1] = 32'(CTRL_RESET);
      east_regs[m][2] = 32'(NOISE_VAR_RESET);
      east_regs[m][3] = 32'h0;
    end
  end

  function automatic int east_count();
    return 3 - int'(strap_pos);
  endfunction

  // Step the eastern copies by one clk_cfg edge
  function automatic void step_east();
    bit next_req[4];
    bit next_we[4];
    bit [9:0] next_addr[4];
    bit [31:0] next_wdata[4];
    bit next_own_ack[4];
    bit [31:0] next_own_rdata[4];
    bit next_out_ack[4];
    bit [31:0] next_out_rdata[4];
    bit claim;
    for (int m = 1; m <= east_count(); m++) begin
      if (m == 1) begin
        next_req[m] = cfg_e_req;
        next_we[m] = cfg_e_we;
        next_addr[m] = cfg_e_addr;
        next_wdata[m] = cfg_e_wdata;
      end else begin
        next_req[m] = east_req[m - 1];
        next_we[m] = east_we[m - 1];
        next_addr[m] = east_addr[m - 1];
        next_wdata[m] = east_wdata[m - 1];
      end
      // The eastern copies share this copy's configuration reset, during
      // which they claim nothing. The forward stage has no reset, so its
      // power-up word reaches them only while the row is held in reset.
      claim = rst_cfg_n && east_req[m] && (int'(east_addr[m][9:8]) == int'(strap_pos) + m);
      next_own_ack[m] = claim;
      next_own_rdata[m] = claim ? east_own_rdata[m] : 32'd0;
      if (claim && !east_own_ack[m]) begin
        if (east_we[m]) begin
          east_writes[m]++;
          if (east_addr[m][7:0] == ADDR_CTRL) begin
            east_regs[m][1] = east_wdata[m] & 32'h3;
          end else if (east_addr[m][7:0] == ADDR_NOISE_VAR) begin
            east_regs[m][2] = east_wdata[m] & 32'hfffff;
          end
          next_own_rdata[m] = 32'd0;
        end else begin
          next_own_rdata[m] = (east_addr[m][7:0] < 8'd4) ? east_regs[m][east_addr[m][1:0]] : 32'd0;
        end
      end
      next_out_ack[m] = east_own_ack[m] | ((m < east_count()) ? east_out_ack[m + 1] : 1'b0);
      next_out_rdata[m] = east_own_rdata[m] | ((m < east_count()) ? east_out_rdata[m + 1] : 32'd0);
    end
    for (int m = 1; m <= east_count(); m++) begin
      east_req[m] = next_req[m];
      east_we[m] = next_we[m];
      east_addr[m] = next_addr[m];
      east_wdata[m] = next_wdata[m];
      east_own_ack[m] = next_own_ack[m];
      east_own_rdata[m] = next_own_rdata[m];
      east_out_ack[m] = next_out_ack[m];
      east_out_rdata[m] = next_out_rdata[m];
    end
  endfunction

  // Check the forwarded request and the returned acknowledge, then step the eastern copies
  function automatic void sample_cfg();
    if (cfg_cycle > 3) begin
      if (cfg_e_req !== prev_w_req || cfg_e_we !== prev_w_we || cfg_e_addr !== prev_w_addr ||
          cfg_e_wdata !== prev_w_wdata) begin
        fail($sformatf("cfg_e_* at clk_cfg cycle %0d is req %b we %b addr %h wdata %h, west one cycle earlier %b %b %h %h",
                       cfg_cycle, cfg_e_req, cfg_e_we, cfg_e_addr, cfg_e_wdata, prev_w_req, prev_w_we,
                       prev_w_addr, prev_w_wdata));
      end
    end
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= PORT_STOP_CYCLES) begin
        cfg_judging = 1'b1;
      end
    end else begin
      cfg_reset_edges = 0;
    end
    if (cfg_w_req && master_copy == int'(strap_pos)) begin
      cycles_since_own = 0;
    end else if (cycles_since_own < 100) begin
      cycles_since_own++;
    end

    // Hold the west outputs to the eastern ones while this copy has nothing of its own
    if (cfg_judging && cycles_since_own > 6) begin
      if (cfg_w_ack !== prev_e_ack || cfg_w_rdata !== prev_e_rdata) begin
        fail($sformatf("cfg_w_ack %b rdata %h at clk_cfg cycle %0d, but the eastern copy gave %b %h and this copy has no claim",
                       cfg_w_ack, cfg_w_rdata, cfg_cycle, prev_e_ack, prev_e_rdata));
      end
    end
    prev_w_req = cfg_w_req;
    prev_w_we = cfg_w_we;
    prev_w_addr = cfg_w_addr;
    prev_w_wdata = cfg_w_wdata;
    prev_e_ack = cfg_e_ack;
    prev_e_rdata = cfg_e_rdata;
    step_east();
  endfunction

  function automatic void drive_cfg();
    cfg_e_ack = (east_count() > 0) ? east_out_ack[1] : 1'b0;
    cfg_e_rdata = (east_count() > 0) ? east_out_rdata[1] : 32'd0;
  endfunction

  // Run one four-phase request and measure both acknowledge edges
  task automatic reg_access(input bit write, input int copy, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output int rise, output int fall);
    int cycles;
    @(posedge clk_cfg);
    #(CFG_SKEW);
    master_copy = copy;
    cfg_w_we = write;
    cfg_w_addr = {2'(copy), address};
    cfg_w_wdata = wdata;
    cfg_w_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for copy %0d address 0x%02h", copy, address));
      end
    end while (cfg_w_ack !== 1'b1);
    rise = cycles - 1;
    rdata = cfg_w_rdata;
    #(CFG_SKEW);
    cfg_w_req = 1'b0;
    cfg_w_we = 1'($urandom);
    cfg_w_addr = 10'($urandom);
    cfg_w_wdata = $urandom;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("acknowledge stuck high for copy %0d address 0x%02h", copy, address));
      end
    end while (cfg_w_ack !== 1'b0);
    fall = cycles - 1;
  endtask

  // Access a register and hold the acknowledge to 2k + 3 cycles
  task automatic reg_timed(input bit write, input int copy, input bit [7:0] address, input bit [31:0] wdata,
                           output bit [31:0] rdata);
    int rise;
    int fall;
    int expected;
    reg_access(write, copy, address, wdata, rdata, rise, fall);
    expected = 2 * (copy - int'(strap_pos)) + 3;
    if (rise != expected || fall != expected) begin
      fail($sformatf("copy %0d address 0x%02h: acknowledge rose after %0d and fell after %0d cycles, expected %0d",
                     copy, address, rise, fall, expected));
    end
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] unused;
    reg_timed(1'b1, int'(strap_pos), address, value, unused);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    reg_timed(1'b0, int'(strap_pos), address, 32'($urandom), value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic set_config(int ctrl, int noise_var);
    reg_write(ADDR_CTRL, 32'(ctrl));
    reg_write(ADDR_NOISE_VAR, 32'(noise_var));
  endtask

  // Read STATUS once the status copy has settled
  task automatic read_status(input string when, output bit [31:0] value);
    cfg_wait(STATUS_SETTLE);
    reg_read(ADDR_STATUS, value);
    $display("status %s: pkt_done %0d pkt_dropped %0d desc_dropped %0d fill_errors %0d", when,
             value[31:24], value[23:16], value[15:8], value[7:0]);
  endtask

  task automatic check_status(string when);
    bit [31:0] value;
    bit [31:0] expected;
    read_status(when, value);
    expected = {8'(expect_done), 8'(expect_pkt_dropped), 8'(expect_desc_dropped), 8'(expect_fill_errors)};
    if (value !== expected) begin
      fail($sformatf("STATUS %s reads done %0d dropped %0d desc_dropped %0d fill_errors %0d, expected %0d %0d %0d %0d",
                     when, value[31:24], value[23:16], value[15:8], value[7:0], expect_done,
                     expect_pkt_dropped, expect_desc_dropped, expect_fill_errors));
    end
  endtask

  // Packets and expected output

  // Draw a packet with a main tap falling from top by step a user
  function automatic int new_packet(int users, int tag, int top, int step, int spread, int sigma);
    int p;
    p = packet_count;
    if (p >= MAX_PACKETS) begin
      fail("too many packets in one run");
    end
    packet_count++;
    source_of[p] = new();
    source_of[p].randomize_users(users);
    for (int u = 0; u < users; u++) begin
      source_of[p].random_channel(u, (top - step * u > 4) ? top - step * u : 4, spread);
    end
    source_of[p].noise_sigma = sigma;
    packet_tag[p] = tag & 15;
    return p;
  endfunction

  function automatic void zero_channel(int p, int u);
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      source_of[p].channel_i[u][l] = 0;
      source_of[p].channel_q[u][l] = 0;
    end
  endfunction

  function automatic int random_packet(int users, int tag);
    int p;
    p = new_packet(users, tag, $urandom_range(120, 420), $urandom_range(0, 40), $urandom_range(0, 40),
                   $urandom_range(0, 12));
    for (int u = 0; u < users; u++) begin
      if ($urandom_range(0, 5) == 0) begin
        source_of[p].random_channel(u, $urandom_range(8, 60), $urandom_range(0, 60));
      end
    end
    source_of[p].transmit();
    return p;
  endfunction

  // Draw one tap whose power lies in a range
  function automatic void draw_tap(int p, int u, int l, longint low, longint high);
    longint power;
    int reach;
    reach = int'($sqrt(real'(high))) + 1;
    do begin
      source_of[p].channel_i[u][l] = longint'($urandom_range(0, 2 * reach)) - reach;
      source_of[p].channel_q[u][l] = longint'($urandom_range(0, 2 * reach)) - reach;
      power = source_of[p].channel_i[u][l] ** 2 + source_of[p].channel_q[u][l] ** 2;
    end while (power < low || power > high);
  endfunction

  // Give a user a channel whose R0 should have the given number of significant bits
  function automatic void weak_channel(int p, int u, int bits, int noise_var);
    longint low;
    longint high;
    longint margin;
    longint echo;
    int main;
    zero_channel(p, u);
    low = (longint'(1) <<< (bits - 1)) - noise_var;
    high = (longint'(1) <<< bits) - 1 - noise_var;
    margin = (bits >= 4) ? (longint'(1) <<< (bits - 4)) : 0;
    main = $urandom_range(0, 2);

    // Add an echo a sixteenth of the power behind the main tap
    echo = 0;
    if (bits >= 7) begin
      draw_tap(p, u, main + 1, (low >>> 5) + 1, low >>> 4);
      echo = source_of[p].channel_i[u][main + 1] ** 2 + source_of[p].channel_q[u][main + 1] ** 2;
    end
    draw_tap(p, u, main, (low + margin - echo > 1) ? low + margin - echo : 1, high - margin - echo);
  endfunction

  // Draw users whose R0 holds first_bits, first_bits + 1 and so on significant bits
  function automatic int weak_packet(int users, int tag, int first_bits, int noise_var, int sigma);
    packet_model estimate;
    int p;
    int tries;
    bit missed;
    p = new_packet(users, tag, 0, 0, 0, sigma);
    tries = 0;
    do begin
      for (int u = 0; u < users; u++) begin
        weak_channel(p, u, first_bits + u, noise_var);
      end
      source_of[p].transmit();

      // Estimate the channels as the model does and check every R0
      estimate = new();
      source_of[p].load(estimate);
      missed = 1'b0;
      for (int u = 0; u < users; u++) begin
        estimate.make_code(u);
        estimate.estimate(u);
        if (bit_length(estimate.energy[u] + noise_var) != first_bits + u) begin
          missed = 1'b1;
        end
      end
      tries++;
    end while (missed && tries < 200);
    if (missed) begin
      fail($sformatf("no channel found for R0 of %0d to %0d significant bits", first_bits, first_bits + users - 1));
    end
    return p;
  endfunction

  // Draw a single user whose R0 gives the wanted fs, then move one chip of every data symbol onto a tie
  function automatic int tie_packet(int tag, int fs_wanted, int noise_var);
    packet_model check;
    int p;
    int tries;
    int chip;
    int component;
    int scale;
    bit negative;
    bit found;
    longint low;
    longint high;
    longint energy;
    longint weight_sum;
    longint gain_i;
    longint gain_q;
    longint despread[2];
    longint moved[2];
    longint modulus;
    longint sample_i;
    longint sample_q;
    p = new_packet(1, tag, 0, 0, 0, 1);
    low = (longint'(1) <<< (2 * fs_wanted - 1)) - noise_var;
    high = (longint'(1) <<< (2 * fs_wanted + 1)) - 1 - noise_var;

    // Draw two taps until the model lands on the wanted fs
    tries = 0;
    do begin
      zero_channel(p, 0);
      do begin
        draw_tap(p, 0, 0, 1, high);
        draw_tap(p, 0, 1, 1, high);
        energy = 0;
        for (int l = 0; l < 2; l++) begin
          energy += source_of[p].channel_i[0][l] ** 2 + source_of[p].channel_q[0][l] ** 2;
        end
      end while (energy < low || energy > high);
      source_of[p].transmit();
      check = new();
      source_of[p].load(check);
      check.eq_taps = eq_taps;
      check.ctrl_iterations = 1;
      check.noise_var = noise_var;
      check.run();

      // Take an odd weight sum, so that a one-step nudge can change the parity of a despread value
      weight_sum = 0;
      for (int i = 0; i < eq_taps; i++) begin
        weight_sum += check.weight_i[0][i] + check.weight_q[0][i];
      end
      tries++;
    end while ((check.fs[0] != fs_wanted || weight_sum % 2 == 0) && tries < 200);
    if (check.fs[0] != fs_wanted || weight_sum % 2 == 0) begin
      fail($sformatf("no single-user channel found for fs %0d", fs_wanted));
    end

    // Nudge one chip of each data symbol so that one despread component ends in exactly one half
    scale = 8 + fs_wanted;
    modulus = longint'(1) <<< scale;
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      despread[0] = check.despread_by_iteration_i[0][0][k];
      despread[1] = check.despread_by_iteration_q[0][0][k];
      component = k % 2;
      negative = (despread[component] < 0);
      found = 1'b0;

      // Try each chip whose equalizer window stays inside the symbol and which the estimator never reads
      for (int offset = check.delay; offset <= SPREAD - 1 + check.delay - (eq_taps - 1) && !found; offset++) begin
        chip = SPREAD * k + offset;
        if (chip < PILOT_SYMBOLS * SPREAD + CHANNEL_TAPS - 1) begin
          continue;
        end
        gain_i = 0;
        gain_q = 0;
        for (int i = 0; i < eq_taps; i++) begin
          gain_i += check.weight_i[0][i] * check.chip_i[0][chip - check.delay + i] +
                    check.weight_q[0][i] * check.chip_q[0][chip - check.delay + i];
          gain_q += check.weight_q[0][i] * check.chip_i[0][chip - check.delay + i] -
                    check.weight_i[0][i] * check.chip_q[0][chip - check.delay + i];
        end
        for (int reach = 1; reach <= 16 && !found; reach++) begin
          for (int step_i = -reach; step_i <= reach && !found; step_i++) begin
            for (int step_q = -reach; step_q <= reach && !found; step_q++) begin
              if (step_i != reach && step_i != -reach && step_q != reach && step_q != -reach) begin
                continue;
              end
              sample_i = source_of[p].x_i[chip] + step_i;
              sample_q = source_of[p].x_q[chip] + step_q;
              moved[0] = despread[0] + step_i * gain_i - step_q * gain_q;
              moved[1] = despread[1] + step_i * gain_q + step_q * gain_i;
              if (sat(sample_i, 12) != sample_i || sat(sample_q, 12) != sample_q) begin
                continue;
              end
              if ((moved[component] & (modulus - 1)) != modulus / 2 || (moved[component] < 0) != negative) begin
                continue;
              end
              if (rnd(moved[0], scale) > 30 || rnd(moved[0], scale) < -30 || rnd(moved[1], scale) > 30 ||
                  rnd(moved[1], scale) < -30) begin
                continue;
              end
              source_of[p].x_i[chip] = sample_i;
              source_of[p].x_q[chip] = sample_q;
              found = 1'b1;
            end
          end
        end
      end
    end
    return p;
  endfunction

  // Count the data soft symbols of a single-user packet whose despread value was an exact tie
  function automatic void count_ties(int p, output int negative, output int positive);
    longint modulus;
    longint despread;
    negative = 0;
    positive = 0;
    modulus = longint'(1) <<< (8 + model_of[p].fs[0]);
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      for (int component = 0; component < 2; component++) begin
        despread = (component == 0) ? model_of[p].despread_by_iteration_i[0][0][k] :
                                      model_of[p].despread_by_iteration_q[0][0][k];
        if ((despread & (modulus - 1)) == modulus / 2) begin
          if (despread < 0) begin
            negative++;
          end else begin
            positive++;
          end
        end
      end
    end
  endfunction

  function automatic void queue_samples(int p, int first, int count);
    own_sample_t sample;
    for (int n = first; n < first + count && n < CHIPS; n++) begin
      sample.beat.valid = 1'b1;
      sample.beat.sop = (n == 0);
      sample.beat.carrier = strap_pos;
      sample.beat.tag = (n == 0) ? 4'(packet_tag[p]) : 4'($urandom);
      sample.beat.i = 12'(source_of[p].x_i[n]);
      sample.beat.q = 12'(source_of[p].x_q[n]);
      sample.packet = p;
      sample.chip = n;
      own_queue.push_back(sample);
    end
  endfunction

  // Add own-carrier samples that belong to no packet
  function automatic void queue_extra_samples(int count);
    own_sample_t sample;
    for (int n = 0; n < count; n++) begin
      sample.beat = other_beat(int'(strap_pos));
      sample.beat.sop = 1'b0;
      sample.packet = -1;
      sample.chip = -1;
      own_queue.push_back(sample);
    end
  endfunction

  function automatic bit [31:0] header_beat(int tag, int count);
    bit [22:0] junk;
    junk = desc_junk_fields ? 23'($urandom) : 23'd0;
    return {1'b1, junk, 4'(tag), 4'(count)};
  endfunction

  function automatic bit [31:0] user_beat(bit [7:0] tag, bit [15:0] code);
    bit [6:0] junk;
    junk = desc_junk_fields ? 7'($urandom) : 7'd0;
    return {1'b0, junk, tag, code};
  endfunction

  function automatic int next_descriptor();
    int id;
    id = descriptor_count;
    if (id >= MAX_DESCRIPTORS) begin
      fail("too many descriptors in one run");
    end
    descriptor_count++;
    desc_first_cycle[id] = -1;
    desc_last_cycle[id] = -1;
    return id;
  endfunction

  function automatic void push_beat(bit [31:0] data, bit last, int id);
    desc_queue.push_back('{last: last, data: data, descriptor: id});
  endfunction

  // Queue the descriptor of a packet, under another tag when asked
  function automatic int queue_descriptor_tagged(int p, int tag);
    int id;
    id = next_descriptor();
    push_beat(header_beat(tag, source_of[p].user_count), 1'b0, id);
    for (int u = 0; u < source_of[p].user_count; u++) begin
      push_beat(user_beat(source_of[p].user_tag[u], source_of[p].code_number[u]),
                u == source_of[p].user_count - 1, id);
    end
    return id;
  endfunction

  function automatic int queue_descriptor(int p);
    packet_descriptor[p] = queue_descriptor_tagged(p, packet_tag[p]);
    return packet_descriptor[p];
  endfunction

  // Run the model for a packet and queue its soft symbols
  function automatic void expect_packet(int p, int ctrl, int noise_var);
    expect_packet_either(p, ctrl, noise_var, ctrl, noise_var);
    packet_alternatives[p] = 1;
  endfunction

  function automatic void expect_packet_either(int p, int ctrl0, int noise0, int ctrl1, int noise1);
    packet_model second;
    sym_expect_t entry;
    model_of[p] = new();
    source_of[p].load(model_of[p]);
    model_of[p].eq_taps = eq_taps;
    model_of[p].ctrl_iterations = ctrl0;
    model_of[p].noise_var = noise0;
    model_of[p].run();
    second = model_of[p];
    if (ctrl1 != ctrl0 || noise1 != noise0) begin
      second = new();
      source_of[p].load(second);
      second.eq_taps = eq_taps;
      second.ctrl_iterations = ctrl1;
      second.noise_var = noise1;
      second.run();
    end
    packet_ctrl[p][0] = ctrl0;
    packet_noise[p][0] = noise0;
    packet_ctrl[p][1] = ctrl1;
    packet_noise[p][1] = noise1;
    packet_alternatives[p] = 2;
    packet_alive[p][0] = 1'b1;
    packet_alive[p][1] = 1'b1;
    packet_beats_total[p] = model_of[p].beat_count;
    packet_beats_checked[p] = 0;
    for (int b = 0; b < model_of[p].beat_count; b++) begin
      entry.data0 = model_of[p].beat[b];
      entry.data1 = second.beat[b];
      entry.packet = p;
      entry.position = b / DATA_SYMBOLS;
      entry.user = model_of[p].order[b / DATA_SYMBOLS];
      sym_expected.push_back(entry);
    end
  endfunction

  task automatic wait_filled(int p);
    while (packet_last_sample_cycle[p] < 0) begin
      @(core_tick);
    end
  endtask

  task automatic wait_chip(int p, int chip);
    while (packet_sent_chip[p] < chip) begin
      @(core_tick);
    end
  endtask

  task automatic wait_samples_sent();
    while (own_queue.size() > 0) begin
      @(core_tick);
    end
    core_wait(2);
  endtask

  task automatic wait_descriptor(int id);
    while (desc_last_cycle[id] < 0) begin
      @(core_tick);
    end
  endtask

  task automatic wait_desc_queue_empty();
    while (desc_queue.size() > 0 || (desc_offering && desc_current.descriptor >= 0)) begin
      @(core_tick);
    end
  endtask

  task automatic wait_first_beat(int p);
    while (packet_first_beat_cycle[p] < 0) begin
      @(core_tick);
    end
  endtask

  task automatic wait_beats(int p, int beats);
    while (packet_beats_checked[p] < beats) begin
      @(core_tick);
    end
  endtask

  task automatic wait_done(int p);
    while (packet_done_cycle[p] < 0) begin
      @(core_tick);
    end
  endtask

  task automatic wait_output_done();
    while (sym_expected.size() > 0) begin
      @(core_tick);
    end
  endtask

  task automatic report_alternative(int p, string what);
    if (packet_alive[p][0] && packet_alive[p][1]) begin
      $display("%s: packet %0d output is the same under either configuration", what, p);
    end else if (packet_alive[p][0]) begin
      $display("%s: packet %0d ran with CTRL %0d NOISE_VAR %0d", what, p, packet_ctrl[p][0], packet_noise[p][0]);
    end else begin
      $display("%s: packet %0d ran with CTRL %0d NOISE_VAR %0d", what, p, packet_ctrl[p][1], packet_noise[p][1]);
    end
  endtask

  // Resets

  task automatic assert_core_reset();
    @(core_tick);
    #(CORE_SKEW);
    if (test_mode) begin
      wait_clear_of_edges();
    end
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(core_tick);
    #(CORE_SKEW);
    if (test_mode) begin
      wait_clear_of_edges();
    end
    rst_core_n = 1'b1;
    ready_rise_latency = -1;
    core_release_edges = 0;
  endtask

  task automatic assert_cfg_reset();
    @(posedge clk_cfg);
    #(CFG_SKEW);
    if (test_mode) begin
      wait_clear_of_edges();
    end
    rst_cfg_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(posedge clk_cfg);
    #(CFG_SKEW);
    if (test_mode) begin
      wait_clear_of_edges();
    end
    rst_cfg_n = 1'b1;
  endtask

  // Move on until no edge of either clock is within a nanosecond
  task automatic wait_clear_of_edges();
    real core_half;
    real core_phase;
    real cfg_phase;
    core_half = core_period / 2.0;
    forever begin
      core_phase = $realtime - core_half * $floor($realtime / core_half);
      cfg_phase = $realtime - (CFG_PERIOD / 2.0) * $floor($realtime / (CFG_PERIOD / 2.0));
      if (core_phase >= 1.0 && core_phase <= core_half - 1.0 && cfg_phase >= 1.0 &&
          cfg_phase <= CFG_PERIOD / 2.0 - 1.0) begin
        break;
      end
      #0.25;
    end
  endtask

  // Pulse the core reset for the minimum of sixteen clk_cfg edges
  task automatic pulse_core_reset();
    assert_core_reset();
    cfg_wait(RESET_CYCLES);
    release_core_reset();
    $display("core reset: released at cycle %0d", core_cycle);
  endtask

  task automatic check_ready_after_reset();
    while (ready_rise_latency < 0 && core_release_edges <= READY_AFTER_RESET + 1) begin
      @(core_tick);
    end
    if (ready_rise_latency < 0 || ready_rise_latency > READY_AFTER_RESET) begin
      fail($sformatf("desc_ready did not rise within %0d cycles of the core reset release", READY_AFTER_RESET));
    end
    $display("core reset: desc_ready rose %0d cycles after rst_core_n", ready_rise_latency);
  endtask

  // Raise a request inside a configuration reset and time the claim after it
  task automatic reg_through_cfg_reset(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                                       output bit [31:0] rdata, output int claim);
    int cycles;
    int after;
    assert_cfg_reset();
    cfg_wait(2);
    #(CFG_SKEW);
    master_copy = int'(strap_pos);
    cfg_w_we = write;
    cfg_w_addr = {strap_pos, address};
    cfg_w_wdata = wdata;
    cfg_w_req = 1'b1;
    for (cycles = 2; cycles < RESET_CYCLES; cycles++) begin
      @(posedge clk_cfg);
      if (cfg_w_ack !== 1'b0) begin
        fail($sformatf("acknowledge %b during configuration reset", cfg_w_ack));
      end
    end
    #(CFG_SKEW);
    if (test_mode) begin
      wait_clear_of_edges();
    end
    rst_cfg_n = 1'b1;
    after = 0;
    do begin
      @(posedge clk_cfg);
      after++;
      if (after > CLAIM_AFTER_RESET + 2) begin
        fail("request held through a configuration reset was not claimed after it");
      end
    end while (cfg_w_ack !== 1'b1);
    rdata = cfg_w_rdata;
    claim = after - 1;
    $display("configuration reset: request acknowledged %0d cycles after rst_cfg_n rose", after - 1);
    if (after - 1 > CLAIM_AFTER_RESET) begin
      fail($sformatf("claim after configuration reset took %0d cycles", after - 1));
    end
    #(CFG_SKEW);
    cfg_w_req = 1'b0;
    do begin
      @(posedge clk_cfg);
    end while (cfg_w_ack !== 1'b0);
  endtask

  // Runs

  task automatic start_run(int strap);
    bit [31:0] id;
    strap_pos = 2'(strap);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_wait(RESET_CYCLES + 4);
    #(CFG_SKEW);
    rst_cfg_n = 1'b1;
    release_core_reset();
    cfg_wait(4);

    // Read the identity and take EQ_TAPS from it
    reg_read(ADDR_ID, id);
    if (id[31:16] !== 16'h51ce || id[15:8] !== 8'h01 || id[7:4] !== 4'h0 || id[3:0] < 4 || id[3:0] > 8) begin
      fail($sformatf("ID reads 0x%08h", id));
    end
    eq_taps = int'(id[3:0]);
    for (int m = 0; m < 4; m++) begin
      east_regs[m][0] = id;
    end
    $display("run %s: strap_pos %0d, EQ_TAPS %0d, decision delay %0d", test_name, strap, eq_taps,
             decision_delay(eq_taps));
  endtask

  // Print the pass line only if no check failed, since $finish ends the run
  // only after the caller's time step
  task automatic finish_run();
    wait_output_done();
    if (failed) begin
      return;
    end
    $display("run %s: %0d packets, %0d soft symbols checked, desc_ready after core reset within %0d cycles",
             test_name, packet_count, symbols_checked, worst_ready_rise);
    $display("FIGURE chain_cycles %0d", chain_latency);
    $display("BENCH PASS");
    $finish;
  endtask

  // Back-to-back eight-user packets at the chip rate
  task automatic run_workload();
    int p[2];
    longint start;
    longint cycles;
    longint worst;
    watchdog_ns = 2.0e6;
    start_run(2);
    own_rate_real = 1'b1;
    other_mode = OTHER_REAL;
    sym_ready_mode = READY_ALWAYS;
    set_config(3, 32);
    for (int k = 0; k < 2; k++) begin
      p[k] = new_packet(8, 9 + k, 300, 20, 10, 4);
      source_of[p[k]].transmit();
      queue_samples(p[k], 0, CHIPS);
      void'(queue_descriptor(p[k]));
      expect_packet(p[k], 3, 32);
      $display("workload: packet %0d queued, tag %0d, 8 users", p[k], packet_tag[p[k]]);
    end
    worst = 0;
    for (int k = 0; k < 2; k++) begin
      wait_done(p[k]);
      start = packet_last_sample_cycle[p[k]] + 1;
      if (desc_last_cycle[packet_descriptor[p[k]]] > start) begin
        start = desc_last_cycle[packet_descriptor[p[k]]];
      end
      cycles = packet_done_cycle[p[k]] - start;
      worst = (cycles > worst) ? cycles : worst;
      $display("workload: packet %0d last sample at cycle %0d, desc_last at %0d, last symbol at %0d, %0d cycles",
               p[k], packet_last_sample_cycle[p[k]], desc_last_cycle[packet_descriptor[p[k]]],
               packet_done_cycle[p[k]], cycles);
    end
    $display("FIGURE packet_cycles %0d", worst);
    check_status("after the workload");
    finish_run();
  endtask

  // Random users, channels, settings, backpressure and traffic
  task automatic run_random();
    int packets;
    int p[6];
    int ctrl[6];
    int noise[6];
    int tag;
    int choice;
    watchdog_ns = 4.0e6;
    start_run(seed % 4);
    packets = 6;
    own_percent = $urandom_range(40, 100);
    other_mode = OTHER_RANDOM;
    other_percent = $urandom_range(0, 60);
    sym_ready_mode = READY_RANDOM;
    sym_ready_percent = $urandom_range(20, 100);
    desc_gap_percent = $urandom_range(0, 50);
    desc_junk_fields = 1'b1;
    tag = $urandom_range(0, 15);
    $display("random: %0d packets, own rate %0d%%, other carriers %0d%%, sym_ready %0d%%", packets,
             own_percent, other_percent, sym_ready_percent);
    for (int k = 0; k < packets; k++) begin
      p[k] = random_packet($urandom_range(1, 8), tag + k);
      ctrl[k] = $urandom_range(0, 3);
      choice = $urandom_range(0, 9);
      noise[k] = (choice < 2) ? 0 : (choice < 7) ? $urandom_range(1, 600) : int'($urandom_range(0, 20'hfffff));
      $display("random: packet %0d tag %0d, %0d users, CTRL %0d, NOISE_VAR %0d, %0d clipped samples", p[k],
               packet_tag[p[k]], source_of[p[k]].user_count, ctrl[k], noise[k], source_of[p[k]].clipped);
    end
    for (int k = 0; k < packets; k++) begin

      // Start filling once the slot of two packets back is free
      if (k >= 2) begin
        wait_done(p[k - 2]);
      end
      if ($urandom_range(0, 2) == 0) begin
        sym_ready_mode = READY_LOW;
        core_wait($urandom_range(100, 3000));
        sym_ready_mode = READY_RANDOM;
      end
      queue_samples(p[k], 0, CHIPS);

      // Change the settings only after the previous packet has fetched them
      if (k >= 1) begin
        wait_first_beat(p[k - 1]);
      end
      set_config(ctrl[k], noise[k]);
      expect_packet(p[k], ctrl[k], noise[k]);

      // Send the descriptor before, during or after the fill
      choice = $urandom_range(0, 2);
      if (choice == 1) begin
        wait_chip(p[k], $urandom_range(1, CHIPS - 1));
      end else if (choice == 2) begin
        wait_filled(p[k]);
        core_wait($urandom_range(0, 200));
      end
      void'(queue_descriptor(p[k]));
      if (k == 1) begin
        check_status("in mid-run");
      end
    end
    wait_output_done();
    check_status("at the end");
    finish_run();
  endtask

  // Reset in mid-fill, dropped packet, early, late and stale descriptors
  task automatic run_r1();
    int p[24];
    int id;
    int deltas[6] = '{3, 5, 7, 2, 4, 6};
    int packet_deltas[3] = '{11, 13, 15};
    watchdog_ns = 2.0e6;
    start_run(1);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    set_config(1, 200);

    // Early descriptor
    p[0] = random_packet(2, 3);
    void'(queue_descriptor(p[0]));
    wait_desc_queue_empty();
    queue_samples(p[0], 0, CHIPS);
    expect_packet(p[0], 1, 200);
    wait_output_done();
    check_status("after the early descriptor");

    // Core reset in mid-fill, with the descriptor held
    p[1] = random_packet(2, 4);
    void'(queue_descriptor(p[1]));
    queue_samples(p[1], 0, CHIPS);
    wait_chip(p[1], 1000);
    pulse_core_reset();
    check_ready_after_reset();
    wait_samples_sent();
    check_status("after the core reset in mid-fill");

    // Stale descriptor: the killed packet's tag before the next packet
    p[2] = random_packet(2, 5);
    void'(queue_descriptor_tagged(p[1], 4));
    void'(queue_descriptor(p[2]));
    queue_samples(p[2], 0, CHIPS);
    expect_packet(p[2], 1, 200);
    expect_desc_dropped++;
    wait_output_done();
    check_status("after the stale descriptor");

    // Dropped packet: no descriptor, then the next packet's descriptor
    p[3] = random_packet(1, 6);
    p[4] = random_packet(3, 7);
    queue_samples(p[3], 0, CHIPS);
    wait_filled(p[3]);
    core_wait(50);
    queue_samples(p[4], 0, CHIPS);
    wait_chip(p[4], 100);
    void'(queue_descriptor(p[4]));
    expect_packet(p[4], 1, 200);
    expect_pkt_dropped++;
    wait_output_done();
    check_status("after the dropped packet");

    // Late descriptor: the dropped packet's descriptor arrives after it
    p[5] = random_packet(2, 8);
    id = queue_descriptor(p[3]);
    wait_descriptor(id);
    void'(queue_descriptor(p[5]));
    queue_samples(p[5], 0, CHIPS);
    expect_packet(p[5], 1, 200);
    expect_desc_dropped++;
    wait_output_done();
    check_status("after the late descriptor");

    // Stale descriptors with deltas 1 to 7 against a packet in slot A, delta 1 held before the packet completes
    p[6] = random_packet(1, 10);
    id = queue_descriptor_tagged(p[6], 9);
    wait_descriptor(id);
    queue_samples(p[6], 0, CHIPS);
    expect_desc_dropped++;
    wait_filled(p[6]);
    foreach (deltas[n]) begin
      void'(queue_descriptor_tagged(p[6], 10 - deltas[n]));
      expect_desc_dropped++;
    end
    void'(queue_descriptor(p[6]));
    expect_packet(p[6], 1, 200);
    wait_output_done();
    check_status("after stale descriptors against slot A");

    // Stale packets with odd deltas 9 to 15 against a descriptor in slot A, delta 9 full before the descriptor comes
    p[7] = random_packet(2, 12);
    p[8] = random_packet(1, 12 + 9);
    queue_samples(p[8], 0, CHIPS);
    wait_filled(p[8]);
    core_wait(20);
    id = queue_descriptor(p[7]);
    wait_descriptor(id);
    expect_pkt_dropped++;
    foreach (packet_deltas[n]) begin
      p[9 + n] = random_packet(1, 12 + packet_deltas[n]);
      queue_samples(p[9 + n], 0, CHIPS);
      wait_filled(p[9 + n]);
      expect_pkt_dropped++;
    end
    queue_samples(p[7], 0, CHIPS);
    expect_packet(p[7], 1, 200);
    wait_output_done();
    check_status("after stale packets in slot A");

    // Stale descriptors against slot B, while an eight-user packet keeps slot A busy
    p[12] = random_packet(8, 13);
    void'(queue_descriptor(p[12]));
    queue_samples(p[12], 0, CHIPS);
    expect_packet(p[12], 1, 200);
    wait_busy(p[12]);
    p[13] = random_packet(1, 14);
    id = queue_descriptor_tagged(p[13], 13);
    wait_descriptor(id);
    queue_samples(p[13], 0, CHIPS);
    expect_desc_dropped++;
    wait_filled(p[13]);
    foreach (deltas[n]) begin
      void'(queue_descriptor_tagged(p[13], 14 - deltas[n]));
      expect_desc_dropped++;
    end
    id = queue_descriptor(p[13]);
    expect_packet(p[13], 1, 200);
    wait_descriptor(id);
    still_busy(p[12], "stale descriptors against slot B");
    wait_output_done();
    check_status("after stale descriptors against slot B");

    // Stale packets with odd deltas against slot B, while another eight-user packet keeps slot A busy
    p[14] = random_packet(8, 15);
    void'(queue_descriptor(p[14]));
    queue_samples(p[14], 0, CHIPS);
    expect_packet(p[14], 1, 200);
    wait_busy(p[14]);
    p[15] = random_packet(2, 0);
    p[16] = random_packet(1, 9);
    queue_samples(p[16], 0, CHIPS);
    wait_filled(p[16]);
    core_wait(20);
    id = queue_descriptor(p[15]);
    wait_descriptor(id);
    expect_pkt_dropped++;
    foreach (packet_deltas[n]) begin
      p[17 + n] = random_packet(1, packet_deltas[n]);
      queue_samples(p[17 + n], 0, CHIPS);
      wait_filled(p[17 + n]);
      expect_pkt_dropped++;
    end
    queue_samples(p[15], 0, CHIPS);
    expect_packet(p[15], 1, 200);
    wait_filled(p[15]);
    still_busy(p[14], "stale packets against slot B");
    wait_output_done();
    check_status("after stale packets in slot B");

    // Descriptors of packets lost to a long stall
    pulse_core_reset();
    check_ready_after_reset();
    stall_packets();

    // Nine malformed descriptors in a row
    pulse_core_reset();
    check_ready_after_reset();
    malformed_run_packets("malformed run", MALFORMED_COUNT);

    // Seventeen malformed descriptors in a row
    pulse_core_reset();
    check_ready_after_reset();
    malformed_run_packets("malformed long", MALFORMED_LONG_COUNT);
    finish_run();
  endtask

  // Wait until a packet with its descriptor has started and released the descriptor link
  task automatic wait_busy(int p);
    wait_filled(p);
    wait_desc_queue_empty();
    while (desc_ready !== 1'b1) begin
      @(core_tick);
    end
    core_wait(20);
    $display("r1: packet %0d (tag %0d) under way from cycle %0d", p, packet_tag[p], core_cycle);
  endtask

  // Fail unless the last pass of a long packet is still to come, which holds while its last but one user drains
  task automatic still_busy(int p, string what);
    if (packet_beats_checked[p] >= (source_of[p].user_count - 1) * DATA_SYMBOLS) begin
      fail($sformatf("packet %0d may have left its slot before the %s were judged", p, what));
    end
    $display("r1: %s judged while packet %0d was still in its passes", what, p);
  endtask

  // Configuration kept or replaced across resets and fetches
  task automatic run_r2();
    int p[16];
    int k;
    int offsets[8] = '{0, 4, 7, 8, 9, 10, 12, 16};
    watchdog_ns = 3.0e6;
    start_run(0);
    own_percent = 100;
    other_mode = OTHER_RANDOM;

    // Core reset after one write
    reg_write(ADDR_CTRL, 32'd1);
    pulse_core_reset();
    check_ready_after_reset();
    p[0] = random_packet(2, 0);
    void'(queue_descriptor(p[0]));
    queue_samples(p[0], 0, CHIPS);
    expect_packet(p[0], 1, NOISE_VAR_RESET);
    wait_output_done();
    $display("r2: core reset after one write, packet ran with the written CTRL");

    // Core reset after two writes
    reg_write(ADDR_NOISE_VAR, 32'd4000);
    reg_write(ADDR_CTRL, 32'd2);
    pulse_core_reset();
    check_ready_after_reset();
    p[1] = random_packet(2, 1);
    void'(queue_descriptor(p[1]));
    queue_samples(p[1], 0, CHIPS);
    expect_packet(p[1], 2, 4000);
    wait_output_done();
    $display("r2: core reset after two writes, packet ran with both written values");

    // Configuration reset covering the start of a fetch gives the reset values
    set_config(1, 9000);
    p[2] = random_packet(2, 2);
    void'(queue_descriptor(p[2]));
    queue_samples(p[2], 0, CHIPS);
    expect_packet(p[2], CTRL_RESET, NOISE_VAR_RESET);
    wait_chip(p[2], CHIPS - 16);
    assert_cfg_reset();
    cfg_wait(RESET_CYCLES + 8);
    release_cfg_reset();
    wait_output_done();
    $display("r2: configuration reset over the fetch, packet ran with the reset values");

    // Configuration reset at points inside a fetch gives the whole old or the whole new word
    k = 3;
    foreach (offsets[n]) begin
      set_config(1, 9000);
      p[k] = random_packet(2, k);
      void'(queue_descriptor(p[k]));
      queue_samples(p[k], 0, CHIPS);
      expect_packet_either(p[k], 1, 9000, CTRL_RESET, NOISE_VAR_RESET);
      wait_filled(p[k]);
      core_wait(offsets[n]);
      #(CORE_SKEW);
      rst_cfg_n = 1'b0;
      cfg_wait(RESET_CYCLES);
      release_cfg_reset();
      wait_output_done();
      report_alternative(p[k], $sformatf("r2: configuration reset %0d cycles after the last sample", offsets[n]));
      k++;
    end

    // Write while a packet runs: that packet keeps its settings, the next one takes the new
    set_config(3, 500);
    p[k] = random_packet(2, k);
    p[k + 1] = random_packet(2, k + 1);
    void'(queue_descriptor(p[k]));
    void'(queue_descriptor(p[k + 1]));
    queue_samples(p[k], 0, CHIPS);
    queue_samples(p[k + 1], 0, CHIPS);
    expect_packet(p[k], 3, 500);
    expect_packet(p[k + 1], 1, 70);
    wait_first_beat(p[k]);
    if (packet_last_sample_cycle[p[k + 1]] < 0) begin
      fail("the second packet was not complete when the first produced output");
    end
    set_config(1, 70);
    wait_output_done();
    $display("r2: write during a packet applied from the next packet");
    check_status("at the end");

    // Fifteen overruns during a south stall
    pulse_core_reset();
    check_ready_after_reset();
    overrun_stall_packets("overrun stall", OVERRUN_COUNT, OVERRUN_LATE_PACKETS);

    // Sixteen overruns, the last with the tag of f
    pulse_core_reset();
    check_ready_after_reset();
    overrun_stall_packets("overrun sixteen", OVERRUN_SIXTEEN_COUNT, OVERRUN_AFTER_PACKETS);
    finish_run();
  endtask

  // Each reset alone with traffic at every port
  task automatic run_r4();
    int p[6];
    int id;
    int claim;
    bit [31:0] value;
    watchdog_ns = 2.0e6;
    start_run(3);
    own_percent = 50;
    other_mode = OTHER_RANDOM;
    other_percent = 40;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 300);

    // Core reset in mid-output, with the next packet filling and its descriptor held
    p[0] = random_packet(2, 1);
    p[1] = random_packet(2, 2);
    p[2] = random_packet(2, 3);
    void'(queue_descriptor(p[0]));
    void'(queue_descriptor(p[1]));
    id = queue_descriptor(p[2]);
    queue_samples(p[0], 0, CHIPS);
    queue_samples(p[1], 0, CHIPS);
    expect_packet(p[0], 1, 300);
    wait_beats(p[0], 40);
    if (packet_sent_chip[p[1]] < 1 || packet_sent_chip[p[1]] >= CHIPS - 1) begin
      fail($sformatf("the next packet is at chip %0d, not in mid-fill, at the reset", packet_sent_chip[p[1]]));
    end
    if (!desc_valid || desc_current.descriptor != id) begin
      fail("the descriptor link is not offering the next header at the reset");
    end
    pulse_core_reset();
    fork
      begin
        bit [31:0] status;
        reg_read(ADDR_STATUS, status);
        if (status !== 32'd0) begin
          fail($sformatf("STATUS read at the core reset release is 0x%08h", status));
        end
        $display("r4: register read raised at the core reset release served");
      end
    join_none
    check_ready_after_reset();
    if (desc_last_cycle[id] < 0) begin
      wait_descriptor(id);
    end
    $display("r4: header offered through the core reset taken at cycle %0d", desc_last_cycle[id]);
    if (!packet_killed[p[0]]) begin
      fail("the packet in mid-output survived the core reset");
    end
    wait_samples_sent();
    check_status("after the core reset");

    // The header taken first after the reset binds the next packet
    queue_samples(p[2], 0, CHIPS);
    expect_packet(p[2], 1, 300);
    desc_filler = 1'b1;

    // Configuration reset alone while the packet is output and the next one fills
    p[3] = random_packet(3, 4);
    wait_first_beat(p[2]);
    queue_samples(p[3], 0, CHIPS);
    reg_write(ADDR_NOISE_VAR, 32'd700);
    reg_through_cfg_reset(1'b0, ADDR_STATUS, 32'd0, value, claim);
    if (value !== {8'(expect_done), 8'(expect_pkt_dropped), 8'(expect_desc_dropped), 8'(expect_fill_errors)}) begin
      fail($sformatf("STATUS after a configuration reset reads 0x%08h", value));
    end
    reg_through_cfg_reset(1'b1, ADDR_CTRL, 32'd2, value, claim);
    expect_register(ADDR_CTRL, 32'd2, "CTRL written at the end of a configuration reset");
    expect_register(ADDR_NOISE_VAR, 32'(NOISE_VAR_RESET), "NOISE_VAR after a configuration reset");
    void'(queue_descriptor(p[3]));
    expect_packet(p[3], 2, NOISE_VAR_RESET);
    wait_output_done();
    $display("r4: output continued through the configuration reset");

    // Core reset with only filler beats offered, then a descriptor in the first cycle
    p[4] = random_packet(1, 5);
    pulse_core_reset();
    check_ready_after_reset();
    void'(queue_descriptor(p[4]));
    queue_samples(p[4], 0, CHIPS);
    expect_packet(p[4], 2, NOISE_VAR_RESET);
    wait_output_done();
    desc_filler = 1'b0;
    check_status("at the end");

    // Descriptor cut by a core reset, then its packet displaced
    lost_mark_packets(1'b0);
    finish_run();
  endtask

  // Short, long and overrun packets, malformed descriptors
  task automatic run_errors();
    int p[12];
    int id;
    watchdog_ns = 3.0e6;
    start_run(2);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    set_config(1, 150);

    // Short packet replaced by the next start of packet
    p[0] = random_packet(2, 0);
    p[1] = random_packet(2, 1);
    void'(queue_descriptor(p[0]));
    void'(queue_descriptor(p[1]));
    queue_samples(p[0], 0, 1000);
    queue_samples(p[1], 0, CHIPS);
    expect_packet(p[1], 1, 150);
    expect_fill_errors++;
    expect_desc_dropped++;
    wait_output_done();
    check_status("after a short packet");

    // Over-long packet counts once
    p[2] = random_packet(2, 2);
    void'(queue_descriptor(p[2]));
    queue_samples(p[2], 0, CHIPS);
    queue_extra_samples(5);
    expect_packet(p[2], 1, 150);
    expect_fill_errors++;
    wait_output_done();
    check_status("after an over-long packet");

    // Hold the south link so that the next packet stays busy
    p[3] = random_packet(1, 3);
    p[4] = random_packet(1, 4);
    p[5] = random_packet(1, 5);
    p[6] = random_packet(1, 6);
    p[7] = random_packet(1, 7);
    sym_ready_mode = READY_LOW;
    void'(queue_descriptor(p[3]));
    void'(queue_descriptor(p[4]));
    queue_samples(p[3], 0, CHIPS);
    expect_packet(p[3], 1, 150);
    queue_samples(p[4], 0, CHIPS);
    expect_packet(p[4], 1, 150);
    while (sym_valid !== 1'b1) begin
      @(core_tick);
    end
    wait_filled(p[4]);
    wait_desc_queue_empty();
    core_wait(400);

    // Full packet without a descriptor is displaced by the next start of packet
    queue_samples(p[5], 0, CHIPS);
    wait_filled(p[5]);
    core_wait(20);
    queue_samples(p[6], 0, CHIPS);
    expect_pkt_dropped++;
    wait_filled(p[6]);
    id = queue_descriptor(p[6]);
    wait_descriptor(id);
    core_wait(20);

    // Overrun: no slot free and the full slot has its descriptor
    queue_samples(p[7], 0, CHIPS);
    expect_pkt_dropped++;
    wait_filled(p[7]);
    core_wait(20);
    expect_packet(p[6], 1, 150);
    sym_ready_mode = READY_ALWAYS;
    wait_output_done();
    check_status("after the overrun cases");

    // Malformed descriptors on an idle link
    id = next_descriptor();
    push_beat(header_beat(8, 0), 1'b0, id);
    push_beat(user_beat(8'h11, 16'h1234), 1'b1, id);
    expect_desc_dropped++;
    id = next_descriptor();
    push_beat(header_beat(8, 9), 1'b0, id);
    for (int u = 0; u < 9; u++) begin
      push_beat(user_beat(8'(u), 16'(u * 77)), u == 8, id);
    end
    expect_desc_dropped++;
    id = next_descriptor();
    push_beat(header_beat(8, 8), 1'b0, id);
    for (int u = 0; u < 9; u++) begin
      push_beat(user_beat(8'(u), 16'(u * 91)), u == 8, id);
    end
    expect_desc_dropped++;
    id = next_descriptor();
    push_beat(header_beat(8, 3), 1'b0, id);
    push_beat(user_beat(8'h21, 16'h0101), 1'b0, id);
    push_beat(user_beat(8'h22, 16'h0202), 1'b1, id);
    expect_desc_dropped++;
    id = next_descriptor();
    push_beat(header_beat(8, 2), 1'b1, id);
    expect_desc_dropped++;
    wait_desc_queue_empty();
    check_status("after malformed descriptors");

    // Header inside a descriptor: the second one is kept and used
    p[8] = random_packet(2, 8);
    id = next_descriptor();
    push_beat(header_beat(8, 3), 1'b0, id);
    push_beat(user_beat(8'h31, 16'h0303), 1'b0, id);
    expect_desc_dropped++;
    void'(queue_descriptor(p[8]));
    queue_samples(p[8], 0, CHIPS);
    expect_packet(p[8], 1, 150);
    wait_output_done();
    check_status("after a header inside a descriptor");

    // User beats before any header after a reset are discarded
    pulse_core_reset();
    check_ready_after_reset();
    p[9] = random_packet(2, 9);
    id = next_descriptor();
    push_beat(user_beat(8'h41, 16'h0404), 1'b0, id);
    push_beat(user_beat(8'h42, 16'h0505), 1'b1, id);
    void'(queue_descriptor(p[9]));
    queue_samples(p[9], 0, CHIPS);
    expect_packet(p[9], 1, 150);
    wait_output_done();
    check_status("after user beats ahead of a header");

    // Held descriptor of a packet cut short
    pulse_core_reset();
    check_ready_after_reset();
    cut_short_packets();

    // Malformed descriptor, then its packet displaced
    pulse_core_reset();
    check_ready_after_reset();
    lost_mark_packets(1'b1);
    finish_run();
  endtask

  // Zero channel, zero noise variance, single user, pilot only, long stall
  task automatic run_corner();
    int p[10];
    watchdog_ns = 3.0e6;
    start_run(0);
    own_percent = 100;
    other_mode = OTHER_RANDOM;

    // Single user with no channel and no noise variance
    set_config(1, 0);
    p[0] = new_packet(1, 0, 0, 0, 0, 0);
    zero_channel(p[0], 0);
    source_of[p[0]].transmit();
    void'(queue_descriptor(p[0]));
    queue_samples(p[0], 0, CHIPS);
    expect_packet(p[0], 1, 0);
    wait_output_done();
    $display("corner: R0 = 0 gives fs %0d and soft symbol 8 of (%0d, %0d)", model_of[p[0]].fs[0],
             model_of[p[0]].soft_i[0][8], model_of[p[0]].soft_q[0][8]);

    // Single user with no channel and a noise variance
    set_config(1, 256);
    p[1] = new_packet(1, 1, 0, 0, 0, 0);
    zero_channel(p[1], 0);
    source_of[p[1]].transmit();
    void'(queue_descriptor(p[1]));
    queue_samples(p[1], 0, CHIPS);
    expect_packet(p[1], 1, 256);
    wait_output_done();

    // Three users with no noise variance, one of them with no channel
    set_config(2, 0);
    p[2] = new_packet(3, 2, 350, 80, 20, 2);
    zero_channel(p[2], 1);
    source_of[p[2]].transmit();
    void'(queue_descriptor(p[2]));
    queue_samples(p[2], 0, CHIPS);
    expect_packet(p[2], 2, 0);
    wait_output_done();

    // Pilot only, with CTRL.iterations 0
    set_config(0, 100);
    p[3] = new_packet(3, 3, 300, 50, 20, 3);
    source_of[p[3]].pilot_only = 1'b1;
    source_of[p[3]].transmit();
    void'(queue_descriptor(p[3]));
    queue_samples(p[3], 0, CHIPS);
    expect_packet(p[3], 0, 100);
    wait_output_done();

    // Strong users that clip the samples and saturate the soft symbols
    set_config(3, 16);
    p[4] = new_packet(2, 4, 1400, 500, 40, 0);
    source_of[p[4]].transmit();
    $display("corner: strong packet has %0d clipped samples", source_of[p[4]].clipped);
    void'(queue_descriptor(p[4]));
    queue_samples(p[4], 0, CHIPS);
    expect_packet(p[4], 3, 16);
    wait_output_done();

    // Long stall on the south link with a following packet
    set_config(2, 120);
    p[5] = random_packet(2, 5);
    p[6] = random_packet(3, 6);
    void'(queue_descriptor(p[5]));
    void'(queue_descriptor(p[6]));
    queue_samples(p[5], 0, CHIPS);
    queue_samples(p[6], 0, CHIPS);
    expect_packet(p[5], 2, 120);
    expect_packet(p[6], 2, 120);
    wait_beats(p[5], 10);
    sym_ready_mode = READY_LOW;
    core_wait(6000);
    $display("corner: south link held for 6000 cycles");
    sym_ready_mode = READY_ALWAYS;
    wait_output_done();

    // Single path at the first tap
    single_path_packets();
    check_status("at the end");

    // Two displacements in a row
    pulse_core_reset();
    check_ready_after_reset();
    second_displacement_packets();

    // Late descriptors of eight displaced packets
    pulse_core_reset();
    check_ready_after_reset();
    late_after_reset_packets();

    // Thirty-three overruns during a south stall
    pulse_core_reset();
    check_ready_after_reset();
    overrun_stall_packets("overrun long", OVERRUN_LONG_COUNT, OVERRUN_AFTER_PACKETS);
    finish_run();
  endtask

  // Every register, unused addresses and requests for other copies
  task automatic run_registers();
    bit [31:0] value;
    bit [7:0] unused[$];
    int rise;
    int fall;
    watchdog_ns = 1.0e6;
    start_run(1);

    // Reset values
    expect_register(ADDR_CTRL, 32'(CTRL_RESET), "CTRL reset value");
    expect_register(ADDR_NOISE_VAR, 32'(NOISE_VAR_RESET), "NOISE_VAR reset value");
    expect_register(ADDR_STATUS, 32'd0, "STATUS reset value");

    // Writable fields only
    reg_write(ADDR_CTRL, 32'hffff_fffc);
    expect_register(ADDR_CTRL, 32'd0, "CTRL after writing ones above the field");
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, 32'd3, "CTRL after writing all ones");
    reg_write(ADDR_CTRL, 32'd1);
    expect_register(ADDR_CTRL, 32'd1, "CTRL after writing 1");
    reg_write(ADDR_NOISE_VAR, 32'hffff_ffff);
    expect_register(ADDR_NOISE_VAR, 32'h000f_ffff, "NOISE_VAR after writing all ones");
    reg_write(ADDR_NOISE_VAR, 32'h0005_a5a5);
    expect_register(ADDR_NOISE_VAR, 32'h0005_a5a5, "NOISE_VAR after a pattern");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0000_0000);
    expect_register(ADDR_ID, east_regs[0][0], "ID after a write");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a write");

    // Unused addresses read zero and leave the others alone
    unused = '{8'h04, 8'h05, 8'h07, 8'h08, 8'h0f, 8'h10, 8'h3f, 8'h40, 8'h41, 8'h42, 8'h7f, 8'h80, 8'h81,
               8'h82, 8'h83, 8'hc1, 8'hfe, 8'hff};
    for (int k = 0; k < 6; k++) begin
      unused.push_back(8'($urandom_range(4, 255)));
    end
    foreach (unused[k]) begin
      reg_write(unused[k], $urandom);
      expect_register(unused[k], 32'd0, $sformatf("unused address 0x%02h", unused[k]));
    end
    expect_register(ADDR_CTRL, 32'd1, "CTRL after writes to unused addresses");
    expect_register(ADDR_NOISE_VAR, 32'h0005_a5a5, "NOISE_VAR after writes to unused addresses");
    $display("registers: %0d unused addresses read zero and alias nothing", unused.size());

    // Requests for the eastern copies are forwarded and answered through this one
    for (int copy = 2; copy <= 3; copy++) begin
      reg_timed(1'b1, copy, ADDR_CTRL, 32'(copy - 2), value);
      reg_timed(1'b1, copy, ADDR_NOISE_VAR, 32'(copy * 1111), value);
      reg_timed(1'b0, copy, ADDR_NOISE_VAR, 32'd0, value);
      if (value !== 32'(copy * 1111)) begin
        fail($sformatf("copy %0d NOISE_VAR reads 0x%08h through this copy", copy, value));
      end
      reg_timed(1'b0, copy, ADDR_ID, 32'd0, value);
      if (value !== east_regs[0][0]) begin
        fail($sformatf("copy %0d ID reads 0x%08h through this copy", copy, value));
      end
      if (east_writes[copy - 1] != 2) begin
        fail($sformatf("copy %0d saw %0d writes, expected 2", copy, east_writes[copy - 1]));
      end
      $display("registers: copy %0d answered in %0d cycles through this copy", copy, 2 * (copy - 1) + 3);
    end
    expect_register(ADDR_CTRL, 32'd1, "CTRL after writes to other copies");
    expect_register(ADDR_NOISE_VAR, 32'h0005_a5a5, "NOISE_VAR after writes to other copies");

    // A request for the western copy is never claimed
    @(posedge clk_cfg);
    #(CFG_SKEW);
    master_copy = 0;
    cfg_w_we = 1'b1;
    cfg_w_addr = {2'd0, ADDR_CTRL};
    cfg_w_wdata = 32'd2;
    cfg_w_req = 1'b1;
    repeat (30) begin
      @(posedge clk_cfg);
      if (cfg_w_ack !== 1'b0) begin
        fail("a request for copy 0 was acknowledged by copy 1");
      end
    end
    #(CFG_SKEW);
    cfg_w_req = 1'b0;
    cfg_wait(10);
    expect_register(ADDR_CTRL, 32'd1, "CTRL after a request for another copy");
    $display("registers: request for copy 0 left unclaimed for 30 cycles");

    // Back-to-back reads and writes alternating between copies
    for (int k = 0; k < 8; k++) begin
      reg_access(1'b1, 1, ADDR_NOISE_VAR, 32'(k * 4099), value, rise, fall);
      reg_access(1'b0, 3, ADDR_NOISE_VAR, 32'd0, value, rise, fall);
      if (value !== 32'(3 * 1111) || rise != 7 || fall != 7) begin
        fail($sformatf("copy 3 read 0x%08h rise %0d fall %0d", value, rise, fall));
      end
      reg_access(1'b0, 1, ADDR_NOISE_VAR, 32'd0, value, rise, fall);
      if (value !== 32'(k * 4099) || rise != 3 || fall != 3) begin
        fail($sformatf("copy 1 read 0x%08h rise %0d fall %0d", value, rise, fall));
      end
    end
    $display("registers: alternating accesses checked");

    // Thirty-three overruns, the next packet starting 30 cycles after f is taken
    pulse_core_reset();
    check_ready_after_reset();
    overrun_stall_packets("long race", OVERRUN_LONG_COUNT, OVERRUN_AFTER_PACKETS, RACE_LONG_START);
    finish_run();
  endtask

  // Send packets in turn, each with its own settings and descriptor
  task automatic send_in_turn(int p[$], int ctrl[$], int noise[$]);
    foreach (p[k]) begin

      // Start filling once the slot of two packets back is free
      if (k >= 2) begin
        wait_done(p[k - 2]);
      end
      queue_samples(p[k], 0, CHIPS);

      // Change the settings only after the previous packet has fetched them
      if (k >= 1) begin
        wait_first_beat(p[k - 1]);
      end
      set_config(ctrl[k], noise[k]);
      expect_packet(p[k], ctrl[k], noise[k]);
      void'(queue_descriptor(p[k]));
    end
    wait_output_done();
  endtask

  // Weak users at every exponent, and rounding ties of the soft symbols
  task automatic run_weak();
    int p[$];
    int ctrl[$];
    int noise[$];
    int ties_negative[3];
    int ties_positive[3];
    int negative;
    int positive;
    int bits_reached[24];
    int first;
    string reached;
    watchdog_ns = 3.0e6;
    start_run(3);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    other_percent = 20;
    sym_ready_mode = READY_RANDOM;
    sym_ready_percent = 70;

    // Three users a packet, with R0 from 1 to 18 significant bits
    for (int k = 0; k < 6; k++) begin
      first = 3 * k + 1;
      noise.push_back((k == 0) ? 0 : (k % 3));
      ctrl.push_back(k % 4);
      p.push_back(weak_packet(3, k, first, noise[k], (k < 2) ? k : 2));
      $display("weak: packet %0d, NOISE_VAR %0d, CTRL %0d, R0 of %0d to %0d significant bits", p[k], noise[k],
               ctrl[k], first, first + 2);
    end

    // Single users at fs 1 and 2, with one despread component of every data symbol on a tie
    for (int k = 6; k < 10; k++) begin
      noise.push_back((k % 2 == 0) ? 0 : 1 + k / 4);
      ctrl.push_back(1);
      p.push_back(tie_packet(k, 1 + (k - 6) / 2, noise[k]));
      $display("weak: packet %0d, NOISE_VAR %0d, single user at fs %0d with ties", p[k], noise[k], 1 + (k - 6) / 2);
    end
    send_in_turn(p, ctrl, noise);

    // Report the exponents and ties that the model saw
    foreach (bits_reached[b]) begin
      bits_reached[b] = 0;
    end
    foreach (ties_negative[f]) begin
      ties_negative[f] = 0;
      ties_positive[f] = 0;
    end
    foreach (p[k]) begin
      for (int u = 0; u < model_of[p[k]].user_count; u++) begin
        bits_reached[model_of[p[k]].significant[u]]++;
      end
      if (k >= 6) begin
        count_ties(p[k], negative, positive);
        ties_negative[model_of[p[k]].fs[0]] += negative;
        ties_positive[model_of[p[k]].fs[0]] += positive;
      end
    end
    reached = "";
    for (int b = 1; b <= 18; b++) begin
      if (bits_reached[b] == 0) begin
        fail($sformatf("no user had an R0 of %0d significant bits", b));
      end
      reached = {reached, $sformatf(" %0d", b)};
    end
    $display("weak: users checked with R0 of%s significant bits", reached);
    for (int f = 1; f <= 2; f++) begin
      $display("weak: fs %0d, %0d negative and %0d positive ties checked", f, ties_negative[f], ties_positive[f]);
      if (ties_negative[f] < 40 || ties_positive[f] < 40 || ties_negative[f] + ties_positive[f] < 2 * DATA_SYMBOLS) begin
        fail($sformatf("too few rounding ties at fs %0d", f));
      end
    end
    check_status("at the end");
    finish_run();
  endtask

  // Watch desc_ready and sym_valid from the first edge after the core reset pin falls
  task automatic core_reset_at_once(int cycles);
    wait_clear_of_edges();
    rst_core_n = 1'b0;
    repeat (cycles) begin
      @(core_tick);
      if (desc_ready !== 1'b0 || sym_valid !== 1'b0) begin
        fail($sformatf("test mode: desc_ready %b sym_valid %b with rst_core_n low", desc_ready, sym_valid));
      end
    end
    wait_clear_of_edges();
    rst_core_n = 1'b1;
    ready_rise_latency = -1;
    core_release_edges = 0;
  endtask

  // Both reset pins bypass their synchronizers with test_mode high
  task automatic run_test_mode();
    int p[4];
    int id;
    int ready_func;
    int ready_test;
    int claim_func;
    int claim_test;
    bit [31:0] value;
    watchdog_ns = 1.5e6;
    start_run(0);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    desc_filler = 1'b1;

    // Measure both releases through the synchronizers
    pulse_core_reset();
    check_ready_after_reset();
    ready_func = ready_rise_latency;
    reg_through_cfg_reset(1'b0, ADDR_ID, 32'd0, value, claim_func);

    // Enter test mode with both resets held
    assert_cfg_reset();
    rst_core_n = 1'b0;
    cfg_wait(4);
    #(CFG_SKEW);
    test_mode = 1'b1;
    $display("test mode: test_mode high, scan_en low, both resets held");
    cfg_wait(RESET_CYCLES);
    wait_clear_of_edges();
    rst_cfg_n = 1'b1;
    core_wait(3);
    wait_clear_of_edges();
    rst_core_n = 1'b1;
    ready_rise_latency = -1;
    core_release_edges = 0;
    check_ready_after_reset();
    ready_test = ready_rise_latency;
    reg_through_cfg_reset(1'b0, ADDR_ID, 32'd0, value, claim_test);
    $display("test mode: desc_ready rises %0d cycles after the pin, %0d through the synchronizer", ready_test,
             ready_func);
    $display("test mode: a held request is claimed %0d cycles after the pin, %0d through the synchronizer",
             claim_test, claim_func);
    if (ready_test != ready_func - 2 || claim_test != claim_func - 2) begin
      fail("test mode must save exactly the two synchronizer stages on each reset");
    end

    // A malformed descriptor and a packet, then the counters and registers
    set_config(1, 100);
    id = next_descriptor();
    push_beat(header_beat(3, 0), 1'b1, id);
    expect_desc_dropped++;
    p[0] = random_packet(2, 4);
    void'(queue_descriptor(p[0]));
    queue_samples(p[0], 0, CHIPS);
    expect_packet(p[0], 1, 100);
    wait_output_done();
    check_status("in test mode");
    expect_register(ADDR_CTRL, 32'd1, "CTRL in test mode");
    expect_register(ADDR_NOISE_VAR, 32'd100, "NOISE_VAR in test mode");

    // Core reset in mid-output acts from the first edge and clears the counters
    p[1] = random_packet(2, 5);
    void'(queue_descriptor(p[1]));
    queue_samples(p[1], 0, CHIPS);
    expect_packet(p[1], 1, 100);
    wait_beats(p[1], 30);
    core_reset_at_once(2 * RESET_CYCLES + 8);
    check_ready_after_reset();
    if (!packet_killed[p[1]]) begin
      fail("test mode: the packet in mid-output survived the core reset");
    end
    wait_samples_sent();
    check_status("after a core reset in test mode");

    // The next packet runs with the registers kept through the core reset
    p[2] = random_packet(1, 6);
    void'(queue_descriptor(p[2]));
    queue_samples(p[2], 0, CHIPS);
    expect_packet(p[2], 1, 100);
    wait_output_done();
    check_status("after a packet in test mode");

    // Leave test mode with both resets held, then run one packet through the synchronizers
    assert_cfg_reset();
    rst_core_n = 1'b0;
    cfg_wait(4);
    #(CFG_SKEW);
    test_mode = 1'b0;
    cfg_wait(RESET_CYCLES);
    #(CFG_SKEW);
    rst_cfg_n = 1'b1;
    release_core_reset();
    check_ready_after_reset();
    set_config(2, 300);
    p[3] = random_packet(2, 7);
    void'(queue_descriptor(p[3]));
    queue_samples(p[3], 0, CHIPS);
    expect_packet(p[3], 2, 300);
    wait_output_done();
    desc_filler = 1'b0;
    check_status("back in functional mode");

    // Sixteen overruns, the next packet starting with the last beat of the descriptor of f + 1
    pulse_core_reset();
    check_ready_after_reset();
    overrun_stall_packets("sixteen race", OVERRUN_SIXTEEN_COUNT, OVERRUN_AFTER_PACKETS, RACE_SIXTEEN_START);
    finish_run();
  endtask

  // Add Gaussian noise of half an LSB, rounded to whole LSBs
  function automatic void add_half_lsb_noise(int p);
    longint sum;
    for (int n = 0; n < CHIPS; n++) begin
      for (int part = 0; part < 2; part++) begin
        sum = 0;
        for (int i = 0; i < 12; i++) begin
          sum += longint'($urandom_range(0, 65535));
        end
        if (part == 0) begin
          source_of[p].x_i[n] = sat(source_of[p].x_i[n] + rnd(sum - 12 * 32768, 17), 12);
        end else begin
          source_of[p].x_q[n] = sat(source_of[p].x_q[n] + rnd(sum - 12 * 32768, 17), 12);
        end
      end
    end
  endfunction

  // Hold the model's soft values of a single user to +-16 with the sent signs
  function automatic void check_near_sixteen(int p, string what);
    int low;
    int high;
    int value;
    int errors;
    low = 1000;
    high = -1000;
    for (int k = PILOT_SYMBOLS; k < SYMBOLS; k++) begin
      value = int'(model_of[p].soft_i[0][k]) * source_of[p].symbol_i[0][k];
      low = (value < low) ? value : low;
      high = (value > high) ? value : high;
      value = int'(model_of[p].soft_q[0][k]) * source_of[p].symbol_q[0][k];
      low = (value < low) ? value : low;
      high = (value > high) ? value : high;
    end
    errors = source_of[p].symbol_errors(model_of[p], 1, 0);
    $display("%s: d %0d, soft value times sent sign lies in %0d..%0d, %0d hard errors", what,
             model_of[p].delay, low, high, errors);
    if (errors != 0 || low < 12 || high > 20) begin
      model_of[p].report();
      fail($sformatf("%s: the soft symbols stray more than 4 from +-16", what));
    end
  endfunction

  // One user on a single path, on I and then on Q
  task automatic single_path_packets();
    int p[2];
    int id;
    watchdog_ns = $realtime + 0.5e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 64);
    for (int k = 0; k < 2; k++) begin
      p[k] = new_packet(1, 6 + k, 0, 0, 0, 0);
      zero_channel(p[k], 0);
      if (k == 0) begin
        source_of[p[k]].channel_i[0][0] = 120;
      end else begin
        source_of[p[k]].channel_q[0][0] = -120;
      end
      source_of[p[k]].transmit();
      add_half_lsb_noise(p[k]);
      id = queue_descriptor(p[k]);
      wait_descriptor(id);
      queue_samples(p[k], 0, CHIPS);
      expect_packet(p[k], 1, 64);
      wait_output_done();
      check_near_sixteen(p[k], $sformatf("single path: packet %0d, h[0] = (%0d, %0d)", p[k],
                                         source_of[p[k]].channel_i[0][0], source_of[p[k]].channel_q[0][0]));
    end
  endtask

  // Twenty one-user packets against a south link held low until the fourteenth arrives
  task automatic stall_packets();
    int p[STALL_PACKETS];
    int after_stall;
    int quiet;
    bit duplicate;
    watchdog_ns = $realtime + 1.0e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_LOW;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;

    // Draw the packets with their own user tags and codes, and offer every descriptor
    for (int k = 0; k < STALL_PACKETS; k++) begin
      p[k] = random_packet(1, 5 + k);
      source_of[p[k]].user_tag[0] = 8'(11 * k + $urandom_range(0, 10));
      do begin
        duplicate = 1'b0;
        for (int j = 0; j < k; j++) begin
          if (source_of[p[j]].code_number[0] == source_of[p[k]].code_number[0]) begin
            duplicate = 1'b1;
          end
        end
        if (duplicate) begin
          source_of[p[k]].code_number[0] = 16'($urandom);
        end
      end while (duplicate);
      void'(queue_descriptor(p[k]));
      claim_queue.push_back(p[k]);
    end
    $display("stall: %0d packets, tags %0d to %0d, descriptors offered from the start", STALL_PACKETS,
             packet_tag[p[0]], packet_tag[p[STALL_PACKETS - 1]]);

    // Send the packets at one chip a cycle, and raise sym_ready at the start of the fourteenth
    for (int k = 0; k < STALL_PACKETS; k++) begin
      queue_samples(p[k], 0, CHIPS);
      if (k == STALL_RELEASE) begin
        wait_chip(p[k], 0);
        sym_ready_mode = READY_ALWAYS;
        $display("stall: sym_ready raised at the start of packet %0d (tag %0d), cycle %0d", p[k], packet_tag[p[k]],
                 core_cycle);
      end
      wait_samples_sent();
      core_wait($urandom_range(100, 400));
    end

    // Wait for the last packet, or for the output to stay quiet
    quiet = 0;
    while (claim_queue.size() > 0 && quiet < STALL_QUIET_CYCLES) begin
      @(core_tick);
      quiet = (sym_expected.size() == 0 && sym_valid !== 1'b1) ? quiet + 1 : 0;
    end
    wait_output_done();
    while (claim_queue.size() > 0) begin
      $display("packet %0d (tag %0d): never left, taken as dropped", claim_queue[0], packet_tag[claim_queue[0]]);
      void'(claim_queue.pop_front());
    end

    // Judge which packets left
    after_stall = 0;
    foreach (claim_left[k]) begin
      after_stall += (claim_left[k] > p[STALL_RELEASE]) ? 1 : 0;
    end
    $display("stall: %0d of %0d packets left, %0d of them after packet %0d", claim_left.size(), STALL_PACKETS,
             after_stall, p[STALL_RELEASE]);
    if (claim_left.size() < 2 || claim_left[0] != p[0] || claim_left[1] != p[1]) begin
      fail("the first two packets, each bound before the stall, did not both leave");
    end
    if (after_stall == 0) begin
      fail("no packet after the stall left");
    end

    // Every dropped packet takes its descriptor with it
    expect_pkt_dropped += STALL_PACKETS - claim_left.size();
    expect_desc_dropped += STALL_PACKETS - claim_left.size();
    claim_left.delete();
    check_status("after the stall");
  endtask

  // Eight packets cut short under a held descriptor, then nine complete packets
  task automatic cut_short_packets();
    int cut[CUT_PACKETS];
    int p[CUT_FULL_PACKETS];
    int id;
    watchdog_ns = $realtime + 1.0e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 200);

    // Hold the descriptor of the first short packet before any sample
    for (int k = 0; k < CUT_PACKETS; k++) begin
      cut[k] = random_packet(1, 9 + k);
    end
    for (int k = 0; k < CUT_FULL_PACKETS; k++) begin
      p[k] = random_packet(1, 9 + CUT_PACKETS + k);
    end
    id = queue_descriptor(cut[0]);
    wait_descriptor(id);
    $display("cut short: descriptor of tag %0d held at cycle %0d", packet_tag[cut[0]], desc_last_cycle[id]);
    for (int k = 0; k < CUT_FULL_PACKETS; k++) begin
      void'(queue_descriptor(p[k]));
      expect_packet(p[k], 1, 200);
    end

    // Cut each short packet after 300 chips with the next start of packet
    for (int k = 0; k < CUT_PACKETS; k++) begin
      queue_samples(cut[k], 0, CUT_CHIPS);
      expect_fill_errors++;
    end
    expect_desc_dropped++;
    queue_samples(p[0], 0, CHIPS);
    wait_chip(p[0], 1);
    $display("cut short: %0d packets of tags %0d to %0d cut after %0d chips", CUT_PACKETS, packet_tag[cut[0]],
             packet_tag[cut[CUT_PACKETS - 1]], CUT_CHIPS);
    check_status("after the short packets");

    // Send the complete packets 3,000 idle cycles apart
    for (int k = 0; k < CUT_FULL_PACKETS; k++) begin
      if (k > 0) begin
        queue_samples(p[k], 0, CHIPS);
      end
      wait_samples_sent();
      core_wait(CUT_GAP_CYCLES);
    end
    wait_output_done();
    check_status("after the packets cut short");
  endtask

  // Draw a one-user packet whose user tag and code no listed packet has, and list it
  function automatic int claimable_packet(int tag);
    int p;
    bit clash;
    bit redrawn;
    p = random_packet(1, tag);
    redrawn = 1'b0;
    do begin
      clash = 1'b0;
      foreach (claim_queue[k]) begin
        if (source_of[claim_queue[k]].user_tag[0] == source_of[p].user_tag[0] ||
            source_of[claim_queue[k]].code_number[0] == source_of[p].code_number[0]) begin
          clash = 1'b1;
        end
      end
      if (clash) begin
        source_of[p].user_tag[0] = 8'($urandom);
        source_of[p].code_number[0] = 16'($urandom);
        redrawn = 1'b1;
      end
    end while (clash);
    if (redrawn) begin
      source_of[p].transmit();
    end
    claim_queue.push_back(p);
    return p;
  endfunction

  function automatic bit in_list(int p, int list[$]);
    foreach (list[k]) begin
      if (list[k] == p) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string packet_list(int list[$]);
    string text;
    text = "";
    foreach (list[k]) begin
      text = {text, (k > 0) ? ", " : "", $sformatf("%0d (tag %0d)", list[k], packet_tag[list[k]])};
    end
    return (list.size() == 0) ? "none" : text;
  endfunction

  // Wait until a listed packet has left or been passed over, for one packet budget at most
  task automatic wait_left(int p, string section);
    int waited;
    waited = 0;
    while (in_list(p, claim_queue) || (in_list(p, claim_left) && packet_done_cycle[p] < 0)) begin
      if (waited == LEAVE_LIMIT) begin
        $display("%s: packet %0d (tag %0d) has not left %0d cycles after cycle %0d, going on", section, p,
                 packet_tag[p], LEAVE_LIMIT, core_cycle - LEAVE_LIMIT);
        return;
      end
      @(core_tick);
      waited++;
    end
  endtask

  // Fail unless exactly the expected packets left
  task automatic judge_left(string section, int expected[$]);
    int missing[$];
    int extra[$];
    bit [31:0] value;
    while (claim_queue.size() > 0) begin
      $display("packet %0d (tag %0d): never left, taken as dropped", claim_queue[0], packet_tag[claim_queue[0]]);
      void'(claim_queue.pop_front());
    end
    foreach (expected[k]) begin
      if (!in_list(expected[k], claim_left)) begin
        missing.push_back(expected[k]);
      end
    end
    foreach (claim_left[k]) begin
      if (!in_list(claim_left[k], expected)) begin
        extra.push_back(claim_left[k]);
      end
    end
    $display("%s: %0d of %0d expected packets left, with %0d unexpected", section, expected.size() - missing.size(),
             expected.size(), extra.size());
    if (missing.size() > 0 || extra.size() > 0) begin
      read_status("at the end of the section", value);
      fail($sformatf("%s: did not leave: %s; left in their place: %s", section, packet_list(missing),
                     packet_list(extra)));
    end
    claim_left.delete();
  endtask

  // Packet t loses its descriptor and is displaced, then t + 1 to t + 17 arrive with their own
  task automatic lost_mark_packets(bit malformed);
    int p[MARK_PACKETS];
    int expected[$];
    int id;
    string section;
    section = malformed ? "lost mark after a malformed descriptor" : "lost mark after a core reset";
    watchdog_ns = $realtime + 2.5e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;

    // Draw the packets, each with its own user tag and code
    for (int k = 0; k < MARK_PACKETS; k++) begin
      p[k] = claimable_packet(MARK_FIRST_TAG + k);
      if (k > 0) begin
        expected.push_back(p[k]);
      end
    end
    $display("%s: %0d one-user packets from tag %0d, tag %0d again at packet %0d", section, MARK_PACKETS,
             packet_tag[p[0]], packet_tag[p[16]], p[16]);

    // Lose the descriptor of packet t
    id = next_descriptor();
    if (malformed) begin
      push_beat(header_beat(packet_tag[p[0]], 2), 1'b0, id);
      push_beat(user_beat(source_of[p[0]].user_tag[0], source_of[p[0]].code_number[0]), 1'b1, id);
      wait_descriptor(id);
      expect_desc_dropped++;
      $display("%s: descriptor of tag %0d ended after one of its two user beats", section, packet_tag[p[0]]);
    end else begin
      push_beat(header_beat(packet_tag[p[0]], 1), 1'b0, id);
      wait_desc_queue_empty();
      pulse_core_reset();
      check_ready_after_reset();
      push_beat(user_beat(source_of[p[0]].user_tag[0], source_of[p[0]].code_number[0]), 1'b1, id);
      wait_descriptor(id);
      $display("%s: header of tag %0d taken before the reset, its user beat at cycle %0d", section,
               packet_tag[p[0]], desc_last_cycle[id]);
    end

    // Send t, t + 1 and t + 2 back to back, so that t + 2 displaces t
    for (int k = 0; k < 3; k++) begin
      if (k > 0) begin
        wait_chip(p[k - 1], CHIPS - 1);
        core_wait(MARK_GAP_CYCLES);
      end
      queue_samples(p[k], 0, CHIPS);
    end
    expect_pkt_dropped++;

    // Describe t + 1 and t + 2 while t + 2 fills
    wait_chip(p[2], 0);
    core_wait(MARK_DESC_DELAY);
    void'(queue_descriptor(p[1]));
    void'(queue_descriptor(p[2]));
    wait_left(p[1], section);
    wait_left(p[2], section);
    check_status($sformatf("after packet %0d was displaced", p[0]));

    // Send t + 3 to t + 17 one at a time, each described before its first sample
    for (int k = 3; k < MARK_PACKETS; k++) begin
      void'(queue_descriptor(p[k]));
      core_wait(MARK_DESC_LEAD);
      queue_samples(p[k], 0, CHIPS);
      wait_left(p[k], section);
    end
    wait_output_done();
    judge_left(section, expected);
    check_status($sformatf("after packet %0d, the one with tag %0d again", p[16], packet_tag[p[0]]));
  endtask

  // Four one-user packets with no descriptor held, so that t and then t + 1 are displaced
  task automatic second_displacement_packets();
    int p[DISPLACE_PACKETS];
    int expected[$];
    string section;
    section = "second displacement";
    watchdog_ns = $realtime + 1.0e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;
    for (int k = 0; k < DISPLACE_PACKETS; k++) begin
      p[k] = claimable_packet(DISPLACE_FIRST_TAG + k);
    end
    expected = '{p[2], p[3]};

    // Send the packets with 20 to 200 idle cycles between them
    for (int k = 0; k < DISPLACE_PACKETS; k++) begin
      if (k > 0) begin
        wait_chip(p[k - 1], CHIPS - 1);
        core_wait($urandom_range(20, 200));
      end
      queue_samples(p[k], 0, CHIPS);
      $display("%s: packet %0d (tag %0d) starts at cycle %0d", section, p[k], packet_tag[p[k]], core_cycle + 1);
    end
    wait_chip(p[3], 1);
    expect_pkt_dropped += 2;
    check_status($sformatf("in mid-fill of packet %0d", p[3]));

    // Offer the four descriptors in packet order after the last sample
    wait_chip(p[3], CHIPS - 1);
    core_wait(DISPLACE_DESC_DELAY);
    for (int k = 0; k < DISPLACE_PACKETS; k++) begin
      void'(queue_descriptor(p[k]));
    end
    expect_desc_dropped += 2;
    wait_left(p[2], section);
    wait_left(p[3], section);
    wait_output_done();
    judge_left(section, expected);
    check_status("after the second displacement");
  endtask

  // Packets t, t + 1 and f wait behind a south stall, the next ones overrun, then the later ones follow
  // With a race start, the first later packet starts that many cycles after f
  // is taken instead of 3,000 idle cycles after the stall.
  task automatic overrun_stall_packets(string section, int overruns, int later, int race_start = 0);
    int p[$];
    int expected[$];
    int id;
    int packets;
    int first_after;
    int last_overrun;
    bit wrapped;
    packets = 3 + overruns + later;
    first_after = 3 + overruns;
    wrapped = (overruns >= 16);
    watchdog_ns = $realtime + 2.0e6 * real'(packets) / real'(OVERRUN_PACKETS);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_LOW;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;

    // Draw the packets and list those that must leave
    for (int k = 0; k < packets; k++) begin
      p.push_back(claimable_packet(OVERRUN_FIRST_TAG + k));
      if (k < 3 || k >= first_after) begin
        expected.push_back(p[k]);
      end
    end
    claim_queue = expected;
    last_overrun = p[first_after - 1];
    $display("%s: %0d one-user packets from tag %0d, f is packet %0d (tag %0d), overruns %0d to %0d", section,
             packets, packet_tag[p[0]], p[2], packet_tag[p[2]], p[3], last_overrun);

    // Send t to the last overrun with sym_ready low, each descriptor offered ahead of its packet
    for (int k = 0; k < first_after; k++) begin
      if (k > 0) begin
        wait_samples_sent();
      end

      // Start f only once t's output is offered, because t's slot is free
      // only after its last pass, and f must fill it
      if (k == 2) begin
        while (sym_valid !== 1'b1) begin
          @(core_tick);
        end
        $display("%s: output of packet %0d offered at cycle %0d", section, p[0], core_cycle);
      end
      if (k > 0) begin
        core_wait($urandom_range(100, 400));
      end
      if (k == 3 && desc_last_cycle[packet_descriptor[p[2]]] < 0) begin
        fail($sformatf("%s: descriptor of packet %0d not taken before packet %0d", section, p[2], p[3]));
      end
      id = queue_descriptor(p[k]);
      if (k == 0) begin
        wait_descriptor(id);
      end
      queue_samples(p[k], 0, CHIPS);
    end
    wait_chip(last_overrun, 1);
    expect_pkt_dropped += overruns;
    check_status($sformatf("in mid-fill of packet %0d", last_overrun));

    // Release the south link after the last overrun
    wait_samples_sent();
    sym_ready_mode = READY_ALWAYS;
    expect_desc_dropped += overruns;
    $display("%s: sym_ready raised at cycle %0d", section, core_cycle);

    // Describe the first later packet at once and start it against the release of f
    if (race_start > 0) begin
      void'(queue_descriptor(p[first_after]));
      start_after_release(section, p, first_after, race_start);
    end

    // Send the later packets, each starting 3,000 idle cycles after the one before
    for (int k = (race_start > 0) ? first_after + 1 : first_after; k < packets; k++) begin
      core_wait(OVERRUN_LATE_GAP_CYCLES - OVERRUN_DESC_LEAD);
      void'(queue_descriptor(p[k]));
      core_wait(OVERRUN_DESC_LEAD);

      // From 16 overruns on, the tags have wrapped before the descriptor of
      // f + 1 is judged, so it must be judged before the next packet starts
      if (k == first_after && wrapped) begin
        if (desc_last_cycle[packet_descriptor[p[3]]] < 0) begin
          fail($sformatf("%s: descriptor of packet %0d not taken before packet %0d", section, p[3], p[k]));
        end
        $display("%s: descriptor of packet %0d taken at cycle %0d, packet %0d starts at cycle %0d", section, p[3],
                 desc_last_cycle[packet_descriptor[p[3]]], p[k], core_cycle + 1);
      end

      // Check that the descriptor was taken at once. A dropped packet's
      // descriptor goes as soon as it is held, so none can hold up the link.
      if (wrapped && desc_last_cycle[packet_descriptor[p[k]]] < 0) begin
        fail($sformatf("%s: descriptor of packet %0d not taken %0d cycles after it was offered", section, p[k],
                       OVERRUN_DESC_LEAD));
      end
      queue_samples(p[k], 0, CHIPS);
      wait_samples_sent();
    end
    wait_left(p[packets - 1], section);
    wait_output_done();
    judge_left(section, expected);
    check_status($sformatf("after the %s", section));
  endtask

  // Start the first packet after the stall a set number of cycles after f is taken
  // f is taken at the edge at which desc_ready rises. The header of f + 1,
  // which waits on the link, is taken at the next edge and its last beat at
  // the one after, so a start of 2 puts the new packet's first sample, with
  // the tag of f + 1, in the cycle of that last beat.
  task automatic start_after_release(string section, int p[$], int first, int start);
    int waiting;
    int same_tag;
    longint taken;
    longint first_sample;
    longint last;
    longint previous;
    longint widest;
    waiting = packet_descriptor[p[3]];
    same_tag = p[first - 16];

    // Find the release of f from the header of f + 1
    while (desc_first_cycle[waiting] < 0) begin
      @(core_tick);
    end
    taken = desc_first_cycle[waiting] - 1;
    if (desc_ready_low_cycle != taken) begin
      fail($sformatf("%s: header of packet %0d taken at cycle %0d, but desc_ready was high before", section, p[3],
                     desc_first_cycle[waiting]));
      return;
    end
    $display("%s: desc_ready rose at cycle %0d with f taken, header of packet %0d taken at cycle %0d", section, taken,
             p[3], desc_first_cycle[waiting]);

    // Launch the packet so that its first sample enters start cycles after the release
    core_wait(start - 2);
    queue_samples(p[first], 0, CHIPS);
    wait_chip(p[first], 0);
    first_sample = core_cycle;
    last = desc_last_cycle[packet_descriptor[same_tag]];
    $display("%s: packet %0d (tag %0d) starts at cycle %0d, %0d cycles after the release", section, p[first],
             packet_tag[p[first]], first_sample, first_sample - taken);
    if (first_sample != taken + start) begin
      fail($sformatf("%s: packet %0d started at cycle %0d, not %0d cycles after the release", section, p[first],
                     first_sample, start));
      return;
    end
    if (start == 2 && last != first_sample) begin
      fail($sformatf("%s: last beat of the descriptor of packet %0d taken at cycle %0d, not with the first sample",
                     section, same_tag, last));
      return;
    end
    wait_samples_sent();

    // Check that each dropped packet's descriptor went as soon as it was held
    widest = 0;
    for (int k = 4; k < first; k++) begin
      previous = desc_last_cycle[packet_descriptor[p[k - 1]]];
      last = desc_last_cycle[packet_descriptor[p[k]]];
      if (last < 0 || last > previous + RACE_DROP_CYCLES) begin
        fail($sformatf("%s: descriptor of packet %0d not dropped, none taken in the %0d cycles after its last beat",
                       section, p[k - 1], RACE_DROP_CYCLES));
        return;
      end
      widest = (last - previous > widest) ? last - previous : widest;
    end
    last = desc_last_cycle[packet_descriptor[same_tag]];
    if (last < first_sample) begin
      fail($sformatf("%s: descriptor of packet %0d held before packet %0d, with its tag, started", section, same_tag,
                     p[first]));
      return;
    end
    $display("%s: descriptors of packets %0d to %0d taken from cycle %0d to %0d, at most %0d cycles apart", section,
             p[3], p[first - 1], desc_last_cycle[waiting], desc_last_cycle[packet_descriptor[p[first - 1]]], widest);
    $display("%s: descriptor of packet %0d (tag %0d) ends at cycle %0d, %0d cycles after packet %0d started", section,
             same_tag, packet_tag[same_tag], last, last - first_sample, p[first]);
  endtask

  // Packets t to t + count - 1 each behind a malformed descriptor, then as many described one at a time
  task automatic malformed_run_packets(string section, int count);
    int p[$];
    int expected[$];
    int id;
    int packets;
    int again;
    packets = 2 * count;
    again = 16 * ((count + 15) / 16);
    watchdog_ns = $realtime + 2.0e6 * real'(count) / real'(MALFORMED_COUNT);
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;

    // Draw the packets and list those that must leave
    for (int k = 0; k < packets; k++) begin
      p.push_back(claimable_packet(MALFORMED_FIRST_TAG + k));
      if (k >= count) begin
        expected.push_back(p[k]);
      end
    end
    claim_queue = expected;
    $display("%s: %0d one-user packets from tag %0d, tag %0d again at packet %0d", section, packets,
             packet_tag[p[0]], packet_tag[p[again]], p[again]);

    // Send t to t + count - 1, each after a header with count 2 and a single user beat
    for (int k = 0; k < count; k++) begin
      id = next_descriptor();
      push_beat(header_beat(packet_tag[p[k]], 2), 1'b0, id);
      push_beat(user_beat(source_of[p[k]].user_tag[0], source_of[p[k]].code_number[0]), 1'b1, id);
      wait_descriptor(id);
      expect_desc_dropped++;
      queue_samples(p[k], 0, CHIPS);
      if (k == count - 1) begin
        wait_chip(p[k], 1);
        expect_pkt_dropped += count - 2;
        check_status($sformatf("in mid-fill of packet %0d", p[k]));
      end
      wait_samples_sent();
      core_wait(MALFORMED_GAP_CYCLES);
    end
    core_wait(MALFORMED_START_DELAY - MALFORMED_GAP_CYCLES);

    // Send the described packets one at a time, each described before its first sample
    for (int k = count; k < packets; k++) begin
      void'(queue_descriptor(p[k]));
      core_wait(MALFORMED_DESC_LEAD);
      queue_samples(p[k], 0, CHIPS);
      wait_left(p[k], section);
      if (k == count) begin
        expect_pkt_dropped += 2;
        check_status($sformatf("after packet %0d left", p[k]));
      end
    end
    wait_output_done();
    judge_left(section, expected);
    check_status($sformatf("after packet %0d, the one with tag %0d again", p[again], packet_tag[p[0]]));
  endtask

  // Ten one-user packets with no descriptor after a core reset, then their ten descriptors late
  // With no descriptor held since the reset, the packet ahead of t stands for
  // the last one held, so the descriptors of t to t + 7 find their packets
  // started and are dropped by their marks.
  task automatic late_after_reset_packets();
    int p[LATE_PACKETS];
    int expected[$];
    string section;
    section = "late after reset";
    watchdog_ns = $realtime + 2.0e6;
    own_percent = 100;
    other_mode = OTHER_RANDOM;
    sym_ready_mode = READY_ALWAYS;
    set_config(1, 300);
    claim_ctrl = 1;
    claim_noise = 300;
    for (int k = 0; k < LATE_PACKETS; k++) begin
      p[k] = claimable_packet(LATE_FIRST_TAG + k);
    end
    expected = '{p[LATE_PACKETS - 2], p[LATE_PACKETS - 1]};
    $display("%s: %0d one-user packets, tags %0d to %0d, no descriptor offered", section, LATE_PACKETS,
             packet_tag[p[0]], packet_tag[p[LATE_PACKETS - 1]]);

    // Send the packets with 20 to 200 idle cycles between them
    for (int k = 0; k < LATE_PACKETS; k++) begin
      if (k > 0) begin
        wait_chip(p[k - 1], CHIPS - 1);
        core_wait($urandom_range(20, 200));
      end
      queue_samples(p[k], 0, CHIPS);
      $display("%s: packet %0d (tag %0d) starts at cycle %0d", section, p[k], packet_tag[p[k]], core_cycle + 1);
    end
    wait_chip(p[LATE_PACKETS - 1], 1);
    expect_pkt_dropped += LATE_DISPLACED;
    check_status($sformatf("in mid-fill of packet %0d", p[LATE_PACKETS - 1]));

    // Offer the ten descriptors in packet order after the last sample
    wait_chip(p[LATE_PACKETS - 1], CHIPS - 1);
    core_wait(LATE_DESC_DELAY);
    for (int k = 0; k < LATE_PACKETS; k++) begin
      void'(queue_descriptor(p[k]));
    end
    $display("%s: descriptors of tags %0d to %0d offered from cycle %0d", section, packet_tag[p[0]],
             packet_tag[p[LATE_PACKETS - 1]], core_cycle + 1);
    expect_desc_dropped += LATE_DISPLACED;
    wait_left(p[LATE_PACKETS - 2], section);
    wait_left(p[LATE_PACKETS - 1], section);
    wait_output_done();
    judge_left(section, expected);
    check_status("after the late descriptors");
  endtask

  // Each section alone
  task automatic run_single_path();
    start_run(1);
    single_path_packets();
    check_status("at the end");
    finish_run();
  endtask

  task automatic run_stall();
    start_run(2);
    stall_packets();
    finish_run();
  endtask

  task automatic run_cut_short();
    start_run(3);
    cut_short_packets();
    finish_run();
  endtask

  task automatic run_lost_mark_reset();
    start_run(0);
    lost_mark_packets(1'b0);
    finish_run();
  endtask

  task automatic run_lost_mark_malformed();
    start_run(1);
    lost_mark_packets(1'b1);
    finish_run();
  endtask

  task automatic run_second_displacement();
    start_run(2);
    second_displacement_packets();
    finish_run();
  endtask

  task automatic run_overrun_stall();
    start_run(3);
    overrun_stall_packets("overrun stall", OVERRUN_COUNT, OVERRUN_LATE_PACKETS);
    finish_run();
  endtask

  task automatic run_overrun_sixteen();
    start_run(1);
    overrun_stall_packets("overrun sixteen", OVERRUN_SIXTEEN_COUNT, OVERRUN_AFTER_PACKETS);
    finish_run();
  endtask

  task automatic run_overrun_long();
    start_run(2);
    overrun_stall_packets("overrun long", OVERRUN_LONG_COUNT, OVERRUN_AFTER_PACKETS);
    finish_run();
  endtask

  task automatic run_sixteen_race();
    start_run(0);
    overrun_stall_packets("sixteen race", OVERRUN_SIXTEEN_COUNT, OVERRUN_AFTER_PACKETS, RACE_SIXTEEN_START);
    finish_run();
  endtask

  task automatic run_long_race();
    start_run(3);
    overrun_stall_packets("long race", OVERRUN_LONG_COUNT, OVERRUN_AFTER_PACKETS, RACE_LONG_START);
    finish_run();
  endtask

  task automatic run_malformed_run();
    start_run(0);
    malformed_run_packets("malformed run", MALFORMED_COUNT);
    finish_run();
  endtask

  task automatic run_malformed_long();
    start_run(3);
    malformed_run_packets("malformed long", MALFORMED_LONG_COUNT);
    finish_run();
  endtask

  task automatic run_late_after_reset();
    start_run(1);
    late_after_reset_packets();
    finish_run();
  endtask

  // Run selection

  initial begin : main
    read_run_settings("workload");
    $display("run %s: seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "r1": run_r1();
      "r2": run_r2();
      "r4": run_r4();
      "errors": run_errors();
      "corner": run_corner();
      "registers": run_registers();
      "weak": run_weak();
      "test_mode": run_test_mode();
      "single_path": run_single_path();
      "stall": run_stall();
      "cut_short": run_cut_short();
      "lost_mark_reset": run_lost_mark_reset();
      "lost_mark_malformed": run_lost_mark_malformed();
      "second_displacement": run_second_displacement();
      "overrun_stall": run_overrun_stall();
      "malformed_run": run_malformed_run();
      "overrun_sixteen": run_overrun_sixteen();
      "overrun_long": run_overrun_long();
      "malformed_long": run_malformed_long();
      "late_after_reset": run_late_after_reset();
      "sixteen_race": run_sixteen_race();
      "long_race": run_long_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
