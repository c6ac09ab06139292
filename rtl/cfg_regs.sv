// Register file
module cfg_regs #(
  parameter int EQ_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  strap_pos,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        own_ack,
  output logic [31:0] own_rdata,
  input  logic [31:0] status,
  output logic [1:0]  iterations,
  output logic [19:0] noise_var
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_NOISE_VAR = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  logic [1:0]  strap;
  logic [7:0]  register;
  logic        claim;
  logic        write_ctrl;
  logic        write_noise_var;
  logic        ctrl_clk;
  logic        noise_var_clk;
  logic [31:0] read_value;

  // Register the strap
  always_ff @(posedge clk) begin
    strap <= strap_pos;
  end

  // Claim a new request for this copy
  assign claim = req & (addr[9:8] == strap) & ~own_ack;
  assign register = addr[7:0];

  // Select the read value
  always_comb begin
    case (register)
      ADDR_ID: read_value = {16'h51CE, 8'h01, 4'h0, 4'(EQ_TAPS)};
      ADDR_CTRL: read_value = {30'b0, iterations};
      ADDR_NOISE_VAR: read_value = {12'b0, noise_var};
      ADDR_STATUS: read_value = status;
      default: read_value = '0;
    endcase
  end

  // Answer, and hold the answer until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_ack <= 1'b0;
      own_rdata <= '0;
    end else if (!req) begin
      own_ack <= 1'b0;
      own_rdata <= '0;
    end else if (claim) begin
      own_ack <= 1'b1;
      own_rdata <= we ? 32'b0 : read_value;
    end
  end

  // Write once per handshake
  assign write_ctrl = claim & we & (register == ADDR_CTRL);
  assign write_noise_var = claim & we & (register == ADDR_NOISE_VAR);

  // Open the gates in reset as well. A two-state simulator sees no reset edge
  // at time zero and would otherwise never load the reset values.
  clk_gate u_ctrl_gate (
    .clk(clk),
    .en(write_ctrl | ~rst_n),
    .test_en(test_en),
    .gclk(ctrl_clk)
  );

  clk_gate u_noise_var_gate (
    .clk(clk),
    .en(write_noise_var | ~rst_n),
    .test_en(test_en),
    .gclk(noise_var_clk)
  );

  // Keep the registers on gated clocks
  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations <= 2'd3;
    end else begin
      iterations <= wdata[1:0];
    end
  end

  always_ff @(posedge noise_var_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_var <= 20'h00100;
    end else begin
      noise_var <= wdata[19:0];
    end
  end

endmodule
