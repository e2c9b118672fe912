// APB slave on pclk that forwards every access to the core registers.
// An access raises a four-phase request whose address, write flag and data stay put until the
// synchronized acknowledge comes back. We then hold the response for two more edges and answer with
// an error if the core was seen entering reset meanwhile, because a core reset clears the response
// that the acknowledge synchronizer still vouches for. While the core is seen in reset an access is
// answered at once with an error.
module cmu_apb_bridge (
  input  logic pclk,
  input  logic reset,
  input  logic core_reset_n,

  input  logic [11:0] apb_addr,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  output logic request,
  output logic [11:0] request_address,
  output logic request_write,
  output logic [7:0] request_wdata,
  input  logic acknowledge,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  // crossings from the core
  logic core_active;
  logic acknowledge_seen;

  // Both reset to 1, so that a fresh bridge first waits for the core's acknowledge to read low
  // and an access right after presetn is not refused for a core that is running.
  cmu_sync #(.RESET_VALUE(1'b1)) u_core_sync (
    .clk(pclk),
    .rst_n(!reset),
    .d(core_reset_n),
    .q(core_active)
  );

  cmu_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(!reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // access state
  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETTLE,
    CHECK,
    RESPOND
  } bridge_state_t;

  bridge_state_t state;
  logic access;

  assign access = apb_sel & apb_enable;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      request_address <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access & !core_active) begin
            state <= RESPOND;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end else if (access & !acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
            request_address <= apb_addr;
            request_write <= apb_write;
            request_wdata <= apb_wdata[7:0];
          end
        end

        WAIT: begin
          if (acknowledge_seen) begin
            state <= SETTLE;
            request <= 1'b0;
            apb_slverr <= response_error;
            apb_rdata <= response_error ? 32'd0 : response_rdata;
          end else if (!core_active) begin
            state <= RESPOND;
            request <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end
        end

        // A response cleared by a core reset was taken at least one clk cycle after core_reset_n
        // fell, so that reset shows on core_active by the second edge after the capture.
        SETTLE, CHECK: begin
          if (!core_active) begin
            state <= RESPOND;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= '0;
          end else if (state == CHECK) begin
            state <= RESPOND;
            apb_ready <= 1'b1;
          end else begin
            state <= CHECK;
          end
        end

        default: begin
          state <= IDLE;
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          apb_rdata <= '0;
        end
      endcase
    end
  end

endmodule
