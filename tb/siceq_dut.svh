// siceq ports and instance

  // Design ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [1:0] strap_pos = 2'd0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_w_si = 8'd0;
  wire [7:0] scan_e_so;
  logic smp_w_valid = 1'b0;
  logic smp_w_sop = 1'b0;
  logic [1:0] smp_w_carrier = 2'd0;
  logic [3:0] smp_w_tag = 4'd0;
  logic [11:0] smp_w_i = 12'd0;
  logic [11:0] smp_w_q = 12'd0;
  wire smp_e_valid;
  wire smp_e_sop;
  wire [1:0] smp_e_carrier;
  wire [3:0] smp_e_tag;
  wire [11:0] smp_e_i;
  wire [11:0] smp_e_q;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic desc_last = 1'b0;
  logic [31:0] desc_data = 32'd0;
  wire sym_valid;
  logic sym_ready = 1'b0;
  wire sym_last;
  wire [26:0] sym_data;
  logic cfg_w_req = 1'b0;
  logic cfg_w_we = 1'b0;
  logic [9:0] cfg_w_addr = 10'd0;
  logic [31:0] cfg_w_wdata = 32'd0;
  wire cfg_w_ack;
  wire [31:0] cfg_w_rdata;
  wire cfg_e_req;
  wire cfg_e_we;
  wire [9:0] cfg_e_addr;
  wire [31:0] cfg_e_wdata;
  logic cfg_e_ack = 1'b0;
  logic [31:0] cfg_e_rdata = 32'd0;

  siceq dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .strap_pos     (strap_pos),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_w_si     (scan_w_si),
    .scan_e_so     (scan_e_so),
    .smp_w_valid   (smp_w_valid),
    .smp_w_sop     (smp_w_sop),
    .smp_w_carrier (smp_w_carrier),
    .smp_w_tag     (smp_w_tag),
    .smp_w_i       (smp_w_i),
    .smp_w_q       (smp_w_q),
    .smp_e_valid   (smp_e_valid),
    .smp_e_sop     (smp_e_sop),
    .smp_e_carrier (smp_e_carrier),
    .smp_e_tag     (smp_e_tag),
    .smp_e_i       (smp_e_i),
    .smp_e_q       (smp_e_q),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_last     (desc_last),
    .desc_data     (desc_data),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_last      (sym_last),
    .sym_data      (sym_data),
    .cfg_w_req     (cfg_w_req),
    .cfg_w_we      (cfg_w_we),
    .cfg_w_addr    (cfg_w_addr),
    .cfg_w_wdata   (cfg_w_wdata),
    .cfg_w_ack     (cfg_w_ack),
    .cfg_w_rdata   (cfg_w_rdata),
    .cfg_e_req     (cfg_e_req),
    .cfg_e_we      (cfg_e_we),
    .cfg_e_addr    (cfg_e_addr),
    .cfg_e_wdata   (cfg_e_wdata),
    .cfg_e_ack     (cfg_e_ack),
    .cfg_e_rdata   (cfg_e_rdata)
  );
