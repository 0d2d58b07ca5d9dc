module node_banks (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        reset,
  input  logic        gram_enable,
  input  logic        gram_write,
  input  logic [7:0]  gram_address,
  input  logic [63:0] gram_write_data,
  output logic [63:0] gram_read_data,
  input  logic        factor_enable,
  input  logic        factor_write,
  input  logic [6:0]  factor_address,
  input  logic [63:0] factor_write_data,
  output logic [63:0] factor_read_data,
  input  logic        vector_enable,
  input  logic        vector_write,
  input  logic [7:0]  vector_address,
  input  logic [31:0] vector_write_data,
  output logic [31:0] vector_read_data,
  input  logic        forward_enable,
  input  logic        forward_write,
  input  logic [7:0]  forward_address,
  input  logic [31:0] forward_write_data,
  output logic [31:0] forward_read_data
);

  logic gram_clock;
  logic factor_clock;
  logic vector_clock;
  logic forward_clock;

  // each macro is clocked only in the cycles it is accessed
  clock_gate u_gram_gate (
    .clk         (clk),
    .enable      (gram_enable),
    .test_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (gram_clock)
  );

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (factor_clock)
  );

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (vector_clock)
  );

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_enable),
    .reset       (reset),
    .gated_clk   (forward_clock)
  );

  sram_gram u_gram (
    .clk          (gram_clock),
    .chip_enable  (gram_enable),
    .write_enable (gram_write),
    .address      (gram_address),
    .write_data   (gram_write_data),
    .read_data    (gram_read_data)
  );

  sram_factor u_factor (
    .clk          (factor_clock),
    .chip_enable  (factor_enable),
    .write_enable (factor_write),
    .address      (factor_address),
    .write_data   (factor_write_data),
    .read_data    (factor_read_data)
  );

  sram_vector u_vector (
    .clk          (vector_clock),
    .chip_enable  (vector_enable),
    .write_enable (vector_write),
    .address      (vector_address),
    .write_data   (vector_write_data),
    .read_data    (vector_read_data)
  );

  sram_vector u_forward (
    .clk          (forward_clock),
    .chip_enable  (forward_enable),
    .write_enable (forward_write),
    .address      (forward_address),
    .write_data   (forward_write_data),
    .read_data    (forward_read_data)
  );

endmodule
