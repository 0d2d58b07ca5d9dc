module item_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [COUNT_BITS-1:0] write_position;

  // the head always sits in the first register, so a read needs no multiplexer
  assign write_position = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push & (COUNT_BITS'(entry) == write_position)) begin
        storage[entry] <= push_data;
      end else if (pop & (entry < DEPTH - 1)) begin
        storage[entry] <= storage[(entry + 1) % DEPTH];
      end
    end
  end

  assign head_data = storage[0];
  assign not_empty = count != '0;

  assert property (@(posedge clk) disable iff (reset) push |-> (count < COUNT_BITS'(DEPTH)) || pop)
    else $error("push into a full queue");
  assert property (@(posedge clk) disable iff (reset) pop |-> not_empty)
    else $error("pop from an empty queue");

endmodule
