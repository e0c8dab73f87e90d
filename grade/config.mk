# ORFS configuration of the 1 GHz speed grade: release 1.1's RTL with core_clk at 1.0 ns, on release
# 1.0's outline, pins and macro placement. Everything else is release 1.0's.

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_HOME)/grade/design.json"))["files"]))'))

# Core period (ps), read by the functional constraints and by synthesis
export TXS_CORE_PERIOD        = 1000
export ABC_CLOCK_PERIOD_IN_PS = $(TXS_CORE_PERIOD)

# Release 1.0's core (um), which its netlist gave at 53% utilization
export TXS_CORE_SIZE = 293.76 183.60

# M1-M2 rail vias every 1.08 um along the rails instead of filling each overlap, so that the
# detailed router holds far fewer cuts (run grid-1)
export TXS_RAIL_VIA_PITCH = 1.08
