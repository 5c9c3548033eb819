# Equivalence of a level's placed netlist with its RTL.
# The check refuses inputs in its working folder and paths through links, so
# it runs in the real build folder with its inputs one folder below.

EQUIVALENCE := $(realpath build)/equivalence
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: equivalence-cluster

$(EQUIVALENCE)/pe_cluster/inputs/netlist_scan.v: $(CLUSTER)/place_global.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ laypnr -exit flow/write_netlist.tcl > $(@D)/netlist.log 2>&1

$(EQUIVALENCE)/pe_cluster/inputs/netlist.v: $(EQUIVALENCE)/pe_cluster/inputs/netlist_scan.v flow/remove_output_port.py
	python3 flow/remove_output_port.py $< $@ scan_out

$(EQUIVALENCE)/pe_cluster/inputs/reference.v: $(CLUSTER_RTL) $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
	@mkdir -p $(@D)
	gatesyn ref --top pe_cluster --lib $(SLOW_LIB) --lib $(realpath $(KIT_COPIES))/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		--remove-port scan_out -o $@ --findings $(@D)/findings.txt $(CLUSTER_RTL) > $(@D)/reference.log 2>&1

$(EQUIVALENCE)/pe_cluster/job.yaml: tools/equivalence.mk
	@mkdir -p $(@D)
	printf '%s\n' "input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: 'pe_cluster'" "verilog_design2_top: 'pe_cluster'" \
		"liberty_files: ['$(SLOW_LIB)', '$(realpath $(KIT_COPIES))/sky130_sram_2kbyte_1rw1r_32x512_8.lib']" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" \
		"constants: {scan_en: 0}" "budget_wall_s: 900" "threads: 4" > $@

# Only exit 0 is a pass: 2 (no answer) fails like a difference.
equivalence-cluster: $(EQUIVALENCE)/pe_cluster/job.yaml $(EQUIVALENCE)/pe_cluster/inputs/netlist.v $(EQUIVALENCE)/pe_cluster/inputs/reference.v
	cd $(EQUIVALENCE)/pe_cluster && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -5 eqcheck.log; exit 1; }
	grep -h "Verdict" $(EQUIVALENCE)/pe_cluster/eqcheck.log

# An ECO'd top against the patched RTL. The clusters, SRAMs
# and the readout macro are compared at their pins. Two clocks, so the
# control rule is off; scan and test mode are held in their functional state.
.PHONY: equivalence-eco
ECO_EQUIVALENCE := $(EQUIVALENCE)/read_until_filter_eco
ECO_BOX_LIBS := $(realpath $(KIT_COPIES))/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	$(realpath $(KIT_COPIES))/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
	$(realpath macro)/readout_macro_ss_100C_1v60.lib $(realpath $(CLUSTER))/pe_cluster_ss_100C_1v60.lib

$(ECO_EQUIVALENCE)/inputs/netlist.v: $(ECO)/final.odb flow/remove_output_port.py
	@mkdir -p $(@D)
	python3 flow/remove_output_port.py $(ECO)/final.v $@ scan_out

$(ECO_EQUIVALENCE)/inputs/reference.v: $(ECO_SOURCE)/patched $(CLUSTER_VIEWS)
	@mkdir -p $(@D)
	gatesyn ref --top read_until_filter --lib $(SLOW_LIB) $(addprefix --lib ,$(ECO_BOX_LIBS)) \
		--remove-port scan_out -o $@ --findings $(@D)/findings.txt \
		$(filter-out %/readout_macro.v,$(ECO_TOP_RTL)) > $(@D)/reference.log 2>&1

$(ECO_EQUIVALENCE)/job.yaml: tools/equivalence.mk
	@mkdir -p $(@D)
	printf '%s\n' "input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: 'read_until_filter'" "verilog_design2_top: 'read_until_filter'" \
		"liberty_files: ['$(SLOW_LIB)'$(foreach lib,$(ECO_BOX_LIBS),, '$(lib)')]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'cfg_clk']" "control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" "budget_wall_s: 1500" "threads: 4" > $@

equivalence-eco: $(ECO_EQUIVALENCE)/job.yaml $(ECO_EQUIVALENCE)/inputs/netlist.v $(ECO_EQUIVALENCE)/inputs/reference.v
	cd $(ECO_EQUIVALENCE) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -5 eqcheck.log; exit 1; }
	grep -h "Verdict" $(ECO_EQUIVALENCE)/eqcheck.log

# The routed top's own netlist against the patched RTL, which must fail
.PHONY: equivalence-eco-bad
ECO_EQUIVALENCE_BAD := $(EQUIVALENCE)/read_until_filter_eco_bad

equivalence-eco-bad: $(ECO_EQUIVALENCE)/job.yaml $(ECO_EQUIVALENCE)/inputs/reference.v $(TOP)/final.odb
	@mkdir -p $(ECO_EQUIVALENCE_BAD)/inputs
	cp $(ECO_EQUIVALENCE)/job.yaml $(ECO_EQUIVALENCE_BAD)/
	cp $(ECO_EQUIVALENCE)/inputs/reference.v $(ECO_EQUIVALENCE)/inputs/reference.v.boxes $(ECO_EQUIVALENCE_BAD)/inputs/
	python3 flow/remove_output_port.py $(TOP)/final.v $(ECO_EQUIVALENCE_BAD)/inputs/netlist.v scan_out
	cd $(ECO_EQUIVALENCE_BAD) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
		|| { grep -h "Verdict" eqcheck.log; exit 1; }
