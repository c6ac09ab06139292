// Chip buffer fill
module chip_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  input  logic        cap_sop,
  input  logic [3:0]  cap_tag,
  input  logic [11:0] cap_i,
  input  logic [11:0] cap_q,
  input  logic [3:0]  slot_state,
  input  logic [1:0]  slot_release,
  input  logic [1:0]  slot_bound,
  input  logic        older_slot,
  output logic        start,
  output logic        start_slot,
  output logic [3:0]  start_tag,
  output logic        short_packet,
  output logic        displaced,
  output logic        overrun,
  output logic        complete,
  output logic        long_packet,
  output logic        wr_en,
  output logic [1:0]  wr_buffer,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic [1:0]  state_a;
  logic [1:0]  state_b;
  logic        filling;
  logic        fill_slot;
  logic        free_a;
  logic        free_b;
  logic        victim_a;
  logic        victim_b;
  logic        sop;
  logic        sample;
  logic [31:0] chip;
  logic [10:0] chip_count;
  logic [31:0] pair;
  logic        armed;

  assign state_a = slot_state[1:0];
  assign state_b = slot_state[3:2];

  // Classify the slots
  assign filling = (state_a == FILLING) | (state_b == FILLING);
  assign fill_slot = (state_b == FILLING);
  assign free_a = (state_a == FREE) | slot_release[0];
  assign free_b = (state_b == FREE) | slot_release[1];
  assign victim_a = (state_a == FULL) & ~slot_bound[0];
  assign victim_b = (state_b == FULL) & ~slot_bound[1];

  assign sop = cap_valid & cap_sop;
  assign sample = cap_valid & ~cap_sop;

  // Store each chip as the residual 16 * x
  assign chip = {cap_q, 4'b0000, cap_i, 4'b0000};

  // Apply the slot rules at a start of packet
  always_comb begin
    start = 1'b0;
    start_slot = 1'b0;
    short_packet = 1'b0;
    displaced = 1'b0;
    overrun = 1'b0;
    if (sop) begin
      if (filling) begin
        start = 1'b1;
        start_slot = fill_slot;
        short_packet = 1'b1;
      end else if (free_a) begin
        start = 1'b1;
        start_slot = 1'b0;
      end else if (free_b) begin
        start = 1'b1;
        start_slot = 1'b1;
      end else if (victim_a & victim_b) begin
        start = 1'b1;
        start_slot = older_slot;
        displaced = 1'b1;
      end else if (victim_a | victim_b) begin
        start = 1'b1;
        start_slot = victim_b;
        displaced = 1'b1;
      end else begin
        overrun = 1'b1;
      end
    end
  end

  assign start_tag = cap_tag;

  // Flag the last chip and the first sample past it
  assign complete = sample & filling & (chip_count == 11'd2047);
  assign long_packet = sample & ~filling & armed;

  // Count chips and pair them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      armed <= 1'b0;
    end else if (sop) begin
      chip_count <= 11'd1;
      armed <= 1'b0;
    end else if (sample & filling) begin
      chip_count <= chip_count + 11'd1;
      armed <= complete;
    end else if (long_packet) begin
      armed <= 1'b0;
    end
  end

  // Hold the even chip
  always_ff @(posedge clk) begin
    if ((sop & start) | (sample & filling & ~chip_count[0])) begin
      pair <= chip;
    end
  end

  // Write a word on each odd chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= sample & filling & chip_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sample & filling & chip_count[0]) begin
      wr_buffer <= {fill_slot, chip_count[10]};
      wr_addr <= chip_count[9:1];
      wr_data <= {chip, pair};
    end
  end

endmodule
