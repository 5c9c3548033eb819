# Project checks beside the sign-off command, included after flow/flow.mk

include tools/simulate.mk

CHECKS := build/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CHECK_TIMEOUT := 1800

.PHONY: checks check-bad-inputs check-scan check-scan-pe_cluster check-scan-read_until_filter check-scan-bad \
	check-reset-x check-reset-x-cluster check-reset-x-top check-reset-x-bad check-reset-x-assertion-bad \
	check-four-state check-four-state-cluster check-four-state-top check-four-state-bad \
	check-flat-timing check-flat-timing-bad check-macro-interface check-macro-interface-bad \
	check-clock-tree check-clock-tree-bad check-clock-tree-missing-spef check-sram-pins check-sram-pins-bad \
	check-cluster-power check-cluster-power-bad check-read-crossing check-read-crossing-bad reset-pulse

checks: check-scan check-reset-x check-four-state check-read-crossing check-flat-timing check-macro-interface check-clock-tree check-sram-pins \
	check-cluster-power check-bench-faults check-sram-factors check-sram-reserve

# Views under check
# CHECK_VIEWS=placed takes the placed netlists and databases, with parasitics
# estimated from placement and ideal clocks, until the routed views exist.
CHECK_VIEWS ?= final

# RTL of the top under check, apart from the flow's TOP_RTL, so that a patched
# copy under check never reaches the flow's synthesis of the top
CHECK_TOP_RTL ?= $(TOP_RTL)
ifeq ($(CHECK_VIEWS),placed)
CLUSTER_NETLIST ?= $(CLUSTER)/place_detail.v
TOP_NETLIST ?= $(TOP)/place_detail.v
CLUSTER_DATABASE ?= $(CLUSTER)/place_detail.odb
TOP_DATABASE ?= $(TOP)/place_detail.odb
spef = $(or $(SPEF_$(1)_$(2)),$(CHECKS)/estimated/$(1).spef)
CHECK_CLOCKS := ideal
ESTIMATED_SPEFS := $(CHECKS)/estimated/pe_cluster.spef $(CHECKS)/estimated/read_until_filter.spef
else
CLUSTER_NETLIST ?= $(CLUSTER)/final.v
TOP_NETLIST ?= $(TOP)/final.v
CLUSTER_DATABASE ?= $(CLUSTER)/final.odb
TOP_DATABASE ?= $(TOP)/final.odb
PARASITICS_pe_cluster ?= build/signoff/pe_cluster_100mhz/parasitics
PARASITICS_read_until_filter ?= build/signoff/read_until_filter_100mhz/parasitics
spef = $(or $(SPEF_$(1)_$(2)),$(PARASITICS_$(1))/$(2).spef)
CHECK_CLOCKS := propagated
ESTIMATED_SPEFS :=
endif

# The estimates are redone on every run and never ask the flow to rebuild a
# database, since the flow may be running beside the checks.
$(CHECKS)/estimated/%.spef: FORCE
	@mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* SPEF=$@ $(call place_and_route,checks/estimate_parasitics.tcl,$(@D)/$*.log)

# Scan shift through every chain
SCAN_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	macro/readout_macro.v
SCAN_NETLISTS_pe_cluster = $(CLUSTER_NETLIST)
SCAN_NETLISTS_read_until_filter = $(TOP_NETLIST) $(CLUSTER_NETLIST)
SCAN_HARNESS_pe_cluster := checks/scan_harness_cluster.sv
SCAN_HARNESS_read_until_filter := checks/scan_harness_top.sv

# $(call scan_shift,LEVEL,FOLDER,SIMULATED_NETLISTS)
define scan_shift
	printf '%s\n' $(SCAN_MODELS) $(3) $(SCAN_HARNESS_$(1)) checks/scan_shift_tb.sv > $(2)/files.f
	$(call simulate_gates,$(2)/files.f,scan_shift_tb,1,$(2)/shift.log,+chains=$(2)/chains.txt) \
		|| { grep '^mismatch' $(2)/shift.log | head -10; grep -E '^(chain|SCAN)' $(2)/shift.log; exit 1; }
	grep -E '^(shifting|chain)' $(2)/shift.log
	grep '^SCAN PASS' $(2)/shift.log
endef

define scan_level
check-scan-$(1):
	@mkdir -p $(CHECKS)/scan/$(1)
	python3 checks/scan_chains.py --top $(1) --out $(CHECKS)/scan/$(1)/chains.txt $$(SCAN_NETLISTS_$(1))
	$$(call scan_shift,$(1),$(CHECKS)/scan/$(1),$$(SCAN_NETLISTS_$(1)))
endef
$(foreach level,pe_cluster read_until_filter,$(eval $(call scan_level,$(level))))

check-scan: check-scan-pe_cluster check-scan-read_until_filter

# The cluster's chains are traced on the good netlist and shifted through a
# copy in which one flop has lost its scan enable.
check-scan-bad:
	@mkdir -p $(CHECKS)/scan_bad
	python3 checks/scan_chains.py --top pe_cluster --out $(CHECKS)/scan_bad/chains.txt \
		--bad $(CHECKS)/scan_bad/pe_cluster.v $(CLUSTER_NETLIST)
	$(call scan_shift,pe_cluster,$(CHECKS)/scan_bad,$(CHECKS)/scan_bad/pe_cluster.v)

# A copy of the cluster in which one flop has left its chain must fail the
# chain trace, which counts every scan flop but the spare cells.
check-scan-unstitched-bad:
	@mkdir -p $(CHECKS)/scan_unstitched
	python3 checks/scan_chains.py --top pe_cluster --out $(CHECKS)/scan_unstitched/good.txt \
		--unstitched $(CHECKS)/scan_unstitched/pe_cluster.v $(CLUSTER_NETLIST)
	python3 checks/scan_chains.py --top pe_cluster --out $(CHECKS)/scan_unstitched/chains.txt \
		$(CHECKS)/scan_unstitched/pe_cluster.v

# Unknowns after reset, RTL in four states
RESET_X_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v
RESET_X_BENCH := tb/readout_stimulus_pkg.sv tb/readout_macro_model.sv checks/reset_x_tb.sv

# $(call reset_x,BENCH_TOP,FOLDER,FILES)
define reset_x
	@mkdir -p $(2)
	printf '%s\n' $(RESET_X_MODELS) $(3) > $(2)/files.f
	$(call simulate_rtl,$(2)/files.f,$(1),1,$(2)/reset_x.log) \
		|| { status=$$?; grep '^unknown' $(2)/reset_x.log | head -10; grep '^RESET X' $(2)/reset_x.log; \
		$(call simulation_errors,$(2)/reset_x.log); echo "reset x: simulator exit status $$status"; exit 1; }
	grep '^RESET X PASS' $(2)/reset_x.log
endef

check-reset-x-cluster:
	$(call reset_x,reset_x_cluster_tb,$(CHECKS)/reset_x/pe_cluster,$(CLUSTER_RTL) checks/reset_x_cluster_tb.sv)

check-reset-x-top:
	$(call reset_x,reset_x_tb,$(CHECKS)/reset_x/read_until_filter,\
		$(sort $(filter-out %readout_macro.v,$(CHECK_TOP_RTL)) $(CLUSTER_RTL)) $(RESET_X_BENCH))

check-reset-x: check-reset-x-cluster check-reset-x-top

# A copy of the PE whose clock gate assertion compares the event register
# with or without a valid event, which fails on the event registers that no
# event has reached while the bench's verdict is a pass
check-reset-x-assertion-bad:
	@mkdir -p $(CHECKS)/reset_x_assertion_bad
	sed 's/(!in_valid || ((out_event === in_event)/(((out_event === in_event)/' rtl/pe.v \
		> $(CHECKS)/reset_x_assertion_bad/pe.v
	! cmp -s rtl/pe.v $(CHECKS)/reset_x_assertion_bad/pe.v
	$(call reset_x,reset_x_tb,$(CHECKS)/reset_x_assertion_bad,\
		$(patsubst rtl/pe.v,$(CHECKS)/reset_x_assertion_bad/pe.v,\
		$(sort $(filter-out %readout_macro.v,$(CHECK_TOP_RTL)) $(CLUSTER_RTL))) $(RESET_X_BENCH))

# A copy of the result queue whose valid flag has lost its reset
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x_bad
	sed '/result_valid <= 1.b0;/d' $(filter %rtl/result_queue.v,$(CHECK_TOP_RTL)) > $(CHECKS)/reset_x_bad/result_queue.v
	$(call reset_x,reset_x_tb,$(CHECKS)/reset_x_bad,\
		$(patsubst %rtl/result_queue.v,$(CHECKS)/reset_x_bad/result_queue.v,\
		$(sort $(filter-out %readout_macro.v,$(CHECK_TOP_RTL)) $(CLUSTER_RTL))) $(RESET_X_BENCH))

# Both testbenches in four states
# Every test line of each bench runs at the core's period and fails on the
# simulator's exit status, which a failed assertion sets, as well as on the
# bench's verdict. The sign-off command's runs are two-state.
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_FILES_pe_cluster = $(CLUSTER_RTL) tb/pe_cluster_tb.sv
FOUR_STATE_FILES_read_until_filter = $(sort $(filter-out %readout_macro.v,$(CHECK_TOP_RTL)) $(CLUSTER_RTL)) $(CROSSING_BENCH)

# $(call four_state,FOLDER,BENCH_TOP,DESIGN_FILE,FILES)
define four_state
	@mkdir -p $(1)
	printf '%s\n' $(RESET_X_MODELS) $(4) > $(1)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('$(3)'))['bench']['plusargs']))" > $(1)/tests.txt
	@failures=0; for number in $$(seq $$(wc -l < $(1)/tests.txt)); do \
		test=$$(sed -n "$${number}p" $(1)/tests.txt); log=$(1)/test$$number.log; \
		$(call simulate_rtl_with,$(1)/files.f,$(2),1,$$log,$$test) < /dev/null; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
			echo "four state: $(2) $$test: pass"; \
		else \
			echo "four state: $(2) $$test: fails, simulator exit status $$status, $$(grep -m1 '^BENCH' $$log)"; \
			$(call simulation_errors,$$log); failures=$$((failures + 1)); \
		fi; \
	done; test $$failures -eq 0
endef

check-four-state-cluster:
	$(call four_state,$(FOUR_STATE)/pe_cluster,pe_cluster_tb,designs/pe_cluster.json,$(FOUR_STATE_FILES_pe_cluster))

check-four-state-top:
	$(call four_state,$(FOUR_STATE)/read_until_filter,read_until_filter_tb,design.json,$(FOUR_STATE_FILES_read_until_filter))

check-four-state: check-four-state-cluster check-four-state-top

# A copy of the cluster whose PE groups close three cycles early, so that the
# last PE of each group keeps a stale valid flag
check-four-state-bad:
	@mkdir -p $(CHECKS)/four_state_bad
	sed 's/ENABLE_LIMIT = LAST_PE + 3;/ENABLE_LIMIT = LAST_PE;/' rtl/pe_cluster.v > $(CHECKS)/four_state_bad/pe_cluster.v
	! cmp -s rtl/pe_cluster.v $(CHECKS)/four_state_bad/pe_cluster.v
	$(call four_state,$(CHECKS)/four_state_bad,pe_cluster_tb,designs/pe_cluster.json,\
		$(patsubst rtl/pe_cluster.v,$(CHECKS)/four_state_bad/pe_cluster.v,$(FOUR_STATE_FILES_pe_cluster)))

# Read data crossing of the register port, on RTL
# The bench's register port tests run with the probe that times the core's
# read data against each cfg_ack of a read, at the core's two periods.
CROSSING_TESTS := port_core_reset port_cfg_reset cfg_reset
CROSSING_PERIODS := 10.0 12.12
CROSSING_BENCH := tb/readout_stimulus_pkg.sv tb/readout_macro_model.sv tb/read_until_filter_tb.sv

# $(call read_crossing,FOLDER,TOP_RTL)
define read_crossing
	@mkdir -p $(1)
	printf '%s\n' $(RESET_X_MODELS) $(sort $(filter-out %readout_macro.v,$(2)) $(CLUSTER_RTL)) $(CROSSING_BENCH) > $(1)/files.f
	@for test in $(CROSSING_TESTS); do for period in $(CROSSING_PERIODS); do \
		log=$(1)/$$test-$$period.log; \
		$(call simulate_rtl_with,$(1)/files.f,read_until_filter_tb,1,$$log,-DCROSSING_PROBES +test=$$test +period_ns=$$period); \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || ! grep -q '^CROSSING PROBES: [1-9]' $$log; then \
			grep -m5 '^ERROR cycle' $$log; $(call simulation_errors,$$log); \
			echo "read crossing: $$test at $$period ns fails, simulator exit status $$status"; exit 1; \
		fi; \
		echo "read crossing: $$test at $$period ns, $$(grep -o '[0-9]* reads taken' $$log)"; \
	done; done
endef

check-read-crossing:
	$(call read_crossing,$(CHECKS)/read_crossing,$(CHECK_TOP_RTL))

# A copy of the register port that takes the read data at the edge at which
# it drops its request
check-read-crossing-bad:
	@mkdir -p $(CHECKS)/read_crossing_bad
	sed 's/if (taking && cfg_req\( && !access_write\)\{0,1\}) begin/if (answered \&\& cfg_req \&\& !abandoned\1) begin/' \
		$(filter %rtl/config_port.v,$(CHECK_TOP_RTL)) > $(CHECKS)/read_crossing_bad/config_port.v
	test $$(grep -c 'if (answered && cfg_req && !abandoned\( && !access_write\)\{0,1\}) begin' \
		$(CHECKS)/read_crossing_bad/config_port.v) -eq 2
	$(call read_crossing,$(CHECKS)/read_crossing_bad,\
		$(patsubst %rtl/config_port.v,$(CHECKS)/read_crossing_bad/config_port.v,$(CHECK_TOP_RTL)))

# Narrowing of a reset pulse on its way to the reset flops, a figure for the
# integration notes' minimum reset pulse, by OpenSTA alone
reset-pulse:
	@mkdir -p $(CHECKS)/reset_pulse
	LEVEL=pe_cluster CORNER=ss_n40C_1v60 NETLIST=$(CLUSTER_NETLIST) SPEF=$(call spef,pe_cluster,ss_n40C_1v60) \
		OUT=$(CHECKS)/reset_pulse/pe_cluster.txt sta -no_splash -exit checks/reset_pulse.tcl > $(CHECKS)/reset_pulse/pe_cluster.log 2>&1
	LEVEL=read_until_filter CORNER=ss_n40C_1v60 NETLIST=$(TOP_NETLIST) SPEF=$(call spef,read_until_filter,ss_n40C_1v60) \
		CLUSTER_LIB=$(CLUSTER)/pe_cluster_ss_n40C_1v60.lib OUT=$(CHECKS)/reset_pulse/read_until_filter.txt \
		sta -no_splash -exit checks/reset_pulse.tcl > $(CHECKS)/reset_pulse/read_until_filter.log 2>&1
	@cat $(CHECKS)/reset_pulse/pe_cluster.txt $(CHECKS)/reset_pulse/read_until_filter.txt

# Flat timing of both levels, and the readout macro's pins
# Setup is timed at every slow corner and hold at every fast one.
SLOW_CORNERS := ss_100C_1v60 ss_n40C_1v60
FAST_CORNERS := ff_n40C_1v95 ff_100C_1v95
FLAT_SESSIONS := $(foreach mode,func shift,\
	$(foreach corner,$(SLOW_CORNERS),$(mode)_$(corner)_setup) $(foreach corner,$(FAST_CORNERS),$(mode)_$(corner)_hold))
FLAT_ENVIRONMENT = TOP_NETLIST=$(TOP_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLOCKS=$(CHECK_CLOCKS)

# $(call flat_session,SCRIPT,FOLDER,MODE,CORNER,SIDE,[ENVIRONMENT])
define flat_session
	MODE=$(3) CORNER=$(4) SIDE=$(5) OUT=$(2) $(FLAT_ENVIRONMENT) \
		TOP_SPEF=$(call spef,read_until_filter,$(4)) CLUSTER_SPEF=$(call spef,pe_cluster,$(4)) $(6) \
		timeout $(CHECK_TIMEOUT) $(call place_and_route,$(1),$(2)/$(3)_$(4).log) \
		&& grep -Eq '^(flat timing|macro interface) .*: pass' $(2)/$(3)_$(4).log \
		|| echo "$(3) $(4): see $(2)/$(3)_$(4).log" >> $(2)/failures
	grep -E '^(FAIL|flat timing|macro interface|readout macro|worst paths|  )' $(2)/$(3)_$(4).log || true

endef

check-flat-timing: $(ESTIMATED_SPEFS)
	@mkdir -p $(CHECKS)/flat_timing
	rm -f $(CHECKS)/flat_timing/failures $(CHECKS)/flat_timing/*.summary
	$(foreach mode,func shift,\
		$(foreach corner,$(SLOW_CORNERS),$(call flat_session,checks/flat_timing.tcl,$(CHECKS)/flat_timing,$(mode),$(corner),setup))\
		$(foreach corner,$(FAST_CORNERS),$(call flat_session,checks/flat_timing.tcl,$(CHECKS)/flat_timing,$(mode),$(corner),hold)))
	@printf '%-6s %-13s %-5s %9s %9s %9s %9s %9s %6s\n' mode corner check WNS TNS endpoints failing boundary unannotated
	@cat $(CHECKS)/flat_timing/*.summary 2>/dev/null || true
	@if [ -e $(CHECKS)/flat_timing/failures ]; then cat $(CHECKS)/flat_timing/failures; exit 1; fi

# The cluster's parasitics lose the net of chain_out_valid.
check-flat-timing-bad: $(ESTIMATED_SPEFS)
	@mkdir -p $(CHECKS)/flat_timing_bad
	rm -f $(CHECKS)/flat_timing_bad/failures
	python3 checks/drop_spef_net.py chain_out_valid $(call spef,pe_cluster,ss_100C_1v60) $(CHECKS)/flat_timing_bad/pe_cluster.spef
	$(call flat_session,checks/flat_timing.tcl,$(CHECKS)/flat_timing_bad,func,ss_100C_1v60,setup,\
		CLUSTER_SPEF=$(CHECKS)/flat_timing_bad/pe_cluster.spef)
	@if [ -e $(CHECKS)/flat_timing_bad/failures ]; then cat $(CHECKS)/flat_timing_bad/failures; exit 1; fi

check-macro-interface: $(ESTIMATED_SPEFS)
	@mkdir -p $(CHECKS)/macro_interface
	rm -f $(CHECKS)/macro_interface/failures
	$(foreach corner,$(SLOW_CORNERS) $(FAST_CORNERS),\
		$(call flat_session,checks/macro_interface.tcl,$(CHECKS)/macro_interface,func,$(corner),))
	@if [ -e $(CHECKS)/macro_interface/failures ]; then cat $(CHECKS)/macro_interface/failures; exit 1; fi

# A top netlist whose eject_valid pin of the macro is left open
check-macro-interface-bad: $(ESTIMATED_SPEFS)
	@mkdir -p $(CHECKS)/macro_interface_bad
	rm -f $(CHECKS)/macro_interface_bad/failures
	sed 's/\.eject_valid([^)]*)/.eject_valid()/' $(TOP_NETLIST) > $(CHECKS)/macro_interface_bad/top.v
	$(call flat_session,checks/macro_interface.tcl,$(CHECKS)/macro_interface_bad,func,ss_100C_1v60,,\
		TOP_NETLIST=$(CHECKS)/macro_interface_bad/top.v)
	@if [ -e $(CHECKS)/macro_interface_bad/failures ]; then cat $(CHECKS)/macro_interface_bad/failures; exit 1; fi

# Clock arrival at the flops of each level and of both levels flat
CLOCK_TREE_VIEWS := pe_cluster read_until_filter flat
CLOCK_TREE_CORNERS := ss_100C_1v60 ss_n40C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95

# A level view reads its database and its own SPEF, and the flat view both
# netlists and the SPEFs of both levels.
# $(call clock_tree_inputs,VIEW,CORNER)
clock_tree_inputs = $(if $(filter flat,$(1)),\
	TOP_NETLIST=$(TOP_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) \
	TOP_SPEF=$(call spef,read_until_filter,$(2)) CLUSTER_SPEF=$(call spef,pe_cluster,$(2)),\
	BUILD_DIR=$(FLOW_BUILD)/$(1) DATABASE=$(if $(filter pe_cluster,$(1)),$(CLUSTER_DATABASE),$(TOP_DATABASE)) \
	SPEF=$(call spef,$(1),$(2)))

# $(call clock_tree,VIEW,CORNER,FOLDER,[ENVIRONMENT])
define clock_tree
	VIEW=$(1) CORNER=$(2) OUT=$(3) $(call clock_tree_inputs,$(1),$(2)) $(4) \
		timeout $(CHECK_TIMEOUT) $(call place_and_route,checks/clock_tree.tcl,$(3)/$(1)_$(2).log) \
		&& grep -q '^clock tree .*: pass' $(3)/$(1)_$(2).log \
		|| echo "$(1) $(2): see $(3)/$(1)_$(2).log" >> $(3)/failures
	grep '^FAIL' $(3)/$(1)_$(2).log || true

endef

CLOCK_TREE_HEADER := printf '%-17s %-12s %-8s %-18s %5s %8s %8s %8s %8s\n' view corner clock pins count earliest latest spread mean

check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	rm -f $(CHECKS)/clock_tree/failures $(CHECKS)/clock_tree/*.summary
	$(foreach view,$(CLOCK_TREE_VIEWS),$(foreach corner,$(CLOCK_TREE_CORNERS),$(call clock_tree,$(view),$(corner),$(CHECKS)/clock_tree)))
	@$(CLOCK_TREE_HEADER)
	@cat $(CHECKS)/clock_tree/*.summary 2>/dev/null || true
	@if [ -e $(CHECKS)/clock_tree/failures ]; then cat $(CHECKS)/clock_tree/failures; exit 1; fi

# One cluster flop clocked from the clk port, ahead of the whole tree, and
# flat, every cluster's tree hung on the port
check-clock-tree-bad:
	@mkdir -p $(CHECKS)/clock_tree_bad
	rm -f $(CHECKS)/clock_tree_bad/failures
	$(call clock_tree,pe_cluster,ff_n40C_1v95,$(CHECKS)/clock_tree_bad,CHECK_BAD=1)
	$(call clock_tree,flat,ss_100C_1v60,$(CHECKS)/clock_tree_bad,CHECK_BAD=2)
	@if [ -e $(CHECKS)/clock_tree_bad/failures ]; then cat $(CHECKS)/clock_tree_bad/failures; exit 1; fi

# The flat view with the cluster's parasitics missing
check-clock-tree-missing-spef:
	@mkdir -p $(CHECKS)/clock_tree_missing_spef
	rm -f $(CHECKS)/clock_tree_missing_spef/failures $(CHECKS)/clock_tree_missing_spef/pe_cluster.spef
	$(call clock_tree,flat,ss_100C_1v60,$(CHECKS)/clock_tree_missing_spef,CLUSTER_SPEF=$(CHECKS)/clock_tree_missing_spef/pe_cluster.spef)
	@if [ -e $(CHECKS)/clock_tree_missing_spef/failures ]; then cat $(CHECKS)/clock_tree_missing_spef/failures; exit 1; fi

# No reset on flops at SRAM address, data and mask pins
# The reference bank must trace every such pin to a flop; the top's SRAMs
# hold nothing that outlives a core reset and are reported only. The readout
# macro's eject channel and the result word follow the same rule, each bit
# from a flop, since their receivers sample them at any edge under a core
# reset.
check-sram-pins:
	python3 checks/sram_pin_resets.py --require-flops $(CLUSTER_NETLIST)
	python3 checks/sram_pin_resets.py --pins readout_macro:eject_channel --ports result_data --ports cfg_rdata $(TOP_NETLIST)

check-sram-pins-bad:
	python3 checks/sram_pin_resets.py --require-flops --bad $(CLUSTER_NETLIST)

# SRAM paths with the slow- and fast-corner reserve
# The kit times these macros on a typical view only. At each slow corner its
# R_SLOW stretches their delays and setup checks, and at each fast corner its
# R_FAST shortens their delays. The factors are derived in the plan, section
# SRAM timing reserve, and check-sram-factors fails if the cells' own ratios
# at any corner ask for more.
# Data arcs against tt on release 3.0's layouts: 1.934 at ss_100C_1v60,
# 2.223 at ss_n40C_1v60, 0.629 at ff_n40C_1v95 and 0.632 at ff_100C_1v95
SRAM_R_SLOW_ss_100C_1v60 := 2.15
SRAM_R_SLOW_ss_n40C_1v60 := 2.45
SRAM_R_FAST_ff_n40C_1v95 := 0.52
SRAM_R_FAST_ff_100C_1v95 := 0.53
# A session also checks what the other kind of corner's factor governs (setup
# and clock pins at ff, the read data hold at ss), with the strictest factor
# of that kind.
SRAM_R_SLOW := $(shell printf '%s\n' $(foreach corner,$(SLOW_CORNERS),$(SRAM_R_SLOW_$(corner))) | sort -g | tail -1)
SRAM_R_FAST := $(shell printf '%s\n' $(foreach corner,$(FAST_CORNERS),$(SRAM_R_FAST_$(corner))) | sort -g | head -1)
# The kit's simulation model holds read data 1 ns after the next rising edge
# of the read clock, a figure that it calls arbitrary and that no timing view
# gives; the stage holds each capture to that figure times R_FAST.
SRAM_MODEL_HOLD := 1.0
SRAM_RESERVE := $(CHECKS)/sram_reserve
SRAM_RESERVE_LEVELS := pe_cluster read_until_filter flat
SRAM_RESERVE_SESSIONS := $(foreach level,$(SRAM_RESERVE_LEVELS),$(foreach mode,func shift,\
	$(foreach corner,$(SLOW_CORNERS) $(FAST_CORNERS),$(level)_$(mode)_$(corner))))
sram_reserve_inputs = $(if $(filter flat,$(1)),\
	$(FLAT_ENVIRONMENT) TOP_SPEF=$(call spef,read_until_filter,$(2)) CLUSTER_SPEF=$(call spef,pe_cluster,$(2)),\
	CLOCKS=$(CHECK_CLOCKS) SPEF=$(call spef,$(1),$(2)) \
	NETLIST=$(if $(filter pe_cluster,$(1)),$(CLUSTER_NETLIST),$(TOP_NETLIST) CLUSTER_VIEW=$(CLUSTER)/pe_cluster_$(2).lib))

# $(call sram_reserve,LEVEL,MODE,CORNER,FOLDER,R_SLOW,R_FAST,[MODEL_HOLD],[KIT_COPIES])
define sram_reserve
	LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT=$(4) R_SLOW=$(5) R_FAST=$(6) MODEL_HOLD=$(or $(7),$(SRAM_MODEL_HOLD)) \
		$(if $(8),KIT_COPIES=$(8)) \
		$(call sram_reserve_inputs,$(1),$(3)) \
		timeout $(CHECK_TIMEOUT) $(call place_and_route,checks/sram_reserve.tcl,$(4)/$(1)_$(2)_$(3).log) \
		&& grep -q '^sram reserve .*: pass' $(4)/$(1)_$(2)_$(3).log \
		|| echo "$(1) $(2) $(3): see $(4)/$(1)_$(2)_$(3).log" >> $(4)/failures
	grep -E '^(FAIL|sram reserve)' $(4)/$(1)_$(2)_$(3).log || true
endef

.PHONY: check-sram-reserve check-sram-reserve-bad check-sram-factors check-sram-factors-bad $(addprefix sram-reserve-,$(SRAM_RESERVE_SESSIONS))

define sram_reserve_session
sram-reserve-$(1)_$(2)_$(3):
	@mkdir -p $(SRAM_RESERVE)
	$$(call sram_reserve,$(1),$(2),$(3),$(SRAM_RESERVE),$(or $(SRAM_R_SLOW_$(3)),$(SRAM_R_SLOW)),$(or $(SRAM_R_FAST_$(3)),$(SRAM_R_FAST)))
endef
$(foreach level,$(SRAM_RESERVE_LEVELS),$(foreach mode,func shift,$(foreach corner,$(SLOW_CORNERS) $(FAST_CORNERS),\
	$(eval $(call sram_reserve_session,$(level),$(mode),$(corner))))))

check-sram-reserve:
	@mkdir -p $(SRAM_RESERVE)
	rm -f $(SRAM_RESERVE)/failures $(SRAM_RESERVE)/*.txt
	$(MAKE) --no-print-directory -j 3 THREADS=4 $(addprefix sram-reserve-,$(SRAM_RESERVE_SESSIONS))
	@cat $(foreach session,$(SRAM_RESERVE_SESSIONS),$(SRAM_RESERVE)/$(session).txt) > $(SRAM_RESERVE)/all.txt \
		|| echo "a session wrote no table" >> $(SRAM_RESERVE)/failures
	@if [ -e $(SRAM_RESERVE)/failures ]; then cat $(SRAM_RESERVE)/failures; exit 1; fi
	@grep -h '^sram reserve' $(SRAM_RESERVE)/*.log

# Bad inputs of the stage: a factor that the bank's capture cannot meet (its
# SRAM arc is about 0.4 ns and its capture keeps about 2.7 ns), one that only
# the clock pins' pulse width fails (0.978 ns x 5 against about 4.6 ns), a
# model hold that puts the bound below event store 0's need, a factor below
# the SDC's own derate, and a copy of the bank's view whose read arcs are
# zero, so that the reserve cannot move the read capture
.PHONY: check-sram-clock-pins-bad check-sram-output-hold-bad check-sram-factor-bound-bad check-sram-reserve-move-bad \
	check-sram-factor-paths-bad
# $(call sram_reserve_bad,FOLDER,LEVEL,CORNER,R_SLOW,R_FAST,MODEL_HOLD,[KIT_COPIES])
define sram_reserve_bad
	@mkdir -p $(CHECKS)/$(1)
	rm -f $(CHECKS)/$(1)/failures
	$(call sram_reserve,$(2),func,$(3),$(CHECKS)/$(1),$(4),$(5),$(6),$(7))
	@if [ -e $(CHECKS)/$(1)/failures ]; then cat $(CHECKS)/$(1)/failures; exit 1; fi
endef

check-sram-reserve-bad:
	$(call sram_reserve_bad,sram_reserve_bad,pe_cluster,ss_100C_1v60,10.0,$(SRAM_R_FAST),)

check-sram-clock-pins-bad:
	$(call sram_reserve_bad,sram_clock_pins_bad,pe_cluster,ss_100C_1v60,5.0,$(SRAM_R_FAST),)

# A model hold of 0.10 ns, whose 0.052 ns at the reserve lies under event
# store 0's need of 0.077 ns on release 3.2's top
check-sram-output-hold-bad:
	$(call sram_reserve_bad,sram_output_hold_bad,read_until_filter,ff_n40C_1v95,$(SRAM_R_SLOW),$(SRAM_R_FAST_ff_n40C_1v95),0.10)

check-sram-factor-bound-bad:
	$(call sram_reserve_bad,sram_factor_bound_bad,pe_cluster,ss_100C_1v60,1.00,$(SRAM_R_FAST),)

MOVE_BAD_KIT := $(CHECKS)/sram_reserve_move_bad/kit
check-sram-reserve-move-bad: $(KIT_VIEWS)
	@mkdir -p $(CHECKS)/sram_reserve_move_bad/kit
	cp $(KIT_COPIES)/*.lib $(CHECKS)/sram_reserve_move_bad/kit/
	sed -E '/cell_(rise|fall)/,/\);/ s/[0-9]+\.[0-9]+/0.000/g' $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		> $(CHECKS)/sram_reserve_move_bad/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
	! cmp -s $(KIT_COPIES)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
		$(CHECKS)/sram_reserve_move_bad/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
	$(call sram_reserve_bad,sram_reserve_move_bad,pe_cluster,ss_100C_1v60,$(SRAM_R_SLOW_ss_100C_1v60),$(SRAM_R_FAST),,$(MOVE_BAD_KIT))

# Cells' delay ratios on the SRAM paths, flat in func; ss_100C_1v60 first,
# since it picks the paths that the other corners time again
SRAM_FACTORS := $(CHECKS)/sram_factors
SRAM_FACTOR_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 ss_n40C_1v60 ff_100C_1v95
# $(call sram_factors,CORNER)
define sram_factors
	MODE=func CORNER=$(1) OUT=$(SRAM_FACTORS) PATHS=$(SRAM_FACTORS)/paths.txt $(FLAT_ENVIRONMENT) \
		TOP_SPEF=$(call spef,read_until_filter,$(1)) CLUSTER_SPEF=$(call spef,pe_cluster,$(1)) \
		timeout $(CHECK_TIMEOUT) $(call place_and_route,checks/sram_factors.tcl,$(SRAM_FACTORS)/$(1).log) \
		&& grep -q '^sram factors .*: pass' $(SRAM_FACTORS)/$(1).log \
		|| { grep '^FAIL' $(SRAM_FACTORS)/$(1).log; exit 1; }

endef

# $(call sram_factor_check,OUT): each corner against its own factor
sram_factor_check = python3 checks/sram_factors.py --cells $(SRAM_FACTORS) --liberty $(SRAM_KIT)/lib \
	$(foreach corner,$(SLOW_CORNERS),--slow $(corner)=$(SRAM_R_SLOW_$(corner))) \
	$(foreach corner,$(FAST_CORNERS),--fast $(corner)=$(SRAM_R_FAST_$(corner))) --out $(1)

check-sram-factors:
	@mkdir -p $(SRAM_FACTORS)
	rm -f $(SRAM_FACTORS)/paths.txt $(SRAM_FACTORS)/cells_*.txt
	$(foreach corner,$(SRAM_FACTOR_CORNERS),$(call sram_factors,$(corner)))
	$(call sram_factor_check,$(SRAM_FACTORS)/factors.txt)

# Excerpt under runs/ of the factors and of every session's worst paths
.PHONY: sram-reserve-summary
sram-reserve-summary:
	python3 checks/sram_reserve_summary.py --tables $(SRAM_RESERVE) --factors $(SRAM_FACTORS)/factors.txt \
		--corners $(SLOW_CORNERS) $(FAST_CORNERS) --commit $$(git rev-parse --short HEAD) > runs/excerpts/sram-reserve.txt

# The measured delays against the factors 2.00 at ss_100C_1v60 and 0.56 at
# ff_n40C_1v95, which a count of the shared clock arcs once a path took as
# enough
check-sram-factors-bad: SRAM_R_SLOW_ss_100C_1v60 := 2.00
check-sram-factors-bad: SRAM_R_FAST_ff_n40C_1v95 := 0.56
check-sram-factors-bad:
	$(call sram_factor_check,$(CHECKS)/sram_factors_bad.txt)

# ss_n40C_1v60 held to ss_100C_1v60's factor, which its cells outgrow
.PHONY: check-sram-factors-corner-bad
check-sram-factors-corner-bad: SRAM_R_SLOW_ss_n40C_1v60 := $(SRAM_R_SLOW_ss_100C_1v60)
check-sram-factors-corner-bad:
	$(call sram_factor_check,$(CHECKS)/sram_factors_corner_bad.txt)

# The factor session at tt on a path list that has lost one path
check-sram-factor-paths-bad:
	@mkdir -p $(CHECKS)/sram_factor_paths_bad
	sed '$$d' $(SRAM_FACTORS)/paths.txt > $(CHECKS)/sram_factor_paths_bad/paths.txt
	MODE=func CORNER=tt_025C_1v80 OUT=$(CHECKS)/sram_factor_paths_bad PATHS=$(CHECKS)/sram_factor_paths_bad/paths.txt \
		$(FLAT_ENVIRONMENT) TOP_SPEF=$(call spef,read_until_filter,tt_025C_1v80) \
		CLUSTER_SPEF=$(call spef,pe_cluster,tt_025C_1v80) \
		timeout $(CHECK_TIMEOUT) $(call place_and_route,checks/sram_factors.tcl,$(CHECKS)/sram_factor_paths_bad/tt.log) \
		&& grep -q '^sram factors .*: pass' $(CHECKS)/sram_factor_paths_bad/tt.log \
		|| { grep '^FAIL' $(CHECKS)/sram_factor_paths_bad/tt.log; exit 1; }

# Cluster power typed in the top's configurations, against the cluster's runs
# Every top configuration is checked, with what it includes, but the shared
# set-up and the limits, which are no runs of their own, and the bench-only
# configuration.
TOP_CONFIGURATIONS = $(filter-out %_common.toml %.limits.toml %_bench.toml,$(wildcard signoff/read_until_filter*.toml))
cluster_power = python3 checks/cluster_power.py --top read_until_filter --block pe_cluster \
	--runs $(1) $(TOP_CONFIGURATIONS)

check-cluster-power:
	$(call cluster_power,runs/signoff.csv)

# A copy of the runs in which the cluster's peak run drew 1 mW more
check-cluster-power-bad:
	@mkdir -p $(CHECKS)/cluster_power_bad
	awk -F, -v OFS=, '$$1 == "pe_cluster_100mhz" && $$2 == "power_mw" { $$3 += 1 } { print }' runs/signoff.csv \
		> $(CHECKS)/cluster_power_bad/signoff.csv
	! cmp -s runs/signoff.csv $(CHECKS)/cluster_power_bad/signoff.csv
	$(call cluster_power,$(CHECKS)/cluster_power_bad/signoff.csv)

# Top's outline and pins against release 2.1's, so that the block drops into
# the same place on the chip
RELEASE_PINS := tests/cases/release_2.1/read_until_filter_pins.txt
.PHONY: check-top-lef check-top-lef-bad

check-top-lef: $(TOP)/read_until_filter.lef
	python3 flow/lef_pins.py --lef $< --macro read_until_filter --against $(RELEASE_PINS)

# A copy of the top's LEF with result_valid moved 1 um east
check-top-lef-bad: $(TOP)/read_until_filter.lef
	@mkdir -p $(CHECKS)/top_lef_bad
	awk '/^  PIN result_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1; pin = 0 } { print }' $< \
		> $(CHECKS)/top_lef_bad/read_until_filter.lef
	! cmp -s $< $(CHECKS)/top_lef_bad/read_until_filter.lef
	python3 flow/lef_pins.py --lef $(CHECKS)/top_lef_bad/read_until_filter.lef --macro read_until_filter --against $(RELEASE_PINS)

# Hand-off SDC against the project's constraints
# Each level, mode and corner is timed twice on the hand-off views, with the
# project's SDC and with the hand-off SDC, and the second session compares.
.PHONY: check-handoff-sdc check-handoff-sdc-bad

# $(call handoff_compare,LEVEL,MODE,CORNER,HANDOFF_SDC,FOLDER)
define handoff_compare
	@$(call handoff_session,$(1),$(3)) MODE=$(2) SDC=constraints/$(1).sdc FIGURES=$(5)/$(1)_$(2)_$(3)_project.figures \
		timeout $(CHECK_TIMEOUT) $(TIMER) checks/handoff_sdc.tcl > $(5)/$(1)_$(2)_$(3)_project.log 2>&1 \
		&& $(call handoff_session,$(1),$(3)) MODE=$(2) SDC=$(4) FIGURES=$(5)/$(1)_$(2)_$(3).figures \
		AGAINST=$(5)/$(1)_$(2)_$(3)_project.figures \
		timeout $(CHECK_TIMEOUT) $(TIMER) checks/handoff_sdc.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 \
		|| echo "$(1) $(2) $(3): see $(5)/$(1)_$(2)_$(3)_project.log and $(5)/$(1)_$(2)_$(3).log" >> $(5)/failures
	@grep -h '^FAIL' $(5)/$(1)_$(2)_$(3)_project.log || true
	@grep -h -E '^(FAIL|handoff sdc)' $(5)/$(1)_$(2)_$(3).log || true

endef

HANDOFF_SDC_HEADER := printf '%-18s %-6s %-13s %-20s %9s %9s\n' level mode corner figure project handoff

check-handoff-sdc:
	@mkdir -p $(CHECKS)/handoff_sdc
	rm -f $(CHECKS)/handoff_sdc/failures $(CHECKS)/handoff_sdc/*.summary $(CHECKS)/handoff_sdc/*.figures
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_compare,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc,$(CHECKS)/handoff_sdc))))
	@$(HANDOFF_SDC_HEADER)
	@cat $(CHECKS)/handoff_sdc/*.summary 2>/dev/null || true
	@if [ -e $(CHECKS)/handoff_sdc/failures ]; then cat $(CHECKS)/handoff_sdc/failures; exit 1; fi

# The cluster's func SDC at ss with chain_in_valid's setup budget 0.1 ns longer
HANDOFF_SDC_BAD := $(CHECKS)/handoff_sdc_bad/pe_cluster_func_ss_100C_1v60.sdc

check-handoff-sdc-bad:
	@mkdir -p $(CHECKS)/handoff_sdc_bad
	rm -f $(CHECKS)/handoff_sdc_bad/failures
	awk '{ print } /^set_input_delay -clock clk -max / && !done { print $$1, $$2, $$3, $$4, $$5 + 0.1, "[get_ports {chain_in_valid}]"; done = 1 }' \
		$(HANDOFF)/pe_cluster/pe_cluster_func_ss_100C_1v60.sdc > $(HANDOFF_SDC_BAD)
	grep 'chain_in_valid' $(HANDOFF_SDC_BAD)
	$(call handoff_compare,pe_cluster,func,ss_100C_1v60,$(HANDOFF_SDC_BAD),$(CHECKS)/handoff_sdc_bad)
	@if [ -e $(CHECKS)/handoff_sdc_bad/failures ]; then cat $(CHECKS)/handoff_sdc_bad/failures; exit 1; fi

# Deliberate test bugs of the top testbench (tests/cases/faults), each of
# which must end its runs with its own error: every watchdog at 12.12 and
# 10 ns, a design that stalls, and the bench's own phase and span checks
.PHONY: check-bench-faults check-bench-faults-bad
check-bench-faults:
	python3 checks/bench_faults.py $(CHECKS)/bench_faults --jobs 2

# The watchdog set at 10 ns without its stall, which must miss every watchdog
check-bench-faults-bad:
	python3 checks/bench_faults.py $(CHECKS)/bench_faults_bad --bad --jobs 4

# Each check once on a bad input, which it must refuse with its own message
REFUSAL_check-scan-bad := SCAN FAIL
REFUSAL_check-scan-unstitched-bad := scan flops on no chain
REFUSAL_check-reset-x-bad := RESET X FAIL
REFUSAL_check-reset-x-assertion-bad := u_pe.gated_hold
REFUSAL_check-four-state-bad := u_pe.gated_hold
REFUSAL_check-flat-timing-bad := loaded nets without parasitics
REFUSAL_check-macro-interface-bad := u_readout/eject_valid: no setup path
REFUSAL_check-clock-tree-bad := flip-flop spread
REFUSAL_check-clock-tree-missing-spef := CLUSTER_SPEF: cannot read
REFUSAL_check-sram-pins-bad := addr0 bit 8 from
REFUSAL_check-handoff-sdc-bad := figures differ
REFUSAL_check-cluster-power-bad := differs from run pe_cluster_100mhz by
REFUSAL_check-top-lef-bad := pin result_valid: moved
REFUSAL_check-release-bad := computed checksum did NOT match
REFUSAL_equivalence-eco-bad := NOT-EQUIVALENT
REFUSAL_check-bench-faults-bad := does not fail with
REFUSAL_check-sram-reserve-bad := u_reference_bank.u_sram dout1 setup slack -
REFUSAL_check-sram-clock-pins-bad := u_reference_bank.u_sram/clk1 pulse width or period fails
REFUSAL_check-sram-output-hold-bad := u_event_store0.u_sram dout1 needs its read data held
REFUSAL_check-sram-factor-bound-bad := R_SLOW 1.00 must be at least 1.80
REFUSAL_check-sram-factors-bad := R_SLOW 2.000 is below the required
REFUSAL_check-sram-factors-corner-bad := ss_n40C_1v60 R_SLOW 2.150 is below the required
REFUSAL_check-read-crossing-bad := read data taken at
REFUSAL_check-sram-reserve-move-bad := u_reference_bank.u_sram dout1 setup slack did not fall
REFUSAL_check-sram-factor-paths-bad := 45 SRAM paths

# $(call refused,TARGET)
define refused
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) > $(CHECKS)/$(1).log 2>&1; then \
		echo "$(1): passed a bad input"; exit 1; \
	elif grep -q '$(REFUSAL_$(1))' $(CHECKS)/$(1).log; then \
		echo "$(1): refused ($(REFUSAL_$(1)))"; \
	else \
		echo "$(1): failed for another reason, see $(CHECKS)/$(1).log"; exit 1; \
	fi
endef

check-bad-inputs:
	@mkdir -p $(CHECKS)
	$(call refused,check-scan-bad)
	$(call refused,check-scan-unstitched-bad)
	$(call refused,check-reset-x-bad)
	$(call refused,check-reset-x-assertion-bad)
	$(call refused,check-four-state-bad)
	$(call refused,check-read-crossing-bad)
	$(call refused,check-flat-timing-bad)
	$(call refused,check-macro-interface-bad)
	$(call refused,check-clock-tree-bad)
	$(call refused,check-clock-tree-missing-spef)
	$(call refused,check-sram-pins-bad)
	$(call refused,check-handoff-sdc-bad)
	$(call refused,check-cluster-power-bad)
	$(call refused,check-top-lef-bad)
	$(call refused,check-release-bad)
	$(call refused,check-bench-faults-bad)
	$(call refused,check-sram-reserve-bad)
	$(call refused,check-sram-clock-pins-bad)
	$(call refused,check-sram-output-hold-bad)
	$(call refused,check-sram-factor-bound-bad)
	$(call refused,check-sram-reserve-move-bad)
	$(call refused,check-sram-factor-paths-bad)
	$(call refused,check-sram-factors-bad)
	$(call refused,check-sram-factors-corner-bad)
