// Packet sequencer
module pkt_ctrl #(
  parameter int EQ_TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   fill_start,
  input  logic                   fill_start_slot,
  input  logic [3:0]             fill_start_tag,
  input  logic                   fill_short,
  input  logic                   fill_displaced,
  input  logic                   fill_overrun,
  input  logic                   fill_complete,
  input  logic                   fill_long,
  output logic [3:0]             slot_state,
  output logic [1:0]             slot_release,
  output logic [1:0]             slot_bound,
  output logic                   older_slot,

  input  logic                   desc_held,
  input  logic [3:0]             desc_tag,
  input  logic [3:0]             desc_count,
  input  logic [63:0]            desc_user_tags,
  input  logic [127:0]           desc_codes,
  input  logic [1:0]             desc_dropped,
  output logic                   desc_consume,

  output logic                   fetch_req,
  input  logic                   fetch_done,
  input  logic [1:0]             cfg_iterations,
  output logic [31:0]            status,

  output logic                   proc_active,
  output logic                   proc_slot,
  output logic                   proc_pass,

  output logic                   est_start,
  output logic [15:0]            est_code,
  input  logic                   est_done,
  input  logic [119:0]           est_taps,
  input  logic [21:0]            est_energy,

  output logic                   order_start,
  output logic [3:0]             order_count,
  output logic [8*22-1:0]        order_energy,
  input  logic                   order_done,
  input  logic [23:0]            order_result,

  output logic                   solve_start,
  output logic [119:0]           solve_taps,
  input  logic                   solve_done,
  input  logic [EQ_TAPS*20-1:0]  solve_weights,
  input  logic [3:0]             solve_fs,

  output logic                   pass_start,
  output logic                   pass_first,
  output logic [15:0]            pass_code,
  output logic [2:0]             pass_user,
  output logic [119:0]           pass_taps,
  output logic [EQ_TAPS*20-1:0]  pass_weights,
  output logic [3:0]             pass_fs,
  input  logic                   pass_busy,
  input  logic                   pass_done,

  output logic                   tap_setup_req,
  output logic [7:0]             tap_setup_addr,
  input  logic                   tap_setup_gnt,
  input  logic                   tap_setup_rvalid,
  output logic                   tap_solve_req,
  output logic                   tap_solve_we,
  output logic [7:0]             tap_solve_addr,
  output logic [31:0]            tap_solve_wdata,
  input  logic                   tap_solve_gnt,
  input  logic                   tap_solve_rvalid,
  output logic                   tap_est_req,
  output logic [7:0]             tap_est_addr,
  output logic [31:0]            tap_est_wdata,
  input  logic                   tap_est_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            tap_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   drain_push,
  output logic [2:0]             drain_user,
  output logic [7:0]             drain_tag,
  output logic                   drain_final,
  input  logic [7:0]             drain_pending,
  input  logic                   packet_done
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  localparam int SETUP_WORDS = 7 + EQ_TAPS;
  localparam logic [7:0] AGE_MAX = 8'd255;
  localparam logic [3:0] FS_WORD = 4'd14;

  typedef enum logic [3:0] {
    S_INIT,
    S_IDLE,
    S_FETCH,
    S_EST_START,
    S_EST_WAIT,
    S_EST_WRITE,
    S_ORDER,
    S_PREP,
    S_RUN
  } main_state_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_SOLVE_READ,
    P_SOLVE_RUN,
    P_SOLVE_WRITE,
    P_SETUP_READ,
    P_READY
  } prep_state_t;

  main_state_t main_state;
  prep_state_t prep_state;

  // Slots
  logic [1:0]  state [2];
  logic [3:0]  tag [2];
  logic [1:0]  full;
  logic [3:0]  delta [2];
  logic [1:0]  match;
  logic [1:0]  packet_stale;
  logic [1:0]  descriptor_late;
  logic [15:0] lost;
  logic [15:0] passed;
  logic        held_lost;
  logic        held_old;
  logic        count_old;
  logic        start_old;
  logic        old_seen;
  logic        any_start;
  logic [3:0]  start_tag;
  logic        start_seen;
  logic [3:0]  bound_tag;
  logic        bound_seen;
  logic        bound_started;
  logic [7:0]  bound_age;
  logic        bound_reset;
  logic [1:0]  idle_starts;
  logic        idle_window;
  logic [3:0]  base_tag;
  logic [7:0]  base_age;
  logic        desc_seen;
  logic        desc_new;
  logic        desc_in_slot;
  logic [7:0]  desc_gap;
  logic [3:0]  current_tag;
  logic        current_started;
  logic        start_passes;
  logic [7:0]  current_age;
  logic        current_near;
  logic        clear_own;
  logic [3:0]  restart_tag;
  logic        restart_lost;
  logic        judge;
  logic        take;
  logic        take_slot;
  logic [1:0]  drop_packet;
  logic        drop_descriptor;
  logic        release_slot;
  logic        filling_slot;

  // Packet being processed
  logic        active_clk;
  logic [63:0] active_user_tags;
  logic [127:0] active_codes;
  logic [3:0]  active_count;
  logic [1:0]  iterations;

  // Estimation
  logic [2:0]  est_index;
  logic [2:0]  est_word;
  logic [23:0] order;
  logic [19:0] est_tap;

  // Pass schedule
  logic [1:0]  next_iteration;
  logic [2:0]  next_position;
  logic        next_final;
  logic [2:0]  prep_user;
  logic        launch;
  logic        prep_go;
  logic [1:0]  run_iteration;
  logic [2:0]  run_user;
  logic        run_final;
  logic        last_in_iteration;

  // Tap store traffic
  logic [3:0]  issue;
  logic [3:0]  returned;
  logic [3:0]  setup_word;
  logic [3:0]  solve_word;
  logic [19:0] return_entry;
  logic [19:0] weight_entry;
  logic        solve_clk;
  logic        setup_clk;
  logic [19:0] setup_chain [SETUP_WORDS];

  // Counters
  logic [7:0]  count_done;
  logic [7:0]  count_packet_dropped;
  logic [7:0]  count_descriptor_dropped;
  logic [7:0]  count_fill_errors;

  // Judge the held descriptor against each full slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      full[s] = (state[s] == FULL);
      delta[s] = tag[s] - desc_tag;
      match[s] = desc_held & ~held_old & full[s] & (delta[s] == 4'd0);
      packet_stale[s] = desc_held & full[s] & delta[s][3];
      descriptor_late[s] = desc_held & full[s] & (delta[s] != 4'd0) & ~delta[s][3];
    end
  end

  // Hold off judging while a start of packet changes the slots
  assign judge = ~fill_start & ~fill_overrun;

  // A held descriptor whose packet was dropped goes before any full slot is
  // judged stale against it, so that the packets behind keep their own
  // descriptors. A mark found before the packet has started belongs to the
  // packet 16 tags earlier. A descriptor whose packet started 16 or more
  // starts before it was held binds no slot and goes at once, marked or not,
  // since a slot with its tag then holds a later packet.
  assign held_old = count_old | old_seen;
  assign held_lost = desc_held & (lost[desc_tag] & current_started | held_old);

  assign take = judge & (main_state == S_IDLE) & (match[0] | match[1]);
  assign take_slot = ~match[0];
  assign drop_packet = {2{judge & ~held_lost}} & packet_stale;
  assign drop_descriptor = judge & ~match[0] & ~match[1] & (held_lost | descriptor_late[0] | descriptor_late[1]);
  assign desc_consume = take | drop_descriptor;

  assign release_slot = (main_state == S_RUN) & pass_done & run_final;
  assign slot_release[0] = release_slot & ~proc_slot;
  assign slot_release[1] = release_slot & proc_slot;
  assign slot_bound = match;
  assign slot_state = {state[1], state[0]};
  assign filling_slot = (state[1] == FILLING);

  // Update the slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      tag[0] <= '0;
      tag[1] <= '0;
      older_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill_start && fill_start_slot == 1'(s)) begin
          state[s] <= FILLING;
          tag[s] <= fill_start_tag;
        end else if (fill_complete && filling_slot == 1'(s)) begin
          state[s] <= FULL;
        end else if (take && take_slot == 1'(s)) begin
          state[s] <= BUSY;
        end else if (slot_release[s] || drop_packet[s]) begin
          state[s] <= FREE;
        end
      end
      if (fill_complete) begin
        older_slot <= (state[~filling_slot] == FULL) ? ~filling_slot : filling_slot;
      end
    end
  end

  assign proc_active = (state[0] == BUSY) | (state[1] == BUSY);

  // Follow the packet of the held descriptor
  // Starts and descriptors both come in packet order. The block counts the
  // starts since the packet of the held descriptor, or of the last one held,
  // started, up to 255. A newly held descriptor whose tag lies 1 to 16
  // packets after the last held one's (an equal tag counts as 16) belongs to
  // a packet that has started when at least that many starts have come since
  // the last held one's packet, and its own count is that many less.
  // Descriptors that wait while one is held come at once when it goes, so
  // after two starts with none held the descriptors in between are taken as
  // lost. Then, if 16 or more packets have started since the last held one's,
  // the packet 15 starts before the latest stands in for it. Before the first
  // descriptor after a reset, the packet ahead of the first start stands in
  // for the last one held. A full or filling slot with the held tag also
  // shows that its packet has started.
  assign any_start = fill_start | fill_overrun;
  assign desc_new = desc_held & ~desc_seen;
  assign desc_in_slot = desc_held & (((state[0] == FILLING) | full[0]) & (tag[0] == desc_tag) |
                                     ((state[1] == FILLING) | full[1]) & (tag[1] == desc_tag));
  assign idle_window = (idle_starts == 2'd2) & (bound_age >= 8'd16);
  assign base_tag = idle_window ? start_tag + 4'd1 : bound_tag;
  assign base_age = idle_window ? 8'd15 : bound_age;
  assign desc_gap = {3'b0, desc_tag == base_tag, desc_tag - base_tag};

  always_comb begin
    current_tag = bound_tag;
    current_started = bound_started;
    current_age = bound_age;
    if (desc_new) begin
      current_tag = desc_tag;
      current_started = bound_seen & start_seen & bound_started & (desc_gap <= base_age);
      current_age = base_age - desc_gap;
    end
    count_old = desc_new & current_started & (current_age > 8'd15);

    // Count a start in the cycle in which the descriptor is first held as coming first
    // Nothing is judged in that cycle, so this flag acts from the next one,
    // which keeps the start off the path to the slot match.
    start_old = desc_new & current_started & any_start & (current_age == 8'd15);

    if (desc_in_slot && !current_started) begin
      current_started = 1'b1;
      current_age = {4'b0, start_tag - desc_tag};
    end
    current_near = (current_age < 8'd16);
  end

  // Check whether this start reaches the bound packet
  assign start_passes = start_seen ? (current_tag - start_tag - 4'd1 <= fill_start_tag - start_tag - 4'd1)
                                   : (current_tag == fill_start_tag);

  assign bound_reset = any_start & ~start_seen & ~bound_seen & ~desc_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_tag <= '0;
      start_seen <= 1'b0;
      bound_tag <= '0;
      bound_seen <= 1'b0;
      bound_started <= 1'b0;
      bound_age <= '0;
      idle_starts <= '0;
      desc_seen <= 1'b0;
      old_seen <= 1'b0;
    end else begin
      desc_seen <= desc_held & ~desc_consume;
      old_seen <= desc_held & ~desc_consume & (held_old | start_old);
      if (any_start) begin
        start_tag <= fill_start_tag;
        start_seen <= 1'b1;
      end
      if (desc_held) begin
        idle_starts <= '0;
      end else if (any_start && idle_starts != 2'd2) begin
        idle_starts <= idle_starts + 2'd1;
      end
      if (bound_reset) begin
        bound_tag <= fill_start_tag - 4'd1;
        bound_seen <= 1'b1;
        bound_started <= 1'b1;
        bound_age <= 8'd1;
      end else begin
        bound_tag <= current_tag;
        bound_seen <= bound_seen | desc_held;
        bound_started <= current_started | (any_start & start_passes);
        if (!current_started) begin
          bound_age <= '0;
        end else if (any_start && current_age != AGE_MAX) begin
          bound_age <= current_age + 8'd1;
        end else begin
          bound_age <= current_age;
        end
      end
    end
  end

  // Mark the tags of dropped packets
  // While a descriptor is held, the descriptors of every packet that started
  // before its own can no longer come, so their marks are cleared. That is all
  // of them while its packet has not started, and none once 16 or more
  // packets have started since its own. A consumed descriptor clears the mark
  // on its tag only while that mark can be its own packet's, not a later
  // one's. Stale packets are not marked, because their descriptors have
  // passed.
  assign restart_tag = tag[fill_start_slot];
  assign restart_lost = fill_start & (fill_short | fill_displaced);
  assign clear_own = desc_consume & (~current_started | current_near);

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      passed[t] = desc_held & (~current_started | (current_near & (start_tag - 4'(t) > current_age[3:0])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        if (fill_start && fill_start_tag == 4'(t)) begin
          lost[t] <= 1'b0;
        end else if ((restart_lost && restart_tag == 4'(t)) || (fill_overrun && fill_start_tag == 4'(t))) begin
          lost[t] <= 1'b1;
        end else if ((clear_own && desc_tag == 4'(t)) || passed[t]) begin
          lost[t] <= 1'b0;
        end
      end
    end
  end

  // Copy the descriptor when its packet is taken
  clk_gate u_active_gate (
    .clk(clk),
    .en(take),
    .test_en(test_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_user_tags <= desc_user_tags;
    active_codes <= desc_codes;
    active_count <= desc_count;
  end

  // Walk the phases of one packet
  assign last_in_iteration = (next_position == active_count[2:0] - 3'd1);
  assign prep_user = order[3*next_position +: 3];
  assign launch = (main_state == S_PREP) & (prep_state == P_READY) & ~pass_busy & ~drain_pending[prep_user];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state <= S_INIT;
      fetch_req <= 1'b0;
      proc_slot <= 1'b0;
      proc_pass <= 1'b0;
      iterations <= 2'd1;
      est_start <= 1'b0;
      est_index <= '0;
      est_word <= '0;
      order_start <= 1'b0;
      order <= '0;
      prep_go <= 1'b0;
      pass_start <= 1'b0;
      next_iteration <= 2'd1;
      next_position <= '0;
      next_final <= 1'b0;
      run_iteration <= 2'd1;
      run_user <= '0;
      run_final <= 1'b0;
    end else begin
      est_start <= 1'b0;
      order_start <= 1'b0;
      prep_go <= 1'b0;
      pass_start <= 1'b0;
      case (main_state)
        S_INIT: begin
          fetch_req <= ~fetch_done;
          if (fetch_done) begin
            main_state <= S_IDLE;
          end
        end
        S_IDLE: begin
          if (take) begin
            proc_slot <= take_slot;
            fetch_req <= 1'b1;
            main_state <= S_FETCH;
          end
        end
        S_FETCH: begin
          if (fetch_done) begin
            fetch_req <= 1'b0;
            iterations <= (cfg_iterations == 2'd0) ? 2'd1 : cfg_iterations;
            est_index <= '0;
            main_state <= S_EST_START;
          end
        end
        S_EST_START: begin
          est_start <= 1'b1;
          main_state <= S_EST_WAIT;
        end
        S_EST_WAIT: begin
          if (est_done) begin
            est_word <= '0;
            main_state <= S_EST_WRITE;
          end
        end
        S_EST_WRITE: begin
          if (tap_est_gnt) begin
            est_word <= est_word + 3'd1;
            if (est_word == 3'd5) begin
              if (est_index == active_count[2:0] - 3'd1) begin
                order_start <= 1'b1;
                main_state <= S_ORDER;
              end else begin
                est_index <= est_index + 3'd1;
                main_state <= S_EST_START;
              end
            end
          end
        end
        S_ORDER: begin
          if (order_done) begin
            order <= order_result;
            next_iteration <= 2'd1;
            next_position <= '0;
            next_final <= (active_count == 4'd1) & (iterations == 2'd1);
            prep_go <= 1'b1;
            proc_pass <= 1'b1;
            main_state <= S_PREP;
          end
        end
        S_PREP: begin
          if (launch) begin
            pass_start <= 1'b1;
            run_iteration <= next_iteration;
            run_user <= prep_user;
            run_final <= next_final;
            if (!next_final) begin
              prep_go <= 1'b1;
              if (last_in_iteration) begin
                next_iteration <= next_iteration + 2'd1;
                next_position <= '0;
                next_final <= (active_count == 4'd1) & (next_iteration + 2'd1 == iterations);
              end else begin
                next_position <= next_position + 3'd1;
                next_final <= (next_position + 3'd2 == active_count[2:0]) & (next_iteration == iterations);
              end
            end
            main_state <= S_RUN;
          end
        end
        S_RUN: begin
          if (pass_done) begin
            if (run_final) begin
              proc_pass <= 1'b0;
              main_state <= S_IDLE;
            end else begin
              main_state <= S_PREP;
            end
          end
        end
        default: begin
          main_state <= S_INIT;
        end
      endcase
    end
  end

  // Drain each user after its pass in the last iteration
  assign drain_push = (main_state == S_RUN) & pass_done & (run_iteration == iterations);
  assign drain_user = run_user;
  assign drain_tag = active_user_tags[8*run_user +: 8];
  assign drain_final = run_final;

  // Run the estimator on each user in descriptor order
  assign est_code = active_codes[16*est_index +: 16];
  assign est_tap = est_taps[20*est_word +: 20];
  assign tap_est_req = (main_state == S_EST_WRITE);
  assign tap_est_addr = {proc_slot, est_index, 1'b0, est_word};
  assign tap_est_wdata = {6'b0, est_tap[19:10], 6'b0, est_tap[9:0]};

  // Keep each user's energy on its own gated clock
  for (genvar k = 0; k < 8; k++) begin : g_energy
    logic gclk;

    clk_gate u_gate (
      .clk(clk),
      .en(est_done & (main_state == S_EST_WAIT) & (est_index == 3'(k))),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [21:0] energy;

    always_ff @(posedge gclk) begin
      energy <= est_energy;
    end

    assign order_energy[22*k +: 22] = energy;
  end

  assign order_count = active_count;

  // Prepare the next pass while the current one runs
  assign solve_word = (issue < 4'(EQ_TAPS)) ? issue + 4'd6 : FS_WORD;
  assign setup_word = (issue < 4'(6 + EQ_TAPS)) ? issue : FS_WORD;
  assign weight_entry = (issue < 4'(EQ_TAPS)) ? solve_weights[20*issue +: 20] : {16'b0, solve_fs};

  assign tap_solve_req = ((prep_state == P_SOLVE_READ) & (issue < 4'd6)) | (prep_state == P_SOLVE_WRITE);
  assign tap_solve_we = (prep_state == P_SOLVE_WRITE);
  assign tap_solve_addr = {proc_slot, prep_user, (prep_state == P_SOLVE_WRITE) ? solve_word : issue};
  assign tap_solve_wdata = {6'b0, weight_entry[19:10], 6'b0, weight_entry[9:0]};

  assign tap_setup_req = (prep_state == P_SETUP_READ) & (issue < 4'(SETUP_WORDS));
  assign tap_setup_addr = {proc_slot, prep_user, setup_word};

  assign return_entry = {tap_rdata[25:16], tap_rdata[9:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state <= P_IDLE;
      issue <= '0;
      returned <= '0;
      solve_start <= 1'b0;
      pass_code <= '0;
      pass_user <= '0;
      pass_first <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      case (prep_state)
        P_IDLE: begin
          issue <= '0;
          returned <= '0;
          if (prep_go) begin
            if (next_iteration == 2'd1) begin
              prep_state <= P_SOLVE_READ;
            end else begin
              prep_state <= P_SETUP_READ;
            end
          end
        end
        P_SOLVE_READ: begin
          if (tap_solve_gnt) begin
            issue <= issue + 4'd1;
          end
          if (tap_solve_rvalid) begin
            returned <= returned + 4'd1;
            if (returned == 4'd5) begin
              solve_start <= 1'b1;
              prep_state <= P_SOLVE_RUN;
            end
          end
        end
        P_SOLVE_RUN: begin
          issue <= '0;
          if (solve_done) begin
            prep_state <= P_SOLVE_WRITE;
          end
        end
        P_SOLVE_WRITE: begin
          if (tap_solve_gnt) begin
            issue <= issue + 4'd1;
            if (issue == 4'(EQ_TAPS)) begin
              issue <= '0;
              returned <= '0;
              prep_state <= P_SETUP_READ;
            end
          end
        end
        P_SETUP_READ: begin
          if (tap_setup_gnt) begin
            issue <= issue + 4'd1;
          end
          if (tap_setup_rvalid) begin
            returned <= returned + 4'd1;
            if (returned == 4'(SETUP_WORDS - 1)) begin
              prep_state <= P_READY;
            end
          end
        end
        P_READY: begin
          if (launch) begin
            prep_state <= P_IDLE;
          end
        end
        default: begin
          prep_state <= P_IDLE;
        end
      endcase
      if (prep_go) begin
        pass_code <= active_codes[16*prep_user +: 16];
        pass_user <= prep_user;
        pass_first <= (next_iteration == 2'd1);
      end
    end
  end

  // Shift the solver taps in as they return
  clk_gate u_solve_gate (
    .clk(clk),
    .en(tap_solve_rvalid),
    .test_en(test_en),
    .gclk(solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    solve_taps <= {return_entry, solve_taps[119:20]};
  end

  // Shift the pass set-up in as it returns
  clk_gate u_setup_gate (
    .clk(clk),
    .en(tap_setup_rvalid),
    .test_en(test_en),
    .gclk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    for (int k = 0; k < SETUP_WORDS - 1; k++) begin
      setup_chain[k] <= setup_chain[k + 1];
    end
    setup_chain[SETUP_WORDS - 1] <= return_entry;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      pass_taps[20*k +: 20] = setup_chain[k];
    end
    for (int k = 0; k < EQ_TAPS; k++) begin
      pass_weights[20*k +: 20] = setup_chain[6 + k];
    end
    pass_fs = setup_chain[SETUP_WORDS - 1][3:0];
  end

  // Count events modulo 256
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_done <= '0;
      count_packet_dropped <= '0;
      count_descriptor_dropped <= '0;
      count_fill_errors <= '0;
    end else begin
      count_done <= count_done + 8'(packet_done);
      count_packet_dropped <= count_packet_dropped + 8'(fill_displaced | fill_overrun) + 8'(drop_packet[0]) + 8'(drop_packet[1]);
      count_descriptor_dropped <= count_descriptor_dropped + 8'(desc_dropped) + 8'(drop_descriptor);
      count_fill_errors <= count_fill_errors + 8'(fill_short | fill_long);
    end
  end

  assign status = {count_done, count_packet_dropped, count_descriptor_dropped, count_fill_errors};

endmodule
