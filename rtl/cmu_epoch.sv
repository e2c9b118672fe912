// Epoch control for the two halves of the stores.
// Each half (root bit 9) is free, merging or emitting. The first record or end marker of a free
// half starts its merge and clears its valid and counted bits; once all eight links have closed
// the half and the union unit holds nothing of it, the emitter walks it and the half is free again.
// A link's head waits while its half is emitting, or while the link has already closed that half,
// because the head then belongs to the window after next.
module cmu_epoch
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [CUTS-1:0] head_valid,
  input  logic [CUTS-1:0] head_marker,
  input  logic [CUTS-1:0] head_epoch,
  output logic [CUTS-1:0] record_request,
  output logic [CUTS-1:0] marker_take,

  input  logic grant_valid,
  input  logic grant_epoch,
  output logic [8:0] grant_arrival,
  output logic [1:0] clear_half,

  input  logic [1:0] merge_busy,
  input  logic emit_busy,
  input  logic emit_done,
  output logic emit_start,
  output logic emit_epoch,
  output logic [9:0] emit_count,
  output logic [1:0] closed_half,
  output logic idle
);

  typedef enum logic [1:0] {
    FREE,
    MERGING,
    EMITTING
  } half_state_t;

  half_state_t state [2];
  logic [CUTS-1:0] closed [2];
  logic [9:0] count [2];
  logic oldest;

  // link heads
  logic [CUTS-1:0] blocked;

  always_comb begin
    for (int cut = 0; cut < CUTS; cut++) begin
      blocked[cut] = (state[head_epoch[cut]] == EMITTING) | closed[head_epoch[cut]][cut];
    end
  end

  assign record_request = head_valid & ~head_marker & ~blocked;
  assign marker_take = head_valid & head_marker & ~blocked;

  // starts and closes per half
  logic [1:0] granted;
  logic [1:0] start;
  logic [CUTS-1:0] marker_close [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      granted[half] = grant_valid & (grant_epoch == half[0]);
      marker_close[half] = marker_take & ((half != 0) ? head_epoch : ~head_epoch);
      start[half] = (state[half] == FREE) & (granted[half] | (marker_close[half] != '0));
    end
  end

  assign clear_half = start;
  assign grant_arrival = (state[grant_epoch] == FREE) ? 9'd0 : count[grant_epoch][8:0];

  // emission order
  logic ready_oldest;

  assign ready_oldest = (state[oldest] == MERGING) & (closed[oldest] == '1) & !merge_busy[oldest];
  assign emit_start = ready_oldest & !emit_busy & (state[!oldest] != EMITTING);
  assign emit_epoch = oldest;
  assign emit_count = count[oldest];

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= 1'b0;
    end else if (emit_done) begin
      oldest <= !oldest;
    end else if (start[1] & (state[0] == FREE) & !start[0]) begin
      oldest <= 1'b1;
    end else if (start[0] & (state[1] == FREE)) begin
      oldest <= 1'b0;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset) begin
        state[half] <= FREE;
        closed[half] <= '0;
        count[half] <= '0;
      end else begin
        case (state[half])
          FREE: begin
            if (start[half]) begin
              state[half] <= MERGING;
              closed[half] <= marker_close[half];
              count[half] <= {9'd0, granted[half]};
            end
          end
          MERGING: begin
            closed[half] <= closed[half] | marker_close[half];
            count[half] <= count[half] + {9'd0, granted[half]};
            if (emit_start & (oldest == half[0])) begin
              state[half] <= EMITTING;
            end
          end
          default: begin
            if (emit_done) begin
              state[half] <= FREE;
              closed[half] <= '0;
            end
          end
        endcase
      end
    end
  end

  assign closed_half[0] = (state[0] == MERGING) & (closed[0] == '1);
  assign closed_half[1] = (state[1] == MERGING) & (closed[1] == '1);
  assign idle = (state[0] == FREE) & (state[1] == FREE);

endmodule
