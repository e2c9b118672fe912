// Grant of up to two records a cycle over the eight links, links in the first group first and the
// lowest cut first within a group. The fixed order drains the tiles about two at a time, so the
// runs of a tile's groups and of clusters at neighbouring cuts reach the union unit close together,
// and fewer of their finds need a read or wait for a clean entry. The second grant goes to the next
// link in the same order, and it has its own enable and its own requests.
module cmu_arbiter
  import cmu_pkg::*;
(
  input  logic enable,
  input  logic enable_second,
  input  logic [CUTS-1:0] request,
  input  logic [CUTS-1:0] request_second,
  input  logic [CUTS-1:0] first,
  input  logic [CUTS-1:0][RECORD_BITS-1:0] record,
  output logic [CUTS-1:0] grant,
  output logic grant_valid,
  output logic [2:0] grant_cut,
  output logic [RECORD_BITS-1:0] grant_record,
  output logic [CUTS-1:0] grant_second,
  output logic grant_second_valid,
  output logic [2:0] grant_second_cut,
  output logic [RECORD_BITS-1:0] grant_second_record
);

  logic [CUTS-1:0] preferred;
  logic [CUTS-1:0] eligible;
  logic [CUTS-1:0] pick;
  logic [CUTS-1:0] preferred_rest;
  logic [CUTS-1:0] preferred_next;
  logic [CUTS-1:0] other;
  logic [CUTS-1:0] second_pick;

  assign preferred = request & first;
  assign eligible = (preferred != '0) ? preferred : request;
  assign pick = eligible & (~eligible + 1'b1);

  // second pick
  // It is made beside the first rather than behind it: the second preferred request if there
  // is one, else the first other request when exactly one was preferred, else the second request.
  // The second requests only mask the pick, so a link that may not take a second grant leaves the
  // second grant empty.
  logic [CUTS-1:0] request_rest;
  logic [CUTS-1:0] rest_pick;

  assign preferred_rest = preferred & (preferred - 1'b1);
  assign preferred_next = preferred_rest & (~preferred_rest + 1'b1);
  assign other = request & ~first;
  assign request_rest = request & (request - 1'b1);
  assign rest_pick = request_rest & (~request_rest + 1'b1);

  always_comb begin
    if (preferred_rest != '0) begin
      second_pick = preferred_next;
    end else if (preferred != '0) begin
      second_pick = other & (~other + 1'b1);
    end else begin
      second_pick = rest_pick;
    end
    second_pick = second_pick & request_second;
  end

  assign grant = enable ? pick : '0;
  assign grant_valid = grant != '0;
  assign grant_second = enable_second ? second_pick : '0;
  assign grant_second_valid = grant_second != '0;

  // The records are selected whether or not the union unit is ready, so that the enables only
  // reach the valid flags and the link heads. They are used only with their valid flags.
  always_comb begin
    grant_cut = '0;
    grant_record = '0;
    grant_second_cut = '0;
    grant_second_record = '0;
    for (int cut = 0; cut < CUTS; cut++) begin
      if (pick[cut]) begin
        grant_cut = grant_cut | 3'(cut);
        grant_record = grant_record | record[cut];
      end
      if (second_pick[cut]) begin
        grant_second_cut = grant_second_cut | 3'(cut);
        grant_second_record = grant_second_record | record[cut];
      end
    end
  end

endmodule
