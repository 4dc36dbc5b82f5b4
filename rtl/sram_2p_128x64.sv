module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // shifting must never read or write the array
  logic read_enable_safe;
  logic write_enable_safe;

  assign read_enable_safe = read_enable & ~scan_en;
  assign write_enable_safe = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable_safe),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable_safe),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
