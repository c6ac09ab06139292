// Configuration and status crossings
module cfg_sync (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_status_n,
  input  logic        test_en,
  input  logic        fetch_req,
  output logic        fetch_done,
  output logic [1:0]  core_iterations,
  output logic [19:0] core_noise_var,
  input  logic [31:0] core_status,
  input  logic [1:0]  cfg_iterations,
  input  logic [19:0] cfg_noise_var,
  output logic [31:0] cfg_status
);

  logic        config_req;
  logic        config_req_sync;
  logic        config_ack;
  logic        config_ack_sync;
  logic        config_load;
  logic        config_loaded;
  logic        config_capture;
  logic [21:0] config_word;
  logic        config_word_clk;
  logic        config_copy_clk;

  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_load;
  logic        status_loaded;
  logic        status_capture;
  logic [31:0] status_word;
  logic        status_word_clk;
  logic        status_copy_clk;

  // Pass request and acknowledge levels across
  sync_ff u_config_req_sync (
    .clk(clk_cfg),
    .d(config_req),
    .q(config_req_sync)
  );

  sync_ff u_config_ack_sync (
    .clk(clk_core),
    .d(config_ack),
    .q(config_ack_sync)
  );

  sync_ff u_status_req_sync (
    .clk(clk_core),
    .d(status_req),
    .q(status_req_sync)
  );

  sync_ff u_status_ack_sync (
    .clk(clk_cfg),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Request the configuration from the core side
  assign config_capture = config_req & config_ack_sync;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      config_req <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= config_capture;
      if (config_capture) begin
        config_req <= 1'b0;
      end else if (fetch_req & ~fetch_done & ~config_ack_sync) begin
        config_req <= 1'b1;
      end
    end
  end

  // Serve it on the register side, loading the held word before the acknowledge
  assign config_load = config_req_sync & ~config_ack & ~config_loaded;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      config_loaded <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      config_loaded <= config_load;
      config_ack <= config_req_sync & (config_ack | config_loaded);
    end
  end

  clk_gate u_config_word_gate (
    .clk(clk_cfg),
    .en(config_load),
    .test_en(test_en),
    .gclk(config_word_clk)
  );

  always_ff @(posedge config_word_clk) begin
    config_word <= {cfg_iterations, cfg_noise_var};
  end

  clk_gate u_config_copy_gate (
    .clk(clk_core),
    .en(config_capture),
    .test_en(test_en),
    .gclk(config_copy_clk)
  );

  always_ff @(posedge config_copy_clk) begin
    core_iterations <= config_word[21:20];
    core_noise_var <= config_word[19:0];
  end

  // Request status continuously from the register side
  assign status_capture = status_req & status_ack_sync;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      status_req <= 1'b0;
    end else if (status_capture) begin
      status_req <= 1'b0;
    end else if (!status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  // Serve it on the core side
  assign status_load = status_req_sync & ~status_ack & ~status_loaded;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_loaded <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      status_loaded <= status_load;
      status_ack <= status_req_sync & (status_ack | status_loaded);
    end
  end

  clk_gate u_status_word_gate (
    .clk(clk_core),
    .en(status_load),
    .test_en(test_en),
    .gclk(status_word_clk)
  );

  always_ff @(posedge status_word_clk) begin
    status_word <= core_status;
  end

  clk_gate u_status_copy_gate (
    .clk(clk_cfg),
    .en(status_capture | ~rst_status_n),
    .test_en(test_en),
    .gclk(status_copy_clk)
  );

  // Clear the copy with the core reset only, so it survives a register reset
  always_ff @(posedge status_copy_clk or negedge rst_status_n) begin
    if (!rst_status_n) begin
      cfg_status <= '0;
    end else begin
      cfg_status <= status_word;
    end
  end

endmodule
