// Round-robin grant of one record a cycle over the eight links, links in the first group first
module cmu_arbiter
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic [CUTS-1:0] request,
  input  logic [CUTS-1:0] first,
  input  logic [CUTS-1:0][RECORD_BITS-1:0] record,
  output logic [CUTS-1:0] grant,
  output logic grant_valid,
  output logic [2:0] grant_cut,
  output logic [RECORD_BITS-1:0] grant_record
);

  // links above the last grant go first
  logic [CUTS-1:0] priority_mask;
  logic [CUTS-1:0] eligible;
  logic [CUTS-1:0] masked;
  logic [CUTS-1:0] candidates;
  logic [CUTS-1:0] pick;

  assign eligible = ((request & first) != '0) ? (request & first) : request;
  assign masked = eligible & priority_mask;
  assign candidates = (masked != '0) ? masked : eligible;
  assign pick = candidates & (~candidates + 1'b1);
  assign grant = enable ? pick : '0;
  assign grant_valid = grant != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (grant_valid) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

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
