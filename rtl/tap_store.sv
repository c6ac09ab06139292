// Tap store port
module tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        setup_req,
  input  logic [7:0]  setup_addr,
  output logic        setup_gnt,
  output logic        setup_rvalid,
  input  logic        solve_req,
  input  logic        solve_we,
  input  logic [7:0]  solve_addr,
  input  logic [31:0] solve_wdata,
  output logic        solve_gnt,
  output logic        solve_rvalid,
  input  logic        est_req,
  input  logic [7:0]  est_addr,
  input  logic [31:0] est_wdata,
  output logic        est_gnt,
  output logic        mem_en,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata
);

  logic [2:0] setup_read;
  logic [2:0] solve_read;

  // Serve pass set-up first, then the solver, then the estimator
  assign setup_gnt = setup_req;
  assign solve_gnt = solve_req & ~setup_req;
  assign est_gnt = est_req & ~setup_req & ~solve_req;

  // Register the macro inputs next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= setup_req | solve_req | est_req;
      mem_we <= solve_gnt ? solve_we : est_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_gnt) begin
      mem_addr <= setup_addr;
    end else if (solve_gnt) begin
      mem_addr <= solve_addr;
    end else begin
      mem_addr <= est_addr;
    end
    mem_wdata <= solve_gnt ? solve_wdata : est_wdata;
  end

  // Track reads to the cycle in which the capture register holds them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_read <= '0;
      solve_read <= '0;
    end else begin
      setup_read <= {setup_read[1:0], setup_gnt};
      solve_read <= {solve_read[1:0], solve_gnt & ~solve_we};
    end
  end

  assign setup_rvalid = setup_read[2];
  assign solve_rvalid = solve_read[2];

endmodule
