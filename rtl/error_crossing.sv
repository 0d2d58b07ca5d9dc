module error_crossing #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [WIDTH-1:0] error_event,
  input  logic             hclk,
  output logic [WIDTH-1:0] error_record
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] request_sync;
  logic [WIDTH-1:0] acknowledge;
  logic [WIDTH-1:0] acknowledge_sync;
  logic [WIDTH-1:0] launch;

  // core side, one four-phase handshake for each kind
  sync_2ff #(
    .WIDTH (WIDTH)
  ) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign launch = pending & ~request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
      request <= '0;
    end else begin
      pending <= error_event | (pending & ~launch);
      request <= launch | (request & ~acknowledge_sync);
    end
  end

  // fabric side
  sync_2ff #(
    .WIDTH (WIDTH)
  ) u_request_sync (
    .clk      (hclk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // the echo has no reset, so a fabric reset neither repeats an event already recorded nor invents one
  always_ff @(posedge hclk) begin
    acknowledge <= request_sync;
  end

  assign error_record = request_sync & ~acknowledge;

endmodule
