// Epoch control for the two halves of the stores.
// Each half (root bit 9) is free, merging or emitting. The first record or end marker of a free
// half starts its merge, and the clear of its valid and counted bits follows a cycle later. Once
// all eight links have closed the half and the union unit holds nothing of it, the emitter scans
// it, and the half is free again as soon as the scan has read every used root. The walks of that
// window go on while the window after next merges in the half, so the half's descriptor numbers
// run on from window to window, and a record waits while its number would reach the descriptors
// still being walked. A link's head waits while its half is emitting, or while the link has
// already closed that half, because the head then belongs to the window after next.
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
  input  logic grant_epoch,
  output logic [8:0] grant_arrival,
  output logic [CUTS-1:0] second_request,
  input  logic [1:0] second_half,
  input  logic second_epoch,
  output logic [8:0] second_arrival,
  output logic [1:0] clear_half,

  input  logic [1:0] merge_busy,
  input  logic emit_busy,
  input  logic emit_released,
  input  logic emit_done,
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
  logic [9:0] count [2];
  logic oldest;

  // descriptor numbers
  // count runs on over the windows of a half, window_base is where the half's window began, and
  // walk_base where the window still being walked began. A half whose numbers have come within
  // four of the walked window's first one takes nothing more from the links: the block is a cycle
  // old and three grants may be in flight behind it.
  logic [9:0] window_base [2];
  logic [9:0] walk_base [2];
  logic [1:0] walk_held;
  logic walk_half;
  logic [1:0] half_full;

  // link heads
  // The block of each half and link is taken from the state a cycle old. That is safe because a
  // link's next head arrives at least two cycles after its marker was taken, and a half starts
  // emitting only after every link has closed it.
  logic [CUTS-1:0] half_blocked [2];
  logic [CUTS-1:0] blocked;

  // A second grant a cycle can put two more numbers in flight each cycle, so the second grant of a
  // half stops eight numbers earlier, and the first grants in flight are single again by the time
  // the half is full.
  logic [1:0] half_near;
  logic [1:0] second_blocked;

  always_comb begin
    half_full[0] = walk_held[0] & (count[0] - walk_base[0] >= 10'd508);
    half_full[1] = walk_held[1] & (count[1] - walk_base[1] >= 10'd508);
    half_near[0] = walk_held[0] & (count[0] - walk_base[0] >= 10'd500);
    half_near[1] = walk_held[1] & (count[1] - walk_base[1] >= 10'd500);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_blocked[0] <= '0;
      half_blocked[1] <= '0;
      second_blocked <= '0;
    end else begin
      half_blocked[0] <= {CUTS{(state[0] == EMITTING) | half_full[0]}} | closed[0];
      half_blocked[1] <= {CUTS{(state[1] == EMITTING) | half_full[1]}} | closed[1];
      second_blocked <= half_near;
    end
  end

  always_comb begin
    for (int cut = 0; cut < CUTS; cut++) begin
      blocked[cut] = half_blocked[head_epoch[cut]][cut];
    end
  end

  assign record_request = head_valid & ~head_marker & ~blocked;
  assign second_request = record_request & ~(head_epoch & {CUTS{second_blocked[1]}})
      & ~(~head_epoch & {CUTS{second_blocked[0]}});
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
  assign grant_arrival = count[grant_epoch][8:0];
  assign second_arrival = count[second_epoch][8:0] + {8'd0, grant_half[second_epoch]};

  // emission order
  // The emitter is started from registers a cycle after the half turns to emitting, so that the
  // state does not reach the emitter's start loads.
  logic ready_oldest;
  logic launch;

  assign ready_oldest = (state[oldest] == MERGING) & (closed[oldest] == '1) & !merge_busy[oldest];
  assign launch = ready_oldest & !emit_busy & (state[!oldest] != EMITTING);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_start <= 1'b0;
      emit_epoch <= 1'b0;
    end else begin
      emit_start <= launch;
      emit_epoch <= oldest;
    end
  end

  // The emitter's half moves on at the end of its scan, and the walk of that window keeps its
  // descriptors until the emitter is done.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_half <= 1'b0;
    end else if (launch) begin
      walk_half <= oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= 1'b0;
    end else if (emit_released) begin
      oldest <= !oldest;
    end else if (start[1] & (state[0] == FREE) & !start[0]) begin
      oldest <= 1'b1;
    end else if (start[0] & (state[1] == FREE)) begin
      oldest <= 1'b0;
    end
  end

  // A free half holds no closes and a zero count, so closes and grants are taken in whatever
  // state, and neither waits for the start decision.
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (reset) begin
        state[half] <= FREE;
        closed[half] <= '0;
        count[half] <= '0;
        window_base[half] <= '0;
      end else begin
        closed[half] <= closed[half] | marker_close[half];
        count[half] <= count[half] + {9'd0, grant_half[half]} + {9'd0, second_half[half]};
        case (state[half])
          FREE: begin
            if (start[half]) begin
              state[half] <= MERGING;
              window_base[half] <= count[half];
            end
          end
          MERGING: begin
            if (launch & (oldest == half[0])) begin
              state[half] <= EMITTING;
            end
          end
          default: begin
            if (emit_released) begin
              state[half] <= FREE;
              closed[half] <= '0;
            end
          end
        endcase
      end
    end

    // The walked window's numbers stay reserved from the end of its scan until it is done. Both
    // may come in the same cycle, and then nothing is held.
    always_ff @(posedge clk) begin
      if (reset) begin
        walk_held[half] <= 1'b0;
        walk_base[half] <= '0;
      end else if (emit_done & (walk_half == half[0])) begin
        walk_held[half] <= 1'b0;
      end else if (emit_released & (walk_half == half[0])) begin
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
