// Register port chain stages
module cfg_chain (
  input  logic        clk,
  input  logic        w_req,
  input  logic        w_we,
  input  logic [9:0]  w_addr,
  input  logic [31:0] w_wdata,
  output logic        w_ack,
  output logic [31:0] w_rdata,
  output logic        e_req,
  output logic        e_we,
  output logic [9:0]  e_addr,
  output logic [31:0] e_wdata,
  input  logic        e_ack,
  input  logic [31:0] e_rdata,
  input  logic        own_ack,
  input  logic [31:0] own_rdata
);

  // Forward stage, no reset so a copy in reset still passes requests east
  always_ff @(posedge clk) begin
    e_req <= w_req;
    e_we <= w_we;
    e_addr <= w_addr;
    e_wdata <= w_wdata;
  end

  // Return stage, merging the own answer with the eastern one
  always_ff @(posedge clk) begin
    w_ack <= own_ack | e_ack;
    w_rdata <= own_rdata | e_rdata;
  end

endmodule
