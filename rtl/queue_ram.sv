// =============================================================================
// queue_ram.sv
// Header queue memory, two register files side by side
// =============================================================================

module queue_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  // Headers are always written whole
  localparam logic [63:0] FULL_MASK = '1;

  fakeregfile_128x64 u_macro_low (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (FULL_MASK),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_macro_high (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (FULL_MASK),
    .rdata_out (read_data[127:64])
  );

endmodule
