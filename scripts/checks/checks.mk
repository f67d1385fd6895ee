BUILD ?= build/rxcorr
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/checks.mk

CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_DEF ?= $(BUILD)/6_final.def
CHECK_SPEF ?= $(BUILD)/6_final.spef
CHECK_GDS ?= $(BUILD)/6_final.gds
CHECK_CELLS := build/checks/cells
CHECK_MACROS := $(sort $(wildcard tb/models/fake*.sv))
CHECK_BENCH ?= model/rxcorr_model.sv tb/rxcorr_stimulus_pkg.sv tb/tb_rxcorr.sv
CHECK_CHAINS ?=
CHECK_FLOORPLAN ?=
# An ECO names the spares it takes in the used-spare list, which the spare,
# endpoint, chain and floorplan checks all read.
SPARE_USED ?= flow/spares_used.txt
CHECK_SDC_func := constraints/rxcorr_func.sdc
CHECK_SDC_shift := constraints/rxcorr_shift.sdc
CHECK_CASES := scan_gated_chain scan_chain_table scan_clk_h_bypass reset_unknown_valid clock_crossing_skew layout_slvt_share latency_offsets \
	abstract_m7 pin_order_swap drop_split scan_spare_count endpoint_spare_count spare_flop_off_chain endpoint_used_flop

.PHONY: checks check-scan check-reset check-clocks check-layout check-latency check-drop check-cases check-spares check-spares-case check-endpoints spare-leakage \
	check-masks check-masks-case check-netlist-run check-handshake check-handshake-case

checks: check-scan check-reset check-clocks check-layout check-latency check-drop

# CELL MODELS
$(CHECK_CELLS)/cells.f: scripts/checks/cell_models.sh
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/checks/cell_models.sh $(CHECK_CELLS)

# SCAN SHIFT
check-scan: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_DIR)
	python3 scripts/checks/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/scan.plusargs --used $(SPARE_USED) \
		$(if $(CHECK_CHAINS),--lengths $(CHECK_CHAINS))
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_NETLIST) scripts/checks/scan_tb.sv; } \
		> $(CHECK_DIR)/scan.f
	$(call check_sim,$(CHECK_DIR)/scan.f,scan_tb,$(CHECK_DIR)/scan.log,$$(cat $(CHECK_DIR)/scan.plusargs)) \
		|| { grep -v '^chain .* 0 wrong$$' $(CHECK_DIR)/scan.log | tail -20; exit 1; }
	grep '^chain [0-9]*: length' $(CHECK_DIR)/scan.log
	grep -q '^SCAN CHECK DONE' $(CHECK_DIR)/scan.log && ! grep -q 'SCAN CHECK FAIL' $(CHECK_DIR)/scan.log
	@echo "SCAN CHECK PASS"

# FOUR-STATE RESET
# The shift part needs the longest chain, so the chains are traced first.
check-reset: $(CHECK_CELLS)/cells.f
	@mkdir -p $(CHECK_DIR)
	python3 scripts/checks/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/reset_scan.plusargs --used $(SPARE_USED) \
		> /dev/null
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_NETLIST) scripts/checks/reset_tb.sv; } \
		> $(CHECK_DIR)/reset.f
	$(call check_sim,$(CHECK_DIR)/reset.f,reset_tb,$(CHECK_DIR)/reset.log,$$(grep longest_chain $(CHECK_DIR)/reset_scan.plusargs)) \
		|| { cat $(CHECK_DIR)/reset.log; exit 1; }
	grep -q '^RESET CHECK PASS' $(CHECK_DIR)/reset.log
	@echo "RESET CHECK PASS"

# CLOCK TREES AND CROSSINGS
CLOCK_DIR = $(CHECK_DIR)/clocks

clock_report = OUT_DIR=$(CLOCK_DIR) MODE=$(1) CORNER=$(2) DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) \
	SDC="$(CHECK_SDC_$(1))" PATHS_PER_END=1000 DIVIDER='u_clocks.u_divider.*' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout_tcl,scripts/checks/clock_report.tcl,$(CLOCK_DIR)/$(1)_$(2).log)

check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@test -f $(CHECK_DEF) && test -f $(CHECK_SPEF) \
		|| { echo "CLOCK CHECK FAIL: $(CHECK_DEF) or $(CHECK_SPEF) is missing"; exit 1; }
	rm -f $(CLOCK_DIR)/*.tsv $(CLOCK_DIR)/layout.txt
	$(call clock_report,func,ss)
	$(call clock_report,func,ff)
	$(call clock_report,shift,ss)
	$(call clock_report,shift,ff)
	python3 scripts/checks/clock_judge.py $(CLOCK_DIR) --sdc $(CHECK_SDC_func) $(CHECK_SDC_shift)
	echo "$(CHECK_DEF) $(CHECK_SPEF)" > $(CLOCK_DIR)/layout.txt

# LAYOUT FIGURES
# The floorplan script judges the outline, utilization, pin sides and the M7 reservation.
check-layout:
	python3 scripts/checks/cell_share.py $(CHECK_DEF); share=$$?; \
	tclsh scripts/check_floorplan.tcl $(CHECK_DEF) $(if $(CHECK_FLOORPLAN),-floorplan $(CHECK_FLOORPLAN)) \
		-only outline,utilization,pins,reservation; plan=$$?; \
	test $$share -eq 0 && test $$plan -eq 0

# LATENCY AT TWO RESET-TO-DIV_SYNC OFFSETS
# The workload run syncs once, five cycles after the reset; the divider run
# also restarts the core at offsets of 4 and 37 cycles and in every divider
# phase. Each starts from its own random state.
LATENCY_DIR = $(CHECK_DIR)/latency
LATENCY_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

check-latency: $(CHECK_CELLS)/cells.f
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)/obj
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_NETLIST) \
		$(CHECK_BENCH); } > $(LATENCY_DIR)/bench.f
	$(call check_sim_build,$(LATENCY_DIR)/bench.f,tb_rxcorr,$(LATENCY_DIR)/obj) \
		|| { tail -20 $(LATENCY_DIR)/obj/build.log; exit 1; }
	$(call check_sim_run,$(LATENCY_DIR)/obj,tb_rxcorr,11,+test=workload +period_ns=$(LATENCY_PERIOD_NS),$(LATENCY_DIR)/workload.log) & \
	$(call check_sim_run,$(LATENCY_DIR)/obj,tb_rxcorr,23,+test=divider +period_ns=$(LATENCY_PERIOD_NS),$(LATENCY_DIR)/divider.log) & \
	wait
	python3 scripts/checks/latency_judge.py $(LATENCY_DIR)/workload.log $(LATENCY_DIR)/divider.log

# ONE BENCH RUN ON A NETLIST
# The bench run NETLIST_RUN on the final netlist from a random state, in a
# build of its own. Release 2.2 runs its apply run, which holds the frame
# status cases.
NETLIST_RUN ?= apply
NETLIST_RUN_DIR = $(CHECK_DIR)/netlist_$(NETLIST_RUN)

check-netlist-run: $(CHECK_CELLS)/cells.f
	rm -rf $(NETLIST_RUN_DIR)
	mkdir -p $(NETLIST_RUN_DIR)/obj
	{ cat $(CHECK_CELLS)/cells.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_NETLIST) \
		$(CHECK_BENCH); } > $(NETLIST_RUN_DIR)/bench.f
	$(call check_sim_build,$(NETLIST_RUN_DIR)/bench.f,tb_rxcorr,$(NETLIST_RUN_DIR)/obj) \
		|| { tail -20 $(NETLIST_RUN_DIR)/obj/build.log; exit 1; }
	$(call check_sim_run,$(NETLIST_RUN_DIR)/obj,tb_rxcorr,7,+test=$(NETLIST_RUN) +period_ns=$(LATENCY_PERIOD_NS),$(NETLIST_RUN_DIR)/run.log); \
	if grep -qx 'BENCH PASS' $(NETLIST_RUN_DIR)/run.log && ! grep -q 'BENCH FAIL' $(NETLIST_RUN_DIR)/run.log; then \
	  echo "NETLIST RUN PASS: $(NETLIST_RUN) on $(CHECK_NETLIST)"; \
	else \
	  grep -m 5 -E 'ERROR|BENCH FAIL' $(NETLIST_RUN_DIR)/run.log; \
	  echo "NETLIST RUN FAIL: $(NETLIST_RUN) on $(CHECK_NETLIST), see $(NETLIST_RUN_DIR)/run.log"; exit 1; \
	fi

# DROP SPLIT WITH THE TOP
# The chip's 3% per rail is shared with the top, which leaves the slice 2.25%
# on VDD and 1.60% on VSS at 1.28 GHz. Sign-off bounds the worse rail by the
# first, and the figures of both rails are read from its drop analysis.
CHECK_SIGNOFF_REPORT ?= build/signoff/rxcorr-final/report.json

check-drop:
	python3 scripts/checks/drop_split.py $(CHECK_SIGNOFF_REPORT) --limit VDD=2.25 --limit VSS=1.60

# BAD INPUTS
# Each case runs one check on an input that it must refuse.
check-cases:
	@status=0; for case in $(CHECK_CASES); do \
		sh tests/cases/$$case/run.sh || status=1; \
	done; exit $$status

# SPARE CELLS
# Every spare outside the used list must stay tied off, open and fixed, and
# each master within reach of every cell.
SPARE_CASES := spare_untied_input spare_loaded_output spare_on_chain spare_not_fixed spare_group_removed \
	spare_used_still_tied

check-spares:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/checks/spares.py --def $(CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef --used $(SPARE_USED) \
		--report $(CHECK_DIR)/spares.rpt

check-spares-case:
	@status=0; for case in $(SPARE_CASES); do \
		PLATFORM_DIR=$(PLATFORM_DIR) sh tests/cases/$$case/run.sh $(CHECK_DEF) || status=1; \
	done; exit $$status

# ENDPOINTS
# No register without a clock and no unconstrained endpoint in either mode,
# but for the tied clock pins of the spare flops outside the used list.
ENDPOINT_DIR = $(CHECK_DIR)/endpoints

endpoint_check = DEF=$(CHECK_DEF) SDC=$(CHECK_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call check_layout_tcl,scripts/checks/endpoints.tcl,$(ENDPOINT_DIR)/$(1).log) \
	&& python3 scripts/checks/endpoint_judge.py $(ENDPOINT_DIR)/$(1).log --def $(CHECK_DEF) --mode $(1) --used $(SPARE_USED)

check-endpoints:
	@mkdir -p $(ENDPOINT_DIR)
	@status=0; \
	$(call endpoint_check,func) || status=1; \
	$(call endpoint_check,shift) || status=1; \
	exit $$status

# SPARE LEAKAGE
# A report, not a check: the spare cells' leakage at TT beside the block's.
spare-leakage:
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) SDC=$(CHECK_SDC_func) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(CHECK_DIR)/spare_power.txt \
	  $(call check_layout_tcl,scripts/checks/spare_leakage.tcl,$(CHECK_DIR)/spare_power.log)
	awk 'NF == 5 && $$5 ~ /^spare_/ { leak += $$3; count++ } $$1 == "Total" && NF == 6 { total = $$4 } \
	  END { if (count == 0 || total == "") exit 1; \
	  printf "spare cells %d, leakage %.3f uW at TT; block leakage %.3f uW\n", count, leak * 1e6, total * 1e6 }' \
	  $(CHECK_DIR)/spare_power.txt

# MASKS
# Two GDS files compared layer by layer after flattening. The masks that
# differ are written to MASK_LIST, and a difference outside MASK_ALLOWED
# (such as M1,M2,M3,M4,M5,V1,V2,V3,V4 for a metal-only fix) fails.
MASK_NEW ?=
MASK_OLD ?=
MASK_ALLOWED ?=
MASK_LIST ?=
PYTHON_EXE ?= python3

check-masks:
	@test -n "$(MASK_NEW)" && test -n "$(MASK_OLD)" && test -n "$(MASK_ALLOWED)" && test -n "$(MASK_LIST)" \
	  || { echo "MASK CHECK FAIL: set MASK_NEW and MASK_OLD to the new and old GDS, MASK_ALLOWED to the masks that may differ and MASK_LIST to the list to write"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/checks/gds_layers.py $(MASK_NEW) $(MASK_OLD) \
	  --allowed $(MASK_ALLOWED) --out $(MASK_LIST) --threads $(THREADS)

# The comparison must refuse a GDS with one cell moved and pass a copy.
check-masks-case:
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) sh tests/cases/gds_cell_moved/run.sh $(CHECK_GDS)

# HANDSHAKE UNITS
# The ring side, settings, reset control and divider alone, with crossing
# delays within the SDC's bounds, ring_rst_n reaching the two sides apart and
# one synchronizer taking a chosen change a destination edge late. The case
# list is fixed, and the cases run side by side in the simulator.
HANDSHAKE_DIR = $(CHECK_DIR)/handshake
HANDSHAKE_JOBS ?= 8
HANDSHAKE_CASE_CACHE = build/checks/cases/handshake_cache

check-handshake:
	rm -rf $(HANDSHAKE_DIR)
	mkdir -p $(HANDSHAKE_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"] + ["tb/tb_handshake.sv"]))' \
		> $(HANDSHAKE_DIR)/bench.f
	python3 scripts/checks/handshake_cases.py $(HANDSHAKE_DIR)/cases.txt
	xargs -P $(HANDSHAKE_JOBS) -L 1 $(call handshake_sim,$(HANDSHAKE_DIR)/cache) -f $(HANDSHAKE_DIR)/bench.f < $(HANDSHAKE_DIR)/cases.txt 2>&1 \
		| grep '^RESULT' > $(HANDSHAKE_DIR)/results.txt; \
	python3 scripts/checks/handshake_judge.py $(HANDSHAKE_DIR)/cases.txt $(HANDSHAKE_DIR)/results.txt

# The judge must refuse results with a line missing, repeated or failed, and
# an empty file. The check must pass on the design and fail on two faults
# planted in copies of the RTL: a follow that ends on ring_clearing's
# synchronizer alone, and a request toggle cleared one clk_ring edge early.
check-handshake-case:
	@rm -rf $(HANDSHAKE_CASE_CACHE); \
	status=0; \
	sh tests/cases/handshake_judge/run.sh || status=1; \
	HANDSHAKE_JOBS=$(HANDSHAKE_JOBS) sh tests/cases/handshake_late_follow/run.sh $(call handshake_sim,$(HANDSHAKE_CASE_CACHE)) || status=1; \
	HANDSHAKE_JOBS=$(HANDSHAKE_JOBS) sh tests/cases/handshake_early_clear/run.sh $(call handshake_sim,$(HANDSHAKE_CASE_CACHE)) || status=1; \
	exit $$status
