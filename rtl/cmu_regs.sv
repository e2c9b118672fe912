// Core-domain registers behind the APB request and acknowledge handshake.
// A synchronized request is served in one cycle: the address, write flag and data from the pclk
// side are stable while the request is high, and the response stays put while the acknowledge is
// high. Counters are read through their snapshot registers.
module cmu_regs
  import cmu_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic request,
  input  logic [11:0] request_address,
  input  logic request_write,
  input  logic [7:0] request_wdata,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,

  input  logic [CUTS-1:0] tile_idle,
  input  logic [CUTS-1:0][2:0] tile_rounds,
  input  logic [CUTS-1:0] tile_root_error,
  input  logic top_idle,
  input  logic window_done,
  input  logic word_sent,
  input  logic odd_set,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [7:0] bist_fail,

  output logic run,
  output logic [2:0] max_rounds,
  output logic bist_start
);

  // request crossing
  logic request_seen;
  logic access;

  cmu_sync u_request_sync (
    .clk(clk),
    .rst_n(!reset),
    .d(request),
    .q(request_seen)
  );

  assign access = request_seen & !acknowledge;

  // tile status, registered at the top
  logic [CUTS-1:0] tile_idle_seen;
  logic [CUTS-1:0][2:0] tile_rounds_seen;
  logic [CUTS-1:0] tile_error_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_idle_seen <= '0;
      tile_rounds_seen <= '0;
      tile_error_seen <= '0;
    end else begin
      tile_idle_seen <= tile_idle;
      tile_rounds_seen <= tile_rounds;
      tile_error_seen <= tile_root_error;
    end
  end

  // counters
  // The events are registered first, because result_ready comes late from outside and the
  // emitter's queue is far away. A counter therefore lags its event by a cycle.
  logic window_seen;
  logic word_seen;
  logic odd_seen;
  logic [31:0] windows;
  logic [31:0] results;
  logic [31:0] odd_sets;
  logic [31:0] windows_snapshot;
  logic [31:0] results_snapshot;
  logic [31:0] odd_sets_snapshot;
  logic snapshot;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_seen <= 1'b0;
      word_seen <= 1'b0;
      odd_seen <= 1'b0;
      windows <= '0;
      results <= '0;
      odd_sets <= '0;
      windows_snapshot <= '0;
      results_snapshot <= '0;
      odd_sets_snapshot <= '0;
    end else begin
      window_seen <= window_done;
      word_seen <= word_sent;
      odd_seen <= odd_set;
      windows <= windows + {31'd0, window_seen};
      results <= results + {31'd0, word_seen};
      odd_sets <= odd_sets + {31'd0, odd_seen};
      if (snapshot) begin
        windows_snapshot <= windows;
        results_snapshot <= results;
        odd_sets_snapshot <= odd_sets;
      end
    end
  end

  // decode
  logic [7:0] error_root;
  logic status_idle;
  logic is_tile_status;
  logic [2:0] tile_index;
  logic read_only;
  logic mapped;
  logic bist_refused;
  logic [31:0] read_value;

  // STATUS.IDLE is registered, so that the whole unit's idle terms do not reach the write decode.
  // The tiles' flags pass one more register, because the top's own flag is two registers from its
  // terms, and a record that leaves an idle tile must be seen by the links' term in the same cycle.
  logic tiles_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      tiles_idle <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      tiles_idle <= tile_idle_seen == '1;
      status_idle <= !run & tiles_idle & top_idle;
    end
  end

  assign is_tile_status = (request_address[11:5] == A_TILE_STATUS[11:5]) & (request_address[1:0] == 2'b00);
  assign tile_index = request_address[4:2];

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_value = '0;
    case (request_address)
      A_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      A_CTRL: begin
        read_value = {25'd0, max_rounds, 3'd0, run};
      end
      A_STATUS: begin
        read_only = 1'b1;
        read_value = {28'd0, error_root != '0, bist_done, bist_busy, status_idle};
      end
      A_ERROR: begin
        read_value = {24'd0, error_root};
      end
      A_SNAPSHOT, A_BIST_CTRL: begin
        read_value = '0;
      end
      A_WINDOWS: begin
        read_only = 1'b1;
        read_value = windows_snapshot;
      end
      A_RESULTS: begin
        read_only = 1'b1;
        read_value = results_snapshot;
      end
      A_ODD_SETS: begin
        read_only = 1'b1;
        read_value = odd_sets_snapshot;
      end
      A_BIST_STATUS: begin
        read_only = 1'b1;
        read_value = {22'd0, bist_done, bist_busy, bist_fail};
      end
      default: begin
        read_only = 1'b1;
        mapped = is_tile_status;
        read_value = {28'd0, tile_idle_seen[tile_index], tile_rounds_seen[tile_index]};
      end
    endcase
  end

  assign bist_refused = request_wdata[0] & (!status_idle | bist_busy);

  logic error;
  logic write_ctrl;
  logic write_error;

  assign error = !mapped | (request_write & read_only)
      | (request_write & (request_address == A_BIST_CTRL) & bist_refused);
  assign write_ctrl = access & request_write & !error & (request_address == A_CTRL);
  assign write_error = access & request_write & !error & (request_address == A_ERROR);
  assign snapshot = access & request_write & !error & (request_address == A_SNAPSHOT);
  assign bist_start = access & request_write & !error & (request_address == A_BIST_CTRL)
      & request_wdata[0];

  // control and error registers
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b1;
      max_rounds <= 3'd4;
    end else if (write_ctrl) begin
      run <= request_wdata[0];
      max_rounds <= request_wdata[6:4];
    end
  end

  // a root error in the same cycle as the clearing write stays set
  always_ff @(posedge clk) begin
    if (reset) begin
      error_root <= '0;
    end else begin
      error_root <= (error_root & ~(write_error ? request_wdata[7:0] : 8'd0)) | tile_error_seen;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
      response_rdata <= (error | request_write) ? 32'd0 : read_value;
      response_error <= error;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
