# ROW-END ECO
# The edit runs on the final database of release 1.2 (the variant eco of
# the frozen flow) and writes the variant row_last, from which the stock
# final report and GDS steps run.
ROW_LAST = $(CURDIR)/build/eco
ROW_LAST_RESULTS = $(BACKEND_WORK)/results/asap7/lps/row_last
BASE_PARASITICS = $(CURDIR)/build/signoff/lps/parasitics
ECO_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROW_LAST)/src/flow/config.mk WORK_HOME=$(ROW_LAST)/flow NUM_CORES=8 \
	DONT_USE_CELLS="$(DONT_USE)"

# The base that make rebuilds must be release 1.2's, byte for byte.
eco-base:
	sha256sum -c runs/release_1.2.sha256

# Synthesis of the patched copy, for sign-off's equivalence check.
eco-synth: eco-source
	$(ECO_ORFS) synth

# Source nets, found on release 1.2's netlist by function.
eco-nets:
	mkdir -p $(ROW_LAST)
	taskset -c $(FLOW_CPUS) python3 eco/find_nets.py --netlist $(ECO_RESULTS)/6_final.v --rtl-root . \
	  --out $(ROW_LAST)/nets.json
	python3 eco/nets_tcl.py $(ROW_LAST)/nets.json > $(ROW_LAST)/nets.tcl

# Timing into the flop of bit 58 and into the header bits, before the edit
# on release 1.2's database with sign-off's extraction of it. make
# eco-reading-after reads the same on the ECO's layout, where the flop's D
# pin is on the new net.
READING = $(ROW_LAST)/reading
READING_NETS = $(ROW_LAST)/nets.tcl
READING_DESIGN = $(ECO_RESULTS)/6_final.odb
READING_PARASITICS = $(BASE_PARASITICS)

eco-reading: eco-nets
	mkdir -p $(READING)
	for corner in slow:SS fast:FF; do \
	  LPS_CORNER=$${corner%:*} LPS_DESIGN=$(READING_DESIGN) LPS_SPEF=$(READING_PARASITICS)/$${corner#*:}.spef \
	    LPS_CONSTRAINTS=$(CURDIR)/constraints LPS_NETS=$(READING_NETS) \
	    $(BACKEND_OPENROAD) eco/timing_reading.tcl > $(READING)/$${corner#*:}.log 2>&1 \
	    || { tail -5 $(READING)/$${corner#*:}.log; exit 1; }; \
	  if grep -q '\.spef line' $(READING)/$${corner#*:}.log; then \
	    echo "eco-reading: the SPEF does not match the database"; exit 1; \
	  fi; \
	  grep '^timing_reading:' $(READING)/$${corner#*:}.log; \
	done

eco-reading-after: eco-nets
	mkdir -p $(ROW_LAST)/reading_after
	sed 's/^set d_net .*/set d_net eco_row_last_d/' $(ROW_LAST)/nets.tcl > $(ROW_LAST)/reading_after/nets.tcl
	$(MAKE) --no-print-directory eco-reading READING=$(ROW_LAST)/reading_after READING_NETS=$(ROW_LAST)/reading_after/nets.tcl \
	  READING_DESIGN=$(ROW_LAST_RESULTS)/6_final.odb READING_PARASITICS=$(CURDIR)/build/signoff/lps_row_last/parasitics

# The edit and its routing, then the stock final report and GDS.
eco-edit: eco-nets
	rm -rf $(ROW_LAST)/edit $(ROW_LAST_RESULTS)
	mkdir -p $(ROW_LAST)/edit $(ROW_LAST_RESULTS)
	LPS_ECO_BASE=$(ECO_RESULTS)/6_final.odb LPS_ECO_NETS=$(ROW_LAST)/nets.json LPS_ECO_OUT=$(ROW_LAST)/edit \
	  LPS_ECO_THREADS=$(BACKEND_THREADS) taskset -c $(BACKEND_CPUS) openroad -python -exit eco/row_last.py \
	  > $(ROW_LAST)/edit/row_last.log 2>&1 || { tail -5 $(ROW_LAST)/edit/row_last.log; exit 1; }
	grep '^eco:' $(ROW_LAST)/edit/row_last.log
	cp $(ROW_LAST)/edit/routed.odb $(ROW_LAST_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ROW_LAST_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ROW_LAST_RESULTS)/5_route.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=row_last do-6_final.sdc do-6_report do-gds

eco-views:
	$(MAKE) --no-print-directory views ECO_RESULTS=$(ROW_LAST_RESULTS) VIEWS=$(ROW_LAST)/views

eco-commit-views:
	$(MAKE) --no-print-directory commit-views VIEWS=$(ROW_LAST)/views RUN_NAME=$(RUN_NAME)
	sed 's|@RUN_NAME@|$(RUN_NAME)|' eco/views_readme.rst > $(COMMITTED_VIEWS)/README.rst

# The README's picture from the ECO's final report, the routing beside it,
# and the edit's window with the shapes that differ from release 1.2.
eco-picture:
	convert $(BACKEND_WORK)/reports/asap7/lps/row_last/final_placement.webp.png -resize 480x -colors 64 runs/lps.png
	klayout -zz -r flow/layout_png.py -rd gds=$(ROW_LAST_RESULTS)/6_final.gds -rd png=runs/lps_routing.png \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=480
	box=$$(awk '/^window/ { gsub(/[()]/, ""); printf "%.3f,%.3f,%.3f,%.3f", $$2 / 1000, $$3 / 1000, $$4 / 1000, $$5 / 1000 }' \
	  $(ROW_LAST)/edit/edit.txt); \
	klayout -zz -r eco/edit_png.py -rd base=$(ECO_RESULTS)/6_final.gds -rd eco=$(ROW_LAST_RESULTS)/6_final.gds \
	  -rd box=$$box -rd png=$(ROW_LAST)/row_last_edit.png -rd width=640
	convert $(ROW_LAST)/row_last_edit.png -colors 32 runs/row_last_edit.png

eco-signoff-run:
	signoff run signoff/lps_row_last.toml $(SIGNOFF_ARGS)

eco-worst-paths:
	$(MAKE) --no-print-directory worst-paths ECO_RESULTS=$(ROW_LAST_RESULTS) \
	  FINAL_PARASITICS=$(CURDIR)/build/signoff/lps_row_last/parasitics WORST_PATHS=$(ROW_LAST)/worst_paths

eco-own-checks:
	mkdir -p $(ROW_LAST)/checks
	taskset -c $(FLOW_CPUS) python3 scripts/own_checks.py --work $(ROW_LAST)/checks --design $(ROW_LAST_RESULTS)/6_final.odb \
	  --netlist $(ROW_LAST_RESULTS)/6_final.v --spef $(ROW_LAST_RESULTS)/6_final.spef \
	  --floorplan $(RESULTS)/2_floorplan.odb --chains $(BACKEND_RESULTS)/scan_chains.txt \
	  --pending signoff/pending --source "$(RUN_NAME), row-end ECO" --source-root $(ROW_LAST)/src

# From release 1.2's final database to the signed-off ECO. Each check runs
# even when the one before fails, and any failure fails the target. The own
# checks and port traces run beside sign-off, on cores of their own.
ROW_LAST_SIDE_CPUS ?= 12-14

row-last:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-reading
	$(MAKE) --no-print-directory eco-edit
	status=0; \
	$(MAKE) --no-print-directory eco-base || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	( $(MAKE) --no-print-directory eco-own-checks eco-port-trace FLOW_CPUS=$(ROW_LAST_SIDE_CPUS) XCHECK_CPUS=$(ROW_LAST_SIDE_CPUS) \
	  > $(ROW_LAST)/side_checks.log 2>&1; echo $$? > $(ROW_LAST)/side_checks.status ) & \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-worst-paths || status=1; \
	wait; \
	cat $(ROW_LAST)/side_checks.log; \
	test "$$(cat $(ROW_LAST)/side_checks.status)" = 0 || status=1; \
	exit $$status

.PHONY: eco-base eco-synth eco-nets eco-reading eco-reading-after eco-edit eco-views eco-commit-views eco-picture eco-signoff-run eco-worst-paths eco-own-checks row-last
