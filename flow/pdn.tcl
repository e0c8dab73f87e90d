# Power grid: M1 and M2 rails, M5 to M7 straps, and an M8 and M9 mesh that carries the supply pins

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The M5 straps run over the SRAMs, whose obstructions end at M4.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 and M9 carry the current south of the lowest feed row to the endpoint SRAMs, and the dense
# M8 spreads each feed point sideways. M8 and M9 carry no signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7

# The first M9 set lies under the feed points of the sign-off configuration (VDD at x = 9.56 um,
# VSS at 29.16 um, every 43.2 um). The second puts one more strap in each wide gap, alternating
# VDD and VSS. Every gap is at least 2.6 um, because pdngen dropped a whole set of straps that
# stood 2 um from those of another command.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.2 -pitch 14.4 -offset 7.4 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 12.4 -pitch 28.8 -offset 2.8 -nets {VDD VSS}

# Rail vias. Unset, TXS_RAIL_VIA_PITCH leaves a cut every 36 nm along the M1 and M2 rails, 4.0
# million cuts that the detailed router copies into each route box; the 1 GHz grade sets 1.08 (um).
# Between cuts the M1 rail alone (70 ohm/um) carries the cells' current. Most rails draw under
# 10 uA/um and lose 0.1 mV over 1.08 um, but two abutting BUFx24 clock buffers draw 100 uA at one
# spot and lose up to 1.9 mV midway between cuts 1.08 um apart, and 4.8 mV at 2.7 um.
if {[info exists ::env(TXS_RAIL_VIA_PITCH)] && $::env(TXS_RAIL_VIA_PITCH) ne ""} {
  add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $::env(TXS_RAIL_VIA_PITCH)
} else {
  add_pdn_connect -grid core -layers {M1 M2}
}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart against the 45 nm that the deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Without a wider pitch the V8 arrays break the GDS's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids: the macros' M4 supply rails meet M5 straps every 2.7 um, wide enough for five cuts
# each, so that the current runs only a short way along the thin rails. Over the macros these
# straps take no track from the busy layers below M5.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
