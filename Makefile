FLOW_HOME ?= /opt/orfs/flow
FLOW_CPUS ?= 0-7
WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/lps/base
REPORTS = $(WORK)/reports/asap7/lps/base
LOGS = $(WORK)/logs/asap7/lps/base

export FLOW_HOME

# FLOW
# The platform sets DONT_USE_CELLS with '=', so the list is given on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=8 \
	DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = taskset -c $(FLOW_CPUS) openroad -exit -no_init -no_splash

synth:
	$(ORFS) synth
	$(MAKE) constraints

outline:
	$(ORFS) synth
	python3 flow/outline.py $(RESULTS)/1_2_yosys.v flow/outline.mk

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	$(ORFS) place

# CHECKS
PLACED ?= $(RESULTS)/3_place.odb

constraints:
	for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  LPS_SDC=$$sdc LPS_SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) -threads 1 flow/check_constraints.tcl \
	    > $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log 2>&1 || { tail -5 $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -1 $(LOGS)/check_constraints_$$(basename $$sdc .sdc).log; \
	done

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

early:
	signoff run signoff/lps.toml --early $(PLACED)

check-floorplan:
	python3 scripts/check_floorplan.py $(PLACED) $(RESULTS)/scan_chains.txt

test-floorplan:
	python3 tests/test_check_floorplan.py

# PORT TRACES
# Every bench case of the checkout's RTL against the traces of release 1.0.
TRACE = taskset -c $(FLOW_CPUS) python3

port-trace:
	$(TRACE) scripts/port_trace.py compare

port-trace-test:
	$(TRACE) tests/test_port_trace.py

# CONTINUOUS INTEGRATION
# Each step counts once, and a failed step does not stop the later ones.
CI_STEPS = ci-model ci-signoff ci-flow ci-early ci-floorplan ci-floorplan-test ci-views-test \
	ci-port-trace ci-port-trace-test ci-eco-signoff ci-eco-port-trace

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py

ci-signoff:
	signoff run signoff/lps.toml --only lock,design,bench,coverage,mutants

ci-flow:
	$(MAKE) global-place

ci-early:
	$(MAKE) early PLACED=$(RESULTS)/3_3_place_gp.odb

ci-floorplan:
	$(MAKE) check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb

ci-floorplan-test: test-floorplan

ci-views-test: test-views

ci-port-trace: port-trace

ci-port-trace-test: port-trace-test

# The row-end ECO's patched copy: its design and bench, and its port traces.
ci-eco-signoff: eco-source
	signoff run signoff/lps_row_last.toml --only lock,design,bench --out build/signoff/ci_row_last

ci-eco-port-trace: eco-source
	$(MAKE) --no-print-directory eco-port-trace

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects

.PHONY: synth outline floorplan global-place place constraints early \
	check-floorplan test-floorplan place-report port-trace port-trace-test ci $(CI_STEPS) clean-flow

# SIGN-OFF
# The frozen flow's signoff target builds and signs off release 1.2. make
# signoff runs it in a make of its own and then the row-end ECO on its
# database, so that the frozen target stays as it is.
ifeq ($(MAKECMDGOALS)$(LPS_BASE),signoff)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff LPS_BASE=1 || status=1; \
	$(MAKE) --no-print-directory row-last || status=1; \
	exit $$status

.PHONY: signoff
else
include flow/backend.mk
endif

include eco/source.mk
include eco/trace.mk
include eco/eco.mk

# SCAN-ENABLE TREE
# The tree from scan_en in the shift mode, on the ECO's final database with
# sign-off's extraction of it, one SDC at one corner a session: under this
# checkout's shift-mode SDC, and under release 1.3's (commit e479c6d), which
# held every SE pin at 1. The first session picks the SE pin with the least
# hold slack at FF, and the others report to that pin too. For the run record.
SCAN_ENABLE = $(CURDIR)/build/eco/scan_enable
SCAN_ENABLE_DESIGN ?= $(CURDIR)/build/backend/results/asap7/lps/row_last/6_final.odb
SCAN_ENABLE_PARASITICS ?= $(CURDIR)/build/signoff/lps_row_last/parasitics
SCAN_ENABLE_CPUS ?= $(FLOW_CPUS)

scan-enable-tree:
	mkdir -p $(SCAN_ENABLE)
	git show e479c6d:constraints/shift.sdc > $(SCAN_ENABLE)/release_1.3_shift.sdc
	flop=; \
	for run in now:fast:FF now:slow:SS release_1.3:fast:FF release_1.3:slow:SS; do \
	  sdc=$${run%%:*}; corner=$${run#*:}; corner=$${corner%:*}; tag=$${run##*:}; name=$${sdc}_$$tag; \
	  if [ $$sdc = now ]; then file=$(CURDIR)/constraints/shift.sdc; else file=$(SCAN_ENABLE)/release_1.3_shift.sdc; fi; \
	  LPS_CORNER=$$corner LPS_DESIGN=$(SCAN_ENABLE_DESIGN) LPS_SPEF=$(SCAN_ENABLE_PARASITICS)/$$tag.spef \
	    LPS_SDC=$$file LPS_FLOP="$$flop" LPS_OUT=$(SCAN_ENABLE)/$$name.txt \
	    taskset -c $(SCAN_ENABLE_CPUS) openroad -exit -no_init -no_splash -threads 1 scripts/scan_enable_tree.tcl \
	    > $(SCAN_ENABLE)/$$name.log 2>&1 || { tail -5 $(SCAN_ENABLE)/$$name.log; exit 1; }; \
	  if grep -q '\.spef line' $(SCAN_ENABLE)/$$name.log; then \
	    grep -m3 '\.spef line' $(SCAN_ENABLE)/$$name.log; echo "scan_enable_tree: $$name: the SPEF does not match the design"; exit 1; \
	  fi; \
	  grep '^scan_enable_tree:' $(SCAN_ENABLE)/$$name.log | sed "s/^scan_enable_tree: /scan_enable_tree: $$sdc /"; \
	  if [ -z "$$flop" ]; then flop=$$(sed -n 's/^scan_enable_tree: .* flop //p' $(SCAN_ENABLE)/$$name.log); fi; \
	  test -n "$$flop" || { echo "scan_enable_tree: no flop picked"; exit 1; }; \
	done

.PHONY: scan-enable-tree
