# Forsterite-CRE build and checks
#
#   make ci         what CI runs on every landing
#   make bench      the testbench on the RTL
#   make model      protocol and pipeline models (outside CI)
#   make synth      both levels through synthesis
#   make place      both levels through placement
#   make pin-table  the top's outline and pin table for the integration notes
#   make signoff    the sign-off command at every level

SHELL := /bin/bash
.DEFAULT_GOAL := ci
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))
