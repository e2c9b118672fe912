// Epoch control for the two halves of the stores.
// Each half (root bit 9) is free, merging or emitting. The first record or end marker of a free
// half starts its merge, and the clear of its valid and counted bits follows a cycle later. Once
// all eight links have closed the half and the union unit holds nothing of it, the emitter scans
// it, and the half is free again as soon as the scan has read every used root, while the walks of
// that window and the scan of the next one go on. Descriptor numbers come from one ring of 1,023
// shared by both halves and given at the grant in order, and each walked window's numbers stay
// reserved until its walks end. A link's head waits while its half is emitting, while the link has
// already closed that half (the head then belongs to the window after next), or while the ring is
// nearly full.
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

  input  logic [1:0] grant_half,
  input  logic [1:0] second_half,
  output logic [9:0] grant_number,
  output logic [9:0] second_number,
  output logic [1:0] clear_half,

  input  logic [1:0] merge_busy,
  input  logic [1:0] emit_released,
  input  logic [1:0] emit_done,
  output logic emit_start,
  output logic emit_epoch,
  output logic [1:0] closed_half,
  output logic oldest_half,
  output logic idle
);

  typedef enum logic [1:0] {
    FREE,
    MERGING,
    EMITTING
  } half_state_t;

  half_state_t state [2];
  logic [CUTS-1:0] closed [2];
  logic oldest;

  // descriptor numbers
  // Numbers run from 0 to 0x3FE, because 0x3FF marks a missing child in the descriptor. Up to two
  // are given a cycle, the second one to the second grant. window_base is where a half's window
  // began, and walk_base where the window still being walked in that half began. Once the ring has
  // come within eight numbers of a walked window's first one, no link takes anything more: the
  // block is a cycle old, and four grants at two a cycle may be in flight behind it.
  localparam logic [9:0] LAST_NUMBER = 10'h3FE;
  localparam logic [9:0] FULL_DISTANCE = 10'd1015;

  logic [9:0] number;
  logic [9:0] number_next;
  logic [9:0] number_after;
  logic [9:0] window_base [2];
  logic [9:0] walk_base [2];
  logic [1:0] walk_held;
  logic ring_full;

  // link heads
  // The block of each half and link is taken from the state a cycle old. That is safe because a
  // link's next head arrives at least two cycles after its marker was taken, and a half starts
  // emitting only after every link has closed it.
  logic [CUTS-1:0] half_blocked [2];
  logic [CUTS-1:0] blocked;

  assign ring_full = (walk_held[0] & (number - walk_base[0] >= FULL_DISTANCE))
      | (walk_held[1] & (number - walk_base[1] >= FULL_DISTANCE));

  always_ff @(posedge clk) begin
    if (reset) begin
      half_blocked[0] <= '0;
      half_blocked[1] <= '0;
    end else begin
      half_blocked[0] <= {CUTS{(state[0] == EMITTING) | ring_full}} | closed[0];
      half_blocked[1] <= {CUTS{(state[1] == EMITTING) | ring_full}} | closed[1];
    end
  end

  always_comb begin
    for (int cut = 0; cut < CUTS; cut++) begin
      blocked[cut] = half_blocked[head_epoch[cut]][cut];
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
      granted[half] = grant_half[half] | second_half[half];
      marker_close[half] = marker_take & ((half != 0) ? head_epoch : ~head_epoch);
      start[half] = (state[half] == FREE) & (granted[half] | (marker_close[half] != '0));
    end
  end

  // The clear strobe fans out to every flag of the half, so it leaves from a register. The union
  // unit masks the lookups of that half in the strobe cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_half <= '0;
    end else begin
      clear_half <= start;
    end
  end

  // numbering
  assign number_next = (number == LAST_NUMBER) ? 10'd0 : number + 10'd1;
  assign number_after = (number_next == LAST_NUMBER) ? 10'd0 : number_next + 10'd1;
  assign grant_number = number;
  assign second_number = (grant_half != '0) ? number_next : number;

  always_ff @(posedge clk) begin
    if (reset) begin
      number <= '0;
    end else if ((grant_half != '0) & (second_half != '0)) begin
      number <= number_after;
    end else if ((grant_half != '0) | (second_half != '0)) begin
      number <= number_next;
    end
  end

  // emission order
  // The emitter is started from registers a cycle after the half turns to emitting, so that the
  // state does not reach the emitter's start loads. A window is launched once the last one's scan
  // is over and the window two before it has been walked, so the emitter holds at most two.
  logic ready_oldest;
  logic launch;

  assign ready_oldest = (state[oldest] == MERGING) & (closed[oldest] == '1) & !merge_busy[oldest];
  assign launch = ready_oldest & !walk_held[oldest] & (state[!oldest] != EMITTING);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_start <= 1'b0;
      emit_epoch <= 1'b0;
    end else begin
      emit_start <= launch;
      emit_epoch <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= 1'b0;
    end else if (emit_released != '0) begin
      oldest <= !oldest;
    end else if (start[1] & (state[0] == FREE) & !start[0]) begin
      oldest <= 1'b1;
    end else if (start[0] & (state[1] == FREE)) begin
      oldest <= 1'b0;
    end
  end

  // A free half holds no closes, so closes are taken in whatever state and do not wait for the
  // start decision. A window started by an end marker takes the next number as its base, which
  // is at or before its first one.
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset) begin
        state[half] <= FREE;
        closed[half] <= '0;
        window_base[half] <= '0;
      end else begin
        closed[half] <= closed[half] | marker_close[half];
        case (state[half])
          FREE: begin
            if (start[half]) begin
              state[half] <= MERGING;
              window_base[half] <= !grant_half[half] & second_half[half] ? second_number : number;
            end
          end
          MERGING: begin
            if (launch & (oldest == half[0])) begin
              state[half] <= EMITTING;
            end
          end
          default: begin
            if (emit_released[half]) begin
              state[half] <= FREE;
              closed[half] <= '0;
            end
          end
        endcase
      end
    end

    // A walked window's numbers stay reserved from the end of its scan until it is done. Both may
    // come in the same cycle, and then nothing is held.
    always_ff @(posedge clk) begin
      if (reset) begin
        walk_held[half] <= 1'b0;
        walk_base[half] <= '0;
      end else if (emit_done[half]) begin
        walk_held[half] <= 1'b0;
      end else if (emit_released[half]) begin
        walk_held[half] <= 1'b1;
        walk_base[half] <= window_base[half];
      end
    end
  end

  // registered, because the union unit's write-back decision hangs off it
  always_ff @(posedge clk) begin
    if (reset) begin
      closed_half <= '0;
    end else begin
      closed_half[0] <= (state[0] == MERGING) & (closed[0] == '1);
      closed_half[1] <= (state[1] == MERGING) & (closed[1] == '1);
    end
  end
  assign idle = (state[0] == FREE) & (state[1] == FREE);
  assign oldest_half = oldest;

endmodule
