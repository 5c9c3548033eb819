# Texoma-RUF build: reference model, benches, layout flow of both levels, sign-off.
# `make ci` is the test command of the README.

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include tools/equivalence.mk
include checks/checks.mk

CI := build/ci
SIGNOFF_JOBS := 8

.PHONY: all ci final handoff pictures model-check cases macro-check bench-cluster bench-top early-cluster early-top signoff signoff-cluster signoff-top

all: final

# Both levels through routing, fill and GDS, with pictures
final: route-cluster cluster-views route-top routed-views

# Hand-off views of each level: GDS, LEF, Liberty per corner, netlist,
# SPEF per corner and SDC
HANDOFF := build/handoff
handoff: final top-views
	@for level in pe_cluster read_until_filter; do \
		mkdir -p $(HANDOFF)/$$level; \
		cp $(FLOW_BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp $(FLOW_BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
		cp $(FLOW_BUILD)/$$level/$$level.lef $(HANDOFF)/$$level/; \
		cp $(FLOW_BUILD)/$$level/$${level}_*.lib $(HANDOFF)/$$level/; \
		for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
			cp $(FLOW_BUILD)/$$level/views_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
		done; \
		cp constraints/$$level.sdc $(HANDOFF)/$$level/; \
	done
	@ls $(HANDOFF)/*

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
	signoff run signoff/pe_cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/pe_cluster

bench-top:
	signoff run signoff/read_until_filter.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/read_until_filter

# Constraints and taps before routing
early-cluster: $(CLUSTER)/place_detail.def
	signoff run signoff/pe_cluster.toml --early $< --out $(CI)/early_pe_cluster

early-top: $(TOP)/synth.v cluster-views
	signoff run signoff/read_until_filter.toml --early $< --out $(CI)/early_read_until_filter

ci: model-check macro-check bench-cluster bench-top check-floorplan equivalence-cluster early-cluster early-top

# Whole sign-off: every level from the committed files to GDS, the cluster
# first since the top's level check reads its run, then the own checks. A
# failing level does not stop the others; the target fails at the end.
# RECORD=--record renews runs/signoff.csv.
RECORD ?=
VERDICTS := build/signoff/verdicts
signoff-cluster: route-cluster cluster-views
	@mkdir -p $(VERDICTS)
	signoff run signoff/pe_cluster.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/pe_cluster

signoff-top: signoff-cluster route-top
	signoff run signoff/read_until_filter.toml -j $(SIGNOFF_JOBS) $(RECORD); echo $$? > $(VERDICTS)/read_until_filter

signoff: signoff-top
	$(MAKE) -k checks; echo $$? > $(VERDICTS)/checks
	@grep -H . $(VERDICTS)/*
	@! grep -qv '^0$$' $(VERDICTS)/*

# Pictures under runs/, reduced from the routed views
runs/pictures/%.png: $(FLOW_BUILD)/%_routed.png
	convert $< -resize 800x -colors 64 $@

pictures: runs/pictures/pe_cluster.png runs/pictures/read_until_filter.png
