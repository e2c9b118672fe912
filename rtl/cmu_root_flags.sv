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

  input  logic [1:0][ROOT_BITS-1:0] lookup_root,
  input  logic [1:0][ROOT_BITS-1:0] lookup_label,
  output logic [1:0] root_valid,
  output logic [1:0] label_valid,
  output logic [1:0] root_counted,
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
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic root_cleared;
      logic label_cleared;
      logic root_set;
      logic label_set;

      root_cleared = clear_all | clear_half[lookup_root[port][ROOT_BITS-1]];
      label_cleared = clear_all | clear_half[lookup_label[port][ROOT_BITS-1]];
      root_set = (set_enable & (lookup_root[port] == set_root))
          | (single_enable & (lookup_root[port] == single_root));
      label_set = (set_enable & ((lookup_label[port] == set_root) | (lookup_label[port] == set_label)))
          | (single_enable & (lookup_label[port] == single_root));
      root_valid[port] = !root_cleared & (valid[lookup_root[port]] | root_set
          | (set_enable & (lookup_root[port] == set_label)));
      label_valid[port] = !label_cleared & (valid[lookup_label[port]] | label_set);
      root_counted[port] = !root_cleared & (counted[lookup_root[port]] | root_set);
    end
  end

  assign used = valid;

endmodule
