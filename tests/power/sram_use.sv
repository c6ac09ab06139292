// SRAM use counters
module sram_use
  import siceq_pkg::*;
(
  input logic       clk,
  input logic       est_clk,
  input logic       pass_clk,
  input logic [1:0] read_select,
  input logic       tap_setup_rvalid,
  input logic       tap_solve_rvalid
);

  localparam int SRAMS = 6;
  localparam int READ_LIMIT = 1 << 17;
  localparam int SYM = 4;
  localparam int TAP = 5;
  localparam int ESTIMATE_SPAN = PILOTS * 16 + CHANNEL_TAPS - 1;
  localparam logic [1:0] LOW = 2'b01;
  localparam logic [1:0] HIGH = 2'b10;

  localparam string NAMES [SRAMS] = '{"u_chip0", "u_chip1", "u_chip2", "u_chip3", "u_sym", "u_tap"};

  // Macro pins
  logic [SRAMS-1:0] men;
  logic [SRAMS-1:0] ren;
  logic [SRAMS-1:0] wen;

  assign men = {u_tap.u_mem.A_MEN, u_sym.u_mem.A_MEN, u_chip3.u_mem.A_MEN,
                u_chip2.u_mem.A_MEN, u_chip1.u_mem.A_MEN, u_chip0.u_mem.A_MEN};
  assign ren = {u_tap.u_mem.A_REN, u_sym.u_mem.A_REN, u_chip3.u_mem.A_REN,
                u_chip2.u_mem.A_REN, u_chip1.u_mem.A_REN, u_chip0.u_mem.A_REN};
  assign wen = {u_tap.u_mem.A_WEN, u_sym.u_mem.A_WEN, u_chip3.u_mem.A_WEN,
                u_chip2.u_mem.A_WEN, u_chip1.u_mem.A_WEN, u_chip0.u_mem.A_WEN};

  // Macro outputs
  logic [63:0] dout [SRAMS];

  assign dout = '{64'(u_chip0.dout), 64'(u_chip1.dout), 64'(u_chip2.dout), 64'(u_chip3.dout),
                  64'(u_sym.dout), 64'(u_tap.dout)};

  // Counts
  int cycles = 0;
  int enabled [SRAMS] = '{default: 0};
  int reads [SRAMS] = '{default: 0};
  int writes [SRAMS] = '{default: 0};

  // Every read gets an id, its index in halves. An id of -1 stands for no
  // read yet. Each word is a pair (chips, symbols, or the I and Q parts of a
  // tap), and halves records which of its two halves were used. The table
  // is a fixed array because Verilator 5.046 loses push_back on an element
  // of an array of queues.
  int dout_id [SRAMS] = '{default: -1};
  int rdata_id [SRAMS] = '{default: -1};
  logic [1:0] halves [SRAMS][READ_LIMIT] = '{default: '{default: 2'b00}};

  function automatic void mark(int sram, int id, logic [1:0] half);
    if (id >= 0) begin
      halves[sram][id] = halves[sram][id] | half;
    end
  endfunction

  // Compare each consumer register with the word that its id names, to
  // prove that the ids keep step with the data
  logic [63:0] words [SRAMS][READ_LIMIT];
  int misaligned [SRAMS] = '{default: 0};

  function automatic void compare(int sram, int id, logic [63:0] seen, logic [63:0] bits);
    if (id >= 0 && ((words[sram][id] ^ seen) & bits) != '0) begin
      misaligned[sram]++;
    end
  endfunction

  // Count macro accesses and follow each read word to the wrapper capture
  // The kit macros are enabled with A_MEN high, and a cycle counts by the
  // pins as the rising edge of clk_core samples them.
  always @(posedge clk) begin
    cycles++;
    for (int m = 0; m < SRAMS; m++) begin
      if (dout_id[m] >= 0) begin
        words[m][dout_id[m]] = dout[m];
      end
      rdata_id[m] <= dout_id[m];
      if (men[m]) begin
        enabled[m]++;
        if (wen[m]) begin
          writes[m]++;
        end
        if (ren[m]) begin
          if (reads[m] == READ_LIMIT) begin
            $fatal(1, "sram_use: more than %0d reads of %s", READ_LIMIT, NAMES[m]);
          end
          dout_id[m] <= reads[m];
          reads[m]++;
        end
      end
    end
  end

  // Chip buffers in the estimator
  // A chip is used when it reaches the correlators, at a chip index below
  // the 133 chips of the pilot span. The high chip of the last word is past
  // the span.
  int est_sram = 0;
  int est_id = -1;

  always @(posedge est_clk) begin
    if (!u_chan_est.start && u_chan_est.chip_index < 8'(ESTIMATE_SPAN)) begin
      mark(est_sram, est_id, u_chan_est.chip_index[0] ? HIGH : LOW);
      compare(est_sram, est_id, {u_chan_est.word[47:36], 4'b0, u_chan_est.word[35:24], 4'b0,
                                 u_chan_est.word[23:12], 4'b0, u_chan_est.word[11:0], 4'b0},
              64'hfff0_fff0_fff0_fff0);
    end
    est_sram <= int'(read_select);
    est_id <= rdata_id[read_select];
  end

  // Chip buffers in the pass engine
  // A chip is used when the equalizer takes it with chip_valid, and
  // chip_high picks the half.
  int reader_sram = 0;
  int reader_id = -1;
  int odd_id = -1;

  always @(posedge pass_clk) begin
    if (u_pass_engine.chip_valid) begin
      mark(reader_sram, reader_id, u_pass_engine.chip_high ? HIGH : LOW);
      compare(reader_sram, reader_id, u_pass_engine.u_chip_reader.word, '1);
    end
    reader_sram <= int'(read_select);
    reader_id <= rdata_id[read_select];

    // Symbol store, previous symbols of the old replica
    // The even symbol is used when old_symbol loads it and the odd one when
    // old_odd moves into old_symbol 16 chips later.
    if (u_pass_engine.old_load && !u_pass_engine.first_q) begin
      if (!u_pass_engine.old_load_offset[4]) begin
        mark(SYM, rdata_id[SYM], LOW);
        compare(SYM, rdata_id[SYM], 64'(u_sym.rdata), 64'hff_ffff);
        odd_id <= rdata_id[SYM];
      end else begin
        mark(SYM, odd_id, HIGH);
        compare(SYM, odd_id, {40'b0, u_pass_engine.old_odd, 12'b0}, 64'hff_f000);
      end
    end
  end

  // Symbol store, drain to the output
  // A symbol is used when the output stage loads it into sym_data.
  int fifo_id [4] = '{default: -1};

  always @(posedge clk) begin
    if (u_sym_out.fifo_push) begin
      fifo_id[u_sym_out.fifo_tail] <= rdata_id[SYM];
    end
    if (u_sym_out.load) begin
      mark(SYM, fifo_id[u_sym_out.fifo_head], u_sym_out.odd ? HIGH : LOW);
      compare(SYM, fifo_id[u_sym_out.fifo_head], 64'(u_sym_out.fifo_data[u_sym_out.fifo_head]), 64'hff_ffff);
    end
  end

  // Tap store
  // A word is used when the set-up chain or the solver taps capture it. Both
  // keep the I part (bits 9:0) and the Q part (bits 25:16).
  always @(posedge clk) begin
    if (tap_setup_rvalid || tap_solve_rvalid) begin
      mark(TAP, rdata_id[TAP], LOW | HIGH);
      compare(TAP, rdata_id[TAP], 64'(u_tap.rdata), 64'h03ff_03ff);
    end
  end

  // Print one line per SRAM
  final begin
    for (int m = 0; m < SRAMS; m++) begin
      int both;
      int low;
      int high;
      both = 0;
      low = 0;
      high = 0;
      for (int id = 0; id < reads[m]; id++) begin
        both += int'(halves[m][id] == (LOW | HIGH));
        low += int'(halves[m][id] == LOW);
        high += int'(halves[m][id] == HIGH);
      end
      $display("sram_use %s cycles %0d enabled %0d reads %0d writes %0d used %0d both %0d low %0d high %0d misaligned %0d",
               NAMES[m], cycles, enabled[m], reads[m], writes[m], both + low + high, both, low, high, misaligned[m]);
    end
  end

endmodule

bind siceq sram_use u_sram_use (
  .clk(clk_core),
  .est_clk(est_clk),
  .pass_clk(pass_clk),
  .read_select(read_select),
  .tap_setup_rvalid(tap_setup_rvalid),
  .tap_solve_rvalid(tap_solve_rvalid)
);
