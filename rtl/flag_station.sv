module flag_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] flags_in,
  output logic [WIDTH-1:0] flags_out
);

  always_ff @(posedge clk) begin
    if (reset) begin
      flags_out <= '0;
    end else begin
      flags_out <= flags_in;
    end
  end

endmodule
