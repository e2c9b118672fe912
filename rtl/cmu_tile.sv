// Merge tile of one cut.
// Both sides fill their run tables until each has closed the window. The tile then runs rounds of
// group finding and regrowth on the window, moves every run with its group label into the export
// queue, and frees the tables for the next window while the queue drains to the top.
module cmu_tile
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic north_valid,
  input  logic north_last,
  input  logic [DESC_BITS-1:0] north_data,
  output logic north_ready,

  input  logic south_valid,
  input  logic south_last,
  input  logic [DESC_BITS-1:0] south_data,
  output logic south_ready,

  output logic rec_valid,
  output logic [BEAT_BITS-1:0] rec_data,
  input  logic rec_credit,

  input  logic cfg_run,
  input  logic [2:0] cfg_max_rounds,
  input  logic [WINDOW_BITS-1:0] cfg_windows,
  output logic stat_idle,
  output logic [2:0] stat_rounds,
  output logic stat_root_error,
  output logic [WINDOW_BITS-1:0] stat_windows,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // The tile has no reset synchronizer of its own, so test mode changes nothing here.
  input  logic scan_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic scan_in,
  output logic scan_out
);

  // reset and configuration
  logic reset;
  logic run;
  logic [2:0] max_rounds;
  logic [WINDOW_BITS-1:0] unit_windows;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      max_rounds <= '0;
      unit_windows <= '0;
    end else begin
      run <= cfg_run;
      max_rounds <= cfg_max_rounds;
      unit_windows <= cfg_windows;
    end
  end

  // intake
  logic free;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SITES-1:0] north_add;
  logic [SITES-1:0] south_add;

  logic [DESC_BITS-1:0] north_desc;
  logic [WINDOW_BITS-1:0] north_windows;
  logic [SLOT_BITS:0] north_count;
  logic north_closed;
  logic north_idle;
  logic north_error;
  logic north_root9;
  logic [SITES-1:0] north_owned;
  logic [SITES-1:0] north_start;
  logic [SITES-1:0] north_end;
  logic [SITES-1:0] north_grown;
  logic [SITES-1:0] north_regrown;
  logic [SITES-1:0][ROOT_BITS-1:0] north_root;
  logic [SITES-1:0] north_parity;
  logic [SITES-1:0] north_boundary;
  logic [SITES-1:0] north_cross;

  logic [DESC_BITS-1:0] south_desc;
  logic [WINDOW_BITS-1:0] south_windows;
  logic [SLOT_BITS:0] south_count;
  logic south_closed;
  logic south_idle;
  logic south_error;
  // verilator lint_off UNUSEDSIGNAL
  // The marker takes its root bit 9 from the north side, which holds the same value.
  logic south_root9;
  // verilator lint_on UNUSEDSIGNAL
  logic [SITES-1:0] south_owned;
  logic [SITES-1:0] south_start;
  logic [SITES-1:0] south_end;
  logic [SITES-1:0] south_grown;
  logic [SITES-1:0] south_regrown;
  logic [SITES-1:0][ROOT_BITS-1:0] south_root;
  logic [SITES-1:0] south_parity;
  logic [SITES-1:0] south_boundary;
  logic [SITES-1:0] south_cross;

  cmu_tile_intake u_north (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .unit_windows(unit_windows),
    .windows(north_windows),
    .desc_valid(north_valid),
    .desc_last(north_last),
    .desc_data(north_data),
    .desc_ready(north_ready),
    .free(free),
    .regrow(north_add),
    .read_slot(read_slot),
    .read_desc(north_desc),
    .run_count(north_count),
    .closed(north_closed),
    .idle(north_idle),
    .root_error(north_error),
    .window_root9(north_root9),
    .site_owned(north_owned),
    .site_start(north_start),
    .site_end(north_end),
    .site_grown(north_grown),
    .site_regrown(north_regrown),
    .site_root(north_root),
    .site_parity(north_parity),
    .site_boundary(north_boundary),
    .site_cross(north_cross)
  );

  cmu_tile_intake u_south (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .run(run),
    .unit_windows(unit_windows),
    .windows(south_windows),
    .desc_valid(south_valid),
    .desc_last(south_last),
    .desc_data(south_data),
    .desc_ready(south_ready),
    .free(free),
    .regrow(south_add),
    .read_slot(read_slot),
    .read_desc(south_desc),
    .run_count(south_count),
    .closed(south_closed),
    .idle(south_idle),
    .root_error(south_error),
    .window_root9(south_root9),
    .site_owned(south_owned),
    .site_start(south_start),
    .site_end(south_end),
    .site_grown(south_grown),
    .site_regrown(south_regrown),
    .site_root(south_root),
    .site_parity(south_parity),
    .site_boundary(south_boundary),
    .site_cross(south_cross)
  );

  // rounds
  logic active;
  logic prepare;
  logic seed;
  logic [4:0] level;
  logic combine;
  logic gather;
  logic allowed;
  logic done;

  cmu_tile_rounds u_rounds (
    .clk(clk),
    .reset(reset),
    .north_closed(north_closed),
    .south_closed(south_closed),
    .free(free),
    .max_rounds(max_rounds),
    .any_add((|north_add) | (|south_add)),
    .active(active),
    .prepare(prepare),
    .seed(seed),
    .level(level),
    .combine(combine),
    .gather(gather),
    .allowed(allowed),
    .done(done),
    .stat_rounds(stat_rounds)
  );

  logic [SITES-1:0][ROOT_BITS-1:0] north_label;
  logic [SITES-1:0][ROOT_BITS-1:0] south_label;

  cmu_tile_network u_network (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .prepare(prepare),
    .seed(seed),
    .level(level),
    .combine(combine),
    .gather(gather),
    .allowed(allowed),
    .north_owned(north_owned),
    .north_start(north_start),
    .north_end(north_end),
    .north_grown(north_grown),
    .north_root(north_root),
    .north_parity(north_parity),
    .north_boundary(north_boundary),
    .north_cross(north_cross),
    .south_owned(south_owned),
    .south_start(south_start),
    .south_end(south_end),
    .south_grown(south_grown),
    .south_root(south_root),
    .south_parity(south_parity),
    .south_boundary(south_boundary),
    .south_cross(south_cross),
    .north_label(north_label),
    .south_label(south_label),
    .north_add(north_add),
    .south_add(south_add)
  );

  // load and export
  logic queue_full;
  logic push;
  logic [RECORD_BITS-1:0] record;
  logic export_idle;

  cmu_tile_load u_load (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(done),
    .north_count(north_count),
    .south_count(south_count),
    .read_slot(read_slot),
    .north_desc(north_desc),
    .south_desc(south_desc),
    .window_root9(north_root9),
    .north_label(north_label),
    .south_label(south_label),
    .north_regrown(north_regrown),
    .south_regrown(south_regrown),
    .queue_full(queue_full),
    .push(push),
    .record(record),
    .free(free)
  );

  cmu_tile_export u_export (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(push),
    .record(record),
    .full(queue_full),
    .idle(export_idle),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit)
  );

  // status
  // One side leads the other by two windows at most (after a root error), so the later count is the
  // one ahead modulo the range.
  logic [WINDOW_BITS-1:0] side_lead;
  logic north_ahead;

  assign side_lead = north_windows - south_windows;
  assign north_ahead = (side_lead != '0) & !side_lead[WINDOW_BITS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
      stat_root_error <= 1'b0;
      stat_windows <= '0;
    end else begin
      stat_idle <= north_idle & south_idle & !active & export_idle;
      stat_root_error <= north_error | south_error;
      stat_windows <= north_ahead ? north_windows : south_windows;
    end
  end

  // scan chain, stitched by the flow
  cmu_lockup u_scan_lockup (
    .clk(clk),
    .d(scan_in),
    .q(scan_out)
  );

endmodule
