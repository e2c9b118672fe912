// Union unit over the parent store.
// Records are decided one a cycle from a window of records whose finds run ahead of the decision,
// the oldest ready record first. Each side of a waiting record (its root and its label) reads its
// parent word, follows a link, and is told by every decision when its set root is relinked or its
// entry reused, so a record reaches the head with both set roots known. Sides that need the same
// node share its read. Set words live in write-back entries that are cleaned into the store
// whenever a bank is free, and links wait in a short queue per bank. Each bank's access is chosen
// a cycle ahead and driven from registers. Every read also looks up the entries and the link
// queue. Each decision also leaves the heads of the sets it joined with its descriptor, which
// makes the member tree that emission walks. A second record can arrive in each cycle and waits in
// a short queue of its own. When its root is its own label and new to the unit, it is decided at
// once as a set of one record in an entry of its own, and otherwise it joins the intake queue.
module cmu_union
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic push,
  input  logic [ROOT_BITS-1:0] push_root,
  input  logic [ROOT_BITS-1:0] push_label,
  input  logic push_parity,
  input  logic push_boundary,
  input  logic [SIZE_BITS-1:0] push_size,
  input  logic [9:0] push_arrival,
  input  logic [3:0] push_tag,
  input  logic push_cross,
  input  logic second,
  input  logic [ROOT_BITS-1:0] second_root,
  input  logic [ROOT_BITS-1:0] second_label,
  input  logic second_parity,
  input  logic second_boundary,
  input  logic [SIZE_BITS-1:0] second_size,
  input  logic [9:0] second_arrival,
  input  logic [RUN_BITS-1:0] second_run,
  input  logic second_cross,
  output logic ready,
  output logic ready_second,
  output logic hold_request,
  input  logic hold_push,
  output logic [RUN_BITS-1:0] hold_run,

  output logic decided_valid,
  output logic [9:0] decided_arrival,
  output logic [3:0] decided_tag,
  output logic [ROOT_BITS-1:0] decided_root,
  output logic [ROOT_BITS-1:0] decided_parent,
  output logic [21:0] decided_children,

  input  logic [3:0] quick_room,
  output logic quick_valid,
  output logic [9:0] quick_arrival,
  output logic [ROOT_BITS-1:0] quick_root,
  output logic [RUN_BITS-1:0] quick_run,

  input  logic [1:0] clear_half,
  input  logic clear_all,
  input  logic [1:0] closed_half,

  output logic [3:0] parent_enable,
  output logic [3:0] parent_write,
  output logic [3:0][7:0] parent_address,
  output logic [3:0][31:0] parent_write_data,
  input  logic [3:0][31:0] parent_read_data,
  output logic [3:0] parent_held,
  input  logic [3:0] parent_taken,

  output logic [(1 << ROOT_BITS)-1:0] root_used,
  output logic [1:0] busy,
  output logic idle
);

  localparam int QUEUE_DEPTH = 6;
  localparam int SECOND_BITS = 3;
  localparam int SECOND_DEPTH = 3;
  localparam int SLOTS = 7;
  localparam int SIDES = 2 * SLOTS;
  localparam int ENTRIES = 14;
  localparam int LINK_DEPTH = 4;
  localparam int LANES = 4;
  localparam int CLEAN_SPARE = 8;
  localparam int QUICK_SPARE = 8;

  typedef struct packed {
    logic [ROOT_BITS-1:0] root;
    logic [ROOT_BITS-1:0] label;
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [9:0] arrival;
    logic [3:0] tag;
    logic cross_flag;
    logic same;
    logic root_valid;
    logic label_valid;
    logic root_counted;
  } union_record_t;

  typedef struct packed {
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
  } set_sum_t;

  // The newest record of a set is the head of its member tree, and the rank bounds the tree's
  // depth of branches (see the descriptor's children).
  typedef struct packed {
    logic [3:0] rank;
    set_sum_t sum;
    logic [9:0] newest;
  } set_data_t;

  // A side is fresh (not seen before), follows a record ahead that holds the same root, needs a
  // read, has its read at the store (sent) or its data back (wait), has just followed a link
  // (hop), holds a word, or is done with its set root in node.
  typedef enum logic [2:0] {
    SIDE_FRESH,
    SIDE_FOLLOW,
    SIDE_NEED,
    SIDE_SENT,
    SIDE_WAIT,
    SIDE_HOP,
    SIDE_WORD,
    SIDE_DONE
  } side_state_t;

  typedef struct packed {
    side_state_t state;
    logic hopped;
    logic [1:0] via;
    logic [ROOT_BITS-1:0] root;
    logic [ROOT_BITS-1:0] node;
    set_data_t word;
  } side_t;

  typedef struct packed {
    logic same;
    logic cross_flag;
    logic counted;
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [9:0] arrival;
    logic [3:0] tag;
  } slot_t;

  // A second record waits in a queue of its own until it is decided or sent on to the intake queue
  // (main).
  typedef struct packed {
    logic [ROOT_BITS-1:0] root;
    logic [ROOT_BITS-1:0] label;
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [9:0] arrival;
    logic [RUN_BITS-1:0] run;
    logic cross_flag;
    logic root_valid;
    logic main;
  } second_entry_t;

  function automatic logic [31:0] root_word(input set_data_t data);
    return {1'b0, data};
  endfunction

  function automatic logic [31:0] link_word(input logic [ROOT_BITS-1:0] parent);
    return {1'b1, 21'd0, parent};
  endfunction

  function automatic logic [1:0] bank_of(input logic [ROOT_BITS-1:0] root);
    return root[1:0];
  endfunction

  function automatic logic [7:0] word_of(input logic [ROOT_BITS-1:0] root);
    return {root[ROOT_BITS-1], root[8:2]};
  endfunction

  // Every bit below the first one is set in the prefix, so that a pick takes a few gate levels
  // rather than a carry chain.
  function automatic logic [2*ENTRIES-1:0] first_one(input logic [2*ENTRIES-1:0] value);
    logic [2*ENTRIES-1:0] below;
    below = {value[2*ENTRIES-2:0], 1'b0};
    for (int step = 1; step < 2 * ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~below;
  endfunction

  function automatic logic [SIZE_BITS-1:0] add_sizes(input logic [SIZE_BITS-1:0] a,
                                                      input logic [SIZE_BITS-1:0] b,
                                                      input logic [SIZE_BITS-1:0] c);
    logic [SIZE_BITS+1:0] sum;
    sum = {2'd0, a} + {2'd0, b} + {2'd0, c};
    return (sum[SIZE_BITS+1:SIZE_BITS] != 2'd0) ? '1 : sum[SIZE_BITS-1:0];
  endfunction

  // the record decided in the last cycle, and the last quick decision
  logic apply_valid;
  logic [ROOT_BITS-1:0] apply_root;
  logic [ROOT_BITS-1:0] apply_label;
  logic quick_apply;
  logic [ROOT_BITS-1:0] quick_apply_root;

  // Flags of a pushed record are looked up on entry to the queue and kept up to date there, so that
  // the lookup stays out of the path from the queue head to the window. A second record needs only
  // the valid bit of its root.
  second_entry_t second_queue [SECOND_DEPTH];
  logic push_root_valid;
  logic push_label_valid;
  logic push_root_counted;
  logic second_root_valid;
  logic main_push;
  logic [ROOT_BITS-1:0] main_root;
  logic [ROOT_BITS-1:0] main_label;

  assign main_push = push | hold_push;
  assign main_root = hold_push ? second_queue[0].root : push_root;
  assign main_label = hold_push ? second_queue[0].label : push_label;

  cmu_root_flags u_flags (
    .clk(clk),
    .reset(reset),
    .clear_half(clear_half),
    .clear_all(clear_all),
    .set_enable(apply_valid),
    .set_root(apply_root),
    .set_label(apply_label),
    .single_enable(quick_apply),
    .single_root(quick_apply_root),
    .lookup_root(main_root),
    .lookup_label(main_label),
    .root_valid(push_root_valid),
    .label_valid(push_label_valid),
    .root_counted(push_root_counted),
    .second_root(second_root),
    .second_root_valid(second_root_valid),
    .used(root_used)
  );

  // intake queue
  // A second record sent on from its own queue enters here in a cycle that the arbiter left free
  // for it (hold_push), in place of a granted record.
  union_record_t queue [QUEUE_DEPTH];
  union_record_t queue_aged [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] queue_base;
  logic enter;
  union_record_t push_record;

  always_comb begin
    if (hold_push) begin
      push_record = '{
        root: second_queue[0].root,
        label: second_queue[0].label,
        parity: second_queue[0].parity,
        boundary: second_queue[0].boundary,
        size: second_queue[0].size,
        arrival: second_queue[0].arrival,
        tag: push_tag,
        cross_flag: second_queue[0].cross_flag,
        same: second_queue[0].root == second_queue[0].label,
        root_valid: push_root_valid,
        label_valid: push_label_valid,
        root_counted: push_root_counted
      };
    end else begin
      push_record = '{
        root: push_root,
        label: push_label,
        parity: push_parity,
        boundary: push_boundary,
        size: push_size,
        arrival: push_arrival,
        tag: push_tag,
        cross_flag: push_cross,
        same: push_root == push_label,
        root_valid: push_root_valid,
        label_valid: push_label_valid,
        root_counted: push_root_counted
      };
    end
  end

  // The arbiter's grant reaches push a cycle later, so ready leaves room for the push of this cycle
  // and one more. It depends on the count alone.
  assign ready = queue_count < 3'(QUEUE_DEPTH - 1);
  assign queue_base = queue_count - {2'd0, enter};

  // queued flags follow the sets and clears of the flag array
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      logic root_cleared;
      logic label_cleared;
      logic root_set;
      logic label_set;

      root_cleared = clear_all | clear_half[queue[index].root[ROOT_BITS-1]];
      label_cleared = clear_all | clear_half[queue[index].label[ROOT_BITS-1]];
      root_set = (apply_valid & (queue[index].root == apply_root))
          | (quick_apply & (queue[index].root == quick_apply_root));
      label_set = (apply_valid & ((queue[index].label == apply_root) | (queue[index].label == apply_label)))
          | (quick_apply & (queue[index].label == quick_apply_root));
      queue_aged[index] = queue[index];
      queue_aged[index].root_valid = !root_cleared & (queue[index].root_valid | root_set
          | (apply_valid & (queue[index].root == apply_label)));
      queue_aged[index].label_valid = !label_cleared & (queue[index].label_valid | label_set);
      queue_aged[index].root_counted = !root_cleared & (queue[index].root_counted | root_set);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue[index] <= '0;
      end
    end else begin
      queue_count <= queue_count + {2'd0, main_push} - {2'd0, enter};
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (main_push & (queue_base == 3'(index))) begin
          queue[index] <= push_record;
        end else if (enter & (index < QUEUE_DEPTH - 1)) begin
          queue[index] <= queue_aged[(index + 1) % QUEUE_DEPTH];
        end else begin
          queue[index] <= queue_aged[index];
        end
      end
    end
  end

  // window, set-root entries and link queues
  side_t side [SIDES];
  logic [LANES-1:0] hop_hit;
  logic [LANES-1:0] chased;
  slot_t slot [SLOTS];
  logic head_valid;
  logic [3:0] window_count;
  logic [SLOTS-1:0] slot_valid;

  always_comb begin
    slot_valid[0] = head_valid;
    for (int index = 1; index < SLOTS; index++) begin
      slot_valid[index] = window_count >= 4'(index);
    end
  end

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [ROOT_BITS-1:0] entry_root [ENTRIES];
  set_data_t entry_data [ENTRIES];

  logic [ROOT_BITS-1:0] link_child [LANES][LINK_DEPTH];
  logic [ROOT_BITS-1:0] link_parent [LANES][LINK_DEPTH];
  logic [LINK_DEPTH-1:0] link_valid [LANES];
  logic [1:0] link_write_index [LANES];
  logic [1:0] link_read_index [LANES];

  logic [ROOT_BITS-1:0] apply_parent;
  logic apply_evict;
  logic [ROOT_BITS-1:0] apply_evict_root;
  logic [ENTRIES-1:0] apply_target;
  set_data_t target_data;

  // flags of the queue head
  // The flag array clears a half at the end of its strobe cycle, so a head of that half already
  // reads clear.
  logic lookup_root_valid;
  logic lookup_label_valid;
  logic lookup_root_counted;

  assign lookup_root_valid = queue[0].root_valid & !clear_half[queue[0].root[ROOT_BITS-1]];
  assign lookup_label_valid = queue[0].label_valid & !clear_half[queue[0].label[ROOT_BITS-1]];
  assign lookup_root_counted = queue[0].root_counted & !clear_half[queue[0].root[ROOT_BITS-1]];

  // decision at the head
  logic head_ready;
  logic fire;
  logic root_valid;
  logic label_valid;
  logic [ROOT_BITS-1:0] root_node;
  logic [ROOT_BITS-1:0] label_node;
  logic nodes_same;
  logic root_less;
  logic [ROOT_BITS-1:0] parent;
  logic [ROOT_BITS-1:0] child;
  logic [ENTRIES-1:0] root_hits;
  logic [ENTRIES-1:0] label_hits;
  logic [ENTRIES-1:0] parent_hits;
  logic [ENTRIES-1:0] child_hits;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] victim_candidates;
  logic [2*ENTRIES-1:0] victim_pick;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES-1:0] drop;
  logic allocate;
  logic [ENTRIES-1:0] rotate_mask;
  logic link_room;
  logic spare;
  logic quick_spare;
  logic [ENTRIES-1:0] quick_entry;

  function automatic logic side_ready(input side_t value);
    return (value.state == SIDE_FRESH) | (value.state == SIDE_DONE) | (value.state == SIDE_WORD);
  endfunction

  assign head_ready = head_valid & side_ready(side[0]) & (slot[0].same | side_ready(side[1]));
  assign fire = head_ready & link_room & spare;

  // The head is refilled from the oldest ready record of the window, so a record whose find is
  // still running lets the records behind it pass. Readiness is taken from the side registers, so
  // the choice and the move start from flops. Records that share a root keep their order, because
  // the later one follows the earlier and is not ready before it is decided.
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] chosen;
  logic move;

  always_comb begin
    slot_ready = '0;
    for (int index = 1; index < SLOTS; index++) begin
      slot_ready[index] = slot_valid[index] & side_ready(side[2 * index])
          & (slot[index].same | side_ready(side[2 * index + 1]));
    end
    chosen = slot_ready & ~(slot_ready - 1'b1);
  end

  assign move = (slot_ready != '0) & (!head_valid | fire);

  assign root_valid = side[0].state != SIDE_FRESH;
  assign root_node = side[0].node;
  // A record whose root is its label keeps its label side fresh, and the side's node is the root
  // itself, which is in the same set.
  assign label_valid = slot[0].same ? root_valid : (side[1].state != SIDE_FRESH);
  assign label_node = side[1].node;
  assign nodes_same = slot[0].same | (root_node == label_node);
  assign root_less = !slot[0].same & (root_node < label_node);
  assign parent = (root_less | nodes_same) ? root_node : label_node;
  assign child = root_less ? label_node : root_node;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      root_hits[entry] = root_valid & entry_valid[entry] & (entry_root[entry] == root_node);
      label_hits[entry] = slot[0].same ? root_hits[entry]
          : ((side[1].state != SIDE_FRESH) & entry_valid[entry] & (entry_root[entry] == label_node));
    end
    parent_hits = (root_less | nodes_same) ? root_hits : label_hits;
    child_hits = nodes_same ? '0 : root_less ? label_hits : root_hits;
    allocate = (parent_hits == '0) & (child_hits == '0);

    // The victim is a free or clean entry, taken in round-robin order from the entry after the
    // last victim. The mask covers the entries from there up, and the first candidate of the masked
    // copy wins over the first of all. It is used only when neither side hits an entry, so it is
    // picked from flops without the hits. The quick decision's entry is left out while quick
    // decisions may go.
    victim_candidates = ~(entry_valid & entry_dirty) & ~(quick_spare ? quick_entry : '0);
    victim_pick = first_one({victim_candidates, victim_candidates & rotate_mask});
    victim = victim_pick[ENTRIES-1:0] | victim_pick[2*ENTRIES-1:ENTRIES];

    target = (parent_hits != '0) ? parent_hits : (child_hits != '0) ? child_hits : victim;
    drop = (parent_hits != '0) ? child_hits : '0;
  end

  // quick decision
  // The head of the second records' queue is decided at once when its root is its own label, is
  // not valid and is held by no record in the intake queue's head, the window or either apply
  // stage. It takes the entry picked for it in the last cycle, which must still be free or clean
  // and held by no side. Everything here starts from flops, and none of it waits for the head's
  // decision. Any other record, or one that finds too few spare entries, is marked for the intake
  // queue, and the arbiter then leaves it a push cycle (hold_request).
  logic quick;
  logic quick_candidate;
  logic quick_followed;
  logic quick_entry_free;
  logic quick_entry_held;
  logic [ROOT_BITS-1:0] quick_entry_root;
  logic quick_main;
  second_entry_t quick_record;
  set_data_t quick_data;
  logic [SECOND_BITS-1:0] second_count;

  assign quick_record = second_queue[0];

  // A side that is done through an entry keeps no set word of its own, so a quick decision takes
  // no entry whose root a side holds, or the record entering the window.
  always_comb begin
    quick_entry_root = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (quick_entry[entry]) begin
        quick_entry_root = quick_entry_root | entry_root[entry];
      end
    end
    quick_entry_held = (queue[0].root == quick_entry_root) | (queue[0].label == quick_entry_root);
    for (int index = 0; index < SIDES; index++) begin
      if ((side[index].state != SIDE_FRESH) & (side[index].state != SIDE_FOLLOW)
          & (side[index].node == quick_entry_root)) begin
        quick_entry_held = 1'b1;
      end
    end
    quick_entry_held = quick_entry_held & ((quick_entry & entry_valid) != '0);
  end

  always_comb begin
    quick_followed = (queue[0].root == quick_record.root) | (queue[0].label == quick_record.root)
        | (apply_valid & ((apply_root == quick_record.root) | (apply_label == quick_record.root)))
        | (quick_apply & (quick_apply_root == quick_record.root));
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_valid[index] & ((side[2 * index].root == quick_record.root)
          | (side[2 * index + 1].root == quick_record.root))) begin
        quick_followed = 1'b1;
      end
    end
    quick_candidate = (second_count != '0) & !quick_record.main & !quick_record.root_valid
        & !quick_followed;
    quick_entry_free = (quick_entry != '0) & ((quick_entry & entry_valid & entry_dirty) == '0);
    quick = quick_candidate & quick_spare & quick_room[quick_record.arrival[1:0]] & quick_entry_free
        & !quick_entry_held;
    quick_main = (second_count != '0) & !quick_record.main & !(quick_candidate & quick_spare);

    quick_data.rank = '0;
    quick_data.sum.parity = quick_record.parity;
    quick_data.sum.boundary = quick_record.boundary;
    quick_data.sum.size = quick_record.size;
    quick_data.newest = quick_record.arrival;
  end

  assign hold_request = (second_count != '0) & quick_record.main;
  assign hold_run = quick_record.run;

  // second records' queue
  // A grant reaches the queue two cycles later, so ready_second counts the record arriving now.
  logic second_pop;
  logic [SECOND_BITS-1:0] second_base;
  second_entry_t second_record;
  second_entry_t second_aged [SECOND_DEPTH];

  assign second_pop = quick | hold_push;
  assign second_base = second_count - SECOND_BITS'(second_pop);
  assign ready_second = (second_count + SECOND_BITS'(second)) < SECOND_BITS'(SECOND_DEPTH);

  assign second_record = '{
    root: second_root,
    label: second_label,
    parity: second_parity,
    boundary: second_boundary,
    size: second_size,
    arrival: second_arrival,
    run: second_run,
    cross_flag: second_cross,
    root_valid: second_root_valid,
    main: second_root_valid | (second_root != second_label)
  };

  always_comb begin
    for (int index = 0; index < SECOND_DEPTH; index++) begin
      second_aged[index] = second_queue[index];
      second_aged[index].root_valid = !(clear_all | clear_half[second_queue[index].root[ROOT_BITS-1]])
          & (second_queue[index].root_valid
          | (apply_valid & ((second_queue[index].root == apply_root) | (second_queue[index].root == apply_label)))
          | (quick_apply & (second_queue[index].root == quick_apply_root)));
    end
    second_aged[0].main = second_queue[0].main | quick_main;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_count <= '0;
      for (int index = 0; index < SECOND_DEPTH; index++) begin
        second_queue[index] <= '0;
      end
    end else begin
      second_count <= second_count + SECOND_BITS'(second) - SECOND_BITS'(second_pop);
      for (int index = 0; index < SECOND_DEPTH; index++) begin
        if (second & (second_base == SECOND_BITS'(index))) begin
          second_queue[index] <= second_record;
        end else if (second_pop & (index < SECOND_DEPTH - 1)) begin
          second_queue[index] <= second_aged[(index + 1) % SECOND_DEPTH];
        end else begin
          second_queue[index] <= second_aged[index];
        end
      end
    end
  end

  // The next quick entry is picked from the free entries, else the clean ones, from the top down,
  // leaving out this cycle's victim and quick entry.
  logic [ENTRIES-1:0] quick_free;
  logic [ENTRIES-1:0] quick_clean;
  logic [ENTRIES-1:0] quick_pool;
  logic [ENTRIES-1:0] quick_reversed;
  logic [2*ENTRIES-1:0] quick_pick;
  logic [ENTRIES-1:0] quick_next;

  always_comb begin
    quick_free = ~entry_valid & ~victim & ~quick_entry;
    quick_clean = ~(entry_valid & entry_dirty) & ~victim & ~quick_entry;
    quick_pool = (quick_free != '0) ? quick_free : quick_clean;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      quick_reversed[entry] = quick_pool[ENTRIES - 1 - entry];
    end
    quick_pick = first_one({{ENTRIES{1'b0}}, quick_reversed});
    for (int entry = 0; entry < ENTRIES; entry++) begin
      quick_next[entry] = quick_pick[ENTRIES - 1 - entry];
    end
  end

  logic [9:0] quick_apply_arrival;
  logic [RUN_BITS-1:0] quick_apply_run;

  always_ff @(posedge clk) begin
    if (reset) begin
      quick_entry <= '0;
      quick_apply <= 1'b0;
      quick_apply_root <= '0;
      quick_apply_arrival <= '0;
      quick_apply_run <= '0;
    end else begin
      quick_entry <= quick_next;
      quick_apply <= quick;
      quick_apply_root <= quick_record.root;
      quick_apply_arrival <= quick_record.arrival;
      quick_apply_run <= quick_record.run;
    end
  end

  assign quick_valid = quick_apply;
  assign quick_arrival = quick_apply_arrival;
  assign quick_root = quick_apply_root;
  assign quick_run = quick_apply_run;

  logic victim_evict;
  logic [ROOT_BITS-1:0] victim_root;

  always_comb begin
    victim_evict = 1'b0;
    victim_root = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (victim[entry]) begin
        victim_evict = entry_valid[entry];
        victim_root = entry_root[entry];
      end
    end
    victim_evict = victim_evict & allocate;
  end

  // apply stage: the set word of the parent is summed into its entry a cycle after the decision
  // The decision picks the two set words, so the apply stage starts from flops. An entry that the
  // apply stage writes in the same cycle passes its new word on.
  set_data_t apply_root_data;
  set_data_t apply_label_data;
  logic apply_parity;
  logic apply_boundary;
  logic [SIZE_BITS-1:0] apply_size;
  logic [9:0] apply_arrival;
  logic [3:0] apply_tag;
  logic apply_root_child;
  logic apply_label_child;
  set_data_t next_data;

  // Member tree: the decided record is the new head, and its children are the heads of the sets it
  // joins, the lower-ranked first. Emission walks the first child before the second, so its stack
  // holds at most one entry a rank.
  logic [3:0] tree_rank;
  logic second_higher;

  always_comb begin
    second_higher = apply_root_data.rank >= apply_label_data.rank;
    if (apply_root_child & apply_label_child) begin
      tree_rank = second_higher ? apply_root_data.rank : apply_label_data.rank;
      if (apply_root_data.rank == apply_label_data.rank) begin
        tree_rank = tree_rank + 4'd1;
      end
    end else if (apply_root_child) begin
      tree_rank = apply_root_data.rank;
    end else if (apply_label_child) begin
      tree_rank = apply_label_data.rank;
    end else begin
      tree_rank = '0;
    end
    if (apply_root_child & apply_label_child) begin
      decided_children = second_higher
          ? {1'b1, apply_label_data.newest, 1'b1, apply_root_data.newest}
          : {1'b1, apply_root_data.newest, 1'b1, apply_label_data.newest};
    end else if (apply_root_child) begin
      decided_children = {1'b1, apply_root_data.newest, 11'd0};
    end else if (apply_label_child) begin
      decided_children = {1'b1, apply_label_data.newest, 11'd0};
    end else begin
      decided_children = '0;
    end
  end

  always_comb begin
    target_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (apply_target[entry]) begin
        target_data = target_data | entry_data[entry];
      end
    end
    next_data.sum.parity = apply_root_data.sum.parity ^ apply_label_data.sum.parity ^ apply_parity;
    next_data.sum.boundary = apply_root_data.sum.boundary | apply_label_data.sum.boundary
        | apply_boundary;
    next_data.sum.size = add_sizes(apply_root_data.sum.size, apply_label_data.sum.size, apply_size);
    next_data.newest = apply_arrival;
    next_data.rank = tree_rank;
  end

  // The set word of a reused entry is handed to every side that holds its root, so that a side
  // done through the entry keeps its data.
  logic spill_now;
  logic [ROOT_BITS-1:0] spill_root;

  assign spill_now = apply_valid & apply_evict;
  assign spill_root = apply_evict_root;

  // set words of the head
  set_data_t root_entry_data;
  set_data_t label_entry_data;
  set_data_t head_root_data;
  set_data_t head_label_data;

  always_comb begin
    root_entry_data = '0;
    label_entry_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (root_hits[entry]) begin
        root_entry_data = root_entry_data | entry_data[entry];
      end
      if (label_hits[entry]) begin
        label_entry_data = label_entry_data | entry_data[entry];
      end
    end
    if (apply_valid & ((apply_target & root_hits) != '0)) begin
      root_entry_data = next_data;
    end
    if (apply_valid & ((apply_target & label_hits) != '0)) begin
      label_entry_data = next_data;
    end

    head_root_data = side[0].word;
    if (spill_now & (root_node == spill_root)) begin
      head_root_data = target_data;
    end
    if (root_hits != '0) begin
      head_root_data = root_entry_data;
    end
    if (!root_valid) begin
      head_root_data = '0;
    end

    head_label_data = side[1].word;
    if (spill_now & (label_node == spill_root)) begin
      head_label_data = target_data;
    end
    if (label_hits != '0) begin
      head_label_data = label_entry_data;
    end
    if (!label_valid | nodes_same) begin
      head_label_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
      apply_root <= '0;
      apply_label <= '0;
      apply_parent <= '0;
      apply_evict <= 1'b0;
      apply_evict_root <= '0;
      apply_target <= '0;
      apply_root_data <= '0;
      apply_label_data <= '0;
      apply_parity <= 1'b0;
      apply_boundary <= 1'b0;
      apply_size <= '0;
      apply_arrival <= '0;
      apply_tag <= '0;
      apply_root_child <= 1'b0;
      apply_label_child <= 1'b0;
    end else begin
      apply_valid <= fire;
      apply_root <= side[0].root;
      apply_label <= side[1].root;
      apply_parent <= parent;
      apply_evict <= victim_evict;
      apply_evict_root <= victim_root;
      apply_target <= target;
      apply_root_data <= head_root_data;
      apply_label_data <= head_label_data;
      apply_parity <= slot[0].parity & !slot[0].counted;
      apply_boundary <= slot[0].boundary & !slot[0].counted;
      apply_size <= slot[0].counted ? '0 : slot[0].size;
      apply_arrival <= slot[0].arrival;
      apply_tag <= slot[0].tag;
      apply_root_child <= root_valid;
      apply_label_child <= label_valid & !nodes_same;
    end
  end

  // The descriptor of a decided record is written with the set root of its decision and the heads
  // of the sets it joined.
  assign decided_valid = apply_valid;
  assign decided_arrival = apply_arrival;
  assign decided_tag = apply_tag;
  assign decided_root = apply_root;
  assign decided_parent = apply_parent;

  // epochs in flight
  logic [1:0] epoch_in_flight;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      epoch_in_flight[half] = (apply_valid & (apply_root[ROOT_BITS-1] == half[0]))
          | (quick_apply & (quick_apply_root[ROOT_BITS-1] == half[0]));
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        epoch_in_flight[half] = epoch_in_flight[half]
            | ((queue_count > 3'(index)) & (queue[index].root[ROOT_BITS-1] == half[0]));
      end
      for (int index = 0; index < SECOND_DEPTH; index++) begin
        epoch_in_flight[half] = epoch_in_flight[half]
            | ((second_count > SECOND_BITS'(index)) & (second_queue[index].root[ROOT_BITS-1] == half[0]));
      end
      for (int index = 0; index < SLOTS; index++) begin
        epoch_in_flight[half] = epoch_in_flight[half]
            | (slot_valid[index] & (side[2 * index].root[ROOT_BITS-1] == half[0]));
      end
    end
  end

  // Every linked root gets its link, also a fresh root that no find will look up again, because
  // emission takes every used root whose word is a set word for a set root.
  logic link_needed;
  logic [LANES-1:0] link_push;

  assign link_needed = !nodes_same;

  // accesses at the store in this cycle
  logic [LANES-1:0] access_read;
  logic [LANES-1:0] access_drain;
  logic [LANES-1:0] access_clean;
  logic [LANES-1:0][7:0] access_address;
  logic [LANES-1:0][31:0] access_data;
  logic [ENTRIES-1:0] access_entry [LANES];
  logic [LANES-1:0] drain_done;
  logic [LANES-1:0] clean_done;

  assign drain_done = access_drain & ~parent_taken;
  assign clean_done = access_clean & ~parent_taken;

  // A drain on a bank held against emission takes place for certain, so its place in the ring
  // counts as free already.
  logic [LANES-1:0] drain_sure;

  assign drain_sure = access_drain & parent_held;

  // Entries that the last decision or quick decision wrote, registered apart from apply_target to
  // keep them off the decided record's flag, which fans out across the unit. A quick decision can
  // take a free entry whose old root a registered lookup still matches, so its entry is left out
  // of those lookups as well.
  logic [ENTRIES-1:0] entry_written;
  logic entry_wrote;

  // An entry cleaned in this cycle is clean from the next, unless the apply stage writes it now.
  logic [ENTRIES-1:0] entry_cleaned;

  always_comb begin
    entry_cleaned = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_cleaned = entry_cleaned | (clean_done[lane] ? access_entry[lane] : '0);
    end
    entry_cleaned = entry_cleaned & ~entry_written;
  end

  // A side that followed links leaves its root linked to the new set root, so that the next find
  // from that root takes one step. Such a write goes only into a ring with two spare places that
  // the decision does not use and that holds no link of the same root, because a read takes the
  // OR of every matching ring entry.
  logic [LANES-1:0] shorten;
  logic [LANES-1:0][ROOT_BITS-1:0] shorten_child;
  logic [LANES-1:0] ring_low;
  logic [1:0][LANES-1:0] side_pending;
  logic [1:0] root_off_parent;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ring_low[lane] = $countones(link_valid[lane]
          & ~(drain_sure[lane] ? (LINK_DEPTH'(1) << link_read_index[lane]) : '0)) <= 1;
    end
    for (int half = 0; half < 2; half++) begin
      side_pending[half] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < LINK_DEPTH; index++) begin
          if (link_valid[lane][index] & (link_child[lane][index] == side[half].root)) begin
            side_pending[half][lane] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    link_room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      link_push[lane] = fire & link_needed & (child[1:0] == lane[1:0]);
      if ((link_valid[lane] == '1) & !drain_sure[lane]) begin
        link_room = 1'b0;
      end
    end
    // Each root is compared with both nodes of the head, and the order of the nodes picks one, to
    // keep the node comparison from feeding another comparator.
    for (int half = 0; half < 2; half++) begin
      root_off_parent[half] = (root_less | nodes_same) ? (side[half].root != root_node)
          : (side[half].root != label_node);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic root_shortens;
      logic label_shortens;

      root_shortens = side[0].hopped & root_off_parent[0] & (side[0].root[1:0] == lane[1:0])
          & (side_pending[0] == '0);
      label_shortens = !slot[0].same & side[1].hopped & root_off_parent[1]
          & (side[1].root[1:0] == lane[1:0]) & (side_pending[1] == '0);
      shorten[lane] = fire & !link_push[lane] & ring_low[lane] & (root_shortens | label_shortens);
      shorten_child[lane] = root_shortens ? side[0].root : side[1].root;
    end
  end

  // entries of a half being cleared
  logic [ENTRIES-1:0] clear_entries;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      clear_entries[entry] = clear_half[entry_root[entry][ROOT_BITS-1]] | clear_all;
    end
  end

  // A decision needs a free or clean entry that it does not use itself, and it uses at most two.
  // The count is a cycle old and a cycle turns at most one entry dirty, so a decision waits unless
  // four were spare. Below five, cleaning goes ahead of reads. Entries cleaned in this cycle
  // count as spare.
  logic [4:0] spare_count;
  logic clean_urgent;
  logic clean_early;
  logic [ENTRIES-1:0] clean_candidates [LANES];
  logic [ENTRIES-1:0] clean_pick [LANES];
  logic [3:0] bank_urgent;

  always_comb begin
    spare_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      spare_count = spare_count
          + {4'd0, !(entry_valid[entry] & entry_dirty[entry] & !entry_cleaned[entry])};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        clean_candidates[lane][entry] = entry_valid[entry] & entry_dirty[entry]
            & !entry_written[entry] & !(access_clean[lane] & access_entry[lane][entry])
            & !clear_entries[entry] & (entry_root[entry][1:0] == lane[1:0])
            & (clean_early | closed_half[entry_root[entry][ROOT_BITS-1]]);
      end
    end
  end

  // Bank use, one access a bank a cycle. A full link queue and a short supply of clean entries
  // hold reads back on the bank they need, otherwise reads go first, then links, then cleaning.
  // The hold is registered, because it is only a priority.
  always_ff @(posedge clk) begin
    if (reset) begin
      spare <= 1'b0;
      quick_spare <= 1'b0;
      clean_urgent <= 1'b0;
      clean_early <= 1'b0;
      bank_urgent <= '0;
    end else begin
      spare <= spare_count >= 5'd4;
      quick_spare <= spare_count >= 5'(QUICK_SPARE);
      clean_urgent <= spare_count < 5'd5;
      clean_early <= spare_count <= 5'(CLEAN_SPARE);
      bank_urgent <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((link_valid[lane] == '1) | (clean_urgent & (clean_pick[lane] != '0))) begin
          bank_urgent[lane] <= 1'b1;
        end
      end
    end
  end

  // sides of the record entering the window
  logic [1:0] enter_valid;
  logic [1:0] enter_follow;
  logic [1:0] enter_last;
  logic [1:0] enter_entry;
  logic [1:0] enter_ask;
  logic [1:0] enter_sent;
  logic [ROOT_BITS-1:0] enter_root [2];

  // Bank access, chosen a cycle ahead
  // Each bank's access (a side's read, a link drain or a cleaning) is chosen from this cycle's
  // state and held in registers that drive the store in the next cycle, so the grant over the
  // sides never reaches the SRAM pins. A read holds its bank against emission through
  // parent_held, so it always takes place. A write can still lose its bank to emission, and it
  // then counts as not done and is chosen again.
  logic [SIDES-1:0] request;
  logic [LANES-1:0][SIDES-1:0] grant;
  logic [LANES-1:0][ROOT_BITS-1:0] grant_node;
  logic [LANES-1:0] side_read;
  logic [LANES-1:0] read_next;
  logic [3:0] bank_wanted;

  always_comb begin
    bank_wanted = '0;
    for (int index = 0; index < SIDES; index++) begin
      request[index] = (side[index].state == SIDE_NEED) | ((side[index].state == SIDE_HOP)
          & !hop_hit[side[index].via] & !chased[side[index].via]);
      if (request[index]) begin
        bank_wanted[bank_of(side[index].node)] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = '0;
      grant_node[lane] = '0;
      for (int index = SIDES - 1; index >= 0; index--) begin
        if (request[index] & (side[index].node[1:0] == lane[1:0])) begin
          grant[lane] = '0;
          grant[lane][index] = 1'b1;
        end
      end
      for (int index = 0; index < SIDES; index++) begin
        if (grant[lane][index]) begin
          grant_node[lane] = grant_node[lane] | side[index].node;
        end
      end
      side_read[lane] = (grant[lane] != '0) & !bank_urgent[lane];
    end
  end

  // Every read also looks up the entries and the link queue, and a hit replaces the read data.
  // The lookup is made against the entries and links of the cycle in which the store is read and
  // registered, which keeps it off the grant and off the read data. Whatever changes after the
  // lookup touches only nodes that the decisions since the read was chosen have already told their
  // sides about, or the root of a reused entry, whose word is handed to its sides anyway. Entries
  // written by the last decision are therefore left out. A link of the node read cannot drain
  // meanwhile, because the read holds its bank.
  logic [LANES-1:0] issued_read;
  logic [LANES-1:0][ENTRIES-1:0] issued_match;
  logic [LANES-1:0] issued_entry;
  logic [LANES-1:0] issued_link;
  logic [LANES-1:0][ROOT_BITS-1:0] issued_parent;
  logic [LANES-1:0][7:0] issued_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_read <= '0;
      issued_match <= '0;
      issued_link <= '0;
      issued_parent <= '0;
      issued_address <= '0;
    end else begin
      issued_read <= access_read;
      issued_address <= access_address;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [ROOT_BITS-1:0] node;
        logic linked;
        logic [ROOT_BITS-1:0] linked_parent;

        node = {access_address[lane], 2'(lane)};
        for (int entry = 0; entry < ENTRIES; entry++) begin
          issued_match[lane][entry] <= entry_root[entry] == node;
        end
        linked = 1'b0;
        linked_parent = '0;
        for (int index = 0; index < LINK_DEPTH; index++) begin
          if (link_valid[lane][index] & (link_child[lane][index] == node)) begin
            linked = 1'b1;
            linked_parent = linked_parent | link_parent[lane][index];
          end
        end
        issued_link[lane] <= linked;
        issued_parent[lane] <= linked_parent;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issued_entry[lane] = (issued_match[lane] & entry_valid & ~entry_written) != '0;
    end
  end

  // read data, with the link queue's parent in place of the word
  logic [LANES-1:0][31:0] lane_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = issued_link[lane] ? link_word(issued_parent[lane]) : parent_read_data[lane];
    end
  end

  // chasing a link
  // A read that returns a link asks at once for the parent's word on a bank that no side wants,
  // unless an entry holds the parent, rather than waiting for its side to ask in the next cycle.
  // The side then looks its new node up in the entries while that read runs, and a hit through
  // the decision of this cycle makes the read needless.
  logic [LANES-1:0] chase_want;
  logic [LANES-1:0] chase_next;
  logic [LANES-1:0][ROOT_BITS-1:0] chase_node;
  logic [LANES-1:0] chase_sent;
  logic [LANES-1:0][LANES-1:0] chase_lane;
  logic [LANES-1:0][ENTRIES-1:0] data_match;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        data_match[lane][entry] = entry_root[entry] == lane_data[lane][ROOT_BITS-1:0];
      end
      chase_want[lane] = issued_read[lane] & !issued_entry[lane] & lane_data[lane][31]
          & ((data_match[lane] & entry_valid) == '0);
    end
    for (int bank = 0; bank < 4; bank++) begin
      chase_lane[bank] = '0;
      chase_node[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (chase_want[lane] & (bank_of(lane_data[lane][ROOT_BITS-1:0]) == 2'(bank))) begin
          chase_lane[bank] = '0;
          chase_lane[bank][lane] = 1'b1;
          chase_node[bank] = lane_data[lane][ROOT_BITS-1:0];
        end
      end
      chase_next[bank] = (chase_lane[bank] != '0) & !bank_wanted[bank] & !bank_urgent[bank];
    end
    chase_sent = '0;
    for (int bank = 0; bank < 4; bank++) begin
      chase_sent = chase_sent | (chase_next[bank] ? chase_lane[bank] : '0);
    end
  end

  // The side that hops on the data of a lane finds its chase here in the next cycle, which keeps
  // the chase off the side registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      chased <= '0;
    end else begin
      chased <= chase_sent;
    end
  end

  // reads of the entering record
  // A side that enters the window needing its word reads it at once on a bank that no side and no
  // chase wants, the root side first, as if it had asked from the window. The read leaves out the
  // last decision's roots, whose side is done at once, to keep it off the decided record's flag,
  // and such a read is not used.
  logic [1:0] enter_read [LANES];

  always_comb begin
    enter_sent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      enter_read[lane] = '0;
      if (enter & !bank_wanted[lane] & !bank_urgent[lane] & !chase_next[lane]) begin
        if (enter_ask[0] & (bank_of(enter_root[0]) == 2'(lane))) begin
          enter_read[lane][0] = 1'b1;
        end else if (enter_ask[1] & (bank_of(enter_root[1]) == 2'(lane))) begin
          enter_read[lane][1] = 1'b1;
        end
      end
      enter_sent = enter_sent | enter_read[lane];
      read_next[lane] = side_read[lane] | chase_next[lane] | (enter_read[lane] != '0);
    end
  end

  // link drains and cleaning on the banks left
  // A drain or cleaning that emission took this cycle is chosen again. Each bank keeps the entry
  // it will clean next in a register, and the choice moves on once that entry is ready for
  // cleaning or no longer waits. A chase or an entering read can still take the bank from the
  // cleaning, which leaves the entry for a later turn but keeps the read data off the choice.
  logic [LANES-1:0] drain_next;
  logic [LANES-1:0] clean_ready;
  logic [LANES-1:0] clean_next;
  logic [LANES-1:0] clean_live;
  logic [1:0] drain_index [LANES];
  logic [ROOT_BITS-1:0] clean_root [LANES];
  set_data_t clean_data [LANES];
  logic [ENTRIES-1:0] clean_other [LANES];

  // Cleaning waits for any read wanted on its bank, rather than for the grant, to keep the
  // grant out of the entry updates. On an urgent bank reads are held back, so it goes ahead.
  logic [3:0] clean_blocked;
  logic [3:0] drain_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      drain_index[lane] = link_read_index[lane] + {1'b0, drain_done[lane]};
      drain_ready[lane] = link_valid[lane][drain_index[lane]];
      drain_next[lane] = drain_ready[lane] & !read_next[lane];
    end
    for (int bank = 0; bank < 4; bank++) begin
      clean_blocked[bank] = (bank_wanted[bank] & !bank_urgent[bank]) | drain_ready[bank];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ENTRIES-1:0] others;
      logic [2*ENTRIES-1:0] others_first;

      clean_root[lane] = '0;
      clean_data[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (clean_pick[lane][entry]) begin
          clean_root[lane] = clean_root[lane] | entry_root[entry];
          clean_data[lane] = clean_data[lane] | entry_data[entry];
        end
      end
      clean_live[lane] = (clean_pick[lane] & clean_candidates[lane]) != '0;
      clean_ready[lane] = clean_live[lane] & !clean_blocked[lane];
      clean_next[lane] = clean_ready[lane] & !read_next[lane];
      others = clean_candidates[lane] & ~clean_pick[lane];
      others_first = first_one({{ENTRIES{1'b0}}, others});
      clean_other[lane] = others_first[ENTRIES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        clean_pick[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (clean_ready[lane] | !clean_live[lane]) begin
          clean_pick[lane] <= clean_other[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_read <= '0;
      access_drain <= '0;
      access_clean <= '0;
      access_address <= '0;
      access_data <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        access_entry[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        access_read[lane] <= read_next[lane];
        access_drain[lane] <= drain_next[lane];
        access_clean[lane] <= clean_next[lane];
        access_entry[lane] <= clean_ready[lane] ? clean_pick[lane] : '0;
        access_data[lane] <= drain_ready[lane] ? link_word(link_parent[lane][drain_index[lane]])
            : root_word(clean_data[lane]);
        if (side_read[lane]) begin
          access_address[lane] <= word_of(grant_node[lane]);
        end else if (chase_next[lane]) begin
          access_address[lane] <= word_of(chase_node[lane]);
        end else if (enter_read[lane][0]) begin
          access_address[lane] <= word_of(enter_root[0]);
        end else if (enter_read[lane][1]) begin
          access_address[lane] <= word_of(enter_root[1]);
        end else if (drain_next[lane]) begin
          access_address[lane] <= word_of(link_child[lane][drain_index[lane]]);
        end else begin
          access_address[lane] <= word_of(clean_root[lane]);
        end
      end
    end
  end

  // Emission reads a bank that no side asked for and no write or read held in the last cycle,
  // and goes first there, so that its reads start from flops. A drain or cleaning there is chosen
  // again, and links and cleaning take what is left.
  always_ff @(posedge clk) begin
    if (reset) begin
      parent_held <= '1;
    end else begin
      parent_held <= bank_wanted | bank_urgent | read_next;
    end
  end

  // side updates
  side_t side_next [SIDES];

  // A side that follows a link is looked up in the entries as its data come back, and the matches
  // are registered, so that the hit reaches the read grant through an OR alone. Only an entry
  // written by the decision of that cycle can have changed its root since, and it now holds the
  // parent of that decision, which is compared with the new node in the same cycle.
  // A link onto a node that the decision of the same cycle joins is caught a cycle later
  // (hop_joined), and the side then takes the decision's parent. The node is no longer a set root,
  // and a read of it that was issued before the decision can still return its old set word.
  logic [LANES-1:0][ENTRIES-1:0] hop_match;
  logic [LANES-1:0] hop_parent;
  logic [LANES-1:0] hop_joined;

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_match <= '0;
      hop_parent <= '0;
      hop_joined <= '0;
      entry_written <= '0;
      entry_wrote <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        hop_parent[lane] <= lane_data[lane][ROOT_BITS-1:0] == parent;
        hop_joined[lane] <= fire & ((lane_data[lane][ROOT_BITS-1:0] == root_node)
            | (lane_data[lane][ROOT_BITS-1:0] == label_node));
        for (int entry = 0; entry < ENTRIES; entry++) begin
          hop_match[lane][entry] <= data_match[lane][entry];
        end
      end
      entry_written <= (fire ? target : '0) | (quick ? quick_entry : '0);
      entry_wrote <= fire & (target != '0);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hop_hit[lane] = ((hop_match[lane] & entry_valid & ~entry_written) != '0)
          | (entry_wrote & hop_parent[lane]) | hop_joined[lane];
    end
  end

  function automatic logic has_node(input side_state_t state);
    return (state != SIDE_FRESH) & (state != SIDE_FOLLOW);
  endfunction

  always_comb begin
    for (int index = 0; index < SIDES; index++) begin
      logic [1:0] lane;
      logic [31:0] data;
      logic [ROOT_BITS-1:0] effective;
      logic shared;
      logic take;

      side_next[index] = side[index];
      take = 1'b0;
      lane = side[index].node[1:0];
      data = lane_data[lane];
      effective = side[index].node;
      if ((side[index].state == SIDE_HOP) & hop_joined[side[index].via]) begin
        effective = apply_parent;
      end
      // A side that still needs its node takes the word of any read of that node coming back now.
      // Its own grant in this cycle, if any, is wasted.
      shared = issued_read[lane] & ({issued_address[lane], lane} == side[index].node);
      case (side[index].state)
        SIDE_NEED: begin
          if (shared) begin
            take = 1'b1;
          end else if (side_read[lane] & grant[lane][index]) begin
            side_next[index].state = SIDE_SENT;
          end
        end
        SIDE_SENT: begin
          side_next[index].state = SIDE_WAIT;
        end
        SIDE_WORD: begin
          side_next[index].state = SIDE_DONE;
        end
        SIDE_HOP: begin
          if (hop_hit[side[index].via]) begin
            side_next[index].state = SIDE_DONE;
            side_next[index].node = effective;
          end else if (chased[side[index].via]) begin
            side_next[index].state = SIDE_WAIT;
          end else if (shared) begin
            take = 1'b1;
          end else if (side_read[lane] & grant[lane][index]) begin
            side_next[index].state = SIDE_SENT;
          end else begin
            side_next[index].state = SIDE_NEED;
          end
        end
        SIDE_WAIT: begin
          take = 1'b1;
        end
        default: begin
        end
      endcase
      if (take) begin
        if (issued_entry[lane]) begin
          side_next[index].state = SIDE_DONE;
        end else if (data[31]) begin
          side_next[index].state = SIDE_HOP;
          side_next[index].hopped = 1'b1;
          side_next[index].via = lane;
          side_next[index].node = data[ROOT_BITS-1:0];
        end else begin
          side_next[index].state = SIDE_WORD;
          side_next[index].word = data[30:0];
        end
      end
      if (spill_now & has_node(side[index].state) & (effective == spill_root)) begin
        side_next[index].state = SIDE_DONE;
        side_next[index].node = spill_root;
        side_next[index].word = target_data;
      end
      if (fire & (((side[index].state == SIDE_FOLLOW)
          & ((side[index].root == side[0].root) | (side[index].root == side[1].root)))
          | (has_node(side[index].state) & ((effective == root_node) | (effective == label_node))))) begin
        side_next[index].state = SIDE_DONE;
        side_next[index].node = parent;
      end
    end
  end

  // new record from the queue head
  logic [3:0] enter_index;
  side_t enter_side [2];
  slot_t enter_slot;
  logic enter_counted;

  assign enter = (queue_count != 3'd0) & ((window_count < 4'(SLOTS - 1)) | move);
  assign enter_index = window_count + 4'd1 - {3'd0, move};
  assign enter_root[0] = queue[0].root;
  assign enter_root[1] = queue[0].label;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      enter_follow[half] = 1'b0;
      for (int index = 0; index < SLOTS; index++) begin
        if (slot_valid[index] & ((enter_root[half] == side[2 * index].root)
            | (enter_root[half] == side[2 * index + 1].root))) begin
          enter_follow[half] = 1'b1;
        end
      end
      enter_last[half] = apply_valid & ((enter_root[half] == apply_root) | (enter_root[half] == apply_label));
      enter_valid[half] = ((half == 0) ? lookup_root_valid : lookup_label_valid)
          | enter_follow[half] | enter_last[half]
          | (quick_apply & (enter_root[half] == quick_apply_root));
      enter_entry[half] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry_valid[entry] & (entry_root[entry] == enter_root[half])) begin
          enter_entry[half] = 1'b1;
        end
      end
      enter_ask[half] = ((half == 0) ? lookup_root_valid : lookup_label_valid) & !enter_follow[half]
          & !enter_entry[half] & ((half == 0) | (queue[0].root != queue[0].label));
    end
  end

  always_comb begin
    enter_counted = lookup_root_counted | (apply_valid & (queue[0].root == apply_root))
        | (quick_apply & (queue[0].root == quick_apply_root));
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_valid[index] & (queue[0].root == side[2 * index].root)) begin
        enter_counted = 1'b1;
      end
    end

    for (int half = 0; half < 2; half++) begin
      enter_side[half].root = enter_root[half];
      enter_side[half].node = enter_root[half];
      enter_side[half].word = '0;
      enter_side[half].hopped = 1'b0;
      enter_side[half].via = '0;
      if (!enter_valid[half] | ((half == 1) & (queue[0].root == queue[0].label))) begin
        enter_side[half].state = SIDE_FRESH;
      end else if (enter_follow[half]) begin
        enter_side[half].state = SIDE_FOLLOW;
      end else if (enter_last[half]) begin
        enter_side[half].state = SIDE_DONE;
        enter_side[half].node = apply_parent;
      end else if (enter_entry[half]) begin
        enter_side[half].state = SIDE_DONE;
      end else begin
        enter_side[half].state = enter_sent[half] ? SIDE_SENT : SIDE_NEED;
      end
      if (spill_now & has_node(enter_side[half].state) & (enter_side[half].node == spill_root)) begin
        enter_side[half].state = SIDE_DONE;
        enter_side[half].word = target_data;
      end
      if (fire & (((enter_side[half].state == SIDE_FOLLOW)
          & ((enter_root[half] == side[0].root) | (enter_root[half] == side[1].root)))
          | (has_node(enter_side[half].state)
          & ((enter_side[half].node == root_node) | (enter_side[half].node == label_node))))) begin
        enter_side[half].state = SIDE_DONE;
        enter_side[half].node = parent;
      end
    end

    enter_slot.same = queue[0].root == queue[0].label;
    enter_slot.cross_flag = queue[0].cross_flag;
    enter_slot.counted = enter_counted;
    enter_slot.parity = queue[0].parity;
    enter_slot.boundary = queue[0].boundary;
    enter_slot.size = queue[0].size;
    enter_slot.arrival = queue[0].arrival;
    enter_slot.tag = queue[0].tag;
  end

  // A record that moves to the head is ready, so of its side updates only the last decision and a
  // reused entry apply, and they are made here without the read data.
  function automatic side_t settle(input side_t value);
    side_t next;
    next = value;
    if (value.state == SIDE_WORD) begin
      next.state = SIDE_DONE;
    end
    if (spill_now & has_node(value.state) & (value.node == spill_root)) begin
      next.state = SIDE_DONE;
      next.node = spill_root;
      next.word = target_data;
    end
    if (fire & has_node(value.state) & ((value.node == root_node) | (value.node == label_node))) begin
      next.state = SIDE_DONE;
      next.node = parent;
    end
    return next;
  endfunction

  slot_t moved_slot;
  side_t moved_side [2];
  logic [SLOTS-1:0] passed;

  always_comb begin
    moved_slot = '0;
    moved_side[0] = '0;
    moved_side[1] = '0;
    passed[0] = 1'b0;
    for (int index = 1; index < SLOTS; index++) begin
      passed[index] = passed[index - 1] | chosen[index];
    end
    for (int index = 1; index < SLOTS; index++) begin
      if (chosen[index]) begin
        moved_slot = moved_slot | slot[index];
        moved_side[0] = moved_side[0] | settle(side[2 * index]);
        moved_side[1] = moved_side[1] | settle(side[2 * index + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      window_count <= '0;
      for (int index = 0; index < SLOTS; index++) begin
        slot[index] <= '0;
      end
      for (int index = 0; index < SIDES; index++) begin
        side[index] <= '0;
      end
    end else begin
      head_valid <= move | (head_valid & !fire);
      window_count <= window_count + {3'd0, enter} - {3'd0, move};

      // head
      if (move) begin
        slot[0] <= moved_slot;
        side[0] <= moved_side[0];
        side[1] <= moved_side[1];
      end else if (fire) begin
        side[0] <= '0;
        side[1] <= '0;
      end else begin
        side[0] <= side_next[0];
        side[1] <= side_next[1];
      end

      // window, closing up behind the record that moved
      for (int index = 1; index < SLOTS; index++) begin
        logic shift;

        shift = move & passed[index];
        if (enter & (enter_index == 4'(index))) begin
          slot[index] <= enter_slot;
          side[2 * index] <= enter_side[0];
          side[2 * index + 1] <= enter_side[1];
        end else if (shift & (index < SLOTS - 1)) begin
          slot[index] <= slot[(index + 1) % SLOTS];
          side[2 * index] <= side_next[(2 * index + 2) % SIDES];
          side[2 * index + 1] <= side_next[(2 * index + 3) % SIDES];
        end else if (shift) begin
          side[2 * index] <= '0;
          side[2 * index + 1] <= '0;
        end else begin
          side[2 * index] <= side_next[2 * index];
          side[2 * index + 1] <= side_next[2 * index + 1];
        end
      end
    end
  end

  // entry updates
  // round-robin mask, every entry above the victim
  logic [ENTRIES-1:0] victim_above;

  always_comb begin
    victim_above = {victim[ENTRIES-2:0], 1'b0};
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      victim_above = victim_above | (victim_above << step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_mask <= '0;
    end else if (fire & allocate) begin
      rotate_mask <= victim_above;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
        entry_root[entry] <= '0;
      end else if (fire & target[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_dirty[entry] <= 1'b1;
        entry_root[entry] <= parent;
      end else if (quick & quick_entry[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_dirty[entry] <= 1'b1;
        entry_root[entry] <= quick_record.root;
      end else if ((fire & drop[entry]) | clear_entries[entry]) begin
        entry_valid[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
      end else if (entry_cleaned[entry]) begin
        entry_dirty[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_data[entry] <= '0;
      end else if (apply_valid & apply_target[entry]) begin
        entry_data[entry] <= next_data;
      end else if (quick & quick_entry[entry]) begin
        entry_data[entry] <= quick_data;
      end
    end
  end

  // link queue updates
  // The queue is a ring, so that a push does not wait for this cycle's drain.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        link_valid[lane] <= '0;
        link_write_index[lane] <= '0;
        link_read_index[lane] <= '0;
        for (int index = 0; index < LINK_DEPTH; index++) begin
          link_child[lane][index] <= '0;
          link_parent[lane][index] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (link_push[lane] | shorten[lane]) begin
          link_write_index[lane] <= link_write_index[lane] + 2'd1;
          link_child[lane][link_write_index[lane]] <= shorten[lane] ? shorten_child[lane] : child;
          link_parent[lane][link_write_index[lane]] <= parent;
        end
        if (drain_done[lane]) begin
          link_read_index[lane] <= link_read_index[lane] + 2'd1;
        end
        for (int index = 0; index < LINK_DEPTH; index++) begin
          if ((link_push[lane] | shorten[lane]) & (link_write_index[lane] == 2'(index))) begin
            link_valid[lane][index] <= 1'b1;
          end else if (drain_done[lane] & (link_read_index[lane] == 2'(index))) begin
            link_valid[lane][index] <= 1'b0;
          end
        end
      end
    end
  end

  // parent store ports
  assign parent_enable = access_read | drain_done | clean_done;
  assign parent_write = drain_done | clean_done;
  assign parent_address = access_address;
  assign parent_write_data = access_data;

  // status
  // Busy is registered, because the epoch control's launch decision hangs off it. A record pushed in
  // this cycle counts at once, so the flop covers everything that the unit holds in the next cycle.
  // A link or entry written to the store in this cycle no longer counts.
  logic [1:0] busy_now;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      busy_now[half] = epoch_in_flight[half] | (push & (push_root[ROOT_BITS-1] == half[0]))
          | (second & (second_root[ROOT_BITS-1] == half[0]));
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy_now[half] = busy_now[half] | (entry_valid[entry] & entry_dirty[entry]
            & !entry_cleaned[entry] & (entry_root[entry][ROOT_BITS-1] == half[0]));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < LINK_DEPTH; index++) begin
          busy_now[half] = busy_now[half] | (link_valid[lane][index]
              & !(drain_done[lane] & (link_read_index[lane] == 2'(index)))
              & (link_child[lane][index][ROOT_BITS-1] == half[0]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= busy_now;
    end
  end

  assign idle = busy == 2'b00;

endmodule
