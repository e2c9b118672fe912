// Result emitter for one finished window.
// Descriptor words are read in arrival order into a member queue, and then the parent word of
// each member's group label, which is in the member's set and is usually its root. A link to the
// last set root seen on the member's cut (or to the node known to link to it) resolves at once,
// and any other link costs a hop that replays the younger members behind it. A resolved member of
// an emitted set becomes a result word, held back by one so that the window's last word can carry
// last_of_window.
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
  output logic [7:0] parent_address,
  input  logic [3:0][31:0] parent_read_data,

  output logic result_valid,
  output logic [63:0] result_data,
  input  logic result_ready,
  output logic odd_set
);

  localparam int QUEUE_DEPTH = 8;
  localparam int MEMBER_BITS = W_MEMBER_HI - W_RLAST_LO + 1;

  typedef struct packed {
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [8:0] newest;
  } set_data_t;

  logic epoch;
  logic [9:0] total;

  // descriptor reads
  logic [9:0] read_index;
  logic desc_pending;
  logic desc_pending_low;
  logic [3:0] write_pointer;
  logic [3:0] issue_pointer;
  logic [3:0] retire_pointer;
  logic [3:0] stored;
  logic desc_issue;
  logic [MEMBER_BITS-1:0] members [QUEUE_DEPTH];
  logic [8:0] labels [QUEUE_DEPTH];

  assign stored = write_pointer - retire_pointer;
  assign desc_issue = busy & (read_index != total) & (({1'b0, stored} + {4'd0, desc_pending}) < 5'd8);
  assign desc_address = read_index[8:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      desc_enable[bank] = desc_issue & (2'(bank) == {epoch, read_index[0]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        members[index] <= '0;
        labels[index] <= '0;
      end
    end else if (desc_pending) begin
      members[write_pointer[2:0]] <= desc_read_data[{epoch, desc_pending_low}][W_MEMBER_HI:W_RLAST_LO];
      labels[write_pointer[2:0]] <=
          desc_read_data[{epoch, desc_pending_low}][W_SET_ROOT_LO+8:W_SET_ROOT_LO];
    end
  end

  // parent reads
  logic hop_pending;
  logic [8:0] hop_node;
  logic [8:0] hop_source;
  logic issue_member;
  logic issue;
  logic [8:0] issue_node;
  logic [8:0] issue_member_node;
  logic [2:0] issue_member_cut;
  logic [2:0] hop_cut;
  logic [2:0] issue_cut;

  assign issue_member_node = labels[issue_pointer[2:0]];
  assign issue_member_cut = members[issue_pointer[2:0]][W_CUT_HI-W_RLAST_LO:W_CUT_LO-W_RLAST_LO];
  assign issue_cut = hop_pending ? hop_cut : issue_member_cut;
  assign issue_member = busy & !hop_pending & (issue_pointer != write_pointer);
  assign issue = hop_pending | issue_member;
  assign issue_node = hop_pending ? hop_node : issue_member_node;
  assign parent_address = issue_node[8:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      parent_enable[bank] = issue & (2'(bank) == {epoch, issue_node[0]});
    end
  end

  logic p2_valid;
  logic p2_hop;
  logic [8:0] p2_node;
  logic [2:0] p2_cut;
  logic p3_valid;
  logic p3_hop;
  logic [8:0] p3_node;
  logic [2:0] p3_cut;
  logic [26:0] p3_word;

  // last set root seen per cut
  logic [CUTS-1:0] cache_valid;
  logic [8:0] cache_node [CUTS];
  set_data_t cache_data [CUTS];
  logic [CUTS-1:0] alias_valid;
  logic [8:0] alias_node [CUTS];

  // evaluation of the oldest member

  logic [MEMBER_BITS-1:0] member;
  logic [9:0] retire_index;
  logic is_link;
  logic [8:0] target;
  logic cache_match;
  logic alias_match;
  logic resolved;
  logic miss;
  logic [8:0] set_node;
  set_data_t set_data;
  logic last_of_set;
  logic emit;
  logic blocked;
  logic retire;
  logic squash;
  logic [63:0] word;

  logic pending_valid;
  logic [63:0] pending_word;
  logic [1:0] out_count;

  assign member = members[retire_pointer[2:0]];
  assign is_link = p3_word[26];
  assign target = p3_word[8:0];
  assign cache_match = cache_valid[p3_cut] & (target == cache_node[p3_cut]);
  assign alias_match = alias_valid[p3_cut] & (target == alias_node[p3_cut]);
  assign resolved = p3_valid & (!is_link | cache_match | alias_match);
  assign miss = p3_valid & is_link & !cache_match & !alias_match;
  assign set_node = is_link ? cache_node[p3_cut] : p3_node;
  assign set_data = is_link ? cache_data[p3_cut] : p3_word[25:0];
  assign last_of_set = retire_index[8:0] == set_data.newest;
  assign emit = !set_data.parity | set_data.boundary;
  assign blocked = resolved & emit & pending_valid & (out_count == 2'd2);
  assign retire = resolved & !blocked;
  assign squash = miss | blocked;
  assign odd_set = retire & !emit & last_of_set;

  always_comb begin
    word = '0;
    word[W_SET_ROOT_HI:W_SET_ROOT_LO] = {epoch, set_node};
    word[W_MEMBER_HI:W_RLAST_LO] = member;
    word[W_SIZE_HI:W_SIZE_LO] = set_data.size;
    word[W_BOUNDARY] = set_data.boundary;
    word[W_LAST_OF_SET] = last_of_set;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      epoch <= 1'b0;
      total <= '0;
      read_index <= '0;
      desc_pending <= 1'b0;
      desc_pending_low <= 1'b0;
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      retire_index <= '0;
      hop_pending <= 1'b0;
      hop_node <= '0;
      hop_source <= '0;
      hop_cut <= '0;
      p2_valid <= 1'b0;
      p2_hop <= 1'b0;
      p2_node <= '0;
      p2_cut <= '0;
      p3_valid <= 1'b0;
      p3_hop <= 1'b0;
      p3_node <= '0;
      p3_cut <= '0;
      p3_word <= '0;
      cache_valid <= '0;
      alias_valid <= '0;
      for (int cut = 0; cut < CUTS; cut++) begin
        cache_node[cut] <= '0;
        cache_data[cut] <= '0;
        alias_node[cut] <= '0;
      end
    end else if (start) begin
      busy <= 1'b1;
      epoch <= start_epoch;
      total <= start_count;
      read_index <= '0;
      desc_pending <= 1'b0;
      write_pointer <= '0;
      issue_pointer <= '0;
      retire_pointer <= '0;
      retire_index <= '0;
      hop_pending <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      cache_valid <= '0;
      alias_valid <= '0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end

      // member queue
      desc_pending <= desc_issue;
      desc_pending_low <= read_index[0];
      if (desc_issue) begin
        read_index <= read_index + 1'b1;
      end
      if (desc_pending) begin
        write_pointer <= write_pointer + 1'b1;
      end

      // read pipeline
      p3_valid <= p2_valid & !squash;
      p3_hop <= p2_hop;
      p3_node <= p2_node;
      p3_cut <= p2_cut;
      p3_word <= {parent_read_data[{epoch, p2_node[0]}][31], parent_read_data[{epoch, p2_node[0]}][25:0]};
      p2_valid <= issue & !squash;
      p2_hop <= hop_pending;
      p2_node <= issue_node;
      p2_cut <= issue_cut;
      if (hop_pending) begin
        hop_pending <= 1'b0;
      end

      // A miss restarts the members behind the one that hops, and a blocked result restarts the
      // member itself.
      if (miss) begin
        hop_pending <= 1'b1;
        hop_node <= target;
        hop_source <= p3_node;
        hop_cut <= p3_cut;
        issue_pointer <= retire_pointer + 1'b1;
      end else if (blocked) begin
        hop_pending <= 1'b0;
        issue_pointer <= retire_pointer;
      end else if (issue_member) begin
        issue_pointer <= issue_pointer + 1'b1;
      end

      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
        retire_index <= retire_index + 1'b1;
      end

      // last set root seen on this cut
      if (resolved & !is_link) begin
        cache_valid[p3_cut] <= 1'b1;
        cache_node[p3_cut] <= p3_node;
        cache_data[p3_cut] <= p3_word[25:0];
        if (p3_hop) begin
          alias_valid[p3_cut] <= 1'b1;
          alias_node[p3_cut] <= hop_source;
        end else if (!(cache_valid[p3_cut] & (cache_node[p3_cut] == p3_node))) begin
          alias_valid[p3_cut] <= 1'b0;
        end
      end else if (resolved & cache_match) begin
        alias_valid[p3_cut] <= 1'b1;
        alias_node[p3_cut] <= p3_node;
      end
    end
  end

  // held-back word and output queue
  logic finish;
  logic push;
  logic pop;
  logic [63:0] push_word;
  logic [63:0] out_word [2];

  assign finish = busy & !start & (retire_index == total) & (!pending_valid | (out_count != 2'd2));
  assign done = finish;
  assign push = (retire & emit & pending_valid) | (finish & pending_valid);
  assign push_word = finish ? (pending_word | (64'd1 << W_LAST_OF_WINDOW)) : pending_word;
  assign pop = (out_count != 2'd0) & result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
    end else if (retire & emit) begin
      pending_valid <= 1'b1;
      pending_word <= word;
    end else if (finish) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= '0;
      out_word[0] <= '0;
      out_word[1] <= '0;
    end else begin
      out_count <= out_count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        out_word[0] <= (out_count == 2'd2) ? out_word[1] : push_word;
        if (out_count == 2'd2) begin
          out_word[1] <= push_word;
        end
      end else if (push) begin
        if (out_count == 2'd0) begin
          out_word[0] <= push_word;
        end else begin
          out_word[1] <= push_word;
        end
      end
    end
  end

  assign result_valid = out_count != 2'd0;
  assign result_data = out_word[0];
  assign idle = !busy & (out_count == 2'd0);

endmodule
