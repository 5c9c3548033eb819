# Texoma-RUF build: reference model, benches, layout flow of both levels, sign-off.
# `make ci` is the test command of the README.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/eco.mk
include tools/equivalence.mk
include checks/checks.mk

CI := build/ci
SIGNOFF_JOBS := 7

.PHONY: all ci ci-bench-cluster ci-bench-top ci-flow final handoff handoff-files pictures model-check cases macro-check bench-cluster bench-top bench-top-12ns bench-top-probes power-sensitivity early-cluster early-top signoff signoff-cluster signoff-top worst-paths flat-excerpt

all: final

# Both levels through routing, fill and GDS, with pictures
final: route-cluster cluster-views route-top routed-views

# Hand-off views of each level
# The views are taken as the flow left them in build/flow, since the hand-off
# never asks the flow to rebuild a database. A view that is missing, or older
# than the database it was written from, stops the hand-off until
# `make final top-views` has renewed it.
HANDOFF := build/handoff
HANDOFF_LEVELS := pe_cluster read_until_filter
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 ss_n40C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95
HANDOFF_CHECKS := build/handoff_checks
FLAT_TIMING_REPORTS ?= $(wildcard $(HANDOFF_CHECKS)/flat_timing/*.rpt $(HANDOFF_CHECKS)/flat_timing/*.summary)
HANDOFF_SPEFS := $(foreach corner,$(SLOW_CORNERS) $(FAST_CORNERS),SPEF_pe_cluster_$(corner)=$(CLUSTER)/views_$(corner).spef \
	SPEF_read_until_filter_$(corner)=$(TOP)/views_$(corner).spef)

# $(call take,SOURCE,DATABASES): copy SOURCE to the target when its content differs
define take
	@test -e $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@for database in $(2); do \
		test ! $$database -nt $(1) || { echo "handoff: $(1) is older than $$database"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || cp $(1) $@
endef

# Views of a level, each against the level's final database
# $(call handoff_views,LEVEL,FOLDER,MORE_INPUTS)
define handoff_views
$(HANDOFF)/$(1)/$(1).gds: FORCE
	$$(call take,$(2)/final.gds,$(2)/final.odb)

$(HANDOFF)/$(1)/$(1).v: FORCE
	$$(call take,$(2)/final.v,$(2)/final.odb $(3))

$(HANDOFF)/$(1)/$(1).lef: FORCE
	$$(call take,$(2)/$(1).lef,$(2)/final.odb)

$(HANDOFF)/$(1)/$(1)_%.lib: FORCE
	$$(call take,$(2)/$(1)_$$*.lib,$(2)/final.odb)

$(HANDOFF)/$(1)/$(1)_%.spef: FORCE
	$$(call take,$(2)/views_$$*.spef,$(2)/final.odb $(2)/final.def)
endef

# The top's netlist must also be newer than its synthesis hash, which changes
# with the content of the cluster views it was built on. The views' own dates
# can't serve, because every run of the views stage renews them.
$(eval $(call handoff_views,pe_cluster,$(CLUSTER)))
$(eval $(call handoff_views,read_until_filter,$(TOP),$(TOP)/synth.hash))

$(HANDOFF)/read_until_filter/readout_macro%: FORCE
	$(call take,macro/readout_macro$*)

$(HANDOFF)/flat_timing/%: FORCE
	$(call take,$(HANDOFF_CHECKS)/flat_timing/$*,$(TOP)/final.v $(CLUSTER)/final.v)

# Plain SDC for each mode and corner
# The port budgets count from the clock's arrival at one register, which the
# sign-off helper picks afresh at each corner, so each corner has a file of its
# own. These sessions run in OpenROAD, where the sign-off also times the
# design. The router's own timer lacks OpenSTA's inner commands, and the
# helper picks another register there.
TIMER = openroad -no_splash -no_init -threads $(THREADS) -exit

# $(call handoff_lefs,LEVEL), $(call handoff_libs,LEVEL,CORNER)
handoff_lefs = $(PLATFORM_LEFS) $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(if $(filter read_until_filter,$(1)),$(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(HANDOFF)/read_until_filter/readout_macro.lef $(HANDOFF)/pe_cluster/pe_cluster.lef)
handoff_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib \
	$(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	$(if $(filter read_until_filter,$(1)),$(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
		$(HANDOFF)/read_until_filter/readout_macro_$(2).lib $(HANDOFF)/pe_cluster/pe_cluster_$(2).lib)

# $(call handoff_session,LEVEL,CORNER): environment of a timing session on the hand-off views
handoff_session = LEVEL=$(1) CORNER=$(2) LEFS="$(call handoff_lefs,$(1))" LIBS="$(call handoff_libs,$(1),$(2))" \
	NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
		$(filter $(HANDOFF)/%,$(call handoff_lefs,$(1)) $(call handoff_libs,$(1),$(3))) constraints/$(1).sdc flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	@$$(call handoff_session,$(1),$(3)) MODE=$(2) OUT=$$@ timeout $$(CHECK_TIMEOUT) $$(TIMER) flow/handoff_sdc.tcl \
		> $(HANDOFF)/logs/$(1)_$(2)_$(3).log 2>&1 || { grep '^FAIL' $(HANDOFF)/logs/$(1)_$(2)_$(3).log; exit 1; }
	@tail -1 $(HANDOFF)/logs/$(1)_$(2)_$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .v .lef \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))) \
	$(addprefix $(HANDOFF)/read_until_filter/,$(notdir $(wildcard macro/readout_macro*.lef macro/readout_macro*.lib macro/readout_macro*.v))) \
	$(addprefix $(HANDOFF)/flat_timing/,$(notdir $(FLAT_TIMING_REPORTS)))
HANDOFF_LOGS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/logs/$(level)_$(mode)_$(corner).log)))

# The hand-off builds both levels and their views, times both flat on the
# hand-off parasitics, then gathers the files. Files that an earlier hand-off
# left and this one no longer makes are removed ahead of the manifest.
handoff:
	$(MAKE) final top-views
	$(MAKE) check-flat-timing CHECKS=$(HANDOFF_CHECKS) $(HANDOFF_SPEFS)
	$(MAKE) handoff-files

handoff-files: $(HANDOFF_FILES)
	@stray="$(filter-out $(HANDOFF_FILES) $(HANDOFF_LOGS),$(shell find $(HANDOFF) -type f ! -name MANIFEST 2>/dev/null))"; \
		test -z "$$stray" || { echo "handoff: removing $$stray"; rm -f $$stray; }
	@test -n "$(FLAT_TIMING_REPORTS)" || { echo "handoff: no flat timing reports in $(HANDOFF_CHECKS)/flat_timing"; exit 1; }
	python3 flow/handoff_manifest.py $(HANDOFF)

# Reference model and cases
model-check:
	python3 model/check_model.py
	python3 model/check_model.py --self-test-bad

cases:
	python3 model/gen_cases.py --pe-count 36 --out tests/cases

macro-check:
	python3 macro/check_readout_views.py

# Sign-off command: lock, design, bench, coverage and mutants
bench-cluster:
	signoff run signoff/pe_cluster_100mhz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/pe_cluster

bench-top:
	signoff run signoff/read_until_filter_100mhz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/read_until_filter

# The top bench at other periods, in bench-only runs of the sign-off command:
# 12.12 ns, at which its time budgets equal their cycle counts, with coverage
# and mutants; 8.0 ns and the 60 ns configuration clock as probes.
BENCH_DESIGNS := build/bench
BENCH_VARIANTS := 12ns 8ns 12ns_cfg60 10ns_cfg60 8ns_cfg60
BENCH_ARGUMENTS_12ns := --period 12.12
BENCH_ARGUMENTS_8ns := --period 8.0
BENCH_ARGUMENTS_12ns_cfg60 := --period 12.12 --cfg-period 60
BENCH_ARGUMENTS_10ns_cfg60 := --cfg-period 60
BENCH_ARGUMENTS_8ns_cfg60 := --period 8.0 --cfg-period 60

$(BENCH_DESIGNS)/read_until_filter_%.json: design.json flow/bench_design.py
	@mkdir -p $(@D)
	python3 flow/bench_design.py design.json $@ $(BENCH_ARGUMENTS_$*)

bench-top-12ns: $(BENCH_DESIGNS)/read_until_filter_12ns.json
	signoff run signoff/read_until_filter_bench.toml -D design=$< --only design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/bench_runs/12ns

bench-top-probes: $(addprefix $(BENCH_DESIGNS)/read_until_filter_,$(addsuffix .json,$(filter-out 12ns,$(BENCH_VARIANTS))))
	@for variant in $(filter-out 12ns,$(BENCH_VARIANTS)); do \
		signoff run signoff/read_until_filter_bench.toml -D design=$(BENCH_DESIGNS)/read_until_filter_$$variant.json \
			--only design,bench -j $(SIGNOFF_JOBS) --out build/bench_runs/$$variant > build/bench_runs/$$variant.log 2>&1; \
		echo "$$variant: $$(tail -1 build/bench_runs/$$variant.log)"; \
	done

# Power at 100 MHz with scaled macro power
# The specification's macro power (6 mW an SRAM, 4 mW the readout macro) holds
# at 82.5 MHz. These runs take it at 100 / 82.5 of that, in copies of the
# sign-off configurations under build/, because an including file can't
# override a locked figure. Each top copy takes the clusters at the power of
# the matching scaled cluster run, so the runs go in order. They are no
# sign-off and run outside CI.
POWER_SCALED := build/power_scaled
POWER_SCALED_RUNS := pe_cluster_100mhz pe_cluster_100mhz_operating_point \
	read_until_filter_100mhz read_until_filter_100mhz_operating_point
CLUSTER_CHAIN := signoff/pe_cluster_common.toml signoff/pe_cluster_100mhz.limits.toml
TOP_CHAIN := signoff/read_until_filter_common.toml signoff/read_until_filter_100mhz.limits.toml

.PHONY: power-sensitivity

# $(call power_scaled_copy,CONFIG,CHAIN,CLUSTER_RUN)
define power_scaled_copy
$(POWER_SCALED)/configs/$(1)/$(1).toml: signoff/$(1).toml $(2) flow/power_scaled.py $(if $(3),$(POWER_SCALED)/$(3).power_mw)
	python3 flow/power_scaled.py $$< $$(@D) $(if $(3),--cluster-mw $$$$(cat $(POWER_SCALED)/$(3).power_mw))
endef
$(eval $(call power_scaled_copy,pe_cluster_100mhz,$(CLUSTER_CHAIN)))
$(eval $(call power_scaled_copy,pe_cluster_100mhz_operating_point,$(CLUSTER_CHAIN)))
$(eval $(call power_scaled_copy,read_until_filter_100mhz,$(TOP_CHAIN),pe_cluster_100mhz))
$(eval $(call power_scaled_copy,read_until_filter_100mhz_operating_point,$(TOP_CHAIN),pe_cluster_100mhz_operating_point))

# The figure file is renewed only when the power changes, so that the top's
# copies are written again only then.
power_scaled_figure = python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["figures"]["power_mw"], 3))'

power-scaled-%: FORCE
	$(MAKE) $(POWER_SCALED)/configs/$*/$*.toml
	signoff run $(POWER_SCALED)/configs/$*/$*.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(POWER_SCALED)/$*
	@$(power_scaled_figure) $(POWER_SCALED)/$*/report.json > $(POWER_SCALED)/$*.power_mw.new
	@cmp -s $(POWER_SCALED)/$*.power_mw.new $(POWER_SCALED)/$*.power_mw || mv $(POWER_SCALED)/$*.power_mw.new $(POWER_SCALED)/$*.power_mw
	@rm -f $(POWER_SCALED)/$*.power_mw.new

power-sensitivity:
	@set -e; for run in $(POWER_SCALED_RUNS); do $(MAKE) power-scaled-$$run; done

# Constraints and taps before routing
# The placed DEF comes with the detailed placement's database.
early-cluster: $(CLUSTER)/place_detail.odb
	signoff run signoff/pe_cluster_100mhz.toml --early $(CLUSTER)/place_detail.def --out $(CI)/early_pe_cluster

early-top: $(TOP)/synth.v cluster-views
	signoff run signoff/read_until_filter_100mhz.toml --early $< --out $(CI)/early_read_until_filter

# CI runs the benches of both levels and the flow's checks side by side. The
# top's mutants take longest, so its bench has most of the cores.
ci: model-check macro-check
	$(MAKE) -j3 ci-bench-cluster ci-bench-top ci-flow

ci-bench-cluster:
	$(MAKE) bench-cluster SIGNOFF_JOBS=4

ci-bench-top:
	$(MAKE) bench-top SIGNOFF_JOBS=8

ci-flow: check-floorplan equivalence-cluster early-cluster early-top

# Whole sign-off: both levels rebuilt from the committed files to GDS, sign-off
# of the cluster and then the top (whose level check reads the cluster's
# run), each at its peak workload and, in a configuration of its own, at the
# operating point, the two runs side by side; then the rebuilt layouts against
# the release's digests, the project's own checks on the routed views, the
# comparison of the top's LEF with release 2.1's, the hand-off and its SDC
# check, and every own check on its bad input. A failing step does not stop
# the others; the target fails at the end. RECORD=--record renews
# runs/signoff.csv.
RECORD ?=
VERDICTS := build/signoff/verdicts

signoff-cluster: route-cluster cluster-views
	@rm -rf $(VERDICTS); mkdir -p $(VERDICTS)
	{ signoff run signoff/pe_cluster_100mhz.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/pe_cluster_100mhz; } & \
	{ signoff run signoff/pe_cluster_100mhz_operating_point.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/pe_cluster_100mhz_operating_point; }; \
	wait

signoff-top: signoff-cluster route-top
	{ signoff run signoff/read_until_filter_100mhz.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/read_until_filter_100mhz; } & \
	{ signoff run signoff/read_until_filter_100mhz_operating_point.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/read_until_filter_100mhz_operating_point; }; \
	wait

signoff: signoff-top
	$(MAKE) check-release; echo $$? > $(VERDICTS)/release-digests
	$(MAKE) -k checks; echo $$? > $(VERDICTS)/checks
	$(MAKE) check-top-lef; echo $$? > $(VERDICTS)/top-lef
	$(MAKE) handoff check-handoff-sdc; echo $$? > $(VERDICTS)/handoff
	$(MAKE) check-bad-inputs; echo $$? > $(VERDICTS)/bad-inputs
	@grep -H . $(VERDICTS)/*
	@! grep -qv '^0$$' $(VERDICTS)/*

# Pictures under runs/, reduced from the routed views
runs/pictures/%.png: $(FLOW_BUILD)/%_routed.png
	convert $< -resize 800x -colors 64 $@

pictures: runs/pictures/pe_cluster.png runs/pictures/read_until_filter.png

# Five worst paths of each level and of flat timing, per mode, setup at every
# slow corner and hold at every fast one, from the peak sign-off runs under
# SIGNOFF_RUNS and the flat timing check. Each title names the run, its
# verdict and the digest of the DEF that it read; each path gives its launch
# and capture clock arrival and the share of its data delay in rising outputs.
WORST_PATHS := runs/excerpts/worst-paths.txt
SIGNOFF_RUNS ?= build/signoff
run_name = python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	d = [v for k, v in r["inputs"].items() if k.endswith("final.def")]; \
	print("sign-off run %s, %s, DEF sha256 %s" % (r["name"], r["verdict"], d[0][:12] if d else "missing"))'
worst-paths:
	@mkdir -p $(dir $(WORST_PATHS))
	@echo "# Written by flow/path_excerpts.py (make worst-paths) at commit $$(git rev-parse --short HEAD) from the runs named in each title" > $(WORST_PATHS).new
	@set -e; for run in pe_cluster_100mhz read_until_filter_100mhz; do for mode in func shift; do \
		name="$$($(run_name) $(SIGNOFF_RUNS)/$$run/report.json)"; \
		for corner in $(SLOW_CORNERS); do \
			python3 flow/path_excerpts.py --edges --title "$$run $$mode setup $$corner ($$name)" \
				$(SIGNOFF_RUNS)/$$run/timing/$$mode/$$corner/setup.rpt >> $(WORST_PATHS).new; \
		done; \
		for corner in $(FAST_CORNERS); do \
			python3 flow/path_excerpts.py --edges --title "$$run $$mode hold $$corner ($$name)" \
				$(SIGNOFF_RUNS)/$$run/timing/$$mode/$$corner/hold.rpt >> $(WORST_PATHS).new; \
		done; \
	done; done
	@set -e; for mode in func shift; do \
		for corner in $(SLOW_CORNERS); do \
			python3 flow/path_excerpts.py --edges --title "flat $$mode setup $$corner (make check-flat-timing on the sign-off parasitics)" \
				$(CHECKS)/flat_timing/$${mode}_$${corner}_setup.rpt >> $(WORST_PATHS).new; \
		done; \
		for corner in $(FAST_CORNERS); do \
			python3 flow/path_excerpts.py --edges --title "flat $$mode hold $$corner (make check-flat-timing on the sign-off parasitics)" \
				$(CHECKS)/flat_timing/$${mode}_$${corner}_hold.rpt >> $(WORST_PATHS).new; \
		done; \
	done
	@mv $(WORST_PATHS).new $(WORST_PATHS)
	@cat $(WORST_PATHS)

# Flat timing summary, and the ten worst paths across a level boundary in
# each mode and corner, from the last flat timing check
FLAT_EXCERPT := runs/excerpts/flat-timing.txt
flat-excerpt:
	@mkdir -p $(dir $(FLAT_EXCERPT))
	@set -e; { \
		echo "# Written by make flat-excerpt from build/checks/flat_timing (make check-flat-timing)"; \
		printf '%-6s %-13s %-5s %9s %9s %9s %9s %9s %6s\n' mode corner check WNS TNS endpoints failing boundary unannotated; \
		for name in $(FLAT_SESSIONS); do \
			cat $(CHECKS)/flat_timing/$$name.summary; \
		done; \
		for log in $(patsubst %_setup,%,$(patsubst %_hold,%,$(FLAT_SESSIONS))); do \
			echo; grep -A10 '^worst paths across a cluster boundary' $(CHECKS)/flat_timing/$$log.log; \
		done; \
	} > $(FLAT_EXCERPT).new
	@test $$(grep -c '^  ' $(FLAT_EXCERPT).new) -eq $$(( 10 * $(words $(FLAT_SESSIONS)) )) \
		|| { echo "flat-excerpt: boundary paths missing"; exit 1; }
	@mv $(FLAT_EXCERPT).new $(FLAT_EXCERPT)
	@cat $(FLAT_EXCERPT)
