# Generated tables in doc/, from the routed top
#
#   make pin-table          the top's outline and pins into doc/generated
#   make check-pin-table    fail if the committed pin table differs from the DEF

PIN_TABLE_DEF ?= $(BUILD)/flow/cre_top/cre_top_final.def
PIN_TABLE := $(ROOT)/doc/generated/cre_top_pins.rst

.PHONY: pin-table check-pin-table
pin-table: cre_top-final
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --output $(PIN_TABLE)

check-pin-table: cre_top-final
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --output $(PIN_TABLE) --check
