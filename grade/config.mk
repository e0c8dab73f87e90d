# ORFS configuration of the 1 GHz speed grade up to placement: release 1.1's RTL with core_clk at
# 1.0 ns, on release 1.0's outline, pins and macro placement

GRADE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_CONFIG_DIR)../flow/config.mk
include $(GRADE_CONFIG_DIR)variant.mk
