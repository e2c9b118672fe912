// Descriptor writes that wait for their bank.
// A window's descriptors spread over all four banks, so the writes of the windows being merged
// meet the walks of the window being emitted on every bank. A decision's write goes to its bank in
// the cycle after it is registered unless a walk reads there, and every write takes an entry of a
// small pool, let go a cycle later if the write went. Each cycle the pool writes one waiting entry
// back beside the walks, and takes the entry's bank from them only when port 0 runs short of
// entries. Quick decisions (port 1) always go through the pool.
module cmu_desc_writes
  import cmu_pkg::*;
#(
  parameter int FIRST = 4,
  parameter int SECOND = 3
) (
  input  logic clk,
  input  logic reset,

  input  logic [1:0] write_valid,
  input  logic [1:0] write_half,
  input  logic [1:0][1:0] write_bank,
  input  logic [1:0][7:0] write_address,
  input  logic [63:0] write_data,
  input  logic [ROOT_BITS-2:0] quick_root,
  input  logic [RUN_BITS-1:0] quick_run,

  output logic [3:0] room,
  input  logic [3:0] emit_enable,
  output logic [3:0] taken,

  output logic [3:0] bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][63:0] bank_data,
  output logic [1:0] busy_half,
  output logic empty
);

  localparam int ENTRIES = FIRST + SECOND;
  localparam int COUNT_BITS = $clog2(FIRST + 2);

  typedef struct packed {
    logic half;
    logic [1:0] bank;
    logic [7:0] address;
    logic [63:0] data;
  } write_t;

  // A quick decision is its own set root and has no children, so only its root and run fields are kept.
  typedef struct packed {
    logic half;
    logic [1:0] bank;
    logic [7:0] address;
    logic [ROOT_BITS-2:0] root;
    logic [RUN_BITS-1:0] run;
  } quick_t;

  function automatic write_t expand(input quick_t quick);
    write_t full;

    full = '{half: quick.half, bank: quick.bank, address: quick.address, data: '0};
    full.data[W_SET_ROOT_HI-1:W_SET_ROOT_LO] = quick.root;
    full.data[W_MEMBER_HI-1:W_MEMBER_LO] = quick.root;
    full.data[W_CUT_HI:W_RLAST_LO] = quick.run;
    full.data[19:0] = '1;
    return full;
  endfunction

  write_t first_entry [FIRST];
  quick_t second_entry [SECOND];
  write_t incoming;
  quick_t incoming_quick;
  write_t [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] gone;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] first_mask;
  logic [1:0][ENTRIES-1:0] slot;

  assign incoming = '{half: write_half[0], bank: write_bank[0], address: write_address[0],
      data: write_data};
  assign incoming_quick = '{half: write_half[1], bank: write_bank[1], address: write_address[1],
      root: quick_root, run: quick_run};
  assign first_mask = {{SECOND{1'b0}}, {FIRST{1'b1}}};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    if (index < FIRST) begin : g_first
      assign entry[index] = first_entry[index];
    end else begin : g_second
      assign entry[index] = expand(second_entry[index - FIRST]);
    end
  end

  // entries
  // Each port has entries of its own, and a write registered in the cycle takes the first free one
  // of its port. A bank's write that went is let go a cycle later, from the registered write
  // enable and the entry it offered, so that the walks' bank enables reach only those flops.
  logic [3:0] sent;
  logic [3:0][ENTRIES-1:0] offered;

  always_comb begin
    gone = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (sent[bank]) begin
        gone = gone | offered[bank];
      end
    end
  end

  assign waiting = valid & ~gone;

  always_comb begin
    slot = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!waiting[index]) begin
        slot[index >= FIRST] = '0;
        slot[index >= FIRST][index] = 1'b1;
      end
    end
  end

  // Port 0 holds at most FIRST writes, counting the one registered, because while it holds
  // FIRST - 1 the next write back is an urgent one of its waiting entries, which takes its bank
  // and surely goes. Port 1 holds at most SECOND, because quick decisions wait while it holds
  // more than SECOND - 2 and two more may be on their way.
  logic [COUNT_BITS-1:0] first_held;
  logic [COUNT_BITS-1:0] second_held;

  always_comb begin
    first_held = COUNT_BITS'(write_valid[0]);
    second_held = COUNT_BITS'(write_valid[1]);
    for (int index = 0; index < ENTRIES; index++) begin
      if (index < FIRST) begin
        first_held = first_held + COUNT_BITS'(waiting[index]);
      end else begin
        second_held = second_held + COUNT_BITS'(waiting[index]);
      end
    end
  end

  assign room = {4{second_held <= COUNT_BITS'(SECOND - 2)}};

  // Every registered write finds a free entry of its port. The check is armed by a reset of four
  // cycles or more, because a run that starts from random register values may show a short reset
  // first. Synthesis reads neither the flags nor the assertion.
`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history) armed <= 1'b1;
  end

  entry_free : assert property (@(posedge clk) disable iff (reset || !armed)
      (!write_valid[0] || (slot[0] != '0)) && (!write_valid[1] || (slot[1] != '0)));
`endif

  // write back
  // The entry written back is picked among those waiting, in turn after the last one. An urgent
  // one, picked a cycle ahead, goes first and holds its bank.
  logic [ENTRIES-1:0] last;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] next_urgent;
  logic [3:0] next_taken;
  logic [3:0] pooled;
  write_t drained;

  always_comb begin
    logic [ENTRIES-1:0] later;
    logic [ENTRIES-1:0] pool;
    logic [ENTRIES-1:0] ahead;

    next_taken = '0;
    later = ~((last << 1) - 1'b1);
    pool = ((waiting & later) != '0) ? waiting & later : waiting;
    pick = pool & ~(pool - 1'b1);
    chosen = (urgent != '0) ? urgent : pick;

    drained = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (chosen[index]) begin
        drained = drained | entry[index];
      end
    end
    pooled = '0;
    pooled[drained.bank] = chosen != '0;

    // With FIRST - 1 held, port 0 has two entries waiting or more, so one of them is not being
    // written back now and is still waiting in the next cycle.
    ahead = waiting & first_mask & ~chosen;
    next_urgent = (first_held >= COUNT_BITS'(FIRST - 1)) ? ahead & ~(ahead - 1'b1) : '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (next_urgent[index]) begin
        next_taken[entry[index].bank] = 1'b1;
      end
    end
  end

  // offers
  // A bank writes the pool's entry when it is the entry's bank, else port 0's write for it.
  logic [3:0][ENTRIES-1:0] offer_entry;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic push;
      write_t offer;

      push = write_valid[0] & (write_bank[0] == bank[1:0]);
      offer = pooled[bank] ? drained : incoming;
      offer_entry[bank] = pooled[bank] ? chosen : slot[0];
      bank_address[bank] = offer.address;
      bank_data[bank] = offer.data;
      bank_write[bank] = (pooled[bank] | push) & !emit_enable[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      sent <= '0;
      offered <= '0;
      last <= '0;
      urgent <= '0;
      taken <= '0;
      busy_half <= '0;
      for (int index = 0; index < FIRST; index++) begin
        first_entry[index] <= '0;
      end
      for (int index = 0; index < SECOND; index++) begin
        second_entry[index] <= '0;
      end
    end else begin
      valid <= waiting | (write_valid[0] ? slot[0] : '0) | (write_valid[1] ? slot[1] : '0);
      sent <= bank_write;
      offered <= offer_entry;
      if (chosen != '0) begin
        last <= chosen;
      end
      urgent <= next_urgent;
      taken <= next_taken;
      for (int index = 0; index < FIRST; index++) begin
        if (write_valid[0] & slot[0][index]) begin
          first_entry[index] <= incoming;
        end
      end
      for (int index = 0; index < SECOND; index++) begin
        if (write_valid[1] & slot[1][FIRST + index]) begin
          second_entry[index] <= incoming_quick;
        end
      end

      // halves held in the next cycle
      busy_half <= '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (waiting[index]) begin
          busy_half[entry[index].half] <= 1'b1;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (write_valid[port]) begin
          busy_half[write_half[port]] <= 1'b1;
        end
      end
    end
  end

  assign empty = valid == '0;

endmodule
