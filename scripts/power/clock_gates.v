// Kit clock gates: enable latched while CLK is low, then ANDed with CLK

`define POWER_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define POWER_CLOCK_GATES(flavour) \
`POWER_CLOCK_GATE(ICGx1_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx2_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx3_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx4_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx4DC_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx5_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``flavour) \
`POWER_CLOCK_GATE(ICGx8DC_ASAP7_75t_``flavour)

`POWER_CLOCK_GATES(L)
`POWER_CLOCK_GATES(R)
`POWER_CLOCK_GATES(SL)
