# Layout settings of the low-power release, on top of flow/settings.tcl,
# flow/compact_settings.tcl, flow/fast_settings.tcl and flow/lanes8_settings.tcl

# clock tree
# Each macro's clock gate is its tap stage, so the tap script and the routed ECO pick its
# strength and flavour as they pick a tap buffer's.
set sram_clock_gates {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
