// Valid and counted bits of every root of both halves
module cmu_root_flags
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [1:0] clear_half,
  input  logic clear_all,

  input  logic set_enable,
  input  logic [ROOT_BITS-1:0] set_root,
  input  logic [ROOT_BITS-1:0] set_label,
  input  logic single_enable,
  input  logic [ROOT_BITS-1:0] single_root,

  input  logic [ROOT_BITS-1:0] lookup_root,
  input  logic [ROOT_BITS-1:0] lookup_label,
  output logic root_valid,
  output logic label_valid,
  output logic root_counted,
  input  logic [ROOT_BITS-1:0] second_root,
  output logic second_root_valid,
  output logic [(1 << ROOT_BITS)-1:0] used
);

  localparam int ROOTS = 1 << ROOT_BITS;

  logic [ROOTS-1:0] valid;
  logic [ROOTS-1:0] counted;
  logic [ROOTS-1:0] clear;
  logic [ROOTS-1:0] root_select;
  logic [ROOTS-1:0] label_select;

  assign clear = {{(ROOTS / 2){clear_half[1]}}, {(ROOTS / 2){clear_half[0]}}};

  // The single port sets both bits of a root that is its own label.
  always_comb begin
    for (int index = 0; index < ROOTS; index++) begin
      root_select[index] = (set_enable & (set_root == ROOT_BITS'(index)))
          | (single_enable & (single_root == ROOT_BITS'(index)));
      label_select[index] = set_enable & (set_label == ROOT_BITS'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      valid <= '0;
      counted <= '0;
    end else begin
      valid <= ~clear & (valid | root_select | label_select);
      counted <= ~clear & (counted | root_select);
    end
  end

  // The lookups give the bits as they stand after this cycle, so that the union unit can keep them
  // with a queued record and update them there.
  logic root_cleared;
  logic label_cleared;
  logic root_set;
  logic label_set;

  assign root_cleared = clear_all | clear_half[lookup_root[ROOT_BITS-1]];
  assign label_cleared = clear_all | clear_half[lookup_label[ROOT_BITS-1]];
  assign root_set = (set_enable & (lookup_root == set_root))
      | (single_enable & (lookup_root == single_root));
  assign label_set = (set_enable & ((lookup_label == set_root) | (lookup_label == set_label)))
      | (single_enable & (lookup_label == single_root));
  assign root_valid = !root_cleared & (valid[lookup_root] | root_set
      | (set_enable & (lookup_root == set_label)));
  assign label_valid = !label_cleared & (valid[lookup_label] | label_set);
  assign root_counted = !root_cleared & (counted[lookup_root] | root_set);

  // root valid bit alone for a second record
  assign second_root_valid = !(clear_all | clear_half[second_root[ROOT_BITS-1]])
      & (valid[second_root] | (set_enable & ((second_root == set_root) | (second_root == set_label)))
      | (single_enable & (second_root == single_root)));

  assign used = valid;

endmodule
