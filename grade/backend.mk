# ORFS configuration of the 1 GHz speed grade from the clock tree on

GRADE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_CONFIG_DIR)../flow/backend.mk
include $(GRADE_CONFIG_DIR)variant.mk

# The grade's own pipe_clk lane leaves between the tree builder and release 1.0's step after it
export POST_CTS_TCL = $(PROJECT_HOME)/grade/cts_finish.tcl
