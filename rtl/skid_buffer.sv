module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             accepted,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] port_data;

  // the port register takes the bus every cycle, so no port input fans out. ready stays low in the cycle
  // after a transfer, while that beat is counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  assign in_ready = ~accepted & ~out_valid;

  item_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (1)
  ) u_held (
    .clk       (clk),
    .reset     (reset),
    .push      (accepted),
    .push_data (port_data),
    .pop       (out_valid & out_ready),
    .head_data (out_data),
    .not_empty (out_valid),
    .count     ()
  );

endmodule
