// Round sequencer: nine cycles a round, repeated while a regrow adds a half-edge.
module cmu_tile_rounds (
  input  logic clk,
  input  logic reset,
  input  logic north_closed,
  input  logic south_closed,
  input  logic free,
  input  logic [2:0] max_rounds,
  input  logic any_add,

  output logic active,
  output logic prepare,
  output logic seed,
  output logic [4:0] level,
  output logic combine,
  output logic gather,
  output logic allowed,
  output logic done,
  output logic [2:0] stat_rounds
);

  localparam logic [2:0] ROUND_CAP = 3'd4;

  logic [8:0] phase;
  logic [2:0] regrows;
  logic [2:0] cap;
  logic start;
  logic again;

  assign start = !active & north_closed & south_closed;
  assign again = phase[8] & any_add;
  assign done = phase[8] & !any_add;

  assign prepare = start | phase[8];
  assign seed = phase[0];
  assign level = phase[5:1];
  assign combine = phase[6];
  assign gather = phase[7];
  assign allowed = regrows < cap;

  // window held from the start of the rounds until the load has emptied the tables
  always_ff @(posedge clk) begin
    if (reset || free) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  // phase of the round
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:0], start | again};
    end
  end

  // regrow count and cap
  always_ff @(posedge clk) begin
    if (reset) begin
      regrows <= '0;
      cap <= '0;
    end else if (start) begin
      regrows <= '0;
      cap <= (max_rounds > ROUND_CAP) ? ROUND_CAP : max_rounds;
    end else if (again) begin
      regrows <= regrows + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_rounds <= '0;
    end else if (done) begin
      stat_rounds <= regrows;
    end
  end

endmodule
