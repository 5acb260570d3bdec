# Integration figures of the routed top

INTEGRATION_DIR ?= build/integration
PIN_TABLE_DEF ?= build/flow_top/final.def

.PHONY: pin-table

# Write the pin table of the integration notes from the routed top
pin-table:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_DEF) > doc/pin_table.rst
