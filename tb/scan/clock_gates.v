// Models of the kit's integrated clock gates, which cell models made from Liberty leave out.
`define CLOCK_GATE(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`define CLOCK_GATES(flavour) \
  `CLOCK_GATE(ICGx1_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx2_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx3_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx4DC_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx4_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx5_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``flavour) \
  `CLOCK_GATE(ICGx8DC_ASAP7_75t_``flavour)

`CLOCK_GATES(L)
`CLOCK_GATES(SL)
`CLOCK_GATES(R)

`undef CLOCK_GATES
`undef CLOCK_GATE
