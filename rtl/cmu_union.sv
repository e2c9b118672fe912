// Union unit over the parent store.
// Records wait in a four-entry queue, look up their valid and counted bits, and are then decided
// one at a time. Set-root words are held in eight write-back entries, and a record whose root and
// label are each fresh or held in an entry is merged in one cycle with at most one link write, and
// so is a record whose one valid side is a set root read from the store while it waited. Any other
// record follows the parent links in the SRAM, holding only on a word or entry still being written.
// The apply stage writes the link and folds the record into its entry, and a replaced dirty entry
// leaves through the spill register.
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
  input  logic [8:0] push_arrival,
  input  logic [2:0] push_cut,
  output logic ready,

  input  logic [1:0] clear_half,
  input  logic clear_all,
  input  logic [1:0] epoch_closed,

  output logic [3:0] parent_enable,
  output logic [3:0] parent_write,
  output logic [3:0][7:0] parent_address,
  output logic [3:0][31:0] parent_write_data,
  input  logic [3:0][31:0] parent_read_data,

  output logic [1:0] busy,
  output logic idle
);

  localparam int ENTRIES = CUTS;
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [ROOT_BITS-1:0] root;
    logic [ROOT_BITS-1:0] label;
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [8:0] arrival;
    logic [2:0] cut;
  } union_record_t;

  typedef struct packed {
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
  } set_sum_t;

  typedef struct packed {
    set_sum_t sum;
    logic [8:0] newest;
  } set_data_t;

  function automatic logic [31:0] root_word(input set_data_t data);
    return {6'd0, data};
  endfunction

  function automatic logic [31:0] link_word(input logic [ROOT_BITS-1:0] parent);
    return {1'b1, 21'd0, parent};
  endfunction

  function automatic logic [SIZE_BITS-1:0] add_size(input logic [SIZE_BITS-1:0] a,
                                                     input logic [SIZE_BITS-1:0] b);
    logic [SIZE_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[SIZE_BITS] ? '1 : sum[SIZE_BITS-1:0];
  endfunction

  function automatic logic [1:0] bank_of(input logic [ROOT_BITS-1:0] root);
    return {root[ROOT_BITS-1], root[0]};
  endfunction

  // intake queue
  union_record_t queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] queue_base;
  logic move;
  union_record_t push_record;

  assign push_record = '{
    root: push_root,
    label: push_label,
    parity: push_parity,
    boundary: push_boundary,
    size: push_size,
    arrival: push_arrival,
    cut: push_cut
  };
  // The arbiter's grant reaches push a cycle later, so ready leaves room for the push of this cycle
  // and one more. It depends on the count alone.
  assign ready = queue_count < 3'(QUEUE_DEPTH - 1);
  assign queue_base = queue_count - {2'd0, move};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue[index] <= '0;
      end
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, move};
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (push & (queue_base == 3'(index))) begin
          queue[index] <= push_record;
        end else if (move & (index < QUEUE_DEPTH - 1)) begin
          queue[index] <= queue[(index + 1) % QUEUE_DEPTH];
        end
      end
    end
  end

  // flag lookup for the queue head
  union_record_t decide;
  logic decide_valid;
  logic set_pending;
  logic lookup_root_valid;
  logic lookup_label_valid;
  logic lookup_root_counted;

  cmu_root_flags u_flags (
    .clk(clk),
    .reset(reset),
    .clear_half(clear_half),
    .clear_all(clear_all),
    .set_enable(set_pending),
    .set_root(decide.root),
    .set_label(decide.label),
    .lookup_root(queue[0].root),
    .lookup_label(queue[0].label),
    .root_valid(lookup_root_valid),
    .label_valid(lookup_label_valid),
    .root_counted(lookup_root_counted)
  );

  // The record in decide marks its root and label a cycle after it arrives, so the head compares
  // against it directly.
  logic head_root_valid;
  logic head_label_valid;
  logic head_root_counted;

  assign head_root_valid = lookup_root_valid
      | (decide_valid & ((queue[0].root == decide.root) | (queue[0].root == decide.label)));
  assign head_label_valid = lookup_label_valid
      | (decide_valid & ((queue[0].label == decide.root) | (queue[0].label == decide.label)));
  assign head_root_counted = lookup_root_counted | (decide_valid & (queue[0].root == decide.root));

  // decide stage
  logic decide_root_valid;
  logic decide_label_valid;
  logic decide_root_counted;
  logic decide_same;
  logic decide_root_less;
  logic decide_complete;
  logic prefetch_label;
  logic prefetch_root;
  logic label_retry;
  logic label_read;
  logic [ROOT_BITS-1:0] label_read_node;
  logic decide_label_read;
  logic decide_root_read;

  assign move = (queue_count != 3'd0) & (!decide_valid | decide_complete);

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide <= '0;
      decide_root_valid <= 1'b0;
      decide_label_valid <= 1'b0;
      decide_root_counted <= 1'b0;
      decide_same <= 1'b0;
      decide_root_less <= 1'b0;
      decide_label_read <= 1'b0;
      decide_root_read <= 1'b0;
      set_pending <= 1'b0;
    end else begin
      set_pending <= move;
      decide_label_read <= (move & prefetch_label) | label_retry;
      decide_root_read <= move & prefetch_root;
      if (move) begin
        decide_valid <= 1'b1;
        decide <= queue[0];
        decide_root_valid <= head_root_valid;
        decide_label_valid <= head_label_valid;
        decide_root_counted <= head_root_counted;
        decide_same <= queue[0].root == queue[0].label;
        decide_root_less <= queue[0].root < queue[0].label;
      end else if (decide_complete) begin
        decide_valid <= 1'b0;
      end
    end
  end

  // set-root entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [ROOT_BITS-1:0] entry_root [ENTRIES];
  set_data_t entry_data [ENTRIES];

  // fast path
  logic [ENTRIES-1:0] root_hits;
  logic [ENTRIES-1:0] label_hits;
  logic [ENTRIES-1:0] cut_select;
  logic root_hit;
  logic label_hit;
  logic fast;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      root_hits[entry] = entry_valid[entry] & (entry_root[entry] == decide.root);
      label_hits[entry] = entry_valid[entry] & (entry_root[entry] == decide.label);
      cut_select[entry] = decide.cut == 3'(entry);
    end
  end

  assign root_hit = root_hits != '0;
  assign label_hit = label_hits != '0;
  assign fast = (!decide_root_valid | root_hit) & (!decide_label_valid | label_hit)
      & !(root_hit & label_hit & !decide_same);

  logic prefetch_fast;
  logic quick;
  set_sum_t prefetch_data;

  // slow path
  typedef enum logic [1:0] {
    SLOW_IDLE,
    SLOW_ISSUE,
    SLOW_DATA,
    SLOW_COMMIT
  } slow_state_t;

  slow_state_t slow_state;
  logic [ROOT_BITS-1:0] find_node;
  logic find_first;
  logic find_label;
  logic [ROOT_BITS-1:0] found_root;
  set_sum_t found_root_data;
  logic [ROOT_BITS-1:0] found_label;
  set_sum_t found_label_data;

  logic apply_valid;
  logic apply_done;
  logic apply_accept;
  logic spill_valid;
  logic [ENTRIES-1:0] apply_target;
  logic apply_link;
  logic [ROOT_BITS-1:0] apply_child;
  logic apply_evict;
  logic [ROOT_BITS-1:0] apply_evict_root;
  logic [ROOT_BITS-1:0] spill_root;
  logic [3:0] bank_written;

  logic [ENTRIES-1:0] node_hits;
  set_sum_t node_entry_data;
  logic node_link;
  logic [25:0] node_fields;
  logic node_fresh;
  logic found_now;
  logic [ROOT_BITS-1:0] found_node;
  set_sum_t found_data;
  logic slow_read;
  logic held_step;
  logic [31:0] held_word;
  logic root_start_found;
  logic root_start_link;
  logic [ROOT_BITS-1:0] root_start_node;
  set_sum_t root_start_data;

  always_comb begin
    node_entry_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      node_hits[entry] = entry_valid[entry] & (entry_root[entry] == find_node);
      if (node_hits[entry]) begin
        node_entry_data = node_entry_data | entry_data[entry].sum;
      end
    end
  end

  assign node_link = parent_read_data[bank_of(find_node)][31];
  assign node_fields = parent_read_data[bank_of(find_node)][25:0];
  assign node_fresh = find_first & !(find_label ? decide_label_valid : decide_root_valid);

  // A find does not wait for the previous record's apply and spill to drain. It only holds while
  // the node's entry is still being folded, its word has a write pending, or its bank is taken.
  logic node_entry_pending;
  logic node_word_pending;
  logic node_hold;

  assign node_entry_pending = apply_valid & ((node_hits & apply_target) != '0);
  assign node_word_pending = (apply_valid & apply_link & (apply_child == find_node))
      | (apply_valid & apply_evict & (apply_evict_root == find_node))
      | (spill_valid & (spill_root == find_node));
  assign node_hold = (node_hits != '0) ? node_entry_pending
      : !node_fresh & (node_word_pending | bank_written[bank_of(find_node)]);
  assign slow_read = (slow_state == SLOW_ISSUE) & (node_hits == '0) & !node_fresh & !node_hold & !held_step;

  always_comb begin
    found_now = 1'b0;
    found_node = find_node;
    found_data = '0;
    if (slow_state == SLOW_ISSUE) begin
      found_now = (((node_hits != '0) | node_fresh) & !node_hold) | (held_step & !held_word[31]);
      found_data = (node_hits != '0) ? node_entry_data : held_step ? held_word[25:9] : '0;
    end else if (slow_state == SLOW_DATA) begin
      found_now = !node_link;
      found_data = node_fields[25:9];
    end
  end

  // merge of two sets found in the store
  logic merge_same;
  set_sum_t merge_data;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] merge_target;
  logic [ENTRIES-1:0] merge_drop;
  logic merge_evict;

  always_comb begin
    merge_same = found_root == found_label;
    merge_data.parity = found_root_data.parity ^ (!merge_same & found_label_data.parity);
    merge_data.boundary = found_root_data.boundary | found_label_data.boundary;
    merge_data.size = add_size(found_root_data.size, merge_same ? '0 : found_label_data.size);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      held[entry] = entry_valid[entry]
          & ((entry_root[entry] == found_root) | (entry_root[entry] == found_label));
    end
    merge_target = (held != '0) ? (held & (~held + 1'b1)) : cut_select;
    merge_drop = held & ~merge_target;
    merge_evict = (held == '0) & ((entry_valid & entry_dirty & cut_select) != '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slow_state <= SLOW_IDLE;
      find_node <= '0;
      find_first <= 1'b0;
      find_label <= 1'b0;
      found_root <= '0;
      found_root_data <= '0;
      found_label <= '0;
      found_label_data <= '0;
    end else begin
      case (slow_state)
        SLOW_IDLE: begin
          if (decide_valid & !quick & !label_retry & !decide_label_read & !decide_root_read) begin
            slow_state <= SLOW_ISSUE;
            find_node <= decide.root;
            find_first <= 1'b1;
            find_label <= 1'b0;
            if (root_start_found) begin
              found_root <= decide.root;
              found_root_data <= root_start_data;
              found_label <= decide.root;
              found_label_data <= root_start_data;
              find_node <= decide.label;
              find_label <= 1'b1;
              if (decide_same) begin
                slow_state <= SLOW_COMMIT;
              end
            end else if (root_start_link) begin
              find_node <= root_start_node;
              find_first <= 1'b0;
            end
          end
        end

        SLOW_ISSUE, SLOW_DATA: begin
          if (found_now) begin
            if (!find_label) begin
              found_root <= found_node;
              found_root_data <= found_data;
              found_label <= found_node;
              found_label_data <= found_data;
            end else begin
              found_label <= found_node;
              found_label_data <= found_data;
            end
            if (find_label | decide_same) begin
              slow_state <= SLOW_COMMIT;
            end else begin
              slow_state <= SLOW_ISSUE;
              find_node <= decide.label;
              find_first <= 1'b1;
              find_label <= 1'b1;
            end
          end else if (held_step) begin
            find_node <= held_word[ROOT_BITS-1:0];
            find_first <= 1'b0;
          end else if (slow_read) begin
            slow_state <= SLOW_DATA;
          end else if (slow_state == SLOW_DATA) begin
            slow_state <= SLOW_ISSUE;
            find_node <= node_fields[ROOT_BITS-1:0];
            find_first <= 1'b0;
          end
        end

        default: begin
          if (apply_accept) begin
            slow_state <= SLOW_IDLE;
          end
        end
      endcase
    end
  end

  // hand-off to the apply stage
  logic [ENTRIES-1:0] handoff_target;
  logic [ENTRIES-1:0] handoff_drop;
  logic [ROOT_BITS-1:0] handoff_parent;
  logic [ROOT_BITS-1:0] handoff_child;
  logic handoff_link;
  logic handoff_keep;
  logic handoff_evict;
  set_sum_t handoff_base;
  logic [ROOT_BITS-1:0] handoff_evict_root;

  assign apply_accept = !apply_valid | apply_done;
  assign decide_complete = decide_valid & apply_accept
      & (((slow_state == SLOW_IDLE) & quick) | (slow_state == SLOW_COMMIT));

  always_comb begin
    if (slow_state == SLOW_COMMIT) begin
      handoff_target = merge_target;
      handoff_drop = merge_drop;
      handoff_parent = (found_root < found_label) ? found_root : found_label;
      handoff_child = (found_root < found_label) ? found_label : found_root;
      handoff_link = !merge_same;
      handoff_keep = 1'b0;
      handoff_evict = merge_evict;
      handoff_base = merge_data;
    end else begin
      handoff_target = (root_hit | label_hit) ? (root_hits | label_hits) : cut_select;
      handoff_drop = '0;
      handoff_parent = decide_root_less ? decide.root : decide.label;
      handoff_child = decide_root_less ? decide.label : decide.root;
      handoff_link = !decide_same;
      handoff_keep = root_hit | label_hit;
      handoff_evict = !(root_hit | label_hit) & ((entry_valid & entry_dirty & cut_select) != '0);
      handoff_base = prefetch_fast ? prefetch_data : '0;
    end
    handoff_evict_root = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (handoff_target[entry]) begin
        handoff_evict_root = handoff_evict_root | entry_root[entry];
      end
    end
  end

  // apply stage
  logic [ROOT_BITS-1:0] apply_parent;
  logic apply_keep;
  logic apply_add;
  set_sum_t apply_base;
  logic apply_epoch;
  logic apply_parity;
  logic apply_boundary;
  logic [SIZE_BITS-1:0] apply_size;
  logic [8:0] apply_arrival;

  set_data_t spill_data;
  logic link_write;
  logic spill_drain;
  set_data_t target_data;
  set_sum_t base_data;
  set_data_t next_data;

  assign link_write = apply_valid & apply_link;
  assign spill_drain = spill_valid & !(link_write & (bank_of(apply_child) == bank_of(spill_root)))
      & !(label_read & (bank_of(label_read_node) == bank_of(spill_root)));
  assign apply_done = apply_valid & (!apply_evict | !spill_valid | spill_drain);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_written[bank] = (link_write & (bank_of(apply_child) == 2'(bank)))
          | (spill_drain & (bank_of(spill_root) == 2'(bank)));
    end
  end

  // Prefetched set roots. The queue head reads its label's word, and its root's word when that lies
  // in the other bank, so that a set root spilled from the entries still takes the fast path. The
  // read is only issued on a bank that is not written in that cycle, and the word is then kept
  // with every later write to it while the record waits in decide. It is current unless its link
  // or spill is still pending, and a pending word goes the slow way. The decision uses the held
  // copy only, a cycle after the read, because the SRAM's clock-to-output leaves no time to choose
  // the next address from the read data.
  logic label_held;
  logic root_held;
  logic [31:0] label_word_held;
  logic [31:0] root_word_held;
  logic [31:0] label_word;
  logic [31:0] root_word_read;
  logic label_pending;
  logic root_pending;
  logic label_found;
  logic root_found;

  assign label_word = decide_label_read ? parent_read_data[bank_of(decide.label)] : label_word_held;
  assign root_word_read = decide_root_read ? parent_read_data[bank_of(decide.root)]
      : (decide_label_read & decide_same) ? parent_read_data[bank_of(decide.label)]
      : root_word_held;
  assign label_pending = (apply_valid & apply_link & (apply_child == decide.label))
      | (apply_valid & apply_evict & (apply_evict_root == decide.label))
      | (spill_valid & (spill_root == decide.label));
  assign root_pending = (apply_valid & apply_link & (apply_child == decide.root))
      | (apply_valid & apply_evict & (apply_evict_root == decide.root))
      | (spill_valid & (spill_root == decide.root));
  // A word read for the queue head while the record ahead of it is still being decided is kept for
  // the head in the same way, so that the head can be decided in its first cycle in decide.
  logic head_label_read;
  logic head_root_read;
  logic head_label_held;
  logic head_root_held;
  logic head_label_have;
  logic head_root_have;
  logic head_same;
  logic [31:0] head_label_word;
  logic [31:0] head_root_word;
  logic [31:0] head_label_now;
  logic [31:0] head_root_now;

  assign head_same = queue[0].root == queue[0].label;
  assign head_label_have = head_label_held | head_label_read;
  assign head_root_have = head_root_held | head_root_read;

  always_comb begin
    head_label_now = head_label_read ? parent_read_data[bank_of(queue[0].label)] : head_label_word;
    if (link_write & (apply_child == queue[0].label)) begin
      head_label_now = link_word(apply_parent);
    end else if (spill_drain & (spill_root == queue[0].label)) begin
      head_label_now = root_word(spill_data);
    end
    head_root_now = head_root_read ? parent_read_data[bank_of(queue[0].root)]
        : (head_label_read & head_same) ? parent_read_data[bank_of(queue[0].label)]
        : head_root_word;
    if (link_write & (apply_child == queue[0].root)) begin
      head_root_now = link_word(apply_parent);
    end else if (spill_drain & (spill_root == queue[0].root)) begin
      head_root_now = root_word(spill_data);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_label_read <= 1'b0;
      head_root_read <= 1'b0;
      head_label_held <= 1'b0;
      head_root_held <= 1'b0;
      head_label_word <= '0;
      head_root_word <= '0;
    end else begin
      head_label_read <= prefetch_label & !move;
      head_root_read <= prefetch_root & !move;
      head_label_held <= head_label_have & !move;
      head_root_held <= head_root_have & !move;
      head_label_word <= head_label_now;
      head_root_word <= head_root_now;
    end
  end

  assign label_found = label_held & !label_word_held[31] & !label_pending;
  assign root_found = (root_held | (label_held & decide_same)) & !root_word_held[31] & !root_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      label_held <= 1'b0;
      root_held <= 1'b0;
      label_word_held <= '0;
      root_word_held <= '0;
    end else begin
      label_held <= (decide_label_read | label_held) & !decide_complete;
      root_held <= (decide_root_read | root_held) & !decide_complete;
      label_word_held <= label_word;
      if (link_write & (apply_child == decide.label)) begin
        label_word_held <= link_word(apply_parent);
      end else if (spill_drain & (spill_root == decide.label)) begin
        label_word_held <= root_word(spill_data);
      end
      root_word_held <= root_word_read;
      if (link_write & (apply_child == decide.root)) begin
        root_word_held <= link_word(apply_parent);
      end else if (spill_drain & (spill_root == decide.root)) begin
        root_word_held <= root_word(spill_data);
      end
      if (move) begin
        label_held <= head_label_have;
        root_held <= head_root_have;
        label_word_held <= head_label_now;
        root_word_held <= head_root_now;
      end
    end
  end

  // The first step of each find starts from the word read ahead, when that word is current.
  logic label_usable;
  logic root_usable;

  assign label_usable = label_held & !label_pending;
  assign root_usable = (root_held | (label_held & decide_same)) & !root_pending;
  assign held_step = (slow_state == SLOW_ISSUE) & find_first & (node_hits == '0) & !node_fresh
      & (find_label ? label_usable : root_usable);
  assign held_word = find_label ? label_word_held : root_word_held;

  // The root's step is taken in the cycle that sends the record to the slow path.
  assign root_start_found = !decide_root_valid | (root_usable & !root_hit & !root_word_held[31]);
  assign root_start_link = decide_root_valid & root_usable & !root_hit & root_word_held[31];
  assign root_start_data = decide_root_valid ? root_word_held[25:9] : '0;
  assign root_start_node = root_word_held[ROOT_BITS-1:0];

  // one side read as a set root, the other side fresh or the same root
  assign prefetch_fast = !root_hit & !label_hit
      & ((decide_same & decide_root_valid & root_found)
      | (!decide_root_valid & decide_label_valid & label_found)
      | (decide_root_valid & root_found & !decide_label_valid));
  assign prefetch_data = decide_root_valid ? root_word_held[25:9] : label_word_held[25:9];
  assign quick = fast | prefetch_fast;

  // The label read goes ahead of a spill, which can wait in its register, unless the apply stage
  // is waiting for that spill to drain. A record whose label could not be read while it was the
  // queue head reads it once from decide before it takes the slow path.
  logic prefetch_slot;
  logic spill_first;
  logic [3:0] label_bank_free;

  always_comb begin
    spill_first = spill_valid & apply_valid & apply_evict;
    for (int bank = 0; bank < 4; bank++) begin
      label_bank_free[bank] = !(spill_first & (bank_of(spill_root) == 2'(bank)))
          & !(link_write & (bank_of(apply_child) == 2'(bank)));
    end
  end

  assign label_read_node = label_retry ? decide.label : queue[0].label;
  assign label_retry = decide_valid & (slow_state == SLOW_IDLE) & !quick & !decide_label_read
      & !label_held & decide_label_valid & !label_hit & label_bank_free[bank_of(decide.label)];
  assign prefetch_slot = (queue_count != 3'd0) & !label_retry
      & ((slow_state == SLOW_IDLE) | (slow_state == SLOW_COMMIT));
  assign prefetch_label = prefetch_slot & !head_label_have & label_bank_free[bank_of(queue[0].label)];
  assign label_read = label_retry | prefetch_label;
  assign prefetch_root = prefetch_slot & !head_root_have
      & (bank_of(queue[0].root) != bank_of(queue[0].label))
      & !bank_written[bank_of(queue[0].root)];

  always_comb begin
    target_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (apply_target[entry]) begin
        target_data = target_data | entry_data[entry];
      end
    end
    base_data = apply_keep ? target_data.sum : apply_base;
    next_data.sum.parity = base_data.parity ^ (apply_add & apply_parity);
    next_data.sum.boundary = base_data.boundary | (apply_add & apply_boundary);
    next_data.sum.size = add_size(base_data.size, apply_add ? apply_size : '0);
    next_data.newest = apply_arrival;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_valid <= 1'b0;
      apply_target <= '0;
      apply_link <= 1'b0;
      apply_parent <= '0;
      apply_child <= '0;
      apply_keep <= 1'b0;
      apply_add <= 1'b0;
      apply_evict <= 1'b0;
      apply_evict_root <= '0;
      apply_base <= '0;
      apply_epoch <= 1'b0;
      apply_parity <= 1'b0;
      apply_boundary <= 1'b0;
      apply_size <= '0;
      apply_arrival <= '0;
    end else if (decide_complete) begin
      apply_valid <= 1'b1;
      apply_target <= handoff_target;
      apply_link <= handoff_link;
      apply_parent <= handoff_parent;
      apply_child <= handoff_child;
      apply_keep <= handoff_keep;
      apply_add <= !decide_root_counted;
      apply_evict <= handoff_evict;
      apply_evict_root <= handoff_evict_root;
      apply_base <= handoff_base;
      apply_epoch <= decide.root[ROOT_BITS-1];
      apply_parity <= decide.parity;
      apply_boundary <= decide.boundary;
      apply_size <= decide.size;
      apply_arrival <= decide.arrival;
    end else if (apply_done) begin
      apply_valid <= 1'b0;
    end else if (link_write) begin
      // the spill drains next cycle, and the link must not take its bank again
      apply_link <= 1'b0;
    end
  end

  // Dirty entries of an epoch whose links have all closed are written back one a cycle, so the
  // emitter can start without waiting for an idle union unit.
  logic [1:0] epoch_in_flight;
  logic [ENTRIES-1:0] flush_candidates;
  logic [ENTRIES-1:0] flush_select;
  logic flush;
  logic [ROOT_BITS-1:0] flush_root;
  set_data_t flush_data;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      epoch_in_flight[half] = (decide_valid & (decide.root[ROOT_BITS-1] == half[0]))
          | (apply_valid & (apply_epoch == half[0]));
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        epoch_in_flight[half] = epoch_in_flight[half]
            | ((queue_count > 3'(index)) & (queue[index].root[ROOT_BITS-1] == half[0]));
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      flush_candidates[entry] = entry_valid[entry] & entry_dirty[entry]
          & epoch_closed[entry_root[entry][ROOT_BITS-1]]
          & !epoch_in_flight[entry_root[entry][ROOT_BITS-1]];
    end
    flush_select = flush_candidates & (~flush_candidates + 1'b1);
    flush = (flush_candidates != '0) & !spill_valid & !(apply_valid & apply_evict)
        & (slow_state == SLOW_IDLE);
    flush_root = '0;
    flush_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (flush_select[entry]) begin
        flush_root = flush_root | entry_root[entry];
        flush_data = flush_data | entry_data[entry];
      end
    end
  end

  // spill register
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_valid <= 1'b0;
      spill_root <= '0;
      spill_data <= '0;
    end else if (apply_done & apply_evict) begin
      spill_valid <= 1'b1;
      spill_root <= apply_evict_root;
      spill_data <= target_data;
    end else if (flush) begin
      spill_valid <= 1'b1;
      spill_root <= flush_root;
      spill_data <= flush_data;
    end else if (spill_drain) begin
      spill_valid <= 1'b0;
    end
  end

  // entry updates
  logic [ENTRIES-1:0] clear_entries;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      clear_entries[entry] = clear_half[entry_root[entry][ROOT_BITS-1]] | clear_all;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
        entry_root[entry] <= '0;
      end else if (decide_complete & handoff_target[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_dirty[entry] <= 1'b1;
        entry_root[entry] <= handoff_parent;
      end else if ((decide_complete & handoff_drop[entry]) | clear_entries[entry]) begin
        entry_valid[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
      end else if (flush & flush_select[entry]) begin
        entry_dirty[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_data[entry] <= '0;
      end else if (apply_done & apply_target[entry]) begin
        entry_data[entry] <= next_data;
      end
    end
  end

  // parent store ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      parent_enable[bank] = 1'b0;
      parent_write[bank] = 1'b0;
      parent_address[bank] = find_node[8:1];
      parent_write_data[bank] = '0;
      if (link_write & (bank_of(apply_child) == 2'(bank))) begin
        parent_enable[bank] = 1'b1;
        parent_write[bank] = 1'b1;
        parent_address[bank] = apply_child[8:1];
        parent_write_data[bank] = link_word(apply_parent);
      end else if (spill_drain & (bank_of(spill_root) == 2'(bank))) begin
        parent_enable[bank] = 1'b1;
        parent_write[bank] = 1'b1;
        parent_address[bank] = spill_root[8:1];
        parent_write_data[bank] = root_word(spill_data);
      end else if (slow_read & (bank_of(find_node) == 2'(bank))) begin
        parent_enable[bank] = 1'b1;
      end else if (label_read & (bank_of(label_read_node) == 2'(bank))) begin
        parent_enable[bank] = 1'b1;
        parent_address[bank] = label_read_node[8:1];
      end else if (prefetch_root & (bank_of(queue[0].root) == 2'(bank))) begin
        parent_enable[bank] = 1'b1;
        parent_address[bank] = queue[0].root[8:1];
      end
    end
  end

  // status
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      busy[half] = epoch_in_flight[half]
          | (spill_valid & (spill_root[ROOT_BITS-1] == half[0]));
      for (int entry = 0; entry < ENTRIES; entry++) begin
        busy[half] = busy[half] | (entry_valid[entry] & entry_dirty[entry]
            & (entry_root[entry][ROOT_BITS-1] == half[0]));
      end
    end
  end

  assign idle = (busy == 2'b00) & (slow_state == SLOW_IDLE);

endmodule
