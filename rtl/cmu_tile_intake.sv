// One side of a cut: entry register, window tracking, run table and site flags.
// A descriptor taken at the port waits one cycle in the entry register and is then written to the
// next free slot, with its sites marked in the per-site registers. A descriptor whose root bit 9
// disagrees with the window closes the side and stays in the entry register until the window has
// left the tables, where it becomes the first descriptor of the next window. With run low the side
// still takes descriptors while it is inside a window at the port or its count of windows begun is
// behind the unit's, so intake stops at the same window boundary at every side of every cut.
module cmu_tile_intake
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic run,
  input  logic [WINDOW_BITS-1:0] unit_windows,
  output logic [WINDOW_BITS-1:0] windows,

  input  logic desc_valid,
  input  logic desc_last,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic desc_ready,

  input  logic free,
  input  logic [SITES-1:0] regrow,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [DESC_BITS-1:0] read_desc,
  output logic [SLOT_BITS:0] run_count,
  output logic closed,
  output logic idle,
  output logic root_error,
  output logic window_root9,

  output logic [SITES-1:0] site_owned,
  output logic [SITES-1:0] site_start,
  output logic [SITES-1:0] site_end,
  output logic [SITES-1:0] site_grown,
  output logic [SITES-1:0] site_regrown,
  output logic [SITES-1:0][ROOT_BITS-1:0] site_root,
  output logic [SITES-1:0] site_parity,
  output logic [SITES-1:0] site_boundary,
  output logic [SITES-1:0] site_cross
);

  // entry register
  logic entry_valid;
  logic entry_last;
  logic [DESC_BITS-1:0] entry_data;
  logic entry_clk;

  cmu_clock_gate u_entry_gate (
    .clk(clk),
    .enable(desc_ready | reset),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // Loaded whenever ready is high, because the entry is then empty or being emptied.
  always_ff @(posedge entry_clk) begin
    entry_last <= desc_last & !reset;
    entry_data <= reset ? '0 : desc_data;
  end

  logic entry_root9;
  logic [SITE_BITS-1:0] vfirst;
  logic [SITE_BITS-1:0] vlast;
  logic [SITE_BITS-1:0] gfirst;
  logic [SITE_BITS-1:0] glast;

  assign entry_root9 = entry_data[D_ROOT_HI];
  assign vfirst = entry_data[D_VFIRST_HI:D_VFIRST_LO];
  assign vlast = entry_data[D_VLAST_HI:D_VLAST_LO];
  assign gfirst = entry_data[D_GFIRST_HI:D_GFIRST_LO];
  assign glast = entry_data[D_GLAST_HI:D_GLAST_LO];

  // window state
  logic started;
  logic mismatch;
  logic consume;
  logic write;

  assign mismatch = started & (entry_root9 != window_root9);
  assign consume = entry_valid & !closed & !mismatch;
  assign root_error = entry_valid & !closed & mismatch;
  assign write = consume & (vfirst <= vlast) & !reset;

  logic closed_next;
  logic started_next;
  logic root9_next;
  logic entry_valid_next;

  assign closed_next = !reset & !free & (closed | (consume & entry_last) | root_error);
  assign started_next = !reset & !free & (started | consume);
  assign root9_next = consume ? entry_root9 : window_root9;
  assign entry_valid_next = !reset & ((desc_valid & desc_ready) | (entry_valid & !consume));

  always_ff @(posedge clk) begin
    closed <= closed_next;
    started <= started_next;
    window_root9 <= root9_next & !reset;
    entry_valid <= entry_valid_next;
  end

  // windows begun at the port
  // A root error begins a window too, because its descriptor is the first of the next window.
  logic take;
  logic begins_window;
  logic in_window;
  logic port_root9;

  assign take = desc_valid & desc_ready;
  assign begins_window = take & (!in_window | (desc_data[D_ROOT_HI] != port_root9));

  always_ff @(posedge clk) begin
    if (reset) begin
      in_window <= 1'b0;
      port_root9 <= 1'b0;
      windows <= '0;
    end else if (take) begin
      in_window <= !desc_last;
      port_root9 <= desc_data[D_ROOT_HI];
      windows <= windows + WINDOW_BITS'(begins_window);
    end
  end

  // distance to the unit's count
  // Both outcomes of a transfer are formed from registers, so the port only selects one. The unit's
  // count arrives a few cycles late and can only lag, so a side may drop ready and raise it again,
  // but never runs past a window begun elsewhere.
  logic [WINDOW_BITS-1:0] lag;
  logic behind;
  logic behind_after_begin;
  logic behind_next;
  logic in_window_next;

  assign lag = unit_windows - windows;
  assign behind = (lag != '0) & !lag[WINDOW_BITS-1];
  assign behind_after_begin = behind & (lag != WINDOW_BITS'(1));
  assign behind_next = begins_window ? behind_after_begin : behind;
  assign in_window_next = take ? !desc_last : in_window;

  // never behind by more than the lead bound in cmu_pkg
  // The bound holds once a reset has cleared both counts and the unit's. The flags start low, and a
  // run that starts from random register values may read its first few cycles as a short reset
  // before the reset from the port arrives, so the bound is judged only after a reset of four
  // cycles or more (the specification's minimum is 200). A scan shift loads the unit's count with
  // chain data, so it disarms the bound until the next such reset. The flags serve the assertion
  // alone, and synthesis reads neither.
`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;
  logic lead_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (scan_en) lead_armed <= 1'b0;
    else if (&reset_history) lead_armed <= 1'b1;
  end

  lead_bound : assert property (@(posedge clk) disable iff (reset || scan_en || !lead_armed)
      (lag <= WINDOW_BITS'(WINDOW_LEAD)) || lag[WINDOW_BITS-1]);
`endif

  // ready for the next cycle
  logic next_last;
  logic next_root9;
  logic next_mismatch;
  logic intake_open;

  assign next_last = desc_ready ? desc_last : entry_last;
  assign next_root9 = desc_ready ? desc_data[D_ROOT_HI] : entry_root9;
  assign next_mismatch = started_next & (next_root9 != root9_next);
  assign intake_open = run | in_window_next | behind_next;

  // Ready drops as soon as a last or a root error is in the entry, so that at most one descriptor
  // of the next window is ever held.
  always_ff @(posedge clk) begin
    desc_ready <= !reset & intake_open & !closed_next & !(entry_valid_next & (next_last | next_mismatch));
  end

  // A side behind the unit still owes a window.
  assign idle = !started & !entry_valid & !behind;

  // run table
  logic [DESC_BITS-1:0] write_data;
  logic [DESC_BITS-1:0] slots [SITES];

  assign write_data = reset ? '0 : entry_data;

  always_ff @(posedge clk) begin
    if (reset || free) begin
      run_count <= '0;
    end else if (write) begin
      run_count <= run_count + 1'b1;
    end
  end

  for (genvar slot = 0; slot < SITES; slot++) begin : g_slot
    logic slot_clk;

    cmu_clock_gate u_slot_gate (
      .clk(clk),
      .enable((write & (run_count == (SLOT_BITS + 1)'(slot))) | reset),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    logic [DESC_BITS-1:0] slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= write_data;
    end

    assign slots[slot] = slot_q;
  end

  // table read for the load
  always_comb begin
    read_desc = '0;
    for (int slot = 0; slot < SITES; slot++) begin
      if (read_slot == SLOT_BITS'(slot)) begin
        read_desc = read_desc | slots[slot];
      end
    end
  end

  // site registers
  localparam logic [SITES-1:0] ALL_SITES = '1;

  logic [SITES-1:0] site_write;
  logic [SITES-1:0] grow_span;

  assign site_write = {SITES{write}} & (ALL_SITES << vfirst) & (ALL_SITES >> (SITE_BITS'(SITES - 1) - vlast));
  assign grow_span = (ALL_SITES << gfirst) & (ALL_SITES >> (SITE_BITS'(SITES - 1) - glast));

  for (genvar site = 0; site < SITES; site++) begin : g_site
    localparam logic [SITE_BITS-1:0] SITE = SITE_BITS'(site);
    logic site_clk;
    logic owned_q;
    logic start_q;
    logic end_q;
    logic [ROOT_BITS-1:0] root_q;
    logic parity_q;
    logic boundary_q;
    logic cross_q;

    cmu_clock_gate u_site_gate (
      .clk(clk),
      .enable(site_write[site] | free | reset),
      .test_enable(scan_en),
      .gated_clk(site_clk)
    );

    always_ff @(posedge site_clk) begin
      owned_q <= site_write[site];
      start_q <= site_write[site] & (vfirst == SITE);
      end_q <= site_write[site] & (vlast == SITE);
      root_q <= write_data[D_ROOT_HI:D_ROOT_LO];
      parity_q <= write_data[D_PARITY];
      boundary_q <= write_data[D_BOUNDARY];
      cross_q <= write_data[D_CROSS];
    end

    assign site_owned[site] = owned_q;
    assign site_start[site] = start_q;
    assign site_end[site] = end_q;
    assign site_root[site] = root_q;
    assign site_parity[site] = parity_q;
    assign site_boundary[site] = boundary_q;
    assign site_cross[site] = cross_q;
  end

  // grown and regrown flags
  always_ff @(posedge clk) begin
    if (reset || free) begin
      site_grown <= '0;
      site_regrown <= '0;
    end else begin
      site_grown <= (site_write & grow_span) | (~site_write & (site_grown | regrow));
      site_regrown <= site_regrown | regrow;
    end
  end

endmodule
