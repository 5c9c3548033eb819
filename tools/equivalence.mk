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
