// Descriptor writes that wait for their bank.
// The walks of a window go on while the window after next merges in the same half, so a decision's
// descriptor may be due on a bank that a walk reads. The walk goes first, and the write waits in a
// short queue of its bank pair (arrival bit 0). The write offered is the oldest one not yet sent,
// from the queue or else the first one just registered, so the write port is driven from flops and
// only the bank's write enable waits for the walks. Every write enters the queue, and one that went
// is taken off a cycle later, while the next one is offered. A queue that fills takes its bank back
// from the walks with a registered flag. Two writes can arrive a cycle, the decision's and a quick
// decision's. Quick decisions wait while their pair holds a write, so the queue never overflows
// and the union unit's other decisions never wait.
module cmu_desc_writes #(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic reset,

  input  logic write_valid,
  input  logic write_half,
  input  logic write_parity,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

  input  logic second_valid,
  input  logic second_half,
  input  logic second_parity,
  input  logic [7:0] second_address,
  input  logic [63:0] second_data,
  output logic [1:0] room,

  input  logic [3:0] emit_enable,
  output logic [3:0] taken,

  output logic [3:0] bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][63:0] bank_data,
  output logic [1:0] busy_half,
  output logic empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Each decision is two cycles from its push, and a pair drains one write a cycle once its flag
  // has taken the bank back. With room for a quick decision only in an empty pair and the flag at
  // four writes, a pair holds at most six. A flag at three took the banks from the walks three
  // times as often and cost a large set's walk a port cycle each time.
  localparam int ROOM = 1;
  localparam int TAKE = 4;

  typedef struct packed {
    logic half;
    logic [7:0] address;
    logic [63:0] data;
  } write_t;

  write_t queue [2][DEPTH];
  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0][COUNT_BITS-1:0] kept;
  logic [1:0] sent;
  logic [1:0] offer;
  write_t [1:0] offered;
  logic [1:0] push;
  logic [1:0] push_second;
  write_t incoming;
  write_t incoming_second;

  assign incoming = '{half: write_half, address: write_address, data: write_data};
  assign incoming_second = '{half: second_half, address: second_address, data: second_data};

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      logic queued;

      push[parity] = write_valid & (write_parity == parity[0]);
      push_second[parity] = second_valid & (second_parity == parity[0]);
      kept[parity] = count[parity] - COUNT_BITS'(sent[parity]);
      room[parity] = kept[parity] < COUNT_BITS'(ROOM);
      queued = count[parity] > COUNT_BITS'(sent[parity]);
      offer[parity] = queued | push[parity] | push_second[parity];
      offered[parity] = queued ? (sent[parity] ? queue[parity][1] : queue[parity][0])
          : push[parity] ? incoming : incoming_second;
      for (int half = 0; half < 2; half++) begin
        bank_address[2 * half + parity] = offered[parity].address;
        bank_data[2 * half + parity] = offered[parity].data;
        bank_write[2 * half + parity] = offer[parity] & (offered[parity].half == half[0])
            & !emit_enable[2 * half + parity];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      sent <= '0;
      taken <= '0;
      busy_half <= '0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int index = 0; index < DEPTH; index++) begin
          queue[parity][index] <= '0;
        end
      end
    end else begin
      busy_half <= '0;
      for (int parity = 0; parity < 2; parity++) begin
        logic [COUNT_BITS-1:0] next_count;
        logic [COUNT_BITS-1:0] second_place;

        next_count = kept[parity] + COUNT_BITS'(push[parity]) + COUNT_BITS'(push_second[parity]);
        second_place = kept[parity] + COUNT_BITS'(push[parity]);
        count[parity] <= next_count;
        sent[parity] <= bank_write[parity] | bank_write[2 + parity];
        taken[parity] <= next_count >= COUNT_BITS'(TAKE);
        taken[2 + parity] <= next_count >= COUNT_BITS'(TAKE);
        for (int index = 0; index < DEPTH; index++) begin
          if (push[parity] & (kept[parity] == COUNT_BITS'(index))) begin
            queue[parity][index] <= incoming;
          end else if (push_second[parity] & (second_place == COUNT_BITS'(index))) begin
            queue[parity][index] <= incoming_second;
          end else if (sent[parity] & (index < DEPTH - 1)) begin
            queue[parity][index] <= queue[parity][(index + 1) % DEPTH];
          end
        end

        // halves held in the next cycle
        for (int index = 0; index < DEPTH; index++) begin
          if ((index >= int'(sent[parity])) & (count[parity] > COUNT_BITS'(index))) begin
            busy_half[queue[parity][index].half] <= 1'b1;
          end
        end
        if (push[parity]) begin
          busy_half[write_half] <= 1'b1;
        end
        if (push_second[parity]) begin
          busy_half[second_half] <= 1'b1;
        end
      end
    end
  end

  assign empty = count == '0;

endmodule
