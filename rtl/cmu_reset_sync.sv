module cmu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // test mode takes the reset straight from the pin so that scan controls it
  assign rst_n_sync = scan_mode ? rst_n : stable;

endmodule
