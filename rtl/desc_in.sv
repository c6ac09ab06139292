// Descriptor input
module desc_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         desc_valid,
  input  logic         desc_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_ready,
  input  logic         consume,
  output logic         held,
  output logic [3:0]   held_tag,
  output logic [3:0]   held_count,
  output logic [63:0]  held_user_tags,
  output logic [127:0] held_codes,
  output logic [1:0]   dropped
);

  logic        beat;
  logic        beat_last;
  logic        header;
  logic [23:0] beat_data;
  logic [3:0]  header_count;
  logic        collecting;
  logic        collecting_next;
  logic [3:0]  users;
  logic        header_ok;
  logic        store;
  logic        set_held;
  logic        held_next;

  // Capture the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= desc_valid & desc_ready;
    end
  end

  // Keep only the bits that carry fields
  always_ff @(posedge clk) begin
    beat_last <= desc_last;
    header <= desc_data[31];
    beat_data <= desc_data[23:0];
  end

  assign header_count = beat_data[3:0];
  assign header_ok = ~beat_last & (header_count != 4'd0) & (header_count <= 4'd8);

  // Parse one beat
  always_comb begin
    collecting_next = collecting;
    store = 1'b0;
    set_held = 1'b0;
    dropped = 2'd0;
    if (beat) begin
      if (header) begin
        collecting_next = header_ok;
        if (collecting & header_ok) begin
          dropped = 2'd1;
        end else if (collecting) begin
          dropped = 2'd2;
        end else if (!header_ok) begin
          dropped = 2'd1;
        end
      end else if (collecting) begin
        if (users >= held_count) begin
          collecting_next = 1'b0;
          dropped = 2'd1;
        end else begin
          store = 1'b1;
          if (beat_last) begin
            collecting_next = 1'b0;
            set_held = (users + 4'd1 == held_count);
            dropped = {1'b0, ~set_held};
          end
        end
      end
    end
  end

  // Track the descriptor being collected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      users <= '0;
      held_tag <= '0;
      held_count <= '0;
    end else begin
      collecting <= collecting_next;
      if (beat & header & header_ok) begin
        users <= '0;
        held_tag <= beat_data[7:4];
        held_count <= header_count;
      end else if (store) begin
        users <= users + 4'd1;
      end
    end
  end

  // Hold the complete descriptor until it is bound or dropped
  assign held_next = set_held | (held & ~consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

  // Drop ready after a last beat until the parser has judged it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~held_next & ~(desc_valid & desc_ready & desc_last);
    end
  end

  // Store the user beats, one gated group per user
  for (genvar k = 0; k < 8; k++) begin : g_user
    logic gclk;

    clk_gate u_gate (
      .clk(clk),
      .en(store & (users[2:0] == 3'(k))),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [7:0]  user_tag;
    logic [15:0] code;

    always_ff @(posedge gclk) begin
      user_tag <= beat_data[23:16];
      code <= beat_data[15:0];
    end

    assign held_user_tags[8*k +: 8] = user_tag;
    assign held_codes[16*k +: 16] = code;
  end

endmodule
