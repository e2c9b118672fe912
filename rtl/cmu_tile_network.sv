// Group finder of one round: seeds, the two-direction segmented scan, and the group of every run.
// A one-bit reach along each chain tells every joined site whether its north or south run already
// holds a joined site further left (or right), which marks where groups begin and end and which joined
// site takes up each run's parity. The reach inside blocks of eight sites is registered in the cycle
// before the seed, and the seed cycle carries it across the blocks. The five level cycles are then a
// plain segmented scan in both directions, and the combine cycle gives every owned site its run's group.
module cmu_tile_network
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic prepare,
  input  logic seed,
  input  logic [4:0] level,
  input  logic combine,
  input  logic gather,
  input  logic allowed,

  input  logic [SITES-1:0] north_owned,
  input  logic [SITES-1:0] north_start,
  input  logic [SITES-1:0] north_end,
  input  logic [SITES-1:0] north_grown,
  input  logic [SITES-1:0][ROOT_BITS-1:0] north_root,
  input  logic [SITES-1:0] north_parity,
  input  logic [SITES-1:0] north_boundary,
  input  logic [SITES-1:0] north_cross,

  input  logic [SITES-1:0] south_owned,
  input  logic [SITES-1:0] south_start,
  input  logic [SITES-1:0] south_end,
  input  logic [SITES-1:0] south_grown,
  input  logic [SITES-1:0][ROOT_BITS-1:0] south_root,
  input  logic [SITES-1:0] south_parity,
  input  logic [SITES-1:0] south_boundary,
  input  logic [SITES-1:0] south_cross,

  output logic [SITES-1:0][ROOT_BITS-1:0] north_label,
  output logic [SITES-1:0][ROOT_BITS-1:0] south_label,
  output logic [SITES-1:0] north_add,
  output logic [SITES-1:0] south_add
);

  localparam int LEVELS = 5;

  typedef struct packed {
    logic [ROOT_BITS-1:0] label;
    logic parity;
    logic boundary;
    logic crossing;
  } group_t;

  // bound is set when a group begins (left to right) or ends (right to left) inside the segment
  typedef struct packed {
    logic bound;
    group_t group;
  } partial_t;

  // Unjoined sites and sites beyond the row carry the largest label, so that min leaves others alone.
  localparam group_t NO_GROUP = {{ROOT_BITS{1'b1}}, 3'b000};
  localparam partial_t IDENTITY = {1'b0, NO_GROUP};

  function automatic group_t merge(input group_t first, input group_t second);
    merge.label = (first.label < second.label) ? first.label : second.label;
    merge.parity = first.parity ^ second.parity;
    merge.boundary = first.boundary | second.boundary;
    merge.crossing = first.crossing | second.crossing;
  endfunction

  function automatic partial_t compose(input partial_t earlier, input partial_t later);
    compose.bound = earlier.bound | later.bound;
    compose.group = later.bound ? later.group : merge(earlier.group, later.group);
  endfunction

  // Joined sites found along one chain, in blocks of BLOCK sites. The near reach ripples inside each
  // block, and the far reach carries it from block to block.
  localparam int BLOCK = 8;

  function automatic logic [SITES-1:0] near_up(input logic [SITES-1:0] hit, input logic [SITES-1:0] link);
    logic [SITES-1:0] found;
    found = hit;
    for (int site = 1; site < SITES; site++) begin
      if (site % BLOCK != 0) begin
        found[site] = hit[site] | (link[site] & found[site - 1]);
      end
    end
    return found;
  endfunction

  function automatic logic [SITES-1:0] near_down(input logic [SITES-1:0] hit, input logic [SITES-1:0] link);
    logic [SITES-1:0] found;
    found = hit;
    for (int site = SITES - 2; site >= 0; site--) begin
      if (site % BLOCK != BLOCK - 1) begin
        found[site] = hit[site] | (link[site] & found[site + 1]);
      end
    end
    return found;
  endfunction

  function automatic logic [SITES-1:0] far_up(input logic [SITES-1:0] near, input logic [SITES-1:0] link);
    logic [SITES-1:0] found;
    logic carry;
    logic through;
    carry = 1'b0;
    through = 1'b0;
    for (int site = 0; site < SITES; site++) begin
      if (site % BLOCK == 0) begin
        carry = (site == 0) ? 1'b0 : found[site - 1];
        through = link[site];
      end else begin
        through = through & link[site];
      end
      found[site] = near[site] | (through & carry);
    end
    return found;
  endfunction

  function automatic logic [SITES-1:0] far_down(input logic [SITES-1:0] near, input logic [SITES-1:0] link);
    logic [SITES-1:0] found;
    logic carry;
    logic through;
    carry = 1'b0;
    through = 1'b0;
    for (int site = SITES - 1; site >= 0; site--) begin
      if (site % BLOCK == BLOCK - 1 || site == SITES - 1) begin
        carry = (site == SITES - 1) ? 1'b0 : found[site + 1];
        through = link[site];
      end else begin
        through = through & link[site];
      end
      found[site] = near[site] | (through & carry);
    end
    return found;
  endfunction

  // run continuity, fixed while the window is in the tables
  // up links site s-1 to site s, down links site s to site s+1
  logic [SITES-1:0] north_link_up;
  logic [SITES-1:0] north_link_down;
  logic [SITES-1:0] south_link_up;
  logic [SITES-1:0] south_link_down;

  assign north_link_up = north_owned & ~north_start;
  assign north_link_down = north_owned & ~north_end;
  assign south_link_up = south_owned & ~south_start;
  assign south_link_down = south_owned & ~south_end;

  // prepare cycle
  // Loaded in the cycle before the seed (the start of the rounds or cycle 9), from the grown flags as
  // they stand after that cycle's regrow. The reach is cut at this register because ABC maps a reach
  // done in one cycle to a ripple across all sites whenever that still meets its delay target.
  logic [SITES-1:0] joined_next;
  logic prepare_clk;
  logic [SITES-1:0] joined;
  logic [SITES-1:0] north_near_left;
  logic [SITES-1:0] north_near_right;
  logic [SITES-1:0] south_near_left;
  logic [SITES-1:0] south_near_right;

  assign joined_next = north_owned & (north_grown | north_add) & south_owned & (south_grown | south_add);

  cmu_clock_gate u_prepare_gate (
    .clk(clk),
    .enable(prepare | reset),
    .test_enable(scan_en),
    .gated_clk(prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    if (reset) begin
      joined <= '0;
      north_near_left <= '0;
      north_near_right <= '0;
      south_near_left <= '0;
      south_near_right <= '0;
    end else begin
      joined <= joined_next;
      north_near_left <= near_up(joined_next, north_link_up);
      north_near_right <= near_down(joined_next, north_link_down);
      south_near_left <= near_up(joined_next, south_link_up);
      south_near_right <= near_down(joined_next, south_link_down);
    end
  end

  // seed cycle: far reach, group ends and seed parity
  logic [SITES-1:0] north_left;
  logic [SITES-1:0] north_right;
  logic [SITES-1:0] south_left;
  logic [SITES-1:0] south_right;
  logic [SITES-1:0] north_before;
  logic [SITES-1:0] south_before;
  logic [SITES-1:0] group_start;
  logic [SITES-1:0] group_end;
  logic [SITES-1:0] seed_parity;

  assign north_left = far_up(north_near_left, north_link_up);
  assign north_right = far_down(north_near_right, north_link_down);
  assign south_left = far_up(south_near_left, south_link_up);
  assign south_right = far_down(south_near_right, south_link_down);

  // A run's parity is taken up by its first joined site only, so that every run counts once.
  assign north_before = north_link_up & (north_left << 1);
  assign south_before = south_link_up & (south_left << 1);
  assign group_start = joined & ~north_before & ~south_before;
  assign group_end = joined & ~(north_link_down & (north_right >> 1)) & ~(south_link_down & (south_right >> 1));
  assign seed_parity = joined & ((north_parity & ~north_before) ^ (south_parity & ~south_before));

  partial_t forward [SITES];
  partial_t backward [SITES];
  logic [SITES-1:0][ROOT_BITS-1:0] north_label_q;
  logic [SITES-1:0][ROOT_BITS-1:0] south_label_q;
  logic [SITES-1:0] north_need;
  logic [SITES-1:0] south_need;

  for (genvar site = 0; site < SITES; site++) begin : g_site

    // seeds
    group_t seed_group;

    always_comb begin
      seed_group = NO_GROUP;
      if (joined[site]) begin
        seed_group.label = (north_root[site] < south_root[site]) ? north_root[site] : south_root[site];
        seed_group.parity = seed_parity[site];
        seed_group.boundary = north_boundary[site] | south_boundary[site];
        seed_group.crossing = north_cross[site] | south_cross[site];
      end
    end

    // neighbours at the level's distance
    partial_t forward_candidate [LEVELS];
    partial_t backward_candidate [LEVELS];
    partial_t forward_prior;
    partial_t backward_prior;

    for (genvar step = 0; step < LEVELS; step++) begin : g_step
      if (site >= (1 << step)) begin : g_forward
        assign forward_candidate[step] = level[step] ? forward[site - (1 << step)] : '0;
      end else begin : g_forward_edge
        assign forward_candidate[step] = level[step] ? IDENTITY : '0;
      end

      if (site + (1 << step) < SITES) begin : g_backward
        assign backward_candidate[step] = level[step] ? backward[site + (1 << step)] : '0;
      end else begin : g_backward_edge
        assign backward_candidate[step] = level[step] ? IDENTITY : '0;
      end
    end

    always_comb begin
      forward_prior = '0;
      backward_prior = '0;
      for (int step = 0; step < LEVELS; step++) begin
        forward_prior = forward_prior | forward_candidate[step];
        backward_prior = backward_prior | backward_candidate[step];
      end
    end

    // scan state
    logic scan_clk;
    partial_t forward_q;
    partial_t backward_q;
    logic [1:0] left_q;
    logic [1:0] right_q;

    cmu_clock_gate u_scan_gate (
      .clk(clk),
      .enable(seed | (|level) | reset),
      .test_enable(scan_en),
      .gated_clk(scan_clk)
    );

    always_ff @(posedge scan_clk) begin
      if (reset) begin
        forward_q <= '0;
        backward_q <= '0;
        left_q <= '0;
        right_q <= '0;
      end else if (seed) begin
        forward_q.bound <= group_start[site];
        forward_q.group <= seed_group;
        backward_q.bound <= group_end[site];
        backward_q.group <= seed_group;
        left_q <= {south_left[site], north_left[site]};
        right_q <= {south_right[site], north_right[site]};
      end else begin
        forward_q <= compose(forward_prior, forward_q);
        backward_q <= compose(backward_prior, backward_q);
      end
    end

    assign forward[site] = forward_q;
    assign backward[site] = backward_q;

    // combine both directions
    logic linked;
    group_t merged;
    group_t north_own;
    group_t south_own;
    group_t north_group;
    group_t south_group;

    always_comb begin
      linked = |(left_q & right_q);

      // At a joined site both directions hold its seed, so the parity here counts the seed twice.
      // It is left so, because a joined site is grown on both sides and its need is never used.
      merged = merge(forward_q.group, backward_q.group);

      north_own.label = north_root[site];
      north_own.parity = north_parity[site];
      north_own.boundary = north_boundary[site];
      north_own.crossing = north_cross[site];

      south_own.label = south_root[site];
      south_own.parity = south_parity[site];
      south_own.boundary = south_boundary[site];
      south_own.crossing = south_cross[site];

      if (linked && (left_q[0] || right_q[0])) begin
        north_group = merged;
      end else if (left_q[0]) begin
        north_group = forward_q.group;
      end else if (right_q[0]) begin
        north_group = backward_q.group;
      end else begin
        north_group = north_own;
      end

      if (linked && (left_q[1] || right_q[1])) begin
        south_group = merged;
      end else if (left_q[1]) begin
        south_group = forward_q.group;
      end else if (right_q[1]) begin
        south_group = backward_q.group;
      end else begin
        south_group = south_own;
      end
    end

    // group of each run at this site
    logic group_clk;
    logic [ROOT_BITS-1:0] north_label_site;
    logic [ROOT_BITS-1:0] south_label_site;
    logic north_need_site;
    logic south_need_site;

    cmu_clock_gate u_group_gate (
      .clk(clk),
      .enable(combine | reset),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        north_label_site <= '0;
        south_label_site <= '0;
        north_need_site <= 1'b0;
        south_need_site <= 1'b0;
      end else begin
        north_label_site <= north_group.label;
        south_label_site <= south_group.label;
        north_need_site <= (north_group.parity & !north_group.boundary) | north_group.crossing;
        south_need_site <= (south_group.parity & !south_group.boundary) | south_group.crossing;
      end
    end

    assign north_label_q[site] = north_label_site;
    assign south_label_q[site] = south_label_site;
    assign north_need[site] = north_need_site;
    assign south_need[site] = south_need_site;
  end

  assign north_label = north_label_q;
  assign south_label = south_label_q;

  // half-edges that a regrow would add
  always_ff @(posedge clk) begin
    if (reset || !gather || !allowed) begin
      north_add <= '0;
      south_add <= '0;
    end else begin
      north_add <= north_need & north_owned & ~north_grown;
      south_add <= south_need & south_owned & ~south_grown;
    end
  end

endmodule
