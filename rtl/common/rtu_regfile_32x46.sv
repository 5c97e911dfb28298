// Register file with one read and one masked write port, fakeregfile_32x46
module rtu_regfile_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  // Both enables are held low in scan shift, so the array keeps its contents
  logic write_active;
  logic read_active;

  assign write_active = write_enable & ~scan_en;
  assign read_active = read_enable & ~scan_en;

  fakeregfile_32x46 u_macro (
    .wclk(clk),
    .wen_in(write_active),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rclk(clk),
    .ren_in(read_active),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
