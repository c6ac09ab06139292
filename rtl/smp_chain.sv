// Sample chain
module smp_chain (
  input  logic        clk,
  input  logic [1:0]  strap_pos,
  input  logic        w_valid,
  input  logic        w_sop,
  input  logic [1:0]  w_carrier,
  input  logic [3:0]  w_tag,
  input  logic [11:0] w_i,
  input  logic [11:0] w_q,
  output logic        e_valid,
  output logic        e_sop,
  output logic [1:0]  e_carrier,
  output logic [3:0]  e_tag,
  output logic [11:0] e_i,
  output logic [11:0] e_q,
  output logic        cap_valid,
  output logic        cap_sop,
  output logic [3:0]  cap_tag,
  output logic [11:0] cap_i,
  output logic [11:0] cap_q
);

  logic [1:0]  strap;
  logic        west_valid;
  logic        west_sop;
  logic [1:0]  west_carrier;
  logic [3:0]  west_tag;
  logic [11:0] west_i;
  logic [11:0] west_q;

  // Register the strap
  always_ff @(posedge clk) begin
    strap <= strap_pos;
  end

  // West stage, no reset so a copy in reset still forwards
  always_ff @(posedge clk) begin
    west_valid <= w_valid;
    west_sop <= w_sop;
    west_carrier <= w_carrier;
    west_tag <= w_tag;
    west_i <= w_i;
    west_q <= w_q;
  end

  // East stage
  always_ff @(posedge clk) begin
    e_valid <= west_valid;
    e_sop <= west_sop;
    e_carrier <= west_carrier;
    e_tag <= west_tag;
    e_i <= west_i;
    e_q <= west_q;
  end

  // Take samples of the own carrier
  assign cap_valid = west_valid & (west_carrier == strap);
  assign cap_sop = west_sop;
  assign cap_tag = west_tag;
  assign cap_i = west_i;
  assign cap_q = west_q;

endmodule
