// Result emitter for one finished window.
// Members are read from the descriptor store two at a time, in arrival order, into a window of
// ten. Each member then follows the parent words from its group label to its set root, with one
// read a cycle on each of the epoch's two parent banks, oldest member first. Up to two resolved
// members leave the head of the window each cycle, and every member of an emitted set becomes a
// result word, held back by one so that the window's last word can carry last_of_window.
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
  localparam int OUT_DEPTH = 2;
  localparam int MEMBER_BITS = W_MEMBER_HI - W_RLAST_LO + 1;

  typedef struct packed {
    logic parity;
    logic boundary;
    logic [SIZE_BITS-1:0] size;
    logic [8:0] newest;
  } set_data_t;

  // A member waits for its descriptor, needs or waits for a parent read, or holds the word read,
  // which is its set word unless it is a link.
  typedef enum logic [2:0] {
    MEMBER_DESC,
    MEMBER_NEED,
    MEMBER_WAIT,
    MEMBER_WORD
  } member_state_t;

  typedef struct packed {
    member_state_t state;
    logic odd;
    logic [MEMBER_BITS-1:0] fields;
    logic [8:0] node;
    logic link;
    set_data_t word;
  } member_t;

  logic epoch;
  logic [9:0] total;
  logic [9:0] read_index;
  logic [9:0] retire_index;
  member_t member [MEMBERS];
  logic [3:0] member_count;
  logic [3:0] enter_base;
  logic [1:0] enter_count;
  logic [1:0] retire_count;

  // descriptor reads, a pair of arrival numbers a cycle
  logic desc_issue;
  logic desc_pair;

  assign desc_pair = (total - read_index) > 10'd1;
  assign desc_issue = busy & (read_index != total) & (enter_base <= 4'(MEMBERS - 2));
  assign desc_address = read_index[8:1];

  always_comb begin
    desc_enable = '0;
    desc_enable[{epoch, 1'b0}] = desc_issue;
    desc_enable[{epoch, 1'b1}] = desc_issue & desc_pair;
  end

  // parent reads, oldest member first on each of the epoch's banks
  logic [MEMBERS-1:0] request;
  logic [8:0] request_node [MEMBERS];
  logic [1:0][MEMBERS-1:0] grant;
  logic [1:0][8:0] issue_node;

  always_comb begin
    for (int index = 0; index < MEMBERS; index++) begin
      request[index] = (member_count > 4'(index))
          & ((member[index].state == MEMBER_NEED) | ((member[index].state == MEMBER_WORD) & member[index].link));
      request_node[index] = (member[index].state == MEMBER_WORD) ? member[index].word[8:0]
          : member[index].node;
    end
    for (int lane = 0; lane < 2; lane++) begin
      grant[lane] = '0;
      issue_node[lane] = '0;
      for (int index = MEMBERS - 1; index >= 0; index--) begin
        if (request[index] & (request_node[index][0] == lane[0])) begin
          grant[lane] = '0;
          grant[lane][index] = 1'b1;
        end
      end
      for (int index = 0; index < MEMBERS; index++) begin
        if (grant[lane][index]) begin
          issue_node[lane] = issue_node[lane] | request_node[index];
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

  // resolution at the head
  logic [1:0] resolved;
  logic [1:0] emit;
  logic [1:0] last_of_set;
  logic [1:0] closes_odd;
  logic [1:0][63:0] word;
  logic [1:0] retire;
  logic pending_valid;
  logic [63:0] pending_word;
  logic [1:0] out_count;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      resolved[index] = (member_count > 4'(index)) & (member[index].state == MEMBER_WORD)
          & !member[index].link;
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
    // Two members leave together only when at most one of them gives a word and they do not both
    // close an odd set, because the output and the set counter each take one a cycle.
    retire[0] = resolved[0] & (!emit[0] | (out_count != 2'(OUT_DEPTH)));
    retire[1] = retire[0] & resolved[1] & !(emit[0] & emit[1]) & !(closes_odd[0] & closes_odd[1])
        & (!emit[1] | (out_count != 2'(OUT_DEPTH)));
    retire_count = {1'b0, retire[0]} + {1'b0, retire[1]};
  end

  assign odd_set = (retire[0] & closes_odd[0]) | (retire[1] & closes_odd[1]);

  // member window
  member_t member_next [MEMBERS];

  // read data of the epoch's two banks
  logic [1:0][63:0] desc_lane;
  logic [1:0][31:0] parent_lane;

  assign desc_lane[0] = desc_read_data[{epoch, 1'b0}];
  assign desc_lane[1] = desc_read_data[{epoch, 1'b1}];
  assign parent_lane[0] = parent_read_data[{epoch, 1'b0}];
  assign parent_lane[1] = parent_read_data[{epoch, 1'b1}];

  always_comb begin
    for (int index = 0; index < MEMBERS; index++) begin
      logic lane;

      member_next[index] = member[index];
      lane = member[index].node[0];
      case (member[index].state)
        MEMBER_DESC: begin
          member_next[index].state = MEMBER_NEED;
          member_next[index].fields = desc_lane[member[index].odd][W_MEMBER_HI:W_RLAST_LO];
          member_next[index].node = desc_lane[member[index].odd][W_SET_ROOT_LO+8:W_SET_ROOT_LO];
        end
        MEMBER_NEED: begin
          if (grant[member[index].node[0]][index]) begin
            member_next[index].state = MEMBER_WAIT;
          end
        end
        MEMBER_WAIT: begin
          member_next[index].state = MEMBER_WORD;
          member_next[index].link = parent_lane[lane][31];
          member_next[index].word = parent_lane[lane][25:0];
        end
        default: begin
          if (member[index].link) begin
            member_next[index].node = member[index].word[8:0];
            member_next[index].state = grant[member[index].word[0]][index] ? MEMBER_WAIT : MEMBER_NEED;
          end
        end
      endcase
    end
    enter_count = desc_issue ? (desc_pair ? 2'd2 : 2'd1) : 2'd0;
    enter_base = member_count - {2'd0, retire_count};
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
      member_count <= enter_base + {2'd0, enter_count};
      for (int index = 0; index < MEMBERS; index++) begin
        if (retire_count == 2'd2) begin
          member[index] <= member_next[(index + 2) % MEMBERS];
        end else if (retire_count == 2'd1) begin
          member[index] <= member_next[(index + 1) % MEMBERS];
        end else begin
          member[index] <= member_next[index];
        end
        for (int slot = 0; slot < 2; slot++) begin
          if ((slot < enter_count) & (enter_base + 4'(slot) == 4'(index))) begin
            member[index] <= '{state: MEMBER_DESC, odd: slot[0], default: '0};
          end
        end
      end
    end
  end

  // held-back word and output queue
  logic finish;
  logic push;
  logic pop;
  logic [63:0] push_word;
  logic [63:0] out_word [OUT_DEPTH];

  assign finish = busy & !start & (retire_index == total) & (out_count != 2'(OUT_DEPTH));
  assign done = finish;
  assign push = ((retire[0] & emit[0]) | (retire[1] & emit[1]) | finish) & pending_valid;
  assign push_word = finish ? (pending_word | (64'd1 << W_LAST_OF_WINDOW)) : pending_word;
  assign pop = (out_count != 2'd0) & result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
    end else if (finish) begin
      pending_valid <= 1'b0;
    end else if (retire[0] & emit[0]) begin
      pending_valid <= 1'b1;
      pending_word <= word[0];
    end else if (retire[1] & emit[1]) begin
      pending_valid <= 1'b1;
      pending_word <= word[1];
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
