# ORFS configuration of the 1 GHz speed grade from the clock tree on

GRADE_CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(GRADE_CONFIG_DIR)../flow/backend.mk
include $(GRADE_CONFIG_DIR)variant.mk
