// Result emitter for the finished windows.
// Every root that a window used is read once in the parent store, up to two a cycle on banks that
// the union unit did not ask for, and each set word found is a set root with the head of its member
// tree. The emitted sets wait in a ring of 32 in window order, so that the scan ends early and
// frees the window's half while the walks go on, and the next window's scan may run meanwhile. Each
// tree is walked from its head with one descriptor read a member, and the words go into an output
// queue of eight, the last one of a window marked as it is read.
module cmu_emitter
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic start,
  input  logic start_epoch,
  output logic [1:0] released,
  output logic [1:0] done,
  output logic idle,

  input  logic [(1 << ROOT_BITS)-1:0] root_used,

  output logic [3:0] desc_enable,
  output logic [3:0][7:0] desc_address,
  input  logic [3:0][63:0] desc_read_data,
  input  logic [3:0] desc_taken,
  output logic [3:0] parent_enable,
  output logic [3:0][7:0] parent_address,
  input  logic [3:0][31:0] parent_read_data,
  input  logic [3:0] parent_busy,

  output logic result_valid,
  output logic [63:0] result_data,
  input  logic result_ready,
  output logic odd_set
);

  localparam int OUT_DEPTH = 8;
  localparam int OUT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int SETS = 32;
  localparam int SET_BITS = $clog2(SETS + 1);
  localparam int SET_INDEX = $clog2(SETS);
  localparam int STACK = 10;
  localparam int STACK_BITS = $clog2(STACK + 1);

  // The set root is taken from the head's descriptor, which holds the root of its decision.
  typedef struct packed {
    logic epoch;
    logic [9:0] head;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
  } set_t;

  // windows held
  // At most two windows are held, the one whose words go out and the next one, whose scan may
  // start once the last one's scan is over. first_epoch is the older one.
  logic [1:0] active;
  logic [1:0] scanned;
  logic first_epoch;
  logic scanning;
  logic scan_epoch;

  // roots of the epoch, in two lanes by root bit 0
  // Each lane looks at the group of sixteen roots at its cursor, takes the first used one into its
  // candidate register and moves on past it, or past the group when none is used. A lane waits
  // while the bank of its root was asked for or held by the union unit in the last cycle.
  localparam int GROUP = 16;

  logic [1:0][8:0] cursor;
  logic [1:0] pick_any;
  logic [1:0][7:0] pick;
  logic [1:0] candidate;
  logic [1:0][7:0] candidate_word;
  logic [1:0] issue;
  logic [1:0] issued;
  logic [1:0][7:0] issued_word;
  logic scan_room;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [GROUP-1:0] group;

      for (int index = 0; index < GROUP; index++) begin
        group[index] = !cursor[lane][8] & (4'(index) >= cursor[lane][3:0])
            & root_used[{scan_epoch, cursor[lane][7:4], 4'(index), lane[0]}];
      end
      pick_any[lane] = group != '0;
      pick[lane] = {cursor[lane][7:4], 4'd0};
      for (int index = GROUP - 1; index >= 0; index--) begin
        if (group[index]) begin
          pick[lane] = {cursor[lane][7:4], 4'(index)};
        end
      end
    end
  end

  // End of the scan. Once every used root has been read, the window no longer needs its half of
  // the parent store or its valid bits, and the half is released to the window after next while
  // the walks go on. Its sets are all in the ring by then.
  logic scan_over;

  assign scan_over = cursor[0][8] & cursor[1][8] & (candidate == '0) & (issued == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      scanning <= 1'b0;
      scan_epoch <= 1'b0;
      released <= '0;
    end else begin
      released <= '0;
      if (start) begin
        scanning <= 1'b1;
        scan_epoch <= start_epoch;
      end else if (scanning & scan_over) begin
        scanning <= 1'b0;
        released[scan_epoch] <= 1'b1;
      end
    end
  end

  // set words found, waiting for the walk
  set_t set_queue [SETS];
  logic [SET_BITS-1:0] set_count;
  logic [SET_INDEX:0] set_read;
  logic [SET_INDEX:0] set_write;
  set_t set_next;
  logic set_ready;
  logic [1:0] found;
  set_t [1:0] found_set;
  logic set_take;
  logic [1:0] withheld;
  logic [1:0][1:0] odd_count;
  logic odd_epoch;
  logic [1:0][1:0] issued_bank;

  // Room is a cycle old, so it leaves space for the sets of three cycles of reads. The scan also
  // waits while the last window still has withheld sets to count, because the count steps by one
  // a cycle over both windows.
  logic set_room;

  assign scan_room = set_room & (odd_count[scan_epoch] <= 2'd1) & (odd_count[!scan_epoch] == '0);

  always_comb begin
    parent_enable = '0;
    parent_address = '0;
    for (int lane = 0; lane < 2; lane++) begin
      issue[lane] = scanning & !start & candidate[lane] & scan_room
          & !parent_busy[{candidate_word[lane][0], lane[0]}];
      parent_enable[{candidate_word[lane][0], lane[0]}] = issue[lane];
      parent_address[{candidate_word[lane][0], lane[0]}] = {scan_epoch, candidate_word[lane][7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor <= '0;
      candidate <= '0;
      candidate_word <= '0;
      issued <= '0;
      issued_word <= '0;
      issued_bank <= '0;
    end else if (start) begin
      cursor <= '0;
      candidate <= '0;
      issued <= '0;
    end else begin
      issued <= issue;
      issued_word <= candidate_word;
      for (int lane = 0; lane < 2; lane++) begin
        issued_bank[lane] <= {candidate_word[lane][0], lane[0]};
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (scanning & (!candidate[lane] | issue[lane])) begin
          candidate[lane] <= pick_any[lane];
          candidate_word[lane] <= pick[lane];
          if (!cursor[lane][8]) begin
            cursor[lane] <= pick_any[lane] ? {1'b0, pick[lane]} + 9'd1
                : {cursor[lane][8:4] + 5'd1, 4'd0};
          end
        end
      end
    end
  end

  // Every used root has been written in this window, as a link or as a set word. An emitted set
  // waits for the walk, and a withheld one is counted, one a cycle.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] data;

      data = parent_read_data[issued_bank[lane]];
      found[lane] = issued[lane] & !data[31] & (!data[26] | data[25]);
      withheld[lane] = issued[lane] & !data[31] & data[26] & !data[25];
      found_set[lane] = '{
        epoch: scan_epoch,
        head: data[9:0],
        boundary: data[25],
        size: data[24:10]
      };
    end
  end

  // The sets wait in a ring with a read and a write count, so that the taking of a set and the
  // sets found each reach only their own count, and the fill comes from flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      set_read <= '0;
      set_write <= '0;
      set_room <= 1'b0;
      for (int index = 0; index < SETS; index++) begin
        set_queue[index] <= '0;
      end
    end else begin
      set_read <= set_take ? set_read + 1'b1 : set_read;
      set_write <= (found == 2'b11) ? set_write + 2'd2 : (found != '0) ? set_write + 1'b1 : set_write;
      set_room <= set_count <= SET_BITS'(SETS - 6);
      if (found[0]) begin
        set_queue[set_write[SET_INDEX-1:0]] <= found_set[0];
      end
      if (found[1]) begin
        set_queue[set_write[SET_INDEX-1:0] + SET_INDEX'(found[0])] <= found_set[1];
      end
    end
  end

  assign set_count = SET_BITS'(set_write - set_read);
  assign set_ready = set_write != set_read;
  assign set_next = set_queue[set_read[SET_INDEX-1:0]];

  // withheld sets, counted per window
  assign odd_epoch = (odd_count[first_epoch] != '0) ? first_epoch : !first_epoch;
  assign odd_set = odd_count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      odd_count <= '0;
    end else begin
      for (int epoch = 0; epoch < 2; epoch++) begin
        odd_count[epoch] <= odd_count[epoch] - 2'(odd_set & (odd_epoch == epoch[0]))
            + ((scan_epoch == epoch[0]) ? 2'(withheld[0]) + 2'(withheld[1]) : 2'd0);
      end
    end
  end

  // member tree walks
  // Two walks run at once, each on its own set, so that the words of a window can leave up to two a
  // cycle while the port takes one. A walk takes its next member from the read data in the cycle
  // they arrive, so that a chain of members costs one read each. A member's first child is walked
  // first and its second child waits on the walk's stack, which the children's ranks keep to one
  // entry a rank. Walk 0 has the first pick of the descriptor banks and of the next set. A bank
  // that a queued descriptor write has taken back is left to it for the cycle. A descriptor's
  // number gives its bank in [1:0] and its word in [9:2].
  //
  // Bit 9 of both roots in a stored descriptor is the window's epoch, and the store keeps the
  // children's valid flags there instead, the first child's in the set root and the second's in the
  // member root. The words get the epoch back here.
  localparam int WALKS = 2;

  logic walk_epoch;
  logic [WALKS-1:0] walking;
  set_t walk_set [WALKS];
  logic [WALKS-1:0] reading_head;
  logic [WALKS-1:0][ROOT_BITS-2:0] walk_root;
  logic [WALKS-1:0][ROOT_BITS-1:0] set_root;
  logic [WALKS-1:0] reading;
  logic [WALKS-1:0][9:0] read_node;
  logic [WALKS-1:0] held;
  logic [WALKS-1:0][9:0] held_node;
  logic [9:0] stack [WALKS][STACK];
  logic [WALKS-1:0][STACK_BITS-1:0] stack_count;

  logic [WALKS-1:0][63:0] data;
  logic [WALKS-1:0] first_child;
  logic [WALKS-1:0] second_child;
  logic [WALKS-1:0] next_valid;
  logic [WALKS-1:0][9:0] next_node;
  logic [WALKS-1:0] push_second;
  logic [WALKS-1:0] pop_stack;
  logic [WALKS-1:0] last_member;
  logic [WALKS-1:0] window_last;
  logic [WALKS-1:0] unsure;
  logic [WALKS-1:0] ends;
  logic [WALKS-1:0] give;
  logic [WALKS-1:0][63:0] word;
  logic [WALKS-1:0] wants;
  logic [WALKS-1:0][9:0] want_node;
  logic [WALKS-1:0] go;
  logic [WALKS-1:0] begins;
  logic [WALKS-1:0][9:0] go_node;
  logic room;
  logic sets_left;
  logic walk_scanned;

  logic [OUT_BITS-1:0] out_count;

  assign room = out_count <= OUT_BITS'(OUT_DEPTH - 4);

  // The ring holds the walked window's sets ahead of the next one's, so the walked window has
  // sets left while the next set is its own.
  assign sets_left = set_ready & (set_next.epoch == walk_epoch);
  assign walk_scanned = scanned[walk_epoch];

  // end of a window
  // A member with nothing left to walk is the window's last one when no set of the window is left
  // in the ring and the other walk is idle or ends in the same cycle (walk 1's word goes out
  // second). That needs the window's scan to be over. While it still runs, the walk reads the
  // member again a cycle later instead of giving its word, until the scan ends or finds another
  // set of the window. The ring is then empty, so the walk cannot take a new set meanwhile, and
  // the choice of the next read does not wait for this decision.
  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      data[walk] = desc_read_data[read_node[walk][1:0]];
      first_child[walk] = data[walk][W_SET_ROOT_HI];
      second_child[walk] = data[walk][W_MEMBER_HI];
      push_second[walk] = reading[walk] & first_child[walk] & second_child[walk];
      pop_stack[walk] = reading[walk] & !first_child[walk] & (stack_count[walk] != '0);
      next_valid[walk] = reading[walk] & (first_child[walk] | (stack_count[walk] != '0));
      next_node[walk] = first_child[walk] ? data[walk][19:10] : stack[walk][stack_count[walk] - 1'b1];
      last_member[walk] = reading[walk] & !next_valid[walk];
    end

    window_last[0] = last_member[0] & !sets_left & !walking[1];
    window_last[1] = last_member[1] & !sets_left & (!walking[0] | last_member[0]);
    for (int walk = 0; walk < WALKS; walk++) begin
      unsure[walk] = window_last[walk] & !walk_scanned;
      ends[walk] = last_member[walk] & !unsure[walk];
      give[walk] = reading[walk] & !unsure[walk];

      word[walk] = '0;
      set_root[walk] = {walk_epoch, reading_head[walk] ? data[walk][W_SET_ROOT_HI-1:W_SET_ROOT_LO]
          : walk_root[walk]};
      word[walk][W_SET_ROOT_HI:W_SET_ROOT_LO] = set_root[walk];
      word[walk][W_MEMBER_HI] = walk_epoch;
      word[walk][W_MEMBER_HI-1:W_RLAST_LO] = data[walk][W_MEMBER_HI-1:W_RLAST_LO];
      word[walk][W_SIZE_HI:W_SIZE_LO] = walk_set[walk].size;
      word[walk][W_BOUNDARY] = walk_set[walk].boundary;
      word[walk][W_LAST_OF_SET] = !next_valid[walk];
      word[walk][W_LAST_OF_WINDOW] = window_last[walk];

      wants[walk] = next_valid[walk] | (!reading[walk] & held[walk]);
      want_node[walk] = next_valid[walk] ? next_node[walk] : held_node[walk];
    end
  end

  // One read a bank a cycle, walk 0 first, and at most one new set a cycle. The next window's
  // first set waits until the other walk is idle in its flops, so that no word of the last window
  // can follow it.
  //
  // A walk idle in its flops takes the next set, walk 0 first. A walk that reads its last member
  // takes it at once only when the other walk could not take it from its flops: walk 0 while walk
  // 1 walks or the set is the next window's, walk 1 only for the next window's first set while
  // walk 0 is idle. So walk 1's choice never waits for walk 0's read data except through the bank
  // clash, and a window still starts in the cycle its last walk ends.
  logic [WALKS-1:0] free;
  logic [WALKS-1:0] may_take;
  logic [WALKS-1:0] chains;
  logic idle_take;

  always_comb begin
    logic same;

    same = set_next.epoch == walk_epoch;
    for (int walk = 0; walk < WALKS; walk++) begin
      free[walk] = !walking[walk] & !held[walk];
      may_take[walk] = free[walk] & set_ready & (same | !walking[WALKS - 1 - walk]);
    end
    chains[0] = last_member[0] & set_ready & !(free[1] & same) & (same | !walking[1]);
    chains[1] = last_member[1] & set_ready & !walking[0] & !same;
    idle_take = may_take[0] & room & !desc_taken[set_next.head[1:0]];
  end

  always_comb begin
    go = '0;
    begins = '0;
    go_node = want_node;
    for (int walk = 0; walk < WALKS; walk++) begin
      logic [9:0] node;
      logic taking;
      logic clash;

      taking = chains[walk] | (may_take[walk] & ((walk == 0) | !idle_take));
      node = taking ? set_next.head : want_node[walk];
      clash = ((walk == 1) & go[0] & (go_node[0][1:0] == node[1:0])) | desc_taken[node[1:0]];
      if (room & !clash) begin
        if (wants[walk]) begin
          go[walk] = 1'b1;
        end else if (taking) begin
          go[walk] = 1'b1;
          begins[walk] = 1'b1;
        end
      end
      go_node[walk] = node;
    end
    set_take = begins != '0;
  end

  always_comb begin
    desc_enable = '0;
    desc_address = '0;
    for (int walk = WALKS - 1; walk >= 0; walk--) begin
      if (go[walk]) begin
        desc_enable[go_node[walk][1:0]] = 1'b1;
        desc_address[go_node[walk][1:0]] = go_node[walk][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_epoch <= 1'b0;
      walking <= '0;
      reading <= '0;
      reading_head <= '0;
      held <= '0;
      stack_count <= '0;
    end else begin
      reading <= go;
      reading_head <= begins;
      read_node <= go_node;
      if (set_take) begin
        walk_epoch <= set_next.epoch;
      end
      for (int walk = 0; walk < WALKS; walk++) begin
        if (reading_head[walk]) begin
          walk_root[walk] <= data[walk][W_SET_ROOT_HI-1:W_SET_ROOT_LO];
        end
        // A free walk loads the next set whether it takes it or not, so that the load does not
        // wait for the bank choice. A walk that reads its last member again never sees a set here.
        if ((!walking[walk] | last_member[walk]) & set_ready) begin
          walk_set[walk] <= set_next;
        end
        if (begins[walk]) begin
          walking[walk] <= 1'b1;
        end else if (ends[walk]) begin
          walking[walk] <= 1'b0;
        end
        if (unsure[walk]) begin
          held[walk] <= 1'b1;
          held_node[walk] <= read_node[walk];
        end else if (wants[walk] & !go[walk]) begin
          held[walk] <= 1'b1;
          held_node[walk] <= want_node[walk];
        end else if (go[walk]) begin
          held[walk] <= 1'b0;
        end
        if (push_second[walk]) begin
          stack[walk][stack_count[walk]] <= data[walk][9:0];
          stack_count[walk] <= stack_count[walk] + 1'b1;
        end else if (pop_stack[walk]) begin
          stack_count[walk] <= stack_count[walk] - 1'b1;
        end
      end
    end
  end

  // output queue
  // Up to two words go into the queue a cycle, walk 0's first. Every word read is written, and
  // one that is read again is left out of the count, which keeps the read data off the write
  // enables. Such a word is always the last one written in its cycle, because the other walk is
  // then idle or gives its word first.
  logic [1:0] write_count;
  logic [1:0] push_count;
  logic [1:0][63:0] push_word;
  logic pop;
  logic [63:0] out_word [OUT_DEPTH];

  assign write_count = 2'(reading[0]) + 2'(reading[1]);
  assign push_count = 2'(give[0]) + 2'(give[1]);
  assign push_word[0] = reading[0] ? word[0] : word[1];
  assign push_word[1] = word[1];
  assign pop = (out_count != '0) & result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      for (int index = 0; index < OUT_DEPTH; index++) begin
        out_word[index] <= '0;
      end
    end else begin
      logic [OUT_BITS-1:0] kept;

      kept = out_count - OUT_BITS'(pop);
      out_count <= kept + OUT_BITS'(push_count);
      for (int index = 0; index < OUT_DEPTH; index++) begin
        if (pop & (index < OUT_DEPTH - 1)) begin
          out_word[index] <= out_word[index + 1];
        end
        for (int slot = 0; slot < 2; slot++) begin
          if ((slot < write_count) & (kept + OUT_BITS'(slot) == OUT_BITS'(index))) begin
            out_word[index] <= push_word[slot];
          end
        end
      end
    end
  end

  // window state
  // The older window is done once its scan is over, its sets have all been walked and its withheld
  // sets counted. Its last word is then in the queue.
  logic first_done;

  assign first_done = active[first_epoch] & scanned[first_epoch]
      & !(set_ready & (set_next.epoch == first_epoch))
      & !((walking != '0) & (walk_epoch == first_epoch)) & (odd_count[first_epoch] == '0);

  always_comb begin
    done = '0;
    done[first_epoch] = first_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      scanned <= '0;
      first_epoch <= 1'b0;
    end else begin
      if (first_done) begin
        active[first_epoch] <= 1'b0;
        first_epoch <= !first_epoch;
      end
      if (scanning & scan_over & !start) begin
        scanned[scan_epoch] <= 1'b1;
      end
      if (start) begin
        active[start_epoch] <= 1'b1;
        scanned[start_epoch] <= 1'b0;
        if (!active[!start_epoch] | (first_done & (first_epoch == !start_epoch))) begin
          first_epoch <= start_epoch;
        end
      end
    end
  end

  assign result_valid = out_count != '0;
  assign result_data = out_word[0];
  assign idle = (active == '0) & (out_count == '0);

endmodule
