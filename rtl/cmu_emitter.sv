// Result emitter for one finished window.
// Members are read from the descriptor store two at a time, in arrival order, into a window of
// ten. Each member starts its find at the set root of its decision. A small table of resolved
// finds, looked up as the descriptor arrives, gives most members their set at once, and the
// others follow the parent words with one read a cycle on each of the epoch's two parent banks,
// where every member at the node read takes the word. Up to two resolved members leave the head
// each cycle into an output queue of sixteen words, and the last word of the window is held back
// by one so that it can carry last_of_window.
module cmu_emitter
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic start,
  input  logic start_epoch,
  input  logic [9:0] start_count,
  output logic busy,
  output logic done,
  output logic idle,

  output logic [3:0] desc_enable,
  output logic [7:0] desc_address,
  input  logic [3:0][63:0] desc_read_data,
  output logic [3:0] parent_enable,
  output logic [3:0][7:0] parent_address,
  input  logic [3:0][31:0] parent_read_data,

  output logic result_valid,
  output logic [63:0] result_data,
  input  logic result_ready,
  output logic odd_set
);

  localparam int MEMBERS = 10;
  localparam int OUT_DEPTH = 16;
  localparam int OUT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int FINDS = 4;
  localparam int MEMBER_BITS = W_MEMBER_HI - W_RLAST_LO + 1;
  localparam int COUNT_BITS = $clog2(MEMBERS + 1);

  typedef struct packed {
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [8:0] newest;
  } set_data_t;

  // A member waits for its descriptor, needs or waits for a parent read, or holds its set word.
  typedef enum logic [1:0] {
    MEMBER_DESC,
    MEMBER_NEED,
    MEMBER_WAIT,
    MEMBER_WORD
  } member_state_t;

  typedef struct packed {
    member_state_t state;
    logic odd;
    logic [MEMBER_BITS-1:0] fields;
    logic [8:0] start;
    logic [8:0] node;
    set_data_t word;
  } member_t;

  typedef struct packed {
    logic [8:0] start;
    logic [8:0] root;
    set_data_t word;
  } find_t;

  logic epoch;
  logic [9:0] total;
  logic [9:0] read_index;
  logic [9:0] retire_index;
  member_t member [MEMBERS];
  logic [COUNT_BITS-1:0] member_count;
  logic [COUNT_BITS-1:0] enter_base;
  logic [1:0] enter_count;
  logic [1:0] retire_count;

  // descriptor reads, a pair of arrival numbers a cycle
  logic desc_issue;
  logic desc_pair;

  assign desc_pair = (total - read_index) > 10'd1;
  assign desc_issue = busy & (read_index != total) & (enter_base <= COUNT_BITS'(MEMBERS - 2));
  assign desc_address = read_index[8:1];

  always_comb begin
    desc_enable = '0;
    desc_enable[{epoch, 1'b0}] = desc_issue;
    desc_enable[{epoch, 1'b1}] = desc_issue & desc_pair;
  end

  // read data of the epoch's two banks
  logic [1:0][63:0] desc_lane;
  logic [1:0][31:0] parent_lane;

  assign desc_lane[0] = desc_read_data[{epoch, 1'b0}];
  assign desc_lane[1] = desc_read_data[{epoch, 1'b1}];
  assign parent_lane[0] = parent_read_data[{epoch, 1'b0}];
  assign parent_lane[1] = parent_read_data[{epoch, 1'b1}];

  // resolved finds
  // Every set word read is kept with the node where its member started, so that later members
  // of the same set need no read. The table is emptied at the start of each window.
  logic [FINDS-1:0] find_valid;
  find_t find [FINDS];
  logic [1:0] find_hit;
  find_t [1:0] find_match;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [8:0] node;

      node = desc_lane[lane][W_SET_ROOT_LO+8:W_SET_ROOT_LO];
      find_hit[lane] = 1'b0;
      find_match[lane] = '0;
      for (int index = 0; index < FINDS; index++) begin
        if (find_valid[index] & (find[index].start == node)) begin
          find_hit[lane] = 1'b1;
          find_match[lane] = find_match[lane] | find[index];
        end
      end
    end
  end

  // parent reads, oldest member first on each of the epoch's banks
  logic [MEMBERS-1:0] request;
  logic [1:0][MEMBERS-1:0] grant;
  logic [1:0][8:0] issue_node;
  logic [1:0][8:0] issue_start;
  logic [1:0] issued;
  logic [1:0][8:0] issued_node;
  logic [1:0][8:0] issued_start;

  always_comb begin
    for (int index = 0; index < MEMBERS; index++) begin
      request[index] = (member_count > COUNT_BITS'(index)) & (member[index].state == MEMBER_NEED);
    end
    for (int lane = 0; lane < 2; lane++) begin
      grant[lane] = '0;
      issue_node[lane] = '0;
      issue_start[lane] = '0;
      for (int index = MEMBERS - 1; index >= 0; index--) begin
        if (request[index] & (member[index].node[0] == lane[0])) begin
          grant[lane] = '0;
          grant[lane][index] = 1'b1;
        end
      end
      for (int index = 0; index < MEMBERS; index++) begin
        if (grant[lane][index]) begin
          issue_node[lane] = issue_node[lane] | member[index].node;
          issue_start[lane] = issue_start[lane] | member[index].start;
        end
      end
    end
  end

  always_comb begin
    parent_enable = '0;
    parent_address = '0;
    for (int lane = 0; lane < 2; lane++) begin
      parent_enable[{epoch, lane[0]}] = grant[lane] != '0;
      parent_address[{epoch, lane[0]}] = issue_node[lane][8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      issued_node <= '0;
      issued_start <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        issued[lane] <= busy & (grant[lane] != '0);
      end
      issued_node <= issue_node;
      issued_start <= issue_start;
    end
  end

  // A set word that comes back goes into the table under the node where its reader started.
  logic [1:0] found;
  logic [$clog2(FINDS)-1:0] find_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      found[lane] = issued[lane] & !parent_lane[lane][31];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      find_valid <= '0;
      find_next <= '0;
      for (int index = 0; index < FINDS; index++) begin
        find[index] <= '0;
      end
    end else if (start) begin
      find_valid <= '0;
    end else begin
      if (found[0]) begin
        find_valid[find_next] <= 1'b1;
        find[find_next] <= '{start: issued_start[0], root: issued_node[0], word: parent_lane[0][25:0]};
      end
      if (found[1]) begin
        find_valid[find_next + $clog2(FINDS)'(found[0])] <= 1'b1;
        find[find_next + $clog2(FINDS)'(found[0])] <= '{start: issued_start[1], root: issued_node[1],
            word: parent_lane[1][25:0]};
      end
      find_next <= find_next + $clog2(FINDS)'(found[0]) + $clog2(FINDS)'(found[1]);
    end
  end

  // resolution at the head
  logic [1:0] resolved;
  logic [1:0] emit;
  logic [1:0] last_of_set;
  logic [1:0] closes_odd;
  logic [1:0][63:0] word;
  logic [1:0] retire;
  logic [1:0] give;
  logic [OUT_BITS-1:0] out_count;
  logic [OUT_BITS-1:0] out_room;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      resolved[index] = (member_count > COUNT_BITS'(index)) & (member[index].state == MEMBER_WORD);
      emit[index] = !member[index].word.parity | member[index].word.boundary;
      last_of_set[index] = (retire_index[8:0] + 9'(index)) == member[index].word.newest;
      closes_odd[index] = !emit[index] & last_of_set[index];
      word[index] = '0;
      word[index][W_SET_ROOT_HI:W_SET_ROOT_LO] = {epoch, member[index].node};
      word[index][W_MEMBER_HI:W_RLAST_LO] = member[index].fields;
      word[index][W_SIZE_HI:W_SIZE_LO] = member[index].word.size;
      word[index][W_BOUNDARY] = member[index].word.boundary;
      word[index][W_LAST_OF_SET] = last_of_set[index];
    end
    // Two members leave together when the queue has room for both words, and not when both close
    // an odd set, because the set counter takes one a cycle.
    out_room = OUT_BITS'(OUT_DEPTH) - out_count;
    retire[0] = resolved[0] & (!emit[0] | (out_room != '0));
    retire[1] = retire[0] & resolved[1] & !(closes_odd[0] & closes_odd[1])
        & (!emit[1] | (out_room > OUT_BITS'(emit[0])));
    retire_count = {1'b0, retire[0]} + {1'b0, retire[1]};
    give[0] = retire[0] & emit[0];
    give[1] = retire[1] & emit[1];
  end

  assign odd_set = (retire[0] & closes_odd[0]) | (retire[1] & closes_odd[1]);

  // member window
  member_t member_next [MEMBERS];

  always_comb begin
    for (int index = 0; index < MEMBERS; index++) begin
      logic lane;
      logic taken;

      member_next[index] = member[index];
      lane = member[index].node[0];
      taken = issued[lane] & (issued_node[lane] == member[index].node);
      case (member[index].state)
        MEMBER_DESC: begin
          member_next[index].fields = desc_lane[member[index].odd][W_MEMBER_HI:W_RLAST_LO];
          member_next[index].start = desc_lane[member[index].odd][W_SET_ROOT_LO+8:W_SET_ROOT_LO];
          if (find_hit[member[index].odd]) begin
            member_next[index].state = MEMBER_WORD;
            member_next[index].node = find_match[member[index].odd].root;
            member_next[index].word = find_match[member[index].odd].word;
          end else begin
            member_next[index].state = MEMBER_NEED;
            member_next[index].node = desc_lane[member[index].odd][W_SET_ROOT_LO+8:W_SET_ROOT_LO];
          end
        end
        MEMBER_NEED, MEMBER_WAIT: begin
          // Every member at the node read takes the word, whoever asked for it. A link sends the
          // member on to its parent.
          if (taken & parent_lane[lane][31]) begin
            member_next[index].state = MEMBER_NEED;
            member_next[index].node = parent_lane[lane][8:0];
          end else if (taken) begin
            member_next[index].state = MEMBER_WORD;
            member_next[index].word = parent_lane[lane][25:0];
          end else if (grant[lane][index]) begin
            member_next[index].state = MEMBER_WAIT;
          end else begin
            member_next[index].state = MEMBER_NEED;
          end
        end
        default: begin
        end
      endcase
    end
    enter_count = desc_issue ? (desc_pair ? 2'd2 : 2'd1) : 2'd0;
    enter_base = member_count - COUNT_BITS'(retire_count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      epoch <= 1'b0;
      total <= '0;
      read_index <= '0;
      retire_index <= '0;
      member_count <= '0;
      for (int index = 0; index < MEMBERS; index++) begin
        member[index] <= '0;
      end
    end else if (start) begin
      busy <= 1'b1;
      epoch <= start_epoch;
      total <= start_count;
      read_index <= '0;
      retire_index <= '0;
      member_count <= '0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (desc_issue) begin
        read_index <= read_index + {8'd0, enter_count};
      end
      retire_index <= retire_index + {8'd0, retire_count};
      member_count <= enter_base + COUNT_BITS'(enter_count);
      for (int index = 0; index < MEMBERS; index++) begin
        if (retire_count == 2'd2) begin
          member[index] <= member_next[(index + 2) % MEMBERS];
        end else if (retire_count == 2'd1) begin
          member[index] <= member_next[(index + 1) % MEMBERS];
        end else begin
          member[index] <= member_next[index];
        end
        for (int slot = 0; slot < 2; slot++) begin
          if ((slot < enter_count) & (enter_base + COUNT_BITS'(slot) == COUNT_BITS'(index))) begin
            member[index] <= '{state: MEMBER_DESC, odd: slot[0], default: '0};
          end
        end
      end
    end
  end

  // held-back word and output queue
  // The newest word waits in pending, so that the finish can mark it. Up to two words go into the
  // queue a cycle, the pending one and the older of the two retired. The queue is sixteen words
  // deep so that a window's last store reads, and with them the release of its epoch, come up to
  // sixteen port cycles before its last word leaves. The window after next merges in that epoch.
  logic finish;
  logic pending_valid;
  logic [63:0] pending_word;
  logic [1:0] push_count;
  logic [1:0][63:0] push_word;
  logic pop;
  logic [63:0] out_word [OUT_DEPTH];

  assign finish = busy & !start & (retire_index == total) & (out_count != OUT_BITS'(OUT_DEPTH));
  assign done = finish;
  assign pop = (out_count != '0) & result_ready;

  always_comb begin
    push_count = '0;
    push_word = '0;
    if (finish) begin
      push_count = {1'b0, pending_valid};
      push_word[0] = pending_word | (64'd1 << W_LAST_OF_WINDOW);
    end else if (give[0] & give[1]) begin
      push_count = pending_valid ? 2'd2 : 2'd1;
      push_word[0] = pending_valid ? pending_word : word[0];
      push_word[1] = word[0];
    end else if (give[0] | give[1]) begin
      push_count = {1'b0, pending_valid};
      push_word[0] = pending_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
    end else if (finish) begin
      pending_valid <= 1'b0;
    end else if (give[1]) begin
      pending_valid <= 1'b1;
      pending_word <= word[1];
    end else if (give[0]) begin
      pending_valid <= 1'b1;
      pending_word <= word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      for (int index = 0; index < OUT_DEPTH; index++) begin
        out_word[index] <= '0;
      end
    end else begin
      out_count <= out_count + OUT_BITS'(push_count) - OUT_BITS'(pop);
      for (int index = 0; index < OUT_DEPTH; index++) begin
        logic [OUT_BITS-1:0] kept;

        kept = out_count - OUT_BITS'(pop);
        if (pop & (index < OUT_DEPTH - 1)) begin
          out_word[index] <= out_word[index + 1];
        end
        for (int slot = 0; slot < 2; slot++) begin
          if ((slot < push_count) & (kept + OUT_BITS'(slot) == OUT_BITS'(index))) begin
            out_word[index] <= push_word[slot];
          end
        end
      end
    end
  end

  assign result_valid = out_count != '0;
  assign result_data = out_word[0];
  assign idle = !busy & (out_count == '0);

endmodule
