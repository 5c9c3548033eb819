# Metal-only ECO on the routed top, included after flow/flow.mk
#
# The released RTL, constraints and flow stay as they are, so `make final`
# still builds the routed top. The change is a patch, applied to a copy of
# the sources, with its gates mapped onto spare cells in a second file, and
# the ECO steps take the routed database to a new one in a folder of its own:
# make eco-route ECO_PATCH=NAME.patch ECO_SPARES=NAME.spares. The default is
# the procedure's test change in tests/cases/eco/, whose gate list names the
# nets of release 3.0's routed top. It runs in a checkout of commit 587fa0f,
# and neither make signoff nor CI runs it on later layouts.

ECO_PATCH ?= tests/cases/eco/id_version.patch
ECO_SPARES ?= tests/cases/eco/id_version.spares
ECO_SOURCE := build/eco/source
ECO := $(FLOW_BUILD)/read_until_filter_eco
ECO_COPIED := rtl tb model tests doc macro design.json
ECO_COPIED_FILES := $(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f) design.json)
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
export ECO_SOURCE

.PHONY: eco-source eco-route eco-views eco-report eco-spare-map

# Patched copy of the sources
$(eval $(call content_hash,$(ECO)/source.hash,$(ECO_PATCH) $(ECO_COPIED_FILES)))

$(ECO_SOURCE)/patched: $(ECO)/source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cp $(ECO)/source.hash $@

# Its design description, as the sign-off configuration reads it
$(ECO_SOURCE)/read_until_filter.json: $(ECO_SOURCE)/patched flow/eco_design.py
	python3 flow/eco_design.py $(ECO_SOURCE) $@

eco-source: $(ECO_SOURCE)/patched $(ECO_SOURCE)/read_until_filter.json

# Synthesis of the patched RTL, with the release's script, constraints and views
$(ECO)/rtl.f: $(ECO_SOURCE)/patched
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_hash,$(ECO)/synth.hash,$(ECO)/rtl.f $(ECO_SOURCE)/patched tools/synth.tcl constraints/read_until_filter.sdc $(KIT_VIEWS) $(CLUSTER_VIEWS) $(MACRO_LIB)))

$(ECO)/synth.v: $(ECO)/synth.hash
	SIGNOFF_MODE=func $(call synthesize,read_until_filter,$@,constraints/read_until_filter.sdc,$(ECO)/rtl.f,$(TOP_MACRO_LIBS),pe_cluster readout_macro,$(ECO)/synth.log)

# ECO steps on the routed database
# The patch's gates take free spare cells of the routed top (ECO_SPARES), the
# nets whose pins changed are routed again on met1 to met3 with every other
# net held, and no cell is added, moved, resized or removed.
# $(call eco_step,STEP,INPUTS,CORNERS)
define eco_step
$(eval $(call content_hash,$(ECO)/$(1).hash,flow/common.tcl tools/hooks.tcl flow/read_until_filter_eco/$(1).tcl constraints/read_until_filter.sdc $(2)))
$(ECO)/$(1).odb: $(ECO)/$(1).hash
	ECO_SPARES=$(ECO_SPARES) CORNERS="$(3)" LEVEL=read_until_filter BUILD_DIR=$(ECO) START_DATABASE=$(TOP)/final.odb \
		$$(call place_and_route,flow/read_until_filter_eco/$(1).tcl,$(ECO)/$(1).log)
endef

$(eval $(call eco_step,spares,$(TOP)/final.odb $(ECO_SPARES),ss_100C_1v60))
$(eval $(call eco_step,route,$(ECO)/spares.odb,ss_100C_1v60))
$(eval $(call eco_step,final,$(ECO)/route.odb,$(REPAIR_CORNERS)))

$(eval $(call content_hash,$(ECO)/gds.hash,$(ECO)/final.odb $(CLUSTER)/final.gds flow/gds_merge.py))

$(ECO)/final.gds: $(ECO)/gds.hash
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO)/final.def --top read_until_filter \
		$(addprefix --lef ,$(PLATFORM_LEFS) $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
			$(KIT_COPIES)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(CLUSTER_LEF) $(MACRO_LEF)) \
		$(addprefix --gds ,$(CELL_GDS) $(SRAM_GDS)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
			$(SRAM_GDS)/sky130_sram_1kbyte_1rw1r_32x256_8.gds $(CLUSTER)/final.gds) \
		--black-box readout_macro --output $@ > $(ECO)/gds.log 2>&1

eco-route: $(ECO)/final.gds $(ECO)/synth.v

# Views of the ECO'd top, one corner a session, as for the release
$(eval $(call content_hash,$(ECO)/views.hash,flow/common.tcl flow/read_until_filter/views.tcl constraints/read_until_filter.sdc $(ECO)/final.odb))

$(ECO)/read_until_filter.lef $(ECO)/read_until_filter_ss_100C_1v60.lib &: $(ECO)/views.hash $(CLUSTER)/pe_cluster_ss_100C_1v60.lib
	CORNER=ss_100C_1v60 LEVEL=read_until_filter BUILD_DIR=$(ECO) $(call place_and_route,flow/read_until_filter/views.tcl,$(ECO)/views_ss_100C_1v60.log)

$(addprefix $(ECO)/read_until_filter_,$(addsuffix .lib,$(OTHER_CORNERS))): $(ECO)/read_until_filter_%.lib: $(ECO)/views.hash \
		$(CLUSTER)/pe_cluster_%.lib
	CORNER=$* LEVEL=read_until_filter BUILD_DIR=$(ECO) $(call place_and_route,flow/read_until_filter/views.tcl,$(ECO)/views_$*.log)

eco-views: $(ECO)/read_until_filter.lef $(addprefix $(ECO)/read_until_filter_,$(addsuffix .lib,$(CLUSTER_CORNERS)))

$(FLOW_BUILD)/read_until_filter_eco_routed.png: $(ECO)/final.gds flow/picture.tcl
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS_read_until_filter)" PICTURE_RESOLUTION=2.0 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(ECO)/picture_routed.log 2>&1

# The ECO'd top's views for the project's checks, in place of the routed top's
ECO_PARASITICS ?= build/signoff/read_until_filter_eco/parasitics
ECO_VIEWS = TOP_NETLIST=$(ECO)/final.v TOP_DATABASE=$(ECO)/final.odb \
	PARASITICS_read_until_filter=$(ECO_PARASITICS) CHECK_TOP_RTL="$(ECO_TOP_RTL)"

.PHONY: eco-checks eco-check-bad-inputs
eco-checks: eco-source
	$(MAKE) -k checks $(ECO_VIEWS)

eco-check-bad-inputs: eco-source
	$(MAKE) check-bad-inputs $(ECO_VIEWS)

# Picture of the changes: the spares used circled over the given area, in um
ECO_PICTURE_AREA ?= 120 330 360 530
ECO_PICTURE_RESOLUTION ?= 0.25
$(FLOW_BUILD)/read_until_filter_eco_changes.png: $(ECO)/final.gds flow/eco_picture.tcl
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(ECO)/changes_plain.png PICTURE_LEFS="$(PICTURE_LEFS_read_until_filter)" \
	PICTURE_CELLS=$(ECO)/spares.cells PICTURE_MARKS=$(ECO)/changes.marks PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco_picture.tcl \
		> $(ECO)/picture_changes.log 2>&1
	awk -v left=$(word 1,$(ECO_PICTURE_AREA)) -v top=$(word 4,$(ECO_PICTURE_AREA)) -v scale=$(ECO_PICTURE_RESOLUTION) \
		'{ x = ($$1 - left) / scale; y = (top - $$2) / scale; printf "-draw\ncircle %d,%d %d,%d\n", x, y, x + 16, y }' \
		$(ECO)/changes.marks > $(ECO)/changes.draw
	readarray -t marks < $(ECO)/changes.draw; \
		convert $(ECO)/changes_plain.png -fill none -stroke '#00ff00' -strokewidth 3 "$${marks[@]}" $@

# Nets added, routed again and removed by the ECO, with their wire per layer
$(ECO)/wires.rpt: $(ECO)/final.odb flow/eco_wire_report.py
	python3 flow/eco_wire_report.py --before $(TOP)/final.def --after $(ECO)/final.def > $@
	cat $@

eco-report: $(ECO)/wires.rpt $(FLOW_BUILD)/read_until_filter_eco_changes.png

# Spare-cell map of the ECO'd top, with the spares used and those still free
# A released ECO writes it into doc/; the test change keeps it in build/.
ECO_SPARE_MAP ?= $(ECO)/spare_cells.rst
eco-spare-map: $(ECO)/final.odb flow/spare_map.py
	python3 flow/spare_map.py --def $(ECO)/final.def --lef $(word 2,$(PLATFORM_LEFS)) --level read_until_filter \
		--out $(ECO_SPARE_MAP)
