# ECO PORT TRACES
# The patched copy's bench cases against the traces of release 1.0, with
# seed_data[58] of every header taken from the patched model's row_last.
ECO_SOURCE ?= $(CURDIR)/build/eco/src

eco-port-trace:
	$(TRACE) scripts/port_trace.py compare --source $(ECO_SOURCE) --row-last

.PHONY: eco-port-trace
