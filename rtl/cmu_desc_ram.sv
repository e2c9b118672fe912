// One bank of the descriptor store
module cmu_desc_ram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
