// Descriptor writes that wait for their bank.
// The walks of a window go on while the window after next merges in the same half, so a decision's
// descriptor may be due on a bank that a walk reads. The walk goes first, and the write waits in a
// short queue of its bank pair (arrival bit 0). A full queue takes its bank back from the walks with
// a registered flag, so the queue never overflows and the decisions never wait.
module cmu_desc_writes #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic reset,

  input  logic write_valid,
  input  logic write_half,
  input  logic write_parity,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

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

  write_t queue [2][DEPTH];
  logic [1:0][COUNT_BITS-1:0] count;
  logic [1:0] head_go;
  logic [1:0] direct;
  logic [1:0] push;
  write_t incoming;

  assign incoming = '{half: write_half, address: write_address, data: write_data};

  // bank choice per pair, the queue's head first
  always_comb begin
    bank_write = '0;
    bank_address = '0;
    bank_data = '0;
    for (int parity = 0; parity < 2; parity++) begin
      logic arrives;

      arrives = write_valid & (write_parity == parity[0]);
      head_go[parity] = (count[parity] != '0)
          & !emit_enable[{queue[parity][0].half, parity[0]}];
      direct[parity] = arrives & (count[parity] == '0) & !emit_enable[{write_half, parity[0]}];
      push[parity] = arrives & !direct[parity];
      if (head_go[parity]) begin
        bank_write[{queue[parity][0].half, parity[0]}] = 1'b1;
        bank_address[{queue[parity][0].half, parity[0]}] = queue[parity][0].address;
        bank_data[{queue[parity][0].half, parity[0]}] = queue[parity][0].data;
      end else if (direct[parity]) begin
        bank_write[{write_half, parity[0]}] = 1'b1;
        bank_address[{write_half, parity[0]}] = write_address;
        bank_data[{write_half, parity[0]}] = write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      taken <= '0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int index = 0; index < DEPTH; index++) begin
          queue[parity][index] <= '0;
        end
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        logic [COUNT_BITS-1:0] kept;

        kept = count[parity] - COUNT_BITS'(head_go[parity]);
        count[parity] <= kept + COUNT_BITS'(push[parity]);
        taken[parity] <= kept + COUNT_BITS'(push[parity]) >= COUNT_BITS'(DEPTH);
        taken[2 + parity] <= kept + COUNT_BITS'(push[parity]) >= COUNT_BITS'(DEPTH);
        for (int index = 0; index < DEPTH; index++) begin
          if (push[parity] & (kept == COUNT_BITS'(index))) begin
            queue[parity][index] <= incoming;
          end else if (head_go[parity] & (index < DEPTH - 1)) begin
            queue[parity][index] <= queue[parity][(index + 1) % DEPTH];
          end
        end
      end
    end
  end

  always_comb begin
    busy_half = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (count[parity] > COUNT_BITS'(index)) begin
          busy_half[queue[parity][index].half] = 1'b1;
        end
      end
    end
  end

  assign empty = count == '0;

endmodule
