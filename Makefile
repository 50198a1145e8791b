# Forsterite-CRE build and checks
#
#   make check      what CI runs on every landing
#   make bench      the testbench on the RTL
#   make model      protocol and pipeline models (outside CI)
#   make place      both levels through placement
#   make signoff    every level from a clean checkout, then the sign-off command

SHELL := /bin/bash
.DEFAULT_GOAL := check
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

.PHONY: check
check: lock design bench cases

.PHONY: lock design
lock:
	signoff lock

design:
	signoff run signoff/cre_slice.toml --only lock,design
	signoff run signoff/cre_top.toml --only lock,design
