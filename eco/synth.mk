# Synthesis of release 1.1: release 1.0's configuration on the patched copy of the RTL

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_HOME)/eco/design.json"))["files"]))'))
