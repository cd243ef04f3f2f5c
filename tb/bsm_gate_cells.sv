// Models of the kit's clock gates and latches for gate-level runs, which Yosys does not derive from the Liberty.
`timescale 1ns/1ps

// CLOCK GATES
// The enable latch is transparent while CLK is low, so an enable that changes after a rising edge acts on the next one.
`define BSM_ICG(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    logic enable_latched; \
    always_latch \
      if (!CLK) \
        enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`BSM_ICG(ICGx1_ASAP7_75t_L)
`BSM_ICG(ICGx2_ASAP7_75t_L)
`BSM_ICG(ICGx2p67DC_ASAP7_75t_L)
`BSM_ICG(ICGx3_ASAP7_75t_L)
`BSM_ICG(ICGx4DC_ASAP7_75t_L)
`BSM_ICG(ICGx4_ASAP7_75t_L)
`BSM_ICG(ICGx5_ASAP7_75t_L)
`BSM_ICG(ICGx5p33DC_ASAP7_75t_L)
`BSM_ICG(ICGx6p67DC_ASAP7_75t_L)
`BSM_ICG(ICGx8DC_ASAP7_75t_L)
`BSM_ICG(ICGx1_ASAP7_75t_SL)
`BSM_ICG(ICGx2_ASAP7_75t_SL)
`BSM_ICG(ICGx2p67DC_ASAP7_75t_SL)
`BSM_ICG(ICGx3_ASAP7_75t_SL)
`BSM_ICG(ICGx4DC_ASAP7_75t_SL)
`BSM_ICG(ICGx4_ASAP7_75t_SL)
`BSM_ICG(ICGx5_ASAP7_75t_SL)
`BSM_ICG(ICGx5p33DC_ASAP7_75t_SL)
`BSM_ICG(ICGx6p67DC_ASAP7_75t_SL)
`BSM_ICG(ICGx8DC_ASAP7_75t_SL)

// LATCHES
`define BSM_LATCH(name, open_level) \
  module name (input logic CLK, input logic D, output logic Q); \
    always_latch \
      if (CLK == open_level) \
        Q = D; \
  endmodule

`BSM_LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`BSM_LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`BSM_LATCH(DHLx3_ASAP7_75t_L, 1'b1)
`BSM_LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`BSM_LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`BSM_LATCH(DLLx3_ASAP7_75t_L, 1'b0)
`BSM_LATCH(DHLx1_ASAP7_75t_SL, 1'b1)
`BSM_LATCH(DHLx2_ASAP7_75t_SL, 1'b1)
`BSM_LATCH(DHLx3_ASAP7_75t_SL, 1'b1)
`BSM_LATCH(DLLx1_ASAP7_75t_SL, 1'b0)
`BSM_LATCH(DLLx2_ASAP7_75t_SL, 1'b0)
`BSM_LATCH(DLLx3_ASAP7_75t_SL, 1'b0)

`undef BSM_ICG
`undef BSM_LATCH
