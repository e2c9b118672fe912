// Export queue and the credit link to the top, two beats a record, high beat first.
module cmu_tile_export
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic push,
  input  logic [RECORD_BITS-1:0] record,
  output logic full,
  output logic idle,

  output logic rec_valid,
  output logic [BEAT_BITS-1:0] rec_data,
  input  logic rec_credit
);

  localparam int QUEUE_BITS = $clog2(EXPORT_DEPTH);
  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  logic [RECORD_BITS-1:0] entries [EXPORT_DEPTH];
  logic [RECORD_BITS-1:0] write_data;
  logic [QUEUE_BITS-1:0] write_pointer;
  logic [QUEUE_BITS-1:0] read_pointer;
  logic [QUEUE_BITS:0] count;
  logic low_beat;
  logic send;
  logic pop;

  // queue
  assign write_data = reset ? '0 : record;
  assign full = count == (QUEUE_BITS + 1)'(EXPORT_DEPTH);

  for (genvar entry = 0; entry < EXPORT_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    cmu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == QUEUE_BITS'(entry))) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [RECORD_BITS-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + QUEUE_BITS'(push);
      read_pointer <= read_pointer + QUEUE_BITS'(pop);
      count <= count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);
    end
  end

  // credits
  logic credit_in;
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= CREDIT_BITS'(LINK_CREDITS);
    end else begin
      credit_in <= rec_credit;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_in);
    end
  end

  // beats
  logic [BEAT_BITS-1:0] beat;

  assign send = (count != '0) & (credits != '0);
  assign pop = send & low_beat;

  always_comb begin
    beat = '0;
    for (int entry = 0; entry < EXPORT_DEPTH; entry++) begin
      if (read_pointer == QUEUE_BITS'(entry)) begin
        beat = beat | (low_beat ? entries[entry][BEAT_BITS-1:0] : entries[entry][RECORD_BITS-1:BEAT_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      low_beat <= 1'b0;
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else begin
      low_beat <= low_beat ^ send;
      rec_valid <= send;
      rec_data <= send ? beat : '0;
    end
  end

  assign idle = (count == '0) & !low_beat;

endmodule
