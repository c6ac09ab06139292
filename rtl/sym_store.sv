// Symbol store port
module sym_store (
  input  logic        pass_en,
  input  logic        pass_we,
  input  logic [8:0]  pass_addr,
  input  logic [31:0] pass_wdata,
  input  logic        drain_req,
  input  logic [8:0]  drain_addr,
  output logic        drain_gnt,
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata
);

  // Give the pass engine every cycle it asks for
  assign drain_gnt = drain_req & ~pass_en;

  assign mem_en = pass_en | drain_req;
  assign mem_we = pass_en & pass_we;
  assign mem_addr = pass_en ? pass_addr : drain_addr;
  assign mem_wdata = pass_wdata;

endmodule
