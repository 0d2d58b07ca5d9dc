`timescale 1ns/1ps
// Unit bench of item_fifo at the depths that the nodes use (1, 2, 3 and 8). Each queue is driven
// by random pushes and pops within its contract (no pop when empty, no push when full unless a pop
// leaves the same cycle) and compared with a model queue in every cycle. Pushing into a full queue
// while its head leaves is forced in a share of the cycles, since the block's schedule reaches that
// case rarely and, in the one-entry queues, not at all.
module item_fifo_tb;

  localparam int WIDTH = 12;

  logic clk = 0;
  logic reset = 1;
  int unsigned seed = 1;
  int unsigned cycles = 20000;
  int errors = 0;

  always #0.5 clk = ~clk;

  int full_swaps [4];

  queue_check #(.WIDTH(WIDTH), .DEPTH(1)) queue_1 (.clk (clk), .reset (reset), .errors (), .full_swaps (full_swaps[0]));
  queue_check #(.WIDTH(WIDTH), .DEPTH(2)) queue_2 (.clk (clk), .reset (reset), .errors (), .full_swaps (full_swaps[1]));
  queue_check #(.WIDTH(WIDTH), .DEPTH(3)) queue_3 (.clk (clk), .reset (reset), .errors (), .full_swaps (full_swaps[2]));
  queue_check #(.WIDTH(WIDTH), .DEPTH(8)) queue_8 (.clk (clk), .reset (reset), .errors (), .full_swaps (full_swaps[3]));

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    #0.1 reset = 0;
    repeat (cycles) @(posedge clk);
    #0.2;
    errors = queue_1.errors + queue_2.errors + queue_3.errors + queue_8.errors;
    // each queue must have seen the full-queue exchange, or the run proves nothing about it
    if (full_swaps[0] == 0 || full_swaps[1] == 0 || full_swaps[2] == 0 || full_swaps[3] == 0) begin
      $display("TEST FAIL no push into a full queue with a pop in the same cycle: %0d %0d %0d %0d",
               full_swaps[0], full_swaps[1], full_swaps[2], full_swaps[3]);
      errors++;
    end
    $display("full-queue exchanges: depth 1 %0d, depth 2 %0d, depth 3 %0d, depth 8 %0d",
             full_swaps[0], full_swaps[1], full_swaps[2], full_swaps[3]);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

// one queue under test and its model
module queue_check #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic reset,
  output int   errors,
  output int   full_swaps
);

  logic                       push = 0;
  logic                       pop = 0;
  logic [WIDTH-1:0]           push_data = 0;
  logic [WIDTH-1:0]           head;
  logic                       not_empty;
  logic [$clog2(DEPTH+1)-1:0] count;
  logic [WIDTH-1:0]           model [$];

  initial begin
    errors = 0;
    full_swaps = 0;
  end

  item_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .clk (clk), .reset (reset), .push (push), .push_data (push_data),
    .pop (pop), .head_data (head), .not_empty (not_empty), .count (count));

  // compare after each edge, then choose the next push and pop
  always @(negedge clk) if (!reset) begin
    if (count !== model.size()) begin
      $display("TEST FAIL depth %0d: count %0d, model %0d at %0t", DEPTH, count, model.size(), $time);
      errors++;
    end
    if (not_empty !== (model.size() != 0)) begin
      $display("TEST FAIL depth %0d: not_empty %0b, model %0d entries at %0t", DEPTH, not_empty, model.size(), $time);
      errors++;
    end
    if (model.size() != 0 && head !== model[0]) begin
      $display("TEST FAIL depth %0d: head %h, model %h at %0t", DEPTH, head, model[0], $time);
      errors++;
    end
    pop = (model.size() != 0) && ($urandom % 2 == 0);
    if (model.size() == DEPTH) push = pop ? ($urandom % 4 != 0) : 1'b0;
    else push = ($urandom % 4 != 0);
    push_data = WIDTH'($urandom);
    if (push && pop && model.size() == DEPTH) full_swaps++;
  end

  always @(posedge clk) if (!reset) begin
    if (pop) void'(model.pop_front());
    if (push) model.push_back(push_data);
  end

endmodule
