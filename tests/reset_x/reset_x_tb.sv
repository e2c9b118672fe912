`timescale 1ns/1ps
// Four-state check that reset leaves no control output unknown
module reset_x_tb;

  import cmu_pkg::*;

  localparam real RESET_NS = 200.0;
  localparam real INPUTS_KNOWN_NS = 100.0;
  localparam int CYCLES_AFTER = 1000;
  localparam int REPORT_LIMIT = 20;

  // clocks from time zero
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // every input other than clocks and resets starts unknown
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CUTS-1:0] north_valid;
  logic [CUTS-1:0] north_last;
  logic [CUTS*DESC_BITS-1:0] north_data;
  logic [CUTS-1:0] north_ready;
  logic [CUTS-1:0] south_valid;
  logic [CUTS-1:0] south_last;
  logic [CUTS*DESC_BITS-1:0] south_data;
  logic [CUTS-1:0] south_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  cmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .north_valid(north_valid),
    .north_last(north_last),
    .north_data(north_data),
    .north_ready(north_ready),
    .south_valid(south_valid),
    .south_last(south_last),
    .south_data(south_data),
    .south_ready(south_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // inputs known halfway through reset
  initial begin
    #(INPUTS_KNOWN_NS);
    north_valid = '0;
    north_last = '0;
    north_data = '0;
    south_valid = '0;
    south_last = '0;
    south_data = '0;
    result_ready = 1'b0;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // control outputs
  logic [2*CUTS+CHAINS+2:0] control;

  assign control = {north_ready, south_ready, result_valid, apb_ready, apb_slverr, scan_out};

  function automatic string unknown_names();
    string names;
    names = "";
    for (int cut = 0; cut < CUTS; cut++) begin
      if ($isunknown(north_ready[cut])) names = {names, $sformatf(" north_ready[%0d]", cut)};
      if ($isunknown(south_ready[cut])) names = {names, $sformatf(" south_ready[%0d]", cut)};
    end
    if ($isunknown(result_valid)) names = {names, " result_valid"};
    if ($isunknown(apb_ready)) names = {names, " apb_ready"};
    if ($isunknown(apb_slverr)) names = {names, " apb_slverr"};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(scan_out[chain])) names = {names, $sformatf(" scan_out[%0d]", chain)};
    end
    return names;
  endfunction

  // checks from the end of reset on
  int checks = 0;
  int failures = 0;

  task automatic check_control(input string phase);
    checks++;
    if ($isunknown(control)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("reset_x: unknown at %.1f ns %s:%s", $realtime, phase, unknown_names());
      end
    end
  endtask

  initial begin
    #(RESET_NS - 0.25);
    check_control("in reset");
    #0.25;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (CYCLES_AFTER) begin
      @(negedge clk);
      check_control("after reset");
    end
    $display("reset_x: %0d checks, %0d with an unknown control output", checks, failures);
    if (failures == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL");
    end
    $finish;
  end

endmodule
