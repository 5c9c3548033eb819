# Layout flow of both levels, one script and one database per stage.
# A stage is redone when the content of its inputs changes: each stage has a
# hash file that is rewritten only when the digest of its inputs differs.

include tools/tools.mk

FLOW_BUILD := build/flow
KIT_COPIES := $(FLOW_BUILD)/kit
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
THREADS := 4
# Setup is worst at -40 C in the slow corner, so synthesis maps for it
SYNTH_CORNER := ss_n40C_1v60

export THREADS KIT_COPIES SYNTH_CORNER

CLUSTER_RTL := rtl/pe_cluster.v rtl/pe.v rtl/cluster_loader.v rtl/clock_gate.v rtl/sram_512x32.v
TOP_RTL := $(filter-out $(CLUSTER_RTL),$(wildcard rtl/*.v)) rtl/clock_gate.v rtl/sram_512x32.v macro/readout_macro.v

CLUSTER := $(FLOW_BUILD)/pe_cluster
TOP := $(FLOW_BUILD)/read_until_filter
STAGES := floorplan pdn scan_swap place_global place_detail

.PHONY: FORCE flow-cluster route-cluster flow-top route-top cluster-views top-views check-floorplan check-floorplan-pe_cluster check-floorplan-read_until_filter placed-views routed-views spare-maps mask-diff
FORCE:

# Kit copies
# The SRAM views lose the 0.04 ns slew limit on address and mask pins, which
# no cell meets. Their LEFs gain a gate area on inputs so that antenna repair
# sees them, and open the ends of the supply ring's met4 columns.
$(KIT_COPIES)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(KIT_COPIES)/%.lef: $(SRAM_KIT)/lef/%.lef flow/sram_lef.py
	@mkdir -p $(@D)
	python3 flow/sram_lef.py $< $@

KIT_VIEWS := $(addprefix $(KIT_COPIES)/,sky130_sram_2kbyte_1rw1r_32x512_8.lib sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	sky130_sram_1kbyte_1rw1r_32x256_8.lib sky130_sram_1kbyte_1rw1r_32x256_8.lef)

# $(call content_hash,FILE,INPUTS)
define content_hash
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(CLUSTER)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CLUSTER_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_hash,$(CLUSTER)/synth.hash,$(CLUSTER_RTL) $(CLUSTER)/rtl.f tools/synth.tcl constraints/pe_cluster.sdc $(KIT_VIEWS) $(FLOW_BUILD)/corners.txt))

$(CLUSTER)/synth.v: $(CLUSTER)/synth.hash
	SIGNOFF_MODE=func $(call synthesize,pe_cluster,$@,constraints/pe_cluster.sdc,$(CLUSTER)/rtl.f,$(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib,,$(CLUSTER)/synth.log)
	grep -i -A40 "cell usage\|^ *cells" $(CLUSTER)/synth.log | head -5 || true

# Layout stages
# $(call layout_stage,LEVEL,STAGE,PREVIOUS,EXTRA_INPUTS)
define layout_stage
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/$(2).hash,flow/common.tcl tools/hooks.tcl flow/$(1)/$(2).tcl constraints/$(1).sdc $(FLOW_BUILD)/corners.txt $(3) $(4)))
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	$(if $(PLACE_CORNER_$(1)),CORNER=$(PLACE_CORNER_$(1))) LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
		$$(call place_and_route,flow/$(1)/$(2).tcl,$(FLOW_BUILD)/$(1)/$(2).log)
endef

# The cluster is placed at ss_100C_1v60. At ss_n40C_1v60 the electrical
# repair inside timing-driven placement added 10% of cell area and took the
# placed utilization to 58.5%, over the floorplan's bound of 56%; the clock
# tree stage and those after it repair at every corner.
PLACE_CORNER_pe_cluster := ss_100C_1v60

$(eval $(call layout_stage,pe_cluster,floorplan,$(CLUSTER)/synth.v,$(KIT_VIEWS)))
$(eval $(call layout_stage,pe_cluster,pdn,$(CLUSTER)/floorplan.odb,flow/spare_cells.tcl))
$(eval $(call layout_stage,pe_cluster,scan_swap,$(CLUSTER)/pdn.odb,flow/scan.tcl))
$(eval $(call layout_stage,pe_cluster,place_global,$(CLUSTER)/scan_swap.odb,flow/scan.tcl))
$(eval $(call layout_stage,pe_cluster,place_detail,$(CLUSTER)/place_global.odb))

flow-cluster: $(CLUSTER)/place_detail.odb

# Stages from the clock tree on load every slow and fast corner of sign-off
REPAIR_CORNERS := ss_n40C_1v60 ss_100C_1v60 ff_n40C_1v95 ff_100C_1v95

# The corner lists are inputs of the stages that read them
$(FLOW_BUILD)/corners.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_CORNER) $(PLACE_CORNER_pe_cluster) $(REPAIR_CORNERS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call repair_stage,LEVEL,STAGE,PREVIOUS,EXTRA_INPUTS)
define repair_stage
$(eval $(call content_hash,$(FLOW_BUILD)/$(1)/$(2).hash,flow/common.tcl tools/hooks.tcl flow/$(1)/$(2).tcl constraints/$(1).sdc $(FLOW_BUILD)/corners.txt $(3) $(4)))
$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).hash
	CORNERS="$(REPAIR_CORNERS)" LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) $$(call place_and_route,flow/$(1)/$(2).tcl,$(FLOW_BUILD)/$(1)/$(2).log)
endef

$(eval $(call repair_stage,pe_cluster,cts,$(CLUSTER)/place_detail.odb))
$(eval $(call repair_stage,pe_cluster,route_global,$(CLUSTER)/cts.odb))
$(eval $(call repair_stage,pe_cluster,route_detail,$(CLUSTER)/route_global.odb))
$(eval $(call repair_stage,pe_cluster,eco,$(CLUSTER)/route_detail.odb))
$(eval $(call repair_stage,pe_cluster,final,$(CLUSTER)/eco.odb))

# GDS of a routed level
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds

# The GDS follows the content of its inputs, not their dates
$(eval $(call content_hash,$(CLUSTER)/gds.hash,$(CLUSTER)/final.odb flow/gds_merge.py))

$(CLUSTER)/final.gds: $(CLUSTER)/gds.hash
	$(PYTHON_EXE) flow/gds_merge.py --def $(CLUSTER)/final.def --top pe_cluster \
		$(addprefix --lef ,$(PLATFORM_LEFS) $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef) \
		$(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds) \
		--output $@ > $(CLUSTER)/gds.log 2>&1

route-cluster: $(CLUSTER)/final.gds


# Cluster views for the top, from the routed database
# Each corner's timing model is written in a session of its own: with several
# corners loaded, the fast model takes the slow clock-to-output and hides hold.
# Every corner that sign-off times has its views, named by the corner.
CLUSTER_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 ss_n40C_1v60 ff_100C_1v95
OTHER_CORNERS := $(filter-out ss_100C_1v60,$(CLUSTER_CORNERS))
$(eval $(call content_hash,$(CLUSTER)/views.hash,flow/common.tcl flow/pe_cluster/views.tcl constraints/pe_cluster.sdc $(CLUSTER)/final.odb))

$(CLUSTER)/pe_cluster.lef $(CLUSTER)/pe_cluster_ss_100C_1v60.lib &: $(CLUSTER)/views.hash
	CORNER=ss_100C_1v60 LEVEL=pe_cluster BUILD_DIR=$(CLUSTER) $(call place_and_route,flow/pe_cluster/views.tcl,$(CLUSTER)/views_ss_100C_1v60.log)

$(addprefix $(CLUSTER)/pe_cluster_,$(addsuffix .lib,$(OTHER_CORNERS))): $(CLUSTER)/pe_cluster_%.lib: $(CLUSTER)/views.hash
	CORNER=$* LEVEL=pe_cluster BUILD_DIR=$(CLUSTER) $(call place_and_route,flow/pe_cluster/views.tcl,$(CLUSTER)/views_$*.log)

cluster-views: $(CLUSTER)/pe_cluster.lef $(addprefix $(CLUSTER)/pe_cluster_,$(addsuffix .lib,$(CLUSTER_CORNERS)))

# Top synthesis
# The clusters are hardened, so the top sees them through their timing model,
# at the corner that synthesis and the early stages take.
CLUSTER_VIEWS := $(CLUSTER)/pe_cluster.lef $(CLUSTER)/pe_cluster_$(SYNTH_CORNER).lib
MACRO_LEF := macro/readout_macro.lef
MACRO_LIB := macro/readout_macro_$(SYNTH_CORNER).lib
CLUSTER_LEF := $(CLUSTER)/pe_cluster.lef
CLUSTER_LIB := $(CLUSTER)/pe_cluster_$(SYNTH_CORNER).lib
export MACRO_LEF MACRO_LIB CLUSTER_LEF CLUSTER_LIB
TOP_MACRO_LIBS := $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
	$(MACRO_LIB) $(CLUSTER_LIB)

$(TOP)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_hash,$(TOP)/synth.hash,$(TOP_RTL) $(TOP)/rtl.f tools/synth.tcl constraints/read_until_filter.sdc $(KIT_VIEWS) $(CLUSTER_VIEWS) $(MACRO_LIB) $(FLOW_BUILD)/corners.txt))

$(TOP)/synth.v: $(TOP)/synth.hash
	SIGNOFF_MODE=func $(call synthesize,read_until_filter,$@,constraints/read_until_filter.sdc,$(TOP)/rtl.f,$(TOP_MACRO_LIBS),pe_cluster readout_macro,$(TOP)/synth.log)

# Top layout stages
TOP_VIEWS := $(KIT_VIEWS) $(CLUSTER_VIEWS) $(MACRO_LEF) $(MACRO_LIB)
$(eval $(call layout_stage,read_until_filter,floorplan,$(TOP)/synth.v,$(TOP_VIEWS)))
$(eval $(call layout_stage,read_until_filter,pdn,$(TOP)/floorplan.odb,flow/spare_cells.tcl))
$(eval $(call layout_stage,read_until_filter,scan_swap,$(TOP)/pdn.odb,flow/scan.tcl))
$(eval $(call layout_stage,read_until_filter,place_global,$(TOP)/scan_swap.odb,flow/scan.tcl))
$(eval $(call layout_stage,read_until_filter,place_detail,$(TOP)/place_global.odb))

flow-top: $(TOP)/place_detail.odb

# The repair stages load every repair corner, so the cluster's view of each
# is an input of the first of them.
$(eval $(call repair_stage,read_until_filter,cts,$(TOP)/place_detail.odb,flow/read_until_filter/raw_crossings.tcl \
	$(foreach corner,$(REPAIR_CORNERS),$(CLUSTER)/pe_cluster_$(corner).lib macro/readout_macro_$(corner).lib)))
$(eval $(call repair_stage,read_until_filter,route_global,$(TOP)/cts.odb,flow/read_until_filter/raw_crossings.tcl))
$(eval $(call repair_stage,read_until_filter,route_detail,$(TOP)/route_global.odb,flow/read_until_filter/raw_crossings.tcl))
$(eval $(call repair_stage,read_until_filter,eco,$(TOP)/route_detail.odb,flow/read_until_filter/raw_crossings.tcl))
$(eval $(call repair_stage,read_until_filter,final,$(TOP)/eco.odb))

# The readout macro has no layout. The GDS holds it as a black box: its cell
# carries the pins and labels of its LEF, so the decks see where its pins are.
$(eval $(call content_hash,$(TOP)/gds.hash,$(TOP)/final.odb $(CLUSTER)/final.gds flow/gds_merge.py))

$(TOP)/final.gds: $(TOP)/gds.hash
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP)/final.def --top read_until_filter \
		$(addprefix --lef ,$(PLATFORM_LEFS) $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
			$(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(CLUSTER_LEF) $(MACRO_LEF)) \
		$(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
			$(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds $(CLUSTER)/final.gds) \
		--black-box readout_macro --output $@ > $(TOP)/gds.log 2>&1

route-top: $(TOP)/final.gds

# Placed DEFs for the early sign-off run and the pictures
$(FLOW_BUILD)/%_placed.def: $(FLOW_BUILD)/%/place_detail.odb
	cp $(FLOW_BUILD)/$*/place_detail.def $@

PICTURE_RESOLUTION_pe_cluster := 1.0
PICTURE_RESOLUTION_read_until_filter := 2.0
PICTURE_LEFS_pe_cluster := $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
PICTURE_LEFS_read_until_filter := $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(MACRO_LEF) $(CLUSTER_LEF)

$(FLOW_BUILD)/%_placed.png: $(FLOW_BUILD)/%_placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1

placed-views: $(addprefix $(FLOW_BUILD)/,pe_cluster_placed.def read_until_filter_placed.def \
	pe_cluster_placed.png read_until_filter_placed.png)

# Pictures of the routed levels
$(FLOW_BUILD)/%_routed.png: $(FLOW_BUILD)/%/final.gds flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS_$*)" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/$*/picture_routed.log 2>&1

routed-views: $(addprefix $(FLOW_BUILD)/,pe_cluster_routed.png read_until_filter_routed.png)

# Floorplan and scan checks of the placed levels
define check_floorplan
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/place_detail.odb
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) $$(call place_and_route,flow/check_floorplan.tcl,$(FLOW_BUILD)/$(1)/check_floorplan.log) \
		|| { grep -E '^(pass|FAIL)' $(FLOW_BUILD)/$(1)/check_floorplan.log; exit 1; }
	grep -E '^(pass|FAIL)' $(FLOW_BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,pe_cluster read_until_filter,$(eval $(call check_floorplan,$(level))))

check-floorplan: check-floorplan-pe_cluster check-floorplan-read_until_filter

# Top views for chip integration, from the routed database, one corner a session
$(eval $(call content_hash,$(TOP)/views.hash,flow/common.tcl flow/read_until_filter/views.tcl constraints/read_until_filter.sdc $(TOP)/final.odb))

$(TOP)/read_until_filter.lef $(TOP)/read_until_filter_ss_100C_1v60.lib &: $(TOP)/views.hash $(CLUSTER)/pe_cluster_ss_100C_1v60.lib
	CORNER=ss_100C_1v60 LEVEL=read_until_filter BUILD_DIR=$(TOP) $(call place_and_route,flow/read_until_filter/views.tcl,$(TOP)/views_ss_100C_1v60.log)

$(addprefix $(TOP)/read_until_filter_,$(addsuffix .lib,$(OTHER_CORNERS))): $(TOP)/read_until_filter_%.lib: $(TOP)/views.hash \
		$(CLUSTER)/pe_cluster_%.lib
	CORNER=$* LEVEL=read_until_filter BUILD_DIR=$(TOP) $(call place_and_route,flow/read_until_filter/views.tcl,$(TOP)/views_$*.log)

top-views: $(TOP)/read_until_filter.lef $(addprefix $(TOP)/read_until_filter_,$(addsuffix .lib,$(CLUSTER_CORNERS)))

# Placed cells of each level, with taps, fill, decap and diodes apart
$(FLOW_BUILD)/%/final.cells.rpt: $(FLOW_BUILD)/%/final.odb flow/cell_count.tcl
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* $(call place_and_route,flow/cell_count.tcl,$(FLOW_BUILD)/$*/cell_count.log)

cell-counts: $(CLUSTER)/final.cells.rpt $(TOP)/final.cells.rpt
	@grep -H . $^

# Spare-cell map of each level, from its final DEF, committed in doc/
# The maps are written on request only. As targets of their own they would
# make every rule that reads doc/ build both levels first.
spare-maps: $(CLUSTER)/final.odb $(TOP)/final.odb flow/spare_map.py
	python3 flow/spare_map.py --def $(CLUSTER)/final.def --lef $(word 2,$(PLATFORM_LEFS)) --level pe_cluster \
		--out doc/spare_cells_pe_cluster.rst
	python3 flow/spare_map.py --def $(TOP)/final.def --lef $(word 2,$(PLATFORM_LEFS)) --level read_until_filter \
		--out doc/spare_cells_read_until_filter.rst

# Feed points of the static IR check, from the top's routed grid
# The committed [power] blocks of both configurations must hold every line
# that the script writes, so a grid change that moves a feed point fails here.
POWER_SOURCES := $(FLOW_BUILD)/power_sources
power-sources: $(TOP)/final.odb
	@mkdir -p $(POWER_SOURCES)
	OUT=$(POWER_SOURCES) DATABASE=$< $(call place_and_route,flow/power_sources.tcl,$(POWER_SOURCES)/power_sources.log)
	@for level in pe_cluster read_until_filter; do \
		if grep -v '^#' $(POWER_SOURCES)/$$level.toml | grep -Fxv -f signoff/$${level}_common.toml \
			|| grep '^    \["met' signoff/$${level}_common.toml | grep -Fxv -f $(POWER_SOURCES)/$$level.toml; then \
			echo "signoff/$${level}_common.toml: power sources differ from the layout"; exit 1; \
		fi; \
	done
	@echo "power sources match the layout"

# Mask layers that differ between two GDS files of the top, by default the
# release and its ECO. The files are taken as they are, never rebuilt.
BEFORE ?= $(TOP)/final.gds
AFTER ?= $(FLOW_BUILD)/read_until_filter_eco/final.gds
MASK_DIFF ?= build/mask_diff/read_until_filter.rst

mask-diff:
	@mkdir -p $(dir $(MASK_DIFF))
	$(PYTHON_EXE) flow/mask_diff.py --before $(BEFORE) --after $(AFTER) --top read_until_filter --output $(MASK_DIFF)

# Release 3.3's routed databases, netlists, DEFs and GDS, rebuilt from the
# committed files, against the digests of its release record. Release 3.2's,
# 3.1's and 3.0's are in runs/release-3.2.md5, runs/release-3.1.md5 and
# runs/release-3.0.md5, for a checkout of their sources.
RELEASE_DIGESTS := runs/release-3.3.md5
.PHONY: check-release check-release-bad

check-release: $(CLUSTER)/final.gds $(TOP)/final.gds
	md5sum -c $(RELEASE_DIGESTS)

# The same check on the top's DEF with one byte changed, which it must refuse
check-release-bad: $(TOP)/final.gds
	@mkdir -p build/checks/release_bad
	sed '0,/^DESIGN /s//DESIGN  /' $(TOP)/final.def > build/checks/release_bad/final.def
	sed 's#$(TOP)/final.def#build/checks/release_bad/final.def#' $(RELEASE_DIGESTS) > build/checks/release_bad/digests.md5
	md5sum -c build/checks/release_bad/digests.md5

