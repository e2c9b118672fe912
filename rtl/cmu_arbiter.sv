// Grant of one record a cycle over the eight links, links in the first group first and the lowest
// cut first within a group. The fixed order drains the tiles about two at a time, so the runs of a
// tile's groups and of clusters at neighbouring cuts reach the union unit close together, and fewer
// of their finds need a read or wait for a clean entry.
module cmu_arbiter
  import cmu_pkg::*;
(
  input  logic enable,
  input  logic [CUTS-1:0] request,
  input  logic [CUTS-1:0] first,
  input  logic [CUTS-1:0][RECORD_BITS-1:0] record,
  output logic [CUTS-1:0] grant,
  output logic grant_valid,
  output logic [2:0] grant_cut,
  output logic [RECORD_BITS-1:0] grant_record
);

  logic [CUTS-1:0] eligible;
  logic [CUTS-1:0] pick;

  assign eligible = ((request & first) != '0) ? (request & first) : request;
  assign pick = eligible & (~eligible + 1'b1);
  assign grant = enable ? pick : '0;
  assign grant_valid = grant != '0;

  // The record is selected whether or not the union unit is ready, so that the enable only reaches
  // grant_valid and the link heads. It is used only with grant_valid.
  always_comb begin
    grant_cut = '0;
    grant_record = '0;
    for (int cut = 0; cut < CUTS; cut++) begin
      if (pick[cut]) begin
        grant_cut = grant_cut | 3'(cut);
        grant_record = grant_record | record[cut];
      end
    end
  end

endmodule
