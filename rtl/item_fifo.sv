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

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

  assign not_empty = count != '0;

  if (DEPTH == 1) begin : g_shift
    logic [WIDTH-1:0]      storage [DEPTH];
    logic [COUNT_BITS-1:0] write_position;

    // the head always sits in the first register, so a read needs no multiplexer
    assign write_position = pop ? count - 1'b1 : count;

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
  end else begin : g_ring
    localparam int RING = DEPTH - 1;
    localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;

    // the head stays in its own register, and the entries behind it form a ring, so a pop loads only the
    // head instead of moving every entry
    logic [WIDTH-1:0]        head;
    logic [WIDTH-1:0]        ring [RING];
    logic [POINTER_BITS-1:0] ring_write;
    logic [POINTER_BITS-1:0] ring_read;
    logic                    head_loads_push;
    logic                    head_loads_ring;
    logic                    ring_loads_push;

    assign head_loads_push = push & ((count == '0) | (pop & (count == COUNT_BITS'(1))));
    assign head_loads_ring = pop & (count > COUNT_BITS'(1));
    assign ring_loads_push = push & ~head_loads_push;

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_write <= '0;
        ring_read <= '0;
      end else begin
        if (ring_loads_push) begin
          ring_write <= (ring_write == POINTER_BITS'(RING - 1)) ? '0 : ring_write + 1'b1;
        end
        if (head_loads_ring) begin
          ring_read <= (ring_read == POINTER_BITS'(RING - 1)) ? '0 : ring_read + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_loads_ring) begin
        head <= ring[ring_read];
      end else if (head_loads_push) begin
        head <= push_data;
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < RING; entry++) begin
        if (ring_loads_push & (ring_write == POINTER_BITS'(entry))) begin
          ring[entry] <= push_data;
        end
      end
    end

    assign head_data = head;
  end

  assert property (@(posedge clk) disable iff (reset) push |-> (count < COUNT_BITS'(DEPTH)) || pop)
    else $error("push into a full queue");
  assert property (@(posedge clk) disable iff (reset) pop |-> not_empty)
    else $error("pop from an empty queue");

endmodule
