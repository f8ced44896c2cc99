# ECO PORT TRACES
# The patched copy's bench cases against the traces of release 1.0, with
# seed_data[58] of every header taken from the patched model's row_last.
# The patched bench changes the stimulus of the reset run only, so that run
# has its own reference in tests/reference/row_last.
ECO_SOURCE ?= $(CURDIR)/build/eco/src
ECO_REFERENCE = tests/reference/row_last

eco-port-trace:
	$(TRACE) scripts/port_trace.py compare --source $(ECO_SOURCE) --row-last \
	  --reference $(ECO_REFERENCE) --reference tests/reference

eco-reference: eco-source
	$(TRACE) scripts/port_trace.py generate --rtl-commit a1092db --source $(ECO_SOURCE) --row-last \
	  --case reset --output $(ECO_REFERENCE)

.PHONY: eco-port-trace eco-reference
