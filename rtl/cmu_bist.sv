// March C- memory test over all eight SRAMs at once.
// The six elements run over the 256 words with one operation a cycle, a read followed by a write
// at each word where the element has both. Every read is compared in the next cycle against the
// solid background it expects, and a mismatch sets that SRAM's fail bit.
module cmu_bist (
  input  logic clk,
  input  logic reset,
  input  logic start,
  output logic busy,
  output logic done,
  output logic [7:0] fail,
  output logic clear_flags,

  output logic ram_enable,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic ram_ones,
  input  logic [3:0][63:0] desc_read_data,
  input  logic [3:0][31:0] parent_read_data
);

  // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int LAST_ELEMENT = 5;

  logic [2:0] element;
  logic [7:0] address;
  logic phase;
  logic running;
  logic has_write;
  logic has_read;
  logic down;
  logic read_ones;
  logic write_ones;
  logic step_done;
  logic check;
  logic check_ones;

  assign has_read = element != 3'd0;
  assign has_write = element != 3'(LAST_ELEMENT);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign read_ones = (element == 3'd2) | (element == 3'd4);
  assign write_ones = (element == 3'd1) | (element == 3'd3);
  assign step_done = !(has_read & has_write) | phase;

  assign ram_enable = running;
  assign ram_write = running & has_write & (phase | !has_read);
  assign ram_address = address;
  assign ram_ones = ram_write ? write_ones : read_ones;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else if (running) begin
      phase <= !step_done;
      if (step_done) begin
        if (address == (down ? 8'h00 : 8'hFF)) begin
          element <= element + 1'b1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
          end
        end else begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // compare in the cycle after each read
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
      check_ones <= 1'b0;
    end else begin
      check <= running & has_read & !ram_write;
      check_ones <= read_ones;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[bank] = desc_read_data[bank] != {64{check_ones}};
      mismatch[bank + 4] = parent_read_data[bank] != {32{check_ones}};
    end
  end

  // status
  logic finishing;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      finishing <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
      finishing <= 1'b0;
    end else begin
      if (check) begin
        fail <= fail | mismatch;
      end
      finishing <= running & step_done & (element == 3'(LAST_ELEMENT)) & (address == 8'hFF);
      if (finishing) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign clear_flags = finishing;

endmodule
