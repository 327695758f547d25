# B1 FUNCTIONAL ECO
# B1 changes two counters of the frozen RTL by patches in eco/b1, applied to a copy of the
# RTL and the testbench, so that the frozen sources still rebuild A0, B0 and C0. A patch that
# does not apply exactly stops the target. See doc/eco.rst.
B1_DIR      = build/b1
B1_SRC      = $(B1_DIR)/src
B1_PATCHES  = $(sort $(wildcard eco/b1/*.patch))

.PHONY: b1-sources b1-sources-bad b1-apply
b1-sources: $(B1_SRC)/ready

$(B1_SRC)/ready: $(B1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.f)
	$(MAKE) --no-print-directory b1-apply APPLY_DIR=$(B1_SRC) APPLY_PATCHES="$(B1_PATCHES)"
	touch $@

b1-apply:
	rm -rf $(APPLY_DIR) && mkdir -p $(APPLY_DIR)
	cp -r rtl tb $(APPLY_DIR)/
	for file in $(APPLY_PATCHES); do \
	  patch -d $(APPLY_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch < $$file || exit 1; \
	done

# The bad input is the RTL patch with one context line changed, as after an edit of the frozen
# RTL that the patch does not follow.
b1-sources-bad:
	@mkdir -p $(B1_DIR)
	sed '0,/^ .*assign events/s//  assign events_changed/' eco/b1/rtl.patch > $(B1_DIR)/stale.patch
	$(call expect_failure,$(B1_DIR)/sources_bad.log,FAILED,\
	  $(MAKE) --no-print-directory b1-apply APPLY_DIR=$(B1_DIR)/bad APPLY_PATCHES=$(B1_DIR)/stale.patch)

# PATCHED BENCH
# The bench is built as the sign-off command builds it, in Verilator at -O1, once for each
# RTL folder, and run from the project root with one test. b1-bench runs the patched bench
# on the patched RTL. b1-bench-bad runs it on the frozen RTL, whose STRAY_COUNT and
# VICTIM_DROPS wrap, and passes only on the saturation check's own error line.
TEST           ?= saturate
B1_BENCH_DIR    = $(B1_DIR)/bench
B1_BAD_DIR      = $(B1_DIR)/bench_bad
B1_BENCH_PERIOD = 1.111

# $(1) build folder, $(2) RTL folder, $(3) testbench folder
# The bench's main process comes out as one C++ file of about 37 MB, which takes more than
# half an hour at -O1. It is moved to the classes built without optimization, as the sign-off
# command does.
define b1_bench_build
	rm -rf $(1)/obj && mkdir -p $(1)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module fle_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --Mdir $(1)/obj models/*.v tb/cells/ICGx2_ASAP7_75t_L.v \
	  $(2)/*.sv $(patsubst tb/%,$(3)/%,$(shell cat tb/fle_tb.f)) > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; false)
	for file in $$(find $(1)/obj -name '*.cpp' -size +8M); do \
	  class=$$(basename $$file .cpp); \
	  sed -i "/^  $$class \\\\$$/d" $(1)/obj/Vfle_tb_classes.mk; \
	  echo "VM_CLASSES_SLOW += $$class" >> $(1)/obj/Vfle_tb_classes.mk; \
	done
	$(MAKE) --no-print-directory -s -C $(1)/obj -f Vfle_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(1)/compile.log 2>&1 || (tail -20 $(1)/compile.log; false)
endef

# $(1) build folder, $(2) test
define b1_bench_run
	@mkdir -p $(1)/runs
	@start=$$(date +%s.%N); \
	$(1)/obj/bench +verilator+seed+1 +test=$(2) +period_ns=$(B1_BENCH_PERIOD) > $(1)/runs/$(2).log 2>&1; \
	echo "test $(2): $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf "%.1f") s wall, $$(grep -h '^FIGURE cycles' $(1)/runs/$(2).log)"
	@grep -m 5 "^ERROR\|%Error\|^BENCH FAIL" $(1)/runs/$(2).log; test $$? -eq 1
	@grep "^BENCH" $(1)/runs/$(2).log | tail -1 | grep "^BENCH PASS"
endef

.PHONY: b1-bench b1-bench-runs b1-bench-bad b1-bench-bad-run
$(B1_BENCH_DIR)/obj/bench: $(B1_SRC)/ready models/*.v
	$(call b1_bench_build,$(B1_BENCH_DIR),$(B1_SRC)/rtl,$(B1_SRC)/tb)

$(B1_BAD_DIR)/obj/bench: $(B1_SRC)/ready models/*.v $(wildcard rtl/*.sv)
	$(call b1_bench_build,$(B1_BAD_DIR),rtl,$(B1_SRC)/tb)

b1-bench: $(B1_BENCH_DIR)/obj/bench
	$(call b1_bench_run,$(B1_BENCH_DIR),$(TEST))

# The twelve runs of the sign-off bench and saturate
B1_RUNS = workload latency buckets park mshr_full maint config core_reset ring_reset backpressure \
          hot_slice random saturate

b1-bench-runs: $(B1_BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(B1_RUNS); do $(MAKE) --no-print-directory b1-bench TEST=$$run || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "FAIL B1 bench: $$failed of $(words $(B1_RUNS)) runs"; false; \
	else echo "PASS B1 bench: $(words $(B1_RUNS)) runs"; fi

b1-bench-bad: $(B1_BAD_DIR)/obj/bench
	$(call expect_failure,$(B1_BAD_DIR)/bad.log,saturation .*: \(STRAY_COUNT\|slice 1 VICTIM_DROPS\) reads,\
	  $(MAKE) --no-print-directory b1-bench-bad-run)

b1-bench-bad-run:
	$(call b1_bench_run,$(B1_BAD_DIR),saturate)

# RESYNTHESIS
# The patched RTL is synthesized as A0's was, at the B1 period. Its netlists are what the
# sign-off's equivalence holds the B1 layouts to, so the top reads the B0 slice's slow view
# only for its timing.
B1_SYNTH_DIR  = $(B1_DIR)/synth
B1_RTL_FILES  = $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(RTL_FILES))
B1_SLICE_RTL  = $(patsubst rtl/%,$(B1_SRC)/rtl/%,$(SLICE_RTL_FILES))

.PHONY: b1-synth
b1-synth: $(B1_SYNTH_DIR)/fle_slice.v $(B1_SYNTH_DIR)/fle_top.v

$(B1_SYNTH_DIR)/fle_slice.v: $(B1_SRC)/ready constraints/fle_slice.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,fle_slice,$(B1_SYNTH_DIR)/fle_slice,constraints/fle_slice.func.sdc,,,$(B1_SLICE_RTL))

$(B1_SYNTH_DIR)/fle_top.v: $(B1_SRC)/ready constraints/fle_top.func.sdc $(SYNTH_SCRIPT) $(B0_SLICE_DIR)/fle_slice_slow.lib
	$(call synthesize,fle_top,$(B1_SYNTH_DIR)/fle_top,constraints/fle_top.func.sdc,fle_slice,$(B0_SLICE_DIR)/fle_slice_slow.lib,$(B1_RTL_FILES))

# ECO ON THE ROUTED B0 LEVELS
# The first round patches the counters on a copy of B0's routed database and repairs what the
# patch put below the B0 margins. Further rounds, if any, are B0's timing rounds on the round
# before. The top's rounds read the B1 slice's views. See doc/eco.rst.
B1_LAYOUT_DIR = build/layout_b1
B1_SLICE_DIR  = $(B1_LAYOUT_DIR)/fle_slice
B1_TOP_DIR    = $(B1_LAYOUT_DIR)/fle_top
B1_SLICE_LEF  = $(B1_SLICE_DIR)/fle_slice.lef
B1_SLICE_VIEWS = $(foreach corner,slow typical fast,$(B1_SLICE_DIR)/fle_slice_$(corner).lib)
B1_ECO        = flow/eco_b1.tcl flow/settings/eco_b1.tcl flow/eco.tcl flow/settings/eco.tcl

# $(1) B0 folder, $(2) B1 folder, $(3) netlist, $(4) SDC, $(5) further settings
define b1_rounds
	@rm -rf $(2)/round* $(2)/rounds.txt $(addprefix $(2)/,$(B0_FINAL)) && mkdir -p $(2)
	@start=$(1); round=1; script=flow/eco_b1.tcl; \
	while :; do \
	  folder=$(2)/round$$round; mkdir -p $$folder; \
	  RESULTS_DIR=$$folder ECO_BASE_DIR=$$start NETLIST=$(3) SDC=$(4) LEVEL=$(notdir $(2)) \
	  CORE_PERIOD=$(B0_PERIOD) $(5) \
	  $(ROUTER) $$script > $$folder/eco.log 2>&1 \
	    || { tail -20 $$folder/eco.log; exit 1; }; \
	  echo $$folder >> $(2)/rounds.txt; \
	  echo "$(notdir $(2)) round $$round from $$start:"; grep -h "^eco " $$folder/eco.log; \
	  if grep -q "^margins_met 1" $$folder/reports/eco_round.txt; then break; fi; \
	  if [ $$round -gt 1 ] && grep -q "^touched 0$$" $$folder/reports/eco_round.txt; then \
	    echo "$(notdir $(2)): round $$round changed no cell, so a further round would repeat it"; break; fi; \
	  if [ $$round -ge $(B0_ROUNDS) ]; then \
	    echo "$(notdir $(2)): endpoints below the margins after $(B0_ROUNDS) rounds"; break; fi; \
	  start=$$folder; round=$$((round + 1)); script=flow/eco.tcl; \
	done; \
	for file in $(B0_FINAL); do cp $$folder/$$file $(2)/$$file; done
	cp $(1)/../../layout/$(notdir $(2))/scan_chains.txt $(2)/scan_chains.txt
endef

.PHONY: eco-b1 eco-b1-slice eco-b1-top
eco-b1: eco-b1-slice eco-b1-top
eco-b1-slice: $(B1_SLICE_DIR)/final.gds $(B1_SLICE_VIEWS)
eco-b1-top: $(B1_TOP_DIR)/final.gds

$(addprefix $(B1_SLICE_DIR)/,$(B0_FINAL) rounds.txt) &: $(B0_SLICE_DIR)/6_final.odb $(B1_ECO)
	$(call b1_rounds,$(B0_SLICE_DIR),$(B1_SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC))

$(B1_SLICE_DIR)/final.gds: $(B1_SLICE_DIR)/final.def flow/stream.py
	$(call stream,$(B1_SLICE_DIR),$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(KIT_DIR)/lef/$(macro).lef),)

$(B1_SLICE_DIR)/fle_slice_%.lib: $(B1_SLICE_DIR)/6_final.odb flow/slice/abstract.tcl
	$(call layout_stage,$(B1_SLICE_DIR),flow/slice/abstract.tcl,$(SLICE_NETLIST),$(SLICE_SDC),abstract_$*,VIEW_CORNER=$* CORE_PERIOD=$(B0_PERIOD))

$(B1_SLICE_LEF): $(B1_SLICE_DIR)/fle_slice_slow.lib

$(addprefix $(B1_TOP_DIR)/,$(B0_FINAL) rounds.txt) &: $(B0_TOP_DIR)/6_final.odb $(B1_SLICE_VIEWS) $(B1_ECO)
	$(call b1_rounds,$(B0_TOP_DIR),$(B1_TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),SLICE_LEF=$(B1_SLICE_LEF) \
	  SLICE_LIB=$(B1_SLICE_DIR)/fle_slice_slow.lib SLICE_LIB_FAST=$(B1_SLICE_DIR)/fle_slice_fast.lib)

$(B1_TOP_DIR)/final.gds: $(B1_TOP_DIR)/final.def $(B1_SLICE_DIR)/final.gds flow/stream.py
	$(call stream,$(B1_TOP_DIR),$(KIT_DIR)/lef/fakeram7_64x256.lef $(B1_SLICE_LEF),$(B1_SLICE_DIR)/final.gds)

# B1 CHECKS
# The project's checks on the B1 layouts, in a make of their own with B1's folders. The reset
# simulation of the RTL runs on the patched RTL. The ECO counts hold the B1 rounds to the B0
# database of each level, within 3% of its standard cells, and give the SLVT share after each.
B1_CHECKS_DIR = build/checks_b1
B1_CHECKS     = check-reset check-reset-netlist check-scan check-slvt check-utilization check-clocks check-flat
B1_CHECKS_BAD = check-scan-bad check-clocks-bad
B1_MAKE       = $(MAKE) --no-print-directory LAYOUT_DIR=$(B1_LAYOUT_DIR) CHECKS_DIR=$(B1_CHECKS_DIR) \
                RTL_DIR=$(B1_SRC)/rtl FLAT_MODES="func:$(B0_PERIOD) shift:10000"

.PHONY: checks-b1 checks-b1-bad check-eco-b1
checks-b1: $(B1_SRC)/ready
	@failed=""; \
	$(B1_MAKE) -k $(B1_CHECKS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-eco-b1 || failed="$$failed check-eco-b1"; \
	if [ -n "$$failed" ]; then echo "FAIL B1 checks:$$failed"; false; else echo "PASS B1 checks"; fi

checks-b1-bad:
	$(B1_MAKE) -k $(B1_CHECKS_BAD)

check-eco-b1:
	$(MAKE) --no-print-directory check-eco LAYOUT_DIR=$(B0_DIR) B0_LAYOUT_DIR=$(B1_LAYOUT_DIR) CHECKS_DIR=$(B1_CHECKS_DIR)

# DROP
# B1 keeps B0's grid. The routed top's drop at the feed points and the flat drop read B1's
# own sign-off power reports.
.PHONY: top-ir-routed-b1 top-ir-flat-b1
top-ir-routed-b1:
	$(call routed_drop,$(B1_LAYOUT_DIR),-b1,$(DROP_DIR)/b1)

top-ir-flat-b1:
	$(call flat_drop,$(or $(FLAT_DROP_LAYOUT),$(B1_LAYOUT_DIR)),-b1,$(or $(FLAT_DROP_RESULTS),$(FLAT_DROP_DIR)/b1))

# GATE-LEVEL SATURATE
# The patched bench runs saturate on the netlists of both levels in the simulator of the netlist
# checks, from X with the kit's cell models and without their timing. B1_GATE_SLICE and
# B1_GATE_TOP name other netlists, such as the resynthesized ones. b1-gate-saturate-bad runs
# B0's final netlists, whose counters wrap, and passes only on the saturation check's own line.
# Verilator is not used here, because it needed more than 55 minutes to build the bench with
# the netlists, which the simulator runs whole in 2 to 16 minutes.
B1_GATE_DIR    = $(B1_DIR)/gate
B1_GATE_SLICE ?= $(B1_LAYOUT_DIR)/fle_slice/final.v
B1_GATE_TOP   ?= $(B1_LAYOUT_DIR)/fle_top/final.v
B1_BENCH_FILES = $(patsubst tb/%,$(B1_SRC)/tb/%,$(shell cat tb/fle_tb.f))

# The netlists are tested here rather than named as prerequisites, because their rules would
# start the layout of B0 or B1. The cell models are made by a make of their own, because the
# checks include that names them is read after this file.
# $(1) folder, $(2) slice netlist, $(3) top netlist
define b1_gate_run
	@for netlist in $(2) $(3); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@$(MAKE) --no-print-directory -s $(CELL_MODEL_DIR)/SEQ_L.v
	@mkdir -p $(1)
	@printf '%s\n' $(cell_models) $(wildcard models/*.v) $(2) $(3) $(B1_BENCH_FILES) > $(1)/files.f
	@start=$$(date +%s.%N); \
	timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1)/files.f,fle_tb) $(CHECK_NETLIST_OPTIONS) \
	  +test=saturate +period_ns=$(B1_BENCH_PERIOD) > $(1)/saturate.log 2>&1; \
	echo "saturate on $(2) and $(3): $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf "%.1f") s wall, $$(grep -h '^FIGURE cycles' $(1)/saturate.log)"
	@grep -m 5 "^ERROR\|%Error\|^BENCH FAIL" $(1)/saturate.log; test $$? -eq 1
	@grep "^BENCH" $(1)/saturate.log | tail -1 | grep "^BENCH PASS" || (tail -10 $(1)/saturate.log; false)
endef

.PHONY: b1-gate-saturate b1-gate-saturate-bad b1-gate-saturate-bad-run
b1-gate-saturate: $(B1_SRC)/ready
	$(call b1_gate_run,$(B1_GATE_DIR)/b1,$(B1_GATE_SLICE),$(B1_GATE_TOP))

b1-gate-saturate-bad: $(B1_SRC)/ready
	$(call expect_failure,$(B1_GATE_DIR)/b0.log,saturation .*: \(STRAY_COUNT\|slice 1 VICTIM_DROPS\) reads,\
	  $(MAKE) --no-print-directory b1-gate-saturate-bad-run)

b1-gate-saturate-bad-run:
	$(call b1_gate_run,$(B1_GATE_DIR)/b0,$(B0_SLICE_DIR)/final.v,$(B0_TOP_DIR)/final.v)
