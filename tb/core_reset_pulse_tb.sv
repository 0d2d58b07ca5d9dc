module core_reset_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] LAYERS = 32'h00;
  localparam logic [31:0] BLOCK_SIZE = 32'h04;
  localparam logic [31:0] COMMIT = 32'h08;
  localparam logic [31:0] STATUS = 32'h0C;
  localparam int SWEEP_LAYERS = 8;
  localparam int SWEEP_BLOCK_SIZE = 2;
  localparam int SWEEP_GRAM_BEATS = 16;
  localparam int SWEEP_VECTOR_BEATS = 4;
  localparam int LAST_DELAY = 100;
  localparam int MAX_BEATS = 1024;
  localparam real HOLD_NS = 0.1;

  // design ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [127:0] gram_data;
  logic [7:0] gram_exponent;
  logic gram_last;
  logic gram_valid;
  logic gram_ready;
  logic [127:0] mf_data;
  logic [7:0] mf_exponent;
  logic mf_last;
  logic mf_valid;
  logic mf_ready;
  logic [127:0] estimate_data;
  logic [7:0] estimate_exponent;
  logic estimate_last;
  logic estimate_valid;
  logic estimate_ready;
  logic [511:0] pass_in_data = '0;
  logic [15:0] pass_in_tag = '0;
  logic pass_in_valid = 1'b0;
  logic [511:0] pass_out_data;
  logic [15:0] pass_out_tag;
  logic pass_out_valid;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  ruhr_det dut (.*);

  assign ahb_hready = ahb_hreadyout;
  assign estimate_ready = 1'b1;

  initial forever #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  int failures = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    failures++;
    $display("TEST FAIL %s (at %0.3f ns)", message, $realtime);
  endtask

  task automatic finish_run(string test);
    if (failures == 0) $display("TEST PASS %s", test);
    else $display("TEST FAIL %s: %0d failed check(s)", test, failures);
    $finish;
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not end");
    finish_run("watchdog");
  end

  // case files of the exact check
  logic [31:0] config_mem [4];
  logic [31:0] count_mem [4];
  logic [131:0] gram_mem [MAX_BEATS];
  logic [131:0] mf_mem [MAX_BEATS];
  logic [139:0] estimate_mem [MAX_BEATS];
  logic from_case = 1'b0;

  // stream sources, cleared by the core reset like the block's neighbours
  int gram_left = 0;
  int gram_index = 0;
  int mf_left = 0;
  int mf_index = 0;
  int gram_accepted = 0;
  logic [7:0] gram_block_exponent = '0;
  logic [7:0] mf_block_exponent = '0;

  function automatic logic [127:0] diagonal_row_beat(int index);
    logic [127:0] beat;
    int row;
    int column;
    beat = '0;
    row = (index % SWEEP_GRAM_BEATS) / 2;
    for (int lane = 0; lane < 4; lane++) begin
      column = 4 * (index % 2) + lane;
      if (column == row) beat[32 * lane +: 16] = 16'h4000;
    end
    return beat;
  endfunction

  assign gram_valid = rst_n && gram_left > 0;
  assign gram_data = from_case ? gram_mem[gram_index][127:0] : diagonal_row_beat(gram_index);
  assign gram_last = from_case ? gram_mem[gram_index][128] : gram_index % SWEEP_GRAM_BEATS == SWEEP_GRAM_BEATS - 1;
  assign gram_exponent = gram_block_exponent;
  assign mf_valid = rst_n && mf_left > 0 && gram_left == 0;
  assign mf_data = from_case ? mf_mem[mf_index][127:0] : {4{32'h0000_1000}};
  assign mf_last = from_case ? mf_mem[mf_index][128] : mf_index % SWEEP_VECTOR_BEATS == SWEEP_VECTOR_BEATS - 1;
  assign mf_exponent = mf_block_exponent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_left <= 0;
      mf_left <= 0;
    end else begin
      if (gram_valid && gram_ready) begin
        gram_left <= gram_left - 1;
        gram_index <= gram_index + 1;
        gram_accepted <= gram_accepted + 1;
      end
      if (mf_valid && mf_ready) begin
        mf_left <= mf_left - 1;
        mf_index <= mf_index + 1;
      end
    end
  end

  // estimate sink, checked against the model only in the exact run
  int estimate_index = 0;
  int estimate_beats = 0;

  always @(posedge clk) begin
    if (estimate_valid && estimate_ready && from_case) begin
      if ({estimate_last, estimate_exponent, estimate_data} !== {estimate_mem[estimate_index][136],
                                                                estimate_mem[estimate_index][135:0]})
        fail($sformatf("estimate beat %0d: got last %b exponent %h data %h, expected %h", estimate_index,
                       estimate_last, estimate_exponent, estimate_data, estimate_mem[estimate_index]));
      estimate_index <= estimate_index + 1;
      estimate_beats <= estimate_beats + 1;
    end
  end

  // AHB-Lite, one transfer at a time
  task automatic ahb_transfer(logic write, logic [31:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error);
    int edges;
    @(posedge hclk);
    #HOLD_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    edges = 0;
    do begin
      @(posedge hclk);
      edges++;
    end while (!ahb_hreadyout && edges < 16);
    #HOLD_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      edges++;
    end while (!ahb_hreadyout && edges < 16);
    if (edges >= 16) fail($sformatf("AHB transfer at %h did not complete", address));
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, address, value, unused, error);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", value, address));
  endtask

  task automatic wait_status_clear(string what);
    logic [31:0] value;
    logic error;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_transfer(1'b0, STATUS, 32'h0, value, error);
      if (!error && value[1:0] == 2'b00) return;
    end
    fail($sformatf("%s: STATUS stayed at %h", what, value));
    finish_run("status");
  endtask

  task automatic configure(int layers, int block_size);
    ahb_write(LAYERS, 32'(layers));
    ahb_write(BLOCK_SIZE, 32'(block_size));
    ahb_write(COMMIT, 32'h1);
    wait_status_clear("commit");
  endtask

  task automatic wait_readies();
    int cycles;
    cycles = 0;
    while (!gram_ready && cycles < 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 2000) fail("gram_ready stayed low after the core reset");
  endtask

  // rst_n falls and rises 0.1 ns after clk edges, so that a one-cycle pulse spans exactly one edge
  task automatic core_reset_pulse(int width);
    @(posedge clk);
    #HOLD_NS;
    rst_n = 1'b0;
    repeat (width) @(posedge clk);
    #HOLD_NS;
    rst_n = 1'b1;
  endtask

  task automatic sweep();
    int target;

    configure(SWEEP_LAYERS, SWEEP_BLOCK_SIZE);
    for (int width = 1; width <= 2; width++) begin
      for (int delay = 0; delay <= LAST_DELAY; delay++) begin
        wait_readies();
        @(posedge clk);
        #HOLD_NS;
        gram_index = 0;
        mf_index = 0;
        target = gram_accepted + SWEEP_GRAM_BEATS;
        gram_left = SWEEP_GRAM_BEATS;
        mf_left = SWEEP_VECTOR_BEATS;
        while (gram_accepted < target) @(posedge clk);
        repeat (delay) @(posedge clk);
        core_reset_pulse(width);
        wait_status_clear("core reset release");
      end
      $display("TEST sweep: %0d core resets of %0d clk cycles done", LAST_DELAY + 1, width);
    end
  endtask

  // three blocks of the short case, compared beat by beat with the model
  task automatic exact_blocks();
    int blocks;
    int gram_total;
    int vector_total;
    int cycles;

    $readmemh("tests/cases/short/count.hex", count_mem);
    $readmemh("tests/cases/short/config.hex", config_mem);
    $readmemh("tests/cases/short/gram.hex", gram_mem);
    $readmemh("tests/cases/short/mf.hex", mf_mem);
    $readmemh("tests/cases/short/estimate.hex", estimate_mem);
    blocks = int'(count_mem[0]);
    gram_total = int'(count_mem[1]);
    vector_total = int'(count_mem[2]);
    if (blocks != 3 || gram_total >= MAX_BEATS || vector_total >= MAX_BEATS) begin
      fail("tests/cases/short is not the three-block case this test reads");
      finish_run("exact");
    end

    wait_readies();
    configure(int'(config_mem[0][31:24]), int'(config_mem[0][23:16]));
    @(posedge clk);
    #HOLD_NS;
    from_case = 1'b1;
    gram_block_exponent = config_mem[0][15:8];
    mf_block_exponent = config_mem[0][7:0];
    gram_index = 0;
    mf_index = 0;
    gram_left = gram_total;
    mf_left = vector_total;
    cycles = 0;
    while (estimate_beats < vector_total && cycles < 50000) begin
      @(posedge clk);
      cycles++;
    end
    if (estimate_beats != vector_total)
      fail($sformatf("%0d of %0d estimate beats arrived", estimate_beats, vector_total));
    repeat (100) @(posedge clk);
    if (estimate_beats != vector_total) fail("estimate beats after the end of the case");
    $display("TEST exact: %0d blocks, %0d estimate beats compared", blocks, estimate_beats);
  endtask

  initial begin
    string test;
    int width;

    if (!$value$plusargs("test=%s", test)) test = "sweep";
    if (!$value$plusargs("reset_cycles=%d", width)) width = 12;

    // power-up: rst_n low from the start for the given number of clk edges
    repeat (width) @(posedge clk);
    #HOLD_NS;
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #HOLD_NS;
    hresetn = 1'b1;
    wait_status_clear("start-up");

    if (test == "sweep") sweep();
    else if (test != "power_up") begin
      fail($sformatf("unknown test %s", test));
      finish_run(test);
    end
    exact_blocks();
    finish_run(test);
  end

endmodule
