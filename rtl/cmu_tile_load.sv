// Load of a finished window into the export queue: every north run, every south run, then the marker.
// Each run is read from its table into a hold register and written to the queue in the next cycle,
// with the group label found at its first site and its regrown flag gathered over its span.
module cmu_tile_load
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic start,

  input  logic [SLOT_BITS:0] north_count,
  input  logic [SLOT_BITS:0] south_count,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic [DESC_BITS-1:0] north_desc,
  input  logic [DESC_BITS-1:0] south_desc,
  input  logic window_root9,

  input  logic [SITES-1:0][ROOT_BITS-1:0] north_label,
  input  logic [SITES-1:0][ROOT_BITS-1:0] south_label,
  input  logic [SITES-1:0] north_regrown,
  input  logic [SITES-1:0] south_regrown,

  input  logic queue_full,
  output logic push,
  output logic [RECORD_BITS-1:0] record,
  output logic free
);

  typedef enum logic [2:0] {
    IDLE,
    NORTH,
    SOUTH,
    MARK,
    DRAIN
  } load_state_t;

  load_state_t state;
  logic [SLOT_BITS:0] slot;
  logic issue_ready;
  logic issue_run;
  logic issue_marker;

  logic hold_valid;
  logic hold_marker;
  logic hold_side;
  logic [DESC_BITS-1:0] hold_desc;

  assign push = hold_valid & !queue_full;
  assign free = push & hold_marker;
  assign issue_ready = !hold_valid | push;
  assign read_slot = slot[SLOT_BITS-1:0];

  always_comb begin
    issue_run = 1'b0;
    issue_marker = 1'b0;
    if (issue_ready) begin
      case (state)
        NORTH: issue_run = slot < north_count;
        SOUTH: issue_run = slot < south_count;
        MARK: issue_marker = 1'b1;
        default: ;
      endcase
    end
  end

  // run order
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORTH;
            slot <= '0;
          end
        end
        NORTH: begin
          if (slot == north_count) begin
            state <= SOUTH;
            slot <= '0;
          end else if (issue_run) begin
            slot <= slot + 1'b1;
          end
        end
        SOUTH: begin
          if (slot == south_count) begin
            state <= MARK;
          end else if (issue_run) begin
            slot <= slot + 1'b1;
          end
        end
        MARK: begin
          if (issue_marker) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold register
  logic hold_clk;

  cmu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(issue_run | reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (reset) begin
      hold_desc <= '0;
    end else begin
      hold_desc <= (state == SOUTH) ? south_desc : north_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_marker <= 1'b0;
      hold_side <= 1'b0;
    end else if (issue_ready) begin
      hold_valid <= issue_run | issue_marker;
      hold_marker <= issue_marker;
      hold_side <= state == SOUTH;
    end
  end

  // label and regrown span
  logic [SITE_BITS-1:0] vfirst;
  logic [SITE_BITS-1:0] vlast;
  logic [ROOT_BITS-1:0] label;
  logic regrown;

  assign vfirst = hold_desc[D_VFIRST_HI:D_VFIRST_LO];
  assign vlast = hold_desc[D_VLAST_HI:D_VLAST_LO];

  always_comb begin
    label = '0;
    regrown = 1'b0;
    for (int site = 0; site < SITES; site++) begin
      if (vfirst == SITE_BITS'(site)) begin
        label = label | (hold_side ? south_label[site] : north_label[site]);
      end
      if (vfirst <= SITE_BITS'(site) && SITE_BITS'(site) <= vlast) begin
        regrown = regrown | (hold_side ? south_regrown[site] : north_regrown[site]);
      end
    end
  end

  // record
  always_comb begin
    record = '0;
    if (hold_marker) begin
      record[R_MARKER] = 1'b1;
      record[R_ROOT_HI] = window_root9;
    end else begin
      record[R_ROOT_HI:R_ROOT_LO] = hold_desc[D_ROOT_HI:D_ROOT_LO];
      record[R_LABEL_HI:R_LABEL_LO] = label;
      record[R_PARITY] = hold_desc[D_PARITY];
      record[R_SIZE_HI:R_SIZE_LO] = hold_desc[D_SIZE_HI:D_SIZE_LO];
      record[R_SIDE] = hold_side;
      record[R_CROSS] = hold_desc[D_CROSS];
      record[R_BOUNDARY] = hold_desc[D_BOUNDARY];
      record[R_GFIRST_HI:R_GFIRST_LO] = hold_desc[D_GFIRST_HI:D_GFIRST_LO];
      record[R_GLAST_HI:R_GLAST_LO] = hold_desc[D_GLAST_HI:D_GLAST_LO];
      record[R_RFIRST_HI:R_RFIRST_LO] = regrown ? vfirst : EMPTY_FIRST;
      record[R_RLAST_HI:R_RLAST_LO] = regrown ? vlast : EMPTY_LAST;
    end
  end

endmodule
