// Descriptor writes that wait for their bank.
// A window's descriptors spread over all four banks, so the writes of the windows being merged
// meet the walks of the window being emitted on every bank. The walk goes first, and the write
// waits in a short queue of its bank. The write offered is the oldest one not yet sent, from the
// queue or else one of those just registered, so the write port is driven from flops and only the
// bank's write enable waits for the walks. Every write enters the queue, and one that went is taken
// off a cycle later, while the next one is offered. A queue that fills takes its bank back from
// the walks with a registered flag, so with one write a bank a cycle it never overflows and the
// decisions never wait. The second port's write, a quick decision, is chosen only while its bank
// has nothing queued (room), a cycle before it arrives. One write may land on that bank meanwhile
// and two in the cycle after, so a queue holds up to four.
module cmu_desc_writes #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,

  input  logic [1:0] write_valid,
  input  logic [1:0] write_half,
  input  logic [1:0][1:0] write_bank,
  input  logic [1:0][7:0] write_address,
  input  logic [1:0][63:0] write_data,

  output logic [3:0] room,
  input  logic [3:0] emit_enable,
  output logic [3:0] taken,

  output logic [3:0] bank_write,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][63:0] bank_data,
  output logic [1:0] busy_half,
  output logic empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic half;
    logic [7:0] address;
    logic [63:0] data;
  } write_t;

  write_t queue [4][DEPTH];
  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0] sent;
  logic [3:0][1:0] push;
  write_t [1:0] incoming;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign incoming[port] = '{half: write_half[port], address: write_address[port],
        data: write_data[port]};
  end

  // offers
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic queued;
      write_t offered;

      for (int port = 0; port < 2; port++) begin
        push[bank][port] = write_valid[port] & (write_bank[port] == bank[1:0]);
      end
      queued = count[bank] > COUNT_BITS'(sent[bank]);
      room[bank] = !queued;
      offered = queued ? (sent[bank] ? queue[bank][1] : queue[bank][0])
          : push[bank][0] ? incoming[0] : incoming[1];
      bank_address[bank] = offered.address;
      bank_data[bank] = offered.data;
      bank_write[bank] = (queued | (push[bank] != '0)) & !emit_enable[bank];
    end
  end

  // queues
  // The second port's write goes in behind the first one's when both are for the same bank.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      sent <= '0;
      taken <= '0;
      busy_half <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < DEPTH; index++) begin
          queue[bank][index] <= '0;
        end
      end
    end else begin
      busy_half <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        logic [COUNT_BITS-1:0] kept;
        logic [COUNT_BITS-1:0] filled;

        kept = count[bank] - COUNT_BITS'(sent[bank]);
        filled = kept + COUNT_BITS'(push[bank][0]) + COUNT_BITS'(push[bank][1]);
        count[bank] <= filled;
        sent[bank] <= bank_write[bank];
        taken[bank] <= filled >= COUNT_BITS'(DEPTH - 1);
        for (int index = 0; index < DEPTH; index++) begin
          if (push[bank][0] & (kept == COUNT_BITS'(index))) begin
            queue[bank][index] <= incoming[0];
          end else if (push[bank][1] & (kept + COUNT_BITS'(push[bank][0]) == COUNT_BITS'(index))) begin
            queue[bank][index] <= incoming[1];
          end else if (sent[bank] & (index < DEPTH - 1)) begin
            queue[bank][index] <= queue[bank][(index + 1) % DEPTH];
          end
        end

        // halves held in the next cycle
        for (int index = 0; index < DEPTH; index++) begin
          if ((index >= int'(sent[bank])) & (count[bank] > COUNT_BITS'(index))) begin
            busy_half[queue[bank][index].half] <= 1'b1;
          end
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (write_valid[port]) begin
          busy_half[write_half[port]] <= 1'b1;
        end
      end
    end
  end

  assign empty = count == '0;

endmodule
