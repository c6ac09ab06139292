// Chip buffer read transport
module chip_reader (
  input  logic        clk,
  input  logic [63:0] cb_rdata,
  input  logic        chip_high,
  output logic [31:0] chip
);

  logic [63:0] word;

  // register the read bus before any logic
  always_ff @(posedge clk) begin
    word <= cb_rdata;
  end

  // split the pair, even chip first
  assign chip = chip_high ? word[63:32] : word[31:0];

endmodule
