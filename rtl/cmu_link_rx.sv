// Record link receiver for one tile.
// Beats from the tile cross the channel in LINK_STAGES registers and land in a FIFO of LINK_CREDITS
// entries, and every beat leaving the FIFO sends one credit pulse back over the same number of
// stages. The high beat of a record waits in its own register until the low beat pops, and the
// whole record (or end marker) is then offered from the head register.
module cmu_link_rx
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic rec_valid,
  input  logic [BEAT_BITS-1:0] rec_data,
  output logic rec_credit,

  output logic head_valid,
  output logic [RECORD_BITS-1:0] head_record,
  input  logic head_take,
  output logic empty
);

  localparam int POINTER_BITS = 3;

  // channel stages towards the top
  logic [LINK_STAGES-1:0] stage_valid;
  logic [BEAT_BITS-1:0] stage_data [LINK_STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_data[0] <= '0;
    end else begin
      stage_valid <= {stage_valid[LINK_STAGES-2:0], rec_valid};
      stage_data[0] <= rec_data;
    end
    for (int stage = 1; stage < LINK_STAGES; stage++) begin
      stage_data[stage] <= reset ? '0 : stage_data[stage - 1];
    end
  end

  // beat FIFO
  logic push;
  logic pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] fill;
  logic [BEAT_BITS-1:0] entries [LINK_CREDITS];
  logic [BEAT_BITS-1:0] front;
  logic high_valid;
  logic [BEAT_BITS-1:0] high_beat;

  assign push = stage_valid[LINK_STAGES-1];
  assign pop = (fill != '0) & (!high_valid | !head_valid);
  assign front = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  for (genvar index = 0; index < LINK_CREDITS; index++) begin : g_entry
    logic entry_clk;
    logic [BEAT_BITS-1:0] beat;

    cmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == POINTER_BITS'(index))) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= reset ? '0 : stage_data[LINK_STAGES-1];
    end

    assign entries[index] = beat;
  end

  // credit pulses back to the tile
  logic [LINK_STAGES-1:0] credit_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_stage <= '0;
    end else begin
      credit_stage <= {credit_stage[LINK_STAGES-2:0], pop};
    end
  end

  assign rec_credit = credit_stage[LINK_STAGES-1];

  // record assembly
  always_ff @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
      high_beat <= '0;
      head_valid <= 1'b0;
      head_record <= '0;
    end else begin
      if (pop & !high_valid) begin
        high_valid <= 1'b1;
        high_beat <= front;
      end else if (pop) begin
        high_valid <= 1'b0;
      end
      if (pop & high_valid) begin
        head_valid <= 1'b1;
        head_record <= {high_beat, front};
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign empty = (stage_valid == '0) & (fill == '0) & !high_valid & !head_valid;

endmodule
