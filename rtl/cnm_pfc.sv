// ============================================================================
// cnm_pfc.sv
// PFC event slots, one per rate lane
// ============================================================================

module cnm_pfc
  import cnm_pkg::*;
#(
  parameter int RATE_LANES = 2
) (
  input  logic                                clk,
  input  logic                                rst,

  // Results from the rate lanes, two edges before the slots
  input  logic [RATE_LANES-1:0]               res_valid,
  input  logic [QUEUE_BITS*RATE_LANES-1:0]    res_queue,
  input  logic [RATE_LANES-1:0]               res_event,
  input  logic [RATE_LANES-1:0]               res_xoff,

  // Event slots
  output logic [RATE_LANES-1:0]               pfc_valid,
  output logic [6*RATE_LANES-1:0]             pfc_port,
  output logic [3*RATE_LANES-1:0]             pfc_class,
  output logic [RATE_LANES-1:0]               pfc_xoff
);

  // Results arrive two edges ahead of the slots, so each slot holds its
  // event for one edge in an input register first.

  for (genvar i = 0; i < RATE_LANES; i++) begin : g_slot

    logic                  send;
    logic [QUEUE_BITS-1:0] queue;
    logic                  xoff;

    always_ff @(posedge clk) begin
      if (rst) begin
        send <= 1'b0;
      end else begin
        send <= res_valid[i] && res_event[i];
      end
    end

    always_ff @(posedge clk) begin
      queue <= res_queue[QUEUE_BITS*i +: QUEUE_BITS];
      xoff  <= res_xoff[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pfc_valid[i]        <= 1'b0;
        pfc_port[6*i +: 6]  <= '0;
        pfc_class[3*i +: 3] <= '0;
        pfc_xoff[i]         <= 1'b0;
      end else begin
        pfc_valid[i] <= send;
        if (send) begin
          pfc_port[6*i +: 6]  <= queue[QUEUE_BITS-1:3];
          pfc_class[3*i +: 3] <= queue[2:0];
          pfc_xoff[i]         <= xoff;
        end
      end
    end

  end

endmodule
