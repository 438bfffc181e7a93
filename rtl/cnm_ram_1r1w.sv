// ============================================================================
// cnm_ram_1r1w.sv
// One-read one-write register file wrapper
// ============================================================================

module cnm_ram_1r1w #(
  parameter int DEPTH       = 128,
  parameter bit WRITE_FIRST = 1'b1
) (
  input  logic                     clk,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [63:0]              rdata,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [63:0]              wdata
);

  logic [63:0] macro_rdata;

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------

  generate
    if (DEPTH == 128) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (re),
        .wen_in    (we),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (macro_rdata)
      );
    end else if (DEPTH == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (re),
        .wen_in    (we),
        .raddr_in  (raddr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (macro_rdata)
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Same-word collision
  // ------------------------------------------------------------------------

  generate
    if (WRITE_FIRST) begin : g_write_first
      logic        hit;
      logic [63:0] hit_data;
      logic        collide;

      // The macro returns X when one word is read and written on one edge,
      // so the written word is kept here and replaces the read data.
      assign collide = we && (raddr == waddr);

      always_ff @(posedge clk) begin
        if (re) begin
          hit <= collide;
        end
        if (re && collide) begin
          hit_data <= wdata;
        end
      end

      assign rdata = hit ? hit_data : macro_rdata;
    end else begin : g_read_only
      assign rdata = macro_rdata;
    end
  endgenerate

endmodule
