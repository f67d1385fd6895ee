# SYNTHESIS
synthesize = rm -rf $(BUILD)/stages && \
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) MACROS="$(MACROS)" \
	OUT_DIR=$(BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl > $(BUILD)/synth.log 2>&1 \
	|| { grep -E 'ERROR|FLOW-04' $(BUILD)/synth.log; exit 1; }

# Cells by threshold flavour, from the synthesis cell report.
count_cells = awk '$$3 ~ /_ASAP7_75t_/ { kind = "RVT"; if ($$3 ~ /_L$$/) kind = "LVT"; if ($$3 ~ /_SL$$/) kind = "SLVT"; \
	count[kind] += $$1; total += $$1 } $$3 ~ /^fake/ { macros += $$1 } \
	END { printf "cells %d\nmacros %d\n", total + macros, macros; \
	for (kind in count) printf "%s %d %.1f%%\n", kind, count[kind], 100 * count[kind] / total }' \
	$(BUILD)/synth_stat.txt > $(BUILD)/synth_count.txt

# LAYOUT
# $(1) script, $(2) stage, $(3) input database
layout = NETLIST=$(BUILD)/1_synth.v SDC=$(FUNC_SDC) OUT_DIR=$(BUILD) THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(3) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(BUILD)/$(2).log $(1) > /dev/null \
	|| { tail -20 $(BUILD)/$(2).log; exit 1; }

# $(1) database, $(2) netlist
export_netlist = DATABASE=$(1) NETLIST_OUT=$(2) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2).log scripts/write_netlist.tcl > /dev/null \
	|| { tail -20 $(2).log; exit 1; }

# EQUIVALENCE
# The check refuses paths through links and inputs in its own folder, so it
# runs in the build's real folder with its inputs one level down.
EQ_DIR = $(realpath $(BUILD))/equivalence/$(EQ_STAGE)
EQ_WALL ?= 1800

eq_reference = gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --ignore-assertions \
	--remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	> $(EQ_DIR)/ref.log 2>&1 || { grep ERROR $(EQ_DIR)/ref.log; exit 1; }

# The reference holds x where the RTL leaves values open, which only free
# registers with golden_x dont_care accept.
eq_job = { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: $(TOP)"; \
	echo "verilog_design2_top: $(TOP)"; \
	echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [clk_f, clk_ring]"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "report_json: report.json"; \
	echo "log_file: eqcheck.log"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQ_WALL)"; \
	} > $(EQ_DIR)/job.yaml

eq_run = cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1 \
	|| { grep -E 'Verdict|diagnosis' run.log; exit 1; }

# SIMULATION
# $(1) plusargs
simulate = poppy sim -f $(BUILD)/bench.f --top $(BENCH_TOP) --seed $(SEED) $(1)

# $(1) file list, $(2) plusargs. One simulation thread still keeps about two
# cores busy, with the compiler beside it.
ring_sim = poppy sim -f $(1) --top tb_ring16 --seed 1 --threads $(RING_THREADS) \
	--build-threads $(RING_THREADS) $(2)

# $(1) plusargs; the case adds its own file list.
case_sim = poppy sim --top $(BENCH_TOP) --seed 1 $(1)

# $(1) cache folder. One case of the handshake bench, to which the caller
# adds the file list and the case's plusargs. Each case takes one thread,
# since many run side by side, and the cases after the first take the
# compiled bench from the cache, which saves about 40% of a case's time.
handshake_sim = poppy sim --top tb_handshake --seed 1 --threads 1 --cache $(1)
