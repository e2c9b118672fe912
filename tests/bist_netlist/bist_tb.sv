`timescale 1ns/1ps
// Memory BIST started over APB, on the RTL or the final netlists
module bist_tb;

  import cmu_pkg::*;

  localparam real RESET_NS = 200.0;
  localparam int APB_TIMEOUT = 400;
  localparam int IDLE_TIMEOUT = 200;
  localparam int BIST_TIMEOUT = 2000;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // design
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CUTS-1:0] north_ready;
  logic [CUTS-1:0] south_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [CHAINS-1:0] scan_out;

  cmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .north_valid('0),
    .north_last('0),
    .north_data('0),
    .north_ready(north_ready),
    .south_valid('0),
    .south_last('0),
    .south_data('0),
    .south_ready(south_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(1'b1),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // APB master
  int errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_TIMEOUT);
    rdata = apb_rdata;
    slverr = apb_slverr;
    if (apb_ready !== 1'b1) begin
      $display("bist: APB access to 0x%03h never completed", address);
      errors++;
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_checked(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      $display("bist: write of 0x%08h to 0x%03h answered with slverr %b", wdata, address, slverr);
      errors++;
    end
  endtask

  task automatic apb_read_checked(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (slverr !== 1'b0) begin
      $display("bist: read of 0x%03h answered with slverr %b", address, slverr);
      errors++;
    end
  endtask

  // test
  logic [31:0] value;
  int polls;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (5) @(posedge pclk);

    apb_read_checked(A_ID, value);
    if (value !== ID_VALUE) begin
      $display("bist: ID reads 0x%08h", value);
      errors++;
    end

    // stop intake and wait for idle
    apb_write_checked(A_CTRL, 32'h0000_0040);
    polls = 0;
    do begin
      apb_read_checked(A_STATUS, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < IDLE_TIMEOUT);
    if (value[0] !== 1'b1) begin
      $display("bist: STATUS.IDLE never rose (STATUS 0x%08h)", value);
      errors++;
    end

    // run
    apb_write_checked(A_BIST_CTRL, 32'h0000_0001);
    polls = 0;
    do begin
      apb_read_checked(A_BIST_STATUS, value);
      polls++;
    end while (value[9] !== 1'b1 && polls < BIST_TIMEOUT);
    $display("bist: BIST_STATUS 0x%08h after %0d polls (FAIL %b, BUSY %b, DONE %b)",
             value, polls, value[7:0], value[8], value[9]);
    if (value[9] !== 1'b1) begin
      $display("bist: DONE never rose");
      errors++;
    end else if (value[8] !== 1'b0 || value[7:0] !== 8'h00) begin
      $display("bist: FAIL bits 0x%02h, BUSY %b", value[7:0], value[8]);
      errors++;
    end

    if (errors == 0) begin
      $display("bist: PASS");
    end else begin
      $display("bist: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
