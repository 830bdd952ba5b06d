// The kit's integrated clock gates for simulators that read the other cells
// from Liberty, which leaves them out: a latch open while CLK is low, then an AND
`define RPE_ICG(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg open_q; \
  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE; \
  assign GCLK = CLK & open_q; \
endmodule

`RPE_ICG(ICGx1_ASAP7_75t_R)
`RPE_ICG(ICGx2_ASAP7_75t_R)
`RPE_ICG(ICGx3_ASAP7_75t_R)
`RPE_ICG(ICGx4_ASAP7_75t_R)
`RPE_ICG(ICGx5_ASAP7_75t_R)
`RPE_ICG(ICGx1_ASAP7_75t_L)
`RPE_ICG(ICGx2_ASAP7_75t_L)
`RPE_ICG(ICGx3_ASAP7_75t_L)
`RPE_ICG(ICGx4_ASAP7_75t_L)
`RPE_ICG(ICGx5_ASAP7_75t_L)
`RPE_ICG(ICGx1_ASAP7_75t_SL)
`RPE_ICG(ICGx2_ASAP7_75t_SL)
`RPE_ICG(ICGx3_ASAP7_75t_SL)
`RPE_ICG(ICGx4_ASAP7_75t_SL)
`RPE_ICG(ICGx5_ASAP7_75t_SL)
