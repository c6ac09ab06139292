// siceq top
module siceq #(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic [1:0]  strap_pos,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_w_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_e_so,

  input  logic        smp_w_valid,
  input  logic        smp_w_sop,
  input  logic [1:0]  smp_w_carrier,
  input  logic [3:0]  smp_w_tag,
  input  logic [11:0] smp_w_i,
  input  logic [11:0] smp_w_q,
  output logic        smp_e_valid,
  output logic        smp_e_sop,
  output logic [1:0]  smp_e_carrier,
  output logic [3:0]  smp_e_tag,
  output logic [11:0] smp_e_i,
  output logic [11:0] smp_e_q,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_last,
  input  logic [31:0] desc_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic        sym_last,
  output logic [26:0] sym_data,

  input  logic        cfg_w_req,
  input  logic        cfg_w_we,
  input  logic [9:0]  cfg_w_addr,
  input  logic [31:0] cfg_w_wdata,
  output logic        cfg_w_ack,
  output logic [31:0] cfg_w_rdata,
  output logic        cfg_e_req,
  output logic        cfg_e_we,
  output logic [9:0]  cfg_e_addr,
  output logic [31:0] cfg_e_wdata,
  input  logic        cfg_e_ack,
  input  logic [31:0] cfg_e_rdata
);

  // Resets
  logic rst_n;
  logic rst_cfg_sync_n;
  logic rst_status_n;

  // Sample capture and fill
  logic        cap_valid;
  logic        cap_sop;
  logic [3:0]  cap_tag;
  logic [11:0] cap_i;
  logic [11:0] cap_q;
  logic        fill_start;
  logic        fill_start_slot;
  logic [3:0]  fill_start_tag;
  logic        fill_short;
  logic        fill_displaced;
  logic        fill_overrun;
  logic        fill_complete;
  logic        fill_long;
  logic        fill_wr_en;
  logic [1:0]  fill_wr_buffer;
  logic [8:0]  fill_wr_addr;
  logic [63:0] fill_wr_data;
  logic [3:0]  slot_state;
  logic [1:0]  slot_release;
  logic [1:0]  slot_bound;
  logic        older_slot;

  // Descriptors
  logic         desc_held;
  logic [3:0]   desc_tag;
  logic [3:0]   desc_count;
  logic [63:0]  desc_user_tags;
  logic [127:0] desc_codes;
  logic [1:0]   desc_dropped;
  logic         desc_consume;

  // Configuration and status
  logic        fetch_req;
  logic        fetch_done;
  logic [1:0]  core_iterations;
  logic [19:0] core_noise_var;
  logic [31:0] core_status;
  logic [1:0]  cfg_iterations;
  logic [19:0] cfg_noise_var;
  logic [31:0] cfg_status;
  logic        own_ack;
  logic [31:0] own_rdata;
  logic        chain_req;
  logic        chain_we;
  logic [9:0]  chain_addr;
  logic [31:0] chain_wdata;

  // Processing slot
  logic        proc_active;
  logic        proc_slot;
  logic        proc_pass;

  // Estimator
  logic         est_clk;
  logic         est_start;
  logic [15:0]  est_code;
  logic         est_busy;
  logic         est_done;
  logic         est_cb_en;
  logic [9:0]   est_cb_addr;
  logic [119:0] est_taps;
  logic [21:0]  est_energy;

  // User order
  logic            order_start;
  logic [3:0]      order_count;
  logic [8*22-1:0] order_energy;
  logic            order_done;
  logic [23:0]     order_result;

  // Solver
  logic                  solve_clk;
  logic                  solve_start;
  logic [119:0]          solve_taps;
  logic                  solve_busy;
  logic                  solve_done;
  logic [EQ_TAPS*20-1:0] solve_weights;
  logic [3:0]            solve_fs;

  // Pass engine
  logic                  pass_clk;
  logic                  pass_start;
  logic                  pass_first;
  logic [15:0]           pass_code;
  logic [2:0]            pass_user;
  logic [119:0]          pass_taps;
  logic [EQ_TAPS*20-1:0] pass_weights;
  logic [3:0]            pass_fs;
  logic                  pass_busy;
  logic                  pass_done;
  logic                  pass_cb_en;
  logic                  pass_cb_we;
  logic [9:0]            pass_cb_addr;
  logic [63:0]           pass_cb_wdata;
  logic                  pass_ss_en;
  logic                  pass_ss_we;
  logic [8:0]            pass_ss_addr;
  logic [31:0]           pass_ss_wdata;

  // Chip buffers
  logic        proc_en;
  logic        proc_we;
  logic [9:0]  proc_addr;
  logic [63:0] proc_rdata;
  logic [3:0]  chip_fill_hit;
  logic [3:0]  chip_proc_hit;
  logic [3:0]  chip_en;
  logic [3:0]  chip_we;
  logic [8:0]  chip_addr [4];
  logic [63:0] chip_wdata [4];
  logic [63:0] chip_rdata [4];
  logic        read_issued;
  logic [1:0]  read_buffer;
  logic [1:0]  read_select;

  // Symbol store
  logic        sym_en;
  logic        sym_we;
  logic [8:0]  sym_addr;
  logic [31:0] sym_wdata;
  logic [31:0] sym_rdata;
  logic        drain_req;
  logic [8:0]  drain_addr;
  logic        drain_gnt;
  logic        drain_push;
  logic [2:0]  drain_user;
  logic [7:0]  drain_tag;
  logic        drain_final;
  logic [7:0]  drain_pending;
  logic        packet_done;

  // Tap store
  logic        tap_mem_en;
  logic        tap_mem_we;
  logic [7:0]  tap_mem_addr;
  logic [31:0] tap_mem_wdata;
  logic [31:0] tap_mem_rdata;
  logic        tap_setup_req;
  logic [7:0]  tap_setup_addr;
  logic        tap_setup_gnt;
  logic        tap_setup_rvalid;
  logic        tap_solve_req;
  logic        tap_solve_we;
  logic [7:0]  tap_solve_addr;
  logic [31:0] tap_solve_wdata;
  logic        tap_solve_gnt;
  logic        tap_solve_rvalid;
  logic        tap_est_req;
  logic [7:0]  tap_est_addr;
  logic [31:0] tap_est_wdata;
  logic        tap_est_gnt;

  // Scan chains are stitched in the layout
  assign scan_e_so = '0;

  // Synchronize the resets
  rst_sync u_rst_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  rst_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_cfg_sync_n)
  );

  // Bring the core reset to the register side for the status copy alone
  rst_sync u_rst_status (
    .clk(clk_cfg),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_status_n)
  );

  // Sample chain and fill
  smp_chain u_smp_chain (
    .clk(clk_core),
    .strap_pos(strap_pos),
    .w_valid(smp_w_valid),
    .w_sop(smp_w_sop),
    .w_carrier(smp_w_carrier),
    .w_tag(smp_w_tag),
    .w_i(smp_w_i),
    .w_q(smp_w_q),
    .e_valid(smp_e_valid),
    .e_sop(smp_e_sop),
    .e_carrier(smp_e_carrier),
    .e_tag(smp_e_tag),
    .e_i(smp_e_i),
    .e_q(smp_e_q),
    .cap_valid(cap_valid),
    .cap_sop(cap_sop),
    .cap_tag(cap_tag),
    .cap_i(cap_i),
    .cap_q(cap_q)
  );

  chip_fill u_chip_fill (
    .clk(clk_core),
    .rst_n(rst_n),
    .cap_valid(cap_valid),
    .cap_sop(cap_sop),
    .cap_tag(cap_tag),
    .cap_i(cap_i),
    .cap_q(cap_q),
    .slot_state(slot_state),
    .slot_release(slot_release),
    .slot_bound(slot_bound),
    .older_slot(older_slot),
    .start(fill_start),
    .start_slot(fill_start_slot),
    .start_tag(fill_start_tag),
    .short_packet(fill_short),
    .displaced(fill_displaced),
    .overrun(fill_overrun),
    .complete(fill_complete),
    .long_packet(fill_long),
    .wr_en(fill_wr_en),
    .wr_buffer(fill_wr_buffer),
    .wr_addr(fill_wr_addr),
    .wr_data(fill_wr_data)
  );

  // Descriptor link
  desc_in u_desc_in (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_en(scan_en),
    .desc_valid(desc_valid),
    .desc_last(desc_last),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .consume(desc_consume),
    .held(desc_held),
    .held_tag(desc_tag),
    .held_count(desc_count),
    .held_user_tags(desc_user_tags),
    .held_codes(desc_codes),
    .dropped(desc_dropped)
  );

  // Sequencer
  pkt_ctrl #(
    .EQ_TAPS(EQ_TAPS)
  ) u_pkt_ctrl (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_en(scan_en),
    .fill_start(fill_start),
    .fill_start_slot(fill_start_slot),
    .fill_start_tag(fill_start_tag),
    .fill_short(fill_short),
    .fill_displaced(fill_displaced),
    .fill_overrun(fill_overrun),
    .fill_complete(fill_complete),
    .fill_long(fill_long),
    .slot_state(slot_state),
    .slot_release(slot_release),
    .slot_bound(slot_bound),
    .older_slot(older_slot),
    .desc_held(desc_held),
    .desc_tag(desc_tag),
    .desc_count(desc_count),
    .desc_user_tags(desc_user_tags),
    .desc_codes(desc_codes),
    .desc_dropped(desc_dropped),
    .desc_consume(desc_consume),
    .fetch_req(fetch_req),
    .fetch_done(fetch_done),
    .cfg_iterations(core_iterations),
    .status(core_status),
    .proc_active(proc_active),
    .proc_slot(proc_slot),
    .proc_pass(proc_pass),
    .est_start(est_start),
    .est_code(est_code),
    .est_done(est_done),
    .est_taps(est_taps),
    .est_energy(est_energy),
    .order_start(order_start),
    .order_count(order_count),
    .order_energy(order_energy),
    .order_done(order_done),
    .order_result(order_result),
    .solve_start(solve_start),
    .solve_taps(solve_taps),
    .solve_done(solve_done),
    .solve_weights(solve_weights),
    .solve_fs(solve_fs),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .pass_code(pass_code),
    .pass_user(pass_user),
    .pass_taps(pass_taps),
    .pass_weights(pass_weights),
    .pass_fs(pass_fs),
    .pass_busy(pass_busy),
    .pass_done(pass_done),
    .tap_setup_req(tap_setup_req),
    .tap_setup_addr(tap_setup_addr),
    .tap_setup_gnt(tap_setup_gnt),
    .tap_setup_rvalid(tap_setup_rvalid),
    .tap_solve_req(tap_solve_req),
    .tap_solve_we(tap_solve_we),
    .tap_solve_addr(tap_solve_addr),
    .tap_solve_wdata(tap_solve_wdata),
    .tap_solve_gnt(tap_solve_gnt),
    .tap_solve_rvalid(tap_solve_rvalid),
    .tap_est_req(tap_est_req),
    .tap_est_addr(tap_est_addr),
    .tap_est_wdata(tap_est_wdata),
    .tap_est_gnt(tap_est_gnt),
    .tap_rdata(tap_mem_rdata),
    .drain_push(drain_push),
    .drain_user(drain_user),
    .drain_tag(drain_tag),
    .drain_final(drain_final),
    .drain_pending(drain_pending),
    .packet_done(packet_done)
  );

  // Gate each large unit while idle. The enable includes done, so that the
  // unit sees one more edge to drop its done pulse, and reset, so that a
  // two-state simulator, which sees no reset edge at time zero, still
  // clocks the reset values in.
  clk_gate u_est_gate (
    .clk(clk_core),
    .en(est_start | est_busy | est_done | ~rst_n),
    .test_en(scan_en),
    .gclk(est_clk)
  );

  clk_gate u_solve_gate (
    .clk(clk_core),
    .en(solve_start | solve_busy | solve_done | ~rst_n),
    .test_en(scan_en),
    .gclk(solve_clk)
  );

  clk_gate u_pass_gate (
    .clk(clk_core),
    .en(pass_start | pass_busy | pass_done | ~rst_n),
    .test_en(scan_en),
    .gclk(pass_clk)
  );

  // Processing units
  chan_est u_chan_est (
    .clk(est_clk),
    .rst_n(rst_n),
    .start(est_start),
    .code(est_code),
    .busy(est_busy),
    .done(est_done),
    .cb_en(est_cb_en),
    .cb_addr(est_cb_addr),
    .cb_rdata(proc_rdata),
    .taps(est_taps),
    .energy(est_energy)
  );

  user_order u_user_order (
    .clk(clk_core),
    .rst_n(rst_n),
    .start(order_start),
    .count(order_count),
    .energy(order_energy),
    .done(order_done),
    .order(order_result)
  );

  weight_solve #(
    .EQ_TAPS(EQ_TAPS)
  ) u_weight_solve (
    .clk(solve_clk),
    .rst_n(rst_n),
    .start(solve_start),
    .taps(solve_taps),
    .nv(core_noise_var),
    .busy(solve_busy),
    .done(solve_done),
    .weights(solve_weights),
    .fs(solve_fs)
  );

  pass_engine #(
    .EQ_TAPS(EQ_TAPS)
  ) u_pass_engine (
    .clk(pass_clk),
    .rst_n(rst_n),
    .start(pass_start),
    .first_iter(pass_first),
    .code(pass_code),
    .user(pass_user),
    .taps(pass_taps),
    .weights(pass_weights),
    .fs(pass_fs),
    .busy(pass_busy),
    .done(pass_done),
    .cb_en(pass_cb_en),
    .cb_we(pass_cb_we),
    .cb_addr(pass_cb_addr),
    .cb_wdata(pass_cb_wdata),
    .cb_rdata(proc_rdata),
    .ss_en(pass_ss_en),
    .ss_we(pass_ss_we),
    .ss_addr(pass_ss_addr),
    .ss_wdata(pass_ss_wdata),
    .ss_rdata(sym_rdata)
  );

  // Select the processing master of the busy slot
  assign proc_en = proc_pass ? pass_cb_en : est_cb_en;
  assign proc_we = proc_pass & pass_cb_we;
  assign proc_addr = proc_pass ? pass_cb_addr : est_cb_addr;

  // Give each chip buffer to the fill or to the busy slot
  for (genvar b = 0; b < 4; b++) begin : g_chip
    assign chip_fill_hit[b] = fill_wr_en & (fill_wr_buffer == 2'(b)) & ~(proc_active & (proc_slot == b[1]));
    assign chip_proc_hit[b] = proc_active & (proc_slot == b[1]) & proc_en & (proc_addr[9] == b[0]);
    assign chip_en[b] = chip_fill_hit[b] | chip_proc_hit[b];
    assign chip_we[b] = chip_fill_hit[b] | proc_we;
    assign chip_addr[b] = chip_fill_hit[b] ? fill_wr_addr : proc_addr[8:0];
    assign chip_wdata[b] = chip_fill_hit[b] ? fill_wr_data : pass_cb_wdata;
  end

  sram_chip u_chip0 (
    .clk(clk_core),
    .test_en(scan_en),
    .en(chip_en[0]),
    .we(chip_we[0]),
    .addr(chip_addr[0]),
    .wdata(chip_wdata[0]),
    .rdata(chip_rdata[0])
  );

  sram_chip u_chip1 (
    .clk(clk_core),
    .test_en(scan_en),
    .en(chip_en[1]),
    .we(chip_we[1]),
    .addr(chip_addr[1]),
    .wdata(chip_wdata[1]),
    .rdata(chip_rdata[1])
  );

  sram_chip u_chip2 (
    .clk(clk_core),
    .test_en(scan_en),
    .en(chip_en[2]),
    .we(chip_we[2]),
    .addr(chip_addr[2]),
    .wdata(chip_wdata[2]),
    .rdata(chip_rdata[2])
  );

  sram_chip u_chip3 (
    .clk(clk_core),
    .test_en(scan_en),
    .en(chip_en[3]),
    .we(chip_we[3]),
    .addr(chip_addr[3]),
    .wdata(chip_wdata[3]),
    .rdata(chip_rdata[3])
  );

  // Return the buffer that was read last, switching when its capture lands
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_buffer <= '0;
      read_select <= '0;
    end else begin
      read_issued <= proc_active & proc_en & ~proc_we;
      read_buffer <= {proc_slot, proc_addr[9]};
      if (read_issued) begin
        read_select <= read_buffer;
      end
    end
  end

  assign proc_rdata = chip_rdata[read_select];

  // Check the buffer ownership once out of reset
  logic checking;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (checking) begin
      assert ((chip_fill_hit & chip_proc_hit) == 4'b0)
        else $error("siceq: fill and processing meet on one chip buffer");
      assert (!(fill_wr_en && proc_active && fill_wr_buffer[1] == proc_slot))
        else $error("siceq: fill write aimed at the busy slot");
    end
  end

  // Symbol store
  sym_store u_sym_store (
    .pass_en(pass_ss_en),
    .pass_we(pass_ss_we),
    .pass_addr(pass_ss_addr),
    .pass_wdata(pass_ss_wdata),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_gnt(drain_gnt),
    .mem_en(sym_en),
    .mem_we(sym_we),
    .mem_addr(sym_addr),
    .mem_wdata(sym_wdata)
  );

  sram_sym u_sym (
    .clk(clk_core),
    .test_en(scan_en),
    .en(sym_en),
    .we(sym_we),
    .addr(sym_addr),
    .wdata(sym_wdata),
    .rdata(sym_rdata)
  );

  sym_out u_sym_out (
    .clk(clk_core),
    .test_en(scan_en),
    .rst_n(rst_n),
    .push(drain_push),
    .push_user(drain_user),
    .push_tag(drain_tag),
    .push_final(drain_final),
    .pending(drain_pending),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_gnt(drain_gnt),
    .rdata(sym_rdata),
    .sym_valid(sym_valid),
    .sym_last(sym_last),
    .sym_data(sym_data),
    .sym_ready(sym_ready),
    .packet_done(packet_done)
  );

  // Tap store
  tap_store u_tap_store (
    .clk(clk_core),
    .rst_n(rst_n),
    .setup_req(tap_setup_req),
    .setup_addr(tap_setup_addr),
    .setup_gnt(tap_setup_gnt),
    .setup_rvalid(tap_setup_rvalid),
    .solve_req(tap_solve_req),
    .solve_we(tap_solve_we),
    .solve_addr(tap_solve_addr),
    .solve_wdata(tap_solve_wdata),
    .solve_gnt(tap_solve_gnt),
    .solve_rvalid(tap_solve_rvalid),
    .est_req(tap_est_req),
    .est_addr(tap_est_addr),
    .est_wdata(tap_est_wdata),
    .est_gnt(tap_est_gnt),
    .mem_en(tap_mem_en),
    .mem_we(tap_mem_we),
    .mem_addr(tap_mem_addr),
    .mem_wdata(tap_mem_wdata)
  );

  sram_tap u_tap (
    .clk(clk_core),
    .test_en(scan_en),
    .en(tap_mem_en),
    .we(tap_mem_we),
    .addr(tap_mem_addr),
    .wdata(tap_mem_wdata),
    .rdata(tap_mem_rdata)
  );

  // Register port
  cfg_chain u_cfg_chain (
    .clk(clk_cfg),
    .w_req(cfg_w_req),
    .w_we(cfg_w_we),
    .w_addr(cfg_w_addr),
    .w_wdata(cfg_w_wdata),
    .w_ack(cfg_w_ack),
    .w_rdata(cfg_w_rdata),
    .e_req(chain_req),
    .e_we(chain_we),
    .e_addr(chain_addr),
    .e_wdata(chain_wdata),
    .e_ack(cfg_e_ack),
    .e_rdata(cfg_e_rdata),
    .own_ack(own_ack),
    .own_rdata(own_rdata)
  );

  assign cfg_e_req = chain_req;
  assign cfg_e_we = chain_we;
  assign cfg_e_addr = chain_addr;
  assign cfg_e_wdata = chain_wdata;

  cfg_regs #(
    .EQ_TAPS(EQ_TAPS)
  ) u_cfg_regs (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .test_en(scan_en),
    .strap_pos(strap_pos),
    .req(chain_req),
    .we(chain_we),
    .addr(chain_addr),
    .wdata(chain_wdata),
    .own_ack(own_ack),
    .own_rdata(own_rdata),
    .status(cfg_status),
    .iterations(cfg_iterations),
    .noise_var(cfg_noise_var)
  );

  cfg_sync u_cfg_sync (
    .clk_core(clk_core),
    .rst_core_n(rst_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_sync_n),
    .rst_status_n(rst_status_n),
    .test_en(scan_en),
    .fetch_req(fetch_req),
    .fetch_done(fetch_done),
    .core_iterations(core_iterations),
    .core_noise_var(core_noise_var),
    .core_status(core_status),
    .cfg_iterations(cfg_iterations),
    .cfg_noise_var(cfg_noise_var),
    .cfg_status(cfg_status)
  );

endmodule
