# BACK END
# Clock tree to GDS runs in build/backend on a copy of the placed database.
# Use BACKEND_CPUS=8-11 BACKEND_THREADS=4 while the front half is running.
BACKEND_CPUS ?= 0-7
BACKEND_THREADS ?= 8
BACKEND_VARIANT ?= base
BACKEND_WORK = $(CURDIR)/build/backend
BACKEND_RESULTS = $(BACKEND_WORK)/results/asap7/lps/$(BACKEND_VARIANT)
BACKEND_LOGS = $(BACKEND_WORK)/logs/asap7/lps/$(BACKEND_VARIANT)
ECO_RESULTS = $(BACKEND_WORK)/results/asap7/lps/eco
ECO_LOGS = $(BACKEND_WORK)/logs/asap7/lps/eco
EXTRACTION = $(BACKEND_WORK)/extraction
ECO_PARASITICS ?= $(EXTRACTION)/parasitics
VIEWS = $(BACKEND_WORK)/views
CHECKS = $(BACKEND_WORK)/checks
BACKEND_ORFS = taskset -c $(BACKEND_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/backend_design.mk WORK_HOME=$(BACKEND_WORK) NUM_CORES=$(BACKEND_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"
BACKEND_OPENROAD = taskset -c $(BACKEND_CPUS) openroad -exit -no_init -no_splash -threads $(BACKEND_THREADS)

backend-start:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	mkdir -p $(BACKEND_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc \
	  $(RESULTS)/scan_chains.txt $(BACKEND_RESULTS)/

cts:
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-cts

grt:
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-5_1_grt

route:
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(BACKEND_ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) do-finish do-gds

backend: backend-start cts grt route final

# EXTRACTION
# The ECO repairs on sign-off's own extraction of the routed layout. The
# check itself may fail there (64 partly routed nets on the first layout),
# so only the files count. source.txt names the design and the digest of the
# database extracted, and the ECO stops on parasitics of any other.
EXTRACT_FROM ?= $(BACKEND_RESULTS)

extract:
	signoff run signoff/lps.toml --only parasitics -D final=$(EXTRACT_FROM) --out $(EXTRACTION) || true
	test -f $(EXTRACTION)/parasitics/SS.spef -a -f $(EXTRACTION)/parasitics/FF.spef
	echo "design lps database $$(sha256sum $(EXTRACT_FROM)/6_final.odb | cut -d' ' -f1)" \
	  > $(EXTRACTION)/parasitics/source.txt

# ECO
# A round of repair on the routed database. It writes 6_1_fill of the
# variant eco, from which the stock final report and GDS steps run. The
# first round may rebuild an SRAM's clock branch, which changes clock nets
# after their parasitics were read, so a second round repairs on a
# fresh extraction of the first and keeps the SRAM branches. In
# make_signoff_6, with one round, three retapped SRAMs left 24 hold misses at
# FF behind the clock nets they joined.
ECO_BASE ?= $(BACKEND_RESULTS)
ECO_ROUND ?= 1
ECO_BRANCHES ?= 1

eco:
	test -f $(ECO_PARASITICS)/SS.spef -a -f $(ECO_PARASITICS)/FF.spef
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	LPS_ECO_BASE=$(ECO_BASE)/6_final.odb LPS_SIGNOFF_PARASITICS=$(ECO_PARASITICS) LPS_ECO_BRANCHES=$(ECO_BRANCHES) \
	  $(BACKEND_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_ROUND)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

eco-again:
	$(MAKE) extract EXTRACT_FROM=$(ECO_RESULTS) EXTRACTION=$(BACKEND_WORK)/extraction_eco
	$(MAKE) eco ECO_BASE=$(ECO_RESULTS) ECO_PARASITICS=$(BACKEND_WORK)/extraction_eco/parasitics \
	  ECO_ROUND=2 ECO_BRANCHES=0

# HAND-OFF VIEWS
# Liberty is written in one session a corner, from an SDC without
# set_driving_cell, so that no view gets another corner's clock-to-output
# and no arc counts the clock port's driver.
views:
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS)/func_views.sdc
	for corner in slow fast; do \
	  LPS_CORNER=$$corner LPS_DESIGN=$(ECO_RESULTS)/6_final.odb LPS_SDC=$(VIEWS)/func_views.sdc LPS_VIEWS=$(VIEWS) \
	    $(BACKEND_OPENROAD) flow/view_timing.tcl > $(VIEWS)/timing_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS)/timing_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  LPS_MODE=$$mode LPS_DESIGN=$(ECO_RESULTS)/6_final.odb LPS_CONSTRAINTS=$(CURDIR)/constraints LPS_VIEWS=$(VIEWS) \
	    $(BACKEND_OPENROAD) flow/view_sdc.tcl > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/lps.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/lps.v
	ls -l $(VIEWS)
	$(MAKE) --no-print-directory read-views

# READING THE VIEWS
# Each view is read back as the chip integrator reads it, and a reading that
# is off or cannot be made fails the target.
read-views:
	mkdir -p $(VIEWS)/reading
	taskset -c $(BACKEND_CPUS) python3 scripts/read_views.py --views $(VIEWS) --design $(ECO_RESULTS)/6_final.odb \
	  --work $(VIEWS)/reading

test-views:
	python3 tests/test_read_views.py

# COMMITTED VIEWS
# The release's LEF and Liberty are copied into views/ with a note of the
# run that made them. RUN_NAME must name that run.
COMMITTED_VIEWS ?= $(CURDIR)/views

commit-views:
	test -f $(VIEWS)/lps.lef -a -f $(VIEWS)/lps_ss.lib -a -f $(VIEWS)/lps_ff.lib \
	  || { echo "commit-views: no LEF or Liberty in $(VIEWS)"; exit 1; }
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS)/lps.lef $(VIEWS)/lps_ss.lib $(VIEWS)/lps_ff.lib $(COMMITTED_VIEWS)/
	sed 's|@RUN_NAME@|$(RUN_NAME)|' flow/views_readme.rst > $(COMMITTED_VIEWS)/README.rst
	ls -l $(COMMITTED_VIEWS)

# WORST PATHS
# The worst setup path at SS and hold path at FF of each mode, on the final
# database with sign-off's extraction of it, one corner a session. A
# parasitics file of another database reads with warnings only, so any
# warning on the SPEF fails the target.
FINAL_PARASITICS ?= $(CURDIR)/build/signoff/lps/parasitics
WORST_PATHS = $(BACKEND_WORK)/worst_paths

worst-paths:
	mkdir -p $(WORST_PATHS)
	for mode in func shift; do \
	  for corner in slow:SS fast:FF; do \
	    name=$${mode}_$${corner#*:}; \
	    LPS_MODE=$$mode LPS_CORNER=$${corner%:*} LPS_DESIGN=$(ECO_RESULTS)/6_final.odb \
	      LPS_SPEF=$(FINAL_PARASITICS)/$${corner#*:}.spef LPS_CONSTRAINTS=$(CURDIR)/constraints \
	      LPS_OUT=$(WORST_PATHS)/$$name.txt $(BACKEND_OPENROAD) scripts/worst_paths.tcl > $(WORST_PATHS)/$$name.log 2>&1 \
	      || { tail -5 $(WORST_PATHS)/$$name.log; exit 1; }; \
	    if grep -q '\.spef line' $(WORST_PATHS)/$$name.log; then \
	      grep -m3 '\.spef line' $(WORST_PATHS)/$$name.log; echo "worst_paths: $$name: the SPEF does not match the design"; exit 1; \
	    fi; \
	    grep '^worst_paths:' $(WORST_PATHS)/$$name.log; \
	  done; \
	done

# LAYOUT PICTURE
# The README shows the final report's placement view of the ECO result; the
# routing picture from the GDS goes beside it.
picture:
	convert $(BACKEND_WORK)/reports/asap7/lps/eco/final_placement.webp.png -resize 480x -colors 64 runs/lps.png
	klayout -zz -r flow/layout_png.py -rd gds=$(ECO_RESULTS)/6_final.gds -rd png=runs/lps_routing.png \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd width=480

# OWN CHECKS
# The targets that sign-off does not measure, on the final layout. A check
# that fails is excused only by its row in signoff/pending. The power check
# writes its table to build/backend/checks/power_table.rst and names RUN_NAME
# as its source. Only make power-table copies it over doc/power_table.rst,
# when a run is recorded, so that a run leaves the checkout as it was.
RUN_NAME ?= commit $(shell git rev-parse --short HEAD)

own-checks:
	mkdir -p $(CHECKS)
	python3 scripts/own_checks.py --work $(CHECKS) --design $(ECO_RESULTS)/6_final.odb \
	  --netlist $(ECO_RESULTS)/6_final.v --spef $(ECO_RESULTS)/6_final.spef \
	  --floorplan $(RESULTS)/2_floorplan.odb --chains $(BACKEND_RESULTS)/scan_chains.txt \
	  --pending signoff/pending --source "$(RUN_NAME)"

power-table:
	cp $(CHECKS)/power_table.rst doc/power_table.rst

own-tests:
	mkdir -p $(BACKEND_WORK)/tests
	python3 scripts/own_checks.py --work $(BACKEND_WORK)/tests --tests

# SIGN-OFF
# From a clean checkout to GDS, then every check. It takes hours. The views,
# sign-off, the worst paths and the own checks each run even when the one
# before fails, and any failure fails the target.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) place
	$(MAKE) backend
	$(MAKE) extract
	$(MAKE) eco
	$(MAKE) eco-again
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/lps.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

.PHONY: backend-start cts grt route final backend extract eco eco-again views read-views test-views commit-views worst-paths \
	picture own-checks power-table own-tests signoff
