`timescale 1ns/1ps
// Scan shift through every chain of the final netlist
module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int PATTERN_BITS = 64;
  localparam int MAX_CHAINS = 10;
  localparam int REPORT_LIMIT = 5;

  // shift clock, shared by clk and pclk
  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

`ifdef TILE
  localparam int PORTS = 1;

  cmu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .north_valid(1'b0),
    .north_last(1'b0),
    .north_data(48'd0),
    .north_ready(),
    .south_valid(1'b0),
    .south_last(1'b0),
    .south_data(48'd0),
    .south_ready(),
    .rec_valid(),
    .rec_data(),
    .rec_credit(1'b0),
    .cfg_run(1'b0),
    .cfg_max_rounds(3'd0),
    .cfg_windows('0),
    .stat_idle(),
    .stat_rounds(),
    .stat_root_error(),
    .stat_windows(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );

  assign scan_out[MAX_CHAINS-1:1] = '0;
`else
  localparam int PORTS = MAX_CHAINS;

  cmu dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .north_valid(8'd0),
    .north_last(8'd0),
    .north_data(384'd0),
    .north_ready(),
    .south_valid(8'd0),
    .south_last(8'd0),
    .south_data(384'd0),
    .south_ready(),
    .result_valid(),
    .result_data(),
    .result_ready(1'b0),
    .apb_addr(12'd0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_wdata(32'd0),
    .apb_rdata(),
    .apb_ready(),
    .apb_slverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain lengths and output polarity from the netlist trace
  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int longest;
  int value;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != PORTS) begin
      $display("scan_shift: FAIL, the trace found %0d chains, the design has %0d", chains, PORTS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL, no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Each chain gets its own pseudo-random bits, so a chain one flop too long or too short, or two
  // chains swapped, cannot pass.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9) ^ (cycle * 32'h85EB_CA6B);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[0];
  endfunction

  // shift
  int errors = 0;
  int compared = 0;
  logic expected;

  initial begin
    #1;
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
        if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
          expected = pattern_bit(chain, cycle - length[chain]) ^ invert[chain][0];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d bits compared, %0d wrong",
             chains, longest, compared, errors);
    if (errors == 0 && compared == chains * PATTERN_BITS) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
