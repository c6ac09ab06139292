// Soft-symbol output
module sym_out (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,
  input  logic        push,
  input  logic [2:0]  push_user,
  input  logic [7:0]  push_tag,
  input  logic        push_final,
  output logic [7:0]  pending,
  output logic        drain_req,
  output logic [8:0]  drain_addr,
  input  logic        drain_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sym_valid,
  output logic        sym_last,
  output logic [26:0] sym_data,
  input  logic        sym_ready,
  output logic        packet_done
);

  localparam int QUEUE_DEPTH = 8;
  localparam int FIFO_DEPTH = 4;

  // Region queue, one entry per user waiting to drain
  logic [2:0]  queue_user [QUEUE_DEPTH];
  logic [7:0]  queue_tag [QUEUE_DEPTH];
  logic        queue_final [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;

  // Region being read
  logic        active;
  logic [2:0]  active_user;
  logic [7:0]  active_tag;
  logic        active_final;
  logic [5:0]  word;

  // Reads in flight
  logic [1:0]  flight_valid;
  logic [5:0]  flight_word [2];
  logic [2:0]  flight_user [2];
  logic [7:0]  flight_tag [2];
  logic        flight_final [2];
  logic [2:0]  in_flight;

  // Word buffer
  logic [23:0] fifo_data [FIFO_DEPTH];
  logic [5:0]  fifo_word [FIFO_DEPTH];
  logic [7:0]  fifo_tag [FIFO_DEPTH];
  logic        fifo_final [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  // Output stage
  logic        odd;
  logic        load;
  logic        out_final;
  logic [6:0]  index;
  logic [11:0] symbol;

  // Queue a region after the user's last pass, one gated entry each
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic gclk;

    clk_gate u_gate (
      .clk(clk),
      .en(push & (queue_tail == 3'(e))),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [2:0] user;
    logic [7:0] tag;
    logic       final_pass;

    always_ff @(posedge gclk) begin
      user <= push_user;
      tag <= push_tag;
      final_pass <= push_final;
    end

    assign queue_user[e] = user;
    assign queue_tag[e] = tag;
    assign queue_final[e] = final_pass;
  end

  assign queue_pop = ~active & (queue_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(queue_pop);
    end
  end

  // Read words 4 to 63 of the region, symbols 8 to 127
  assign in_flight = 3'(flight_valid[0]) + 3'(flight_valid[1]);
  assign drain_req = active & (fifo_count + in_flight < 3'(FIFO_DEPTH));
  assign drain_addr = {active_user, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
    end else if (queue_pop) begin
      active <= 1'b1;
      word <= 6'd4;
    end else if (drain_gnt) begin
      active <= (word != 6'd63);
      word <= word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      active_user <= queue_user[queue_head];
      active_tag <= queue_tag[queue_head];
      active_final <= queue_final[queue_head];
    end
  end

  // Follow each read to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[0], drain_gnt};
    end
  end

  always_ff @(posedge clk) begin
    flight_word[0] <= word;
    flight_user[0] <= active_user;
    flight_tag[0] <= active_tag;
    flight_final[0] <= active_final;
    flight_word[1] <= flight_word[0];
    flight_user[1] <= flight_user[0];
    flight_tag[1] <= flight_tag[0];
    flight_final[1] <= flight_final[0];
  end

  // Free the region once its last word is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (push && push_user == 3'(u)) begin
          pending[u] <= 1'b1;
        end else if (flight_valid[1] && flight_word[1] == 6'd63 && flight_user[1] == 3'(u)) begin
          pending[u] <= 1'b0;
        end
      end
    end
  end

  // Buffer the captured words
  assign fifo_push = flight_valid[1];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic gclk;

    clk_gate u_gate (
      .clk(clk),
      .en(fifo_push & (fifo_tail == 2'(e))),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [23:0] data;
    logic [5:0]  word_index;
    logic [7:0]  tag;
    logic        final_word;

    always_ff @(posedge gclk) begin
      data <= rdata[23:0];
      word_index <= flight_word[1];
      tag <= flight_tag[1];
      final_word <= flight_final[1];
    end

    assign fifo_data[e] = data;
    assign fifo_word[e] = word_index;
    assign fifo_tag[e] = tag;
    assign fifo_final[e] = final_word;
  end

  assign load = (fifo_count != 3'd0) & (~sym_valid | sym_ready);
  assign fifo_pop = load & odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      odd <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (load) begin
        odd <= ~odd;
      end
    end
  end

  // Split each word into its even and odd symbol
  assign index = {fifo_word[fifo_head], odd};
  assign symbol = odd ? fifo_data[fifo_head][23:12] : fifo_data[fifo_head][11:0];

  // Offer one beat, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_last <= 1'b0;
      sym_data <= '0;
      out_final <= 1'b0;
    end else if (load) begin
      sym_valid <= 1'b1;
      sym_last <= (index == 7'd127);
      sym_data <= {fifo_tag[fifo_head], index, symbol};
      out_final <= fifo_final[fifo_head] & (index == 7'd127);
    end else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  // Count the packet once its last symbol is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_done <= 1'b0;
    end else begin
      packet_done <= sym_valid & sym_ready & out_final;
    end
  end

endmodule
