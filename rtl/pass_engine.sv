// Pass engine
module pass_engine
  import siceq_pkg::*;
#(
  parameter int EQ_TAPS = 4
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           ss_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int DELAY = decision_delay(EQ_TAPS);
  localparam int LATENCY = loop_latency(EQ_TAPS);
  localparam int PAD = LATENCY - 30 - DELAY;

  // Schedule in cycles after the start edge. The first chip buffer read is
  // at edge FIRST_READ, and every stream below keeps a fixed offset from it.
  localparam int FIRST_READ = 5;
  localparam int READ_AT = FIRST_READ - 2;
  localparam int CHIP_AT = FIRST_READ + 2;
  localparam int STORE_READ_AT = FIRST_READ - 5;
  localparam int OLD_LOAD_AT = FIRST_READ - 2;
  localparam int OLD_CODE_AT = FIRST_READ - 1;
  localparam int DESPREAD_AT = FIRST_READ + 3 + DELAY;
  localparam int SYMBOL_AT = FIRST_READ + 23 + DELAY;
  localparam int NEW_CODE_AT = FIRST_READ + 24 + DELAY;
  localparam int STORE_WRITE_AT = FIRST_READ + 39 + DELAY;
  localparam int WORD_AT = FIRST_READ + 27 + DELAY + PAD;
  localparam int WRITE_AT = FIRST_READ + LATENCY - 2;
  localparam int DONE_AT = FIRST_READ + CHIPS - 3 + LATENCY;
  localparam int HISTORY = 4 + DELAY;

  // count cycles of the pass
  logic [11:0] tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      tick <= '0;
    end else if (busy) begin
      busy <= !done;
      done <= (tick == 12'(DONE_AT));
      tick <= tick + 1'b1;
    end
  end

  // Give the pair split its own register, toggled in step with bit 0 of the
  // chip offset, so that the 32-bit select does not hang on the tick counter.
  logic chip_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_high <= 1'(CHIP_AT % 2);
    end else if (start) begin
      chip_high <= 1'(CHIP_AT % 2);
    end else if (busy) begin
      chip_high <= !chip_high;
    end
  end

  function automatic logic signed [12:0] since(input logic [11:0] now, input logic [12:0] at);
    return $signed({1'b0, now}) - $signed(at);
  endfunction

  function automatic logic in_range(input logic signed [12:0] offset, input logic [11:0] last);
    return (offset >= 0) && (offset <= $signed({1'b0, last}));
  endfunction

  // hold the pass settings
  logic [119:0] taps_q;
  logic [EQ_TAPS*20-1:0] weights_q;
  logic [3:0] fs_q;
  logic [2:0] user_q;
  logic first_q;

  always_ff @(posedge clk) begin
    if (start) begin
      taps_q <= taps;
      weights_q <= weights;
      fs_q <= fs;
      user_q <= user;
      first_q <= first_iter;
    end
  end

  // rotate the taps by 1 + j for the replica filters
  logic [131:0] taps_rot;

  always_comb begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      logic signed [TAP_W:0] tap_i;
      logic signed [TAP_W:0] tap_q;
      tap_i = (TAP_W+1)'($signed(taps_q[20*l +: TAP_W]));
      tap_q = (TAP_W+1)'($signed(taps_q[20*l+10 +: TAP_W]));
      taps_rot[22*l +: 11] = tap_i - tap_q;
      taps_rot[22*l+11 +: 11] = tap_i + tap_q;
    end
  end

  // decode the schedule
  logic signed [12:0] read_offset;
  logic signed [12:0] chip_offset;
  logic signed [12:0] store_read_offset;
  logic signed [12:0] old_load_offset;
  logic signed [12:0] despread_offset;
  logic signed [12:0] symbol_offset;
  logic signed [12:0] store_write_offset;
  logic signed [12:0] write_offset;

  assign read_offset = since(tick, 13'(READ_AT));
  assign chip_offset = since(tick, 13'(CHIP_AT));
  assign store_read_offset = since(tick, 13'(STORE_READ_AT));
  assign old_load_offset = since(tick, 13'(OLD_LOAD_AT));
  assign despread_offset = since(tick, 13'(DESPREAD_AT));
  assign symbol_offset = since(tick, 13'(SYMBOL_AT));
  assign store_write_offset = since(tick, 13'(STORE_WRITE_AT));
  assign write_offset = since(tick, 13'(WRITE_AT));

  logic read_req;
  logic write_req;
  logic store_read_req;
  logic store_write_req;
  logic chip_valid;
  logic old_load;
  logic old_active;
  logic new_active;
  logic launch;
  logic pilot;
  logic word_odd;

  assign read_req = busy && in_range(read_offset, 12'(CHIPS - 2)) && !read_offset[0];
  assign write_req = busy && in_range(write_offset, 12'(CHIPS - 2)) && !write_offset[0];
  assign store_read_req = busy && !first_q && in_range(store_read_offset, 12'(CHIPS - 1))
                          && (store_read_offset[4:0] == '0);
  assign store_write_req = busy && in_range(store_write_offset, 12'(CHIPS - 1))
                           && (store_write_offset[4:0] == '0);
  assign chip_valid = in_range(chip_offset, 12'(CHIPS - 1));
  assign old_load = busy && in_range(old_load_offset, 12'(CHIPS - 1)) && (old_load_offset[3:0] == '0);
  assign old_active = busy && in_range(old_load_offset, 12'(CHIPS - 1));
  assign new_active = busy && in_range(symbol_offset, 12'(CHIPS - 1));
  assign launch = busy && in_range(despread_offset, 12'(CHIPS - 1));
  assign pilot = in_range(symbol_offset, 12'(16 * PILOTS - 1));
  assign word_odd = tick[0] ^ 1'(WORD_AT % 2);

  // The single chip buffer port takes reads on one parity of cycle and
  // write-backs on the other.
  always_ff @(posedge clk) begin
    if (busy) begin
      assert (!(read_req && write_req))
        else $error("pass_engine: chip buffer read and write requested in one cycle");
      assert (chip_high == chip_offset[0])
        else $error("pass_engine: pair split out of step with the chip offset");
    end
  end

  // drive the chip buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_en <= 1'b0;
      cb_we <= 1'b0;
      cb_addr <= '0;
    end else begin
      cb_en <= read_req || write_req;
      cb_we <= write_req;
      if (write_req) begin
        cb_addr <= write_offset[10:1];
      end else begin
        cb_addr <= read_offset[10:1];
      end
    end
  end

  // drive the symbol store port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss_en <= 1'b0;
      ss_we <= 1'b0;
      ss_addr <= '0;
    end else begin
      ss_en <= store_read_req || store_write_req;
      ss_we <= store_write_req;
      if (store_write_req) begin
        ss_addr <= {user_q, store_write_offset[10:5]};
      end else begin
        ss_addr <= {user_q, store_read_offset[10:5]};
      end
    end
  end

  // generate the code ahead of the old replica and the despreader
  logic early_ci;
  logic early_cq;
  logic [1:0] early_code [HISTORY];

  code_gen u_early_code (
    .clk  (clk),
    .load (start),
    .code (code),
    .step (busy && (tick >= 12'(OLD_CODE_AT))),
    .ci   (early_ci),
    .cq   (early_cq)
  );

  always_ff @(posedge clk) begin
    early_code[0] <= {early_cq, early_ci};
    for (int i = 1; i < HISTORY; i++) begin
      early_code[i] <= early_code[i-1];
    end
  end

  // generate the code for the new replica
  logic late_ci;
  logic late_cq;
  logic [1:0] late_code [CHANNEL_TAPS];

  code_gen u_late_code (
    .clk  (clk),
    .load (start),
    .code (code),
    .step (busy && (tick >= 12'(NEW_CODE_AT))),
    .ci   (late_ci),
    .cq   (late_cq)
  );

  always_ff @(posedge clk) begin
    late_code[0] <= {late_cq, late_ci};
    for (int i = 1; i < CHANNEL_TAPS; i++) begin
      late_code[i] <= late_code[i-1];
    end
  end

  logic [11:0] old_window;
  logic [11:0] new_window;
  logic [2*EQ_TAPS-1:0] despread_code;

  always_comb begin
    for (int l = 0; l < CHANNEL_TAPS; l++) begin
      old_window[2*l +: 2] = early_code[l];
      new_window[2*l +: 2] = late_code[l];
    end
    for (int i = 0; i < EQ_TAPS; i++) begin
      despread_code[2*i +: 2] = early_code[3 + DELAY - i];
    end
  end

  // load the previous symbols for the old replica, zero in iteration 1
  logic [2*SOFT_W-1:0] old_symbol;
  logic [2*SOFT_W-1:0] old_odd;

  always_ff @(posedge clk) begin
    if (old_load) begin
      if (first_q) begin
        old_symbol <= '0;
      end else if (!old_load_offset[4]) begin
        old_symbol <= ss_rdata[11:0];
        old_odd <= ss_rdata[23:12];
      end else begin
        old_symbol <= old_odd;
      end
    end
  end

  // old replica
  logic [2*REPLICA_W-1:0] old_replica;

  replica_fir u_old_replica (
    .clk      (clk),
    .clear    (start),
    .taps_rot (taps_rot),
    .active   (old_active),
    .phase    (old_load_offset[3:0]),
    .symbol   (old_symbol),
    .code     (old_window),
    .replica  (old_replica)
  );

  // read and split the chip pairs
  logic [31:0] chip;

  chip_reader u_chip_reader (
    .clk       (clk),
    .cb_rdata  (cb_rdata),
    .chip_high (chip_high),
    .chip      (chip)
  );

  // add back, despread and weight
  logic [31:0] sum;
  logic [23:0] sample;
  logic [2*DESPREAD_W-1:0] despread;
  logic tap_valid;
  logic tap_first;
  logic tap_last;
  logic [EQ_TAPS-1:0] close;
  logic [2*DECISION_W-1:0] decision;
  logic decision_valid;

  always_comb begin
    for (int i = 0; i < EQ_TAPS; i++) begin
      close[i] = (4'(despread_offset[3:0] + 4'(i)) == 4'd15);
    end
  end

  equalizer #(
    .EQ_TAPS (EQ_TAPS)
  ) u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip           (chip),
    .old_replica    (old_replica),
    .chip_valid     (chip_valid),
    .sum            (sum),
    .sample         (sample),
    .weights        (weights_q),
    .despread       (despread),
    .close          (close),
    .tap_valid      (tap_valid),
    .tap_first      (tap_first),
    .tap_last       (tap_last),
    .decision       (decision),
    .decision_valid (decision_valid)
  );

  despreader #(
    .EQ_TAPS (EQ_TAPS)
  ) u_despreader (
    .clk       (clk),
    .rst_n     (rst_n),
    .sample    (sample),
    .code      (despread_code),
    .close     (close),
    .launch     (launch),
    .despread  (despread),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .tap_last  (tap_last)
  );

  // form the soft symbols
  logic [2*SOFT_W-1:0] symbol;
  logic [2*SOFT_W-1:0] prior_symbol;

  soft_symbol u_soft_symbol (
    .clk            (clk),
    .rst_n          (rst_n),
    .fs             (fs_q),
    .decision       (decision),
    .decision_valid (decision_valid),
    .pilot          (pilot),
    .symbol         (symbol),
    .prior_symbol   (prior_symbol)
  );

  // store a pair of symbols once the odd one is known
  assign ss_wdata = {8'b0, symbol, prior_symbol};

  // new replica
  logic [2*REPLICA_W-1:0] new_replica;

  replica_fir u_new_replica (
    .clk      (clk),
    .clear    (start),
    .taps_rot (taps_rot),
    .active   (new_active),
    .phase    (symbol_offset[3:0]),
    .symbol   (symbol),
    .code     (new_window),
    .replica  (new_replica)
  );

  // subtract and write back
  canceller #(
    .EQ_TAPS (EQ_TAPS)
  ) u_canceller (
    .clk      (clk),
    .sum      (sum),
    .replica  (new_replica),
    .chip_odd (word_odd),
    .wdata    (cb_wdata)
  );

endmodule
