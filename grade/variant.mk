# Settings of the 1 GHz speed grade over release 1.0's, for every stage of its flow

# Release 1.3 runs this flow on its own sources and gives its design file in GRADE_DESIGN.
GRADE_DESIGN ?= grade/design.json
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_HOME)/$(GRADE_DESIGN)"))["files"]))'))

# Core period (ps), read by the functional constraints and by synthesis
export TXS_CORE_PERIOD        = 1000
export ABC_CLOCK_PERIOD_IN_PS = $(TXS_CORE_PERIOD)

# Release 1.0's core (um), which its netlist gave at 53% utilization
export TXS_CORE_SIZE = 293.76 183.60

# M1-M2 rail vias every 1.08 um along the rails instead of filling each overlap, so that the
# detailed router holds far fewer cuts (run grid-1)
export TXS_RAIL_VIA_PITCH = 1.08
