module config_crossing (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [4:0] staged_layers,
  input  logic [7:0] staged_block_size,
  input  logic       commit,
  input  logic       core_in_reset,
  output logic       commit_pending,
  output logic       acknowledged,
  output logic [4:0] sent_layers,
  output logic [7:0] sent_block_size,
  input  logic       clk,
  input  logic       core_reset,
  output logic       config_valid,
  output logic [4:0] config_layers,
  output logic [7:0] config_block_size
);

  logic       request;
  logic       request_sync;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       unconfigured;
  logic       need;
  logic       need_sync;
  logic       pending;
  logic [2:0] settle;
  logic       idle;
  logic       automatic_commit;
  logic       launch;
  logic       capture;
  logic [4:0] commit_layers;
  logic [7:0] commit_block_size;
  logic [4:0] hold_layers;
  logic [7:0] hold_block_size;

  // fabric side
  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_need_sync (
    .clk      (hclk),
    .data_in  (need),
    .data_out (need_sync)
  );

  // A request cut by hresetn can still be captured by the core after the reset, and its acknowledge can still
  // come back. No new request starts until three hclk cycles after the reset, which outlasts both only while the
  // clk period is below 6/5 of the hclk period.
  assign idle = !request & !acknowledge_sync & settle[2];
  assign automatic_commit = need_sync & idle & !pending & !core_in_reset;
  assign launch = pending & idle & !core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 3'b000;
      pending <= 1'b1;
      request <= 1'b0;
      commit_layers <= 5'd16;
      commit_block_size <= 8'd144;
    end else begin
      settle <= {settle[1:0], 1'b1};
      pending <= commit | automatic_commit | (pending & !launch);
      request <= launch | (request & !acknowledge_sync);
      if (commit | automatic_commit) begin
        commit_layers <= staged_layers;
        commit_block_size <= staged_block_size;
      end
    end
  end

  // holding register, no reset
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_layers <= commit_layers;
      hold_block_size <= commit_block_size;
    end
  end

  assign commit_pending = pending | request;
  assign acknowledged = request & acknowledge_sync;
  assign sent_layers = hold_layers;
  assign sent_block_size = hold_block_size;

  // core side
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The acknowledge echoes the synchronized request and has no reset, so that a reset of either side never shows
  // the other side a request or an acknowledge edge that did not happen.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync & !acknowledge & !core_reset;

  always_ff @(posedge clk) begin
    config_valid <= capture;
    if (capture) begin
      config_layers <= hold_layers;
      config_block_size <= hold_block_size;
    end
  end

  // The need for a configuration is shown to the fabric only after the reset, so that the automatic commit takes the
  // staged values of that time and never starts before the fabric sees the core in reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      unconfigured <= 1'b1;
      need <= 1'b0;
    end else begin
      unconfigured <= unconfigured & !capture;
      need <= unconfigured & !capture;
    end
  end

endmodule
