// Tap store wrapper
module sram_tap (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(en & we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // Capture at the pins on the edge after each read
  // The macro holds its output between reads, and the path from the pins has
  // no room for an enable mux, so the capture register has a clock gate of
  // its own. Clocked on every edge, its flops drew up to 0.35 mW a wrapper
  // on the workload, though the macro is read on under 8% of the cycles.
  logic read_q;
  logic rclk;

  always_ff @(posedge clk) begin
    read_q <= en & ~we;
  end

  clk_gate u_read_gate (
    .clk(clk),
    .en(read_q),
    .test_en(test_en),
    .gclk(rclk)
  );

  always_ff @(posedge rclk) begin
    rdata <= dout;
  end

  // Check the access type
  always_ff @(posedge clk) begin
    if (en) begin
      assert ((we === 1'b0) || (we === 1'b1))
        else $error("sram_tap: access with unknown we");
    end
  end

endmodule
