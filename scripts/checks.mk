# PROJECT CHECKS
# What the sign-off command does not measure: reset and scan simulations, Vt share,
# utilization, clocks at the port registers and flat timing. Each check-*-bad target runs a
# check on a bad input from tests/cases and passes only when the check fails.
include tools/checks_tools.mk

CHECKS_DIR     = build/checks
CHECK_TIMEOUT ?= 3600
LAYOUT_DIR    ?= build/layout
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))

# The latest layout of a level: final, else placed
latest_layout = $(firstword $(wildcard $(LAYOUT_DIR)/$(1)/final.$(2)) $(LAYOUT_DIR)/$(1)/3_place.$(2))

# $(1) log, $(2) line that the check prints when it fails, $(3) command. Passes only when the
# command fails with that line, so that a failure of anything else is not taken for it.
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then tail -5 $(1); echo "the check passed a bad input, see $(1)"; false; fi
	@grep -m 5 "$(2)" $(1) || (tail -10 $(1); echo "the check failed, but without '$(2)'"; false)
	@echo "the check failed the bad input, as it must"
endef

# $(1) log, $(2) line that a passing run prints
define require_line
	@grep -q "$(2)" $(1) || (tail -20 $(1); echo "no '$(2)' in $(1)"; false)
	@grep -h "$(2)" $(1)
endef

.PHONY: checks check-reset check-reset-netlist check-reset-bad check-scan check-scan-slice \
        check-scan-top check-scan-bad check-slvt check-slvt-bad check-utilization \
        check-utilization-bad check-clocks check-clocks-bad check-flat check-flat-placed \
        check-flat-bad checks-bad check-eco check-eco-bad check-commit-status check-commit-status-bad \
        check-install-match check-install-match-bad
checks: check-reset check-reset-netlist check-scan check-slvt check-utilization check-clocks check-flat \
        check-eco check-entry-clock check-commit-status check-install-match
checks-bad: check-reset-bad check-scan-bad check-slvt-bad check-utilization-bad check-clocks-bad \
            check-flat-bad check-eco-bad check-entry-clock-bad check-commit-status-bad check-install-match-bad

# CLOCK GATE TIMING
# Sign-off times the clock gate from a copy of the kit's Liberty without the condition on its
# falling arc. With scan_en held high that condition is true, which disables the gate's plain
# arc, and in shift mode no rising clock edge would pass a gate. The flat timing check and the
# hand-off constraints read the same copy.
GATE_LIB_DIR = build/liberty

$(GATE_LIB_DIR)/ready:
	rm -rf $(@D) && mkdir -p $(@D)
	ln -s $(abspath $(PLATFORM_DIR))/lib/NLDM/* $(@D)/
	for lib in $(@D)/asap7sc7p5t_SEQ_*.lib; do \
	  rm $$lib; perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' \
	    $(PLATFORM_DIR)/lib/NLDM/$$(basename $$lib) > $$lib; done
	@for lib in $(@D)/asap7sc7p5t_SEQ_*.lib; do \
	  if perl -0ne 'exit(/combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)"/ ? 0 : 1)' $$lib; then \
	    echo "clock gate arc left in place in $$lib"; exit 1; fi; done
	touch $@

# ENTRY CLOCKS
# Every queue and FIFO entry's gated clock must rise with core_clk. The check binds into the
# design, which the sign-off bench may not do, so it is built apart from it, at -O0 because
# the bench's main process takes over half an hour to compile at -O1. Its bad input inverts the
# clock pin of one result queue entry's gate, which no port shows.
ENTRY_CLOCK_RUNS = workload latency buckets park mshr_full maint config core_reset ring_reset \
                   backpressure hot_slice random
ENTRY_CLOCK_DIR  = $(CHECKS_DIR)/entry_clock

# $(1) folder, $(2) RTL folder, $(3) log folder
define entry_clock_run
	rm -rf $(1) && mkdir -p $(1) $(3)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module fle_tb --Mdir $(1) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  models/*.v tb/cells/ICGx2_ASAP7_75t_L.v $(2)/*.sv $$(cat tb/fle_tb.f) \
	  tb/fle_entry_clock_check.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
	@for run in $(ENTRY_CLOCK_RUNS); do \
	  $(1)/Vfle_tb +test=$$run +period_ns=1.156 > $(3)/$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(3)/$$run.log; then echo "entry clocks: $$run passed"; \
	  else echo "entry clocks: $$run failed"; grep -m 2 "was clocked\|BENCH FAIL" $(3)/$$run.log; fi; \
	done
	@failed=$$(grep -L "^BENCH PASS" $(3)/*.log | wc -l); \
	if [ $$failed -ne 0 ]; then echo "FAIL entry clocks: $$failed of $(words $(ENTRY_CLOCK_RUNS)) runs"; false; \
	else echo "PASS entry clocks: $(words $(ENTRY_CLOCK_RUNS)) runs"; fi
endef

.PHONY: check-entry-clock check-entry-clock-bad
check-entry-clock:
	$(call entry_clock_run,$(ENTRY_CLOCK_DIR)/build,rtl,$(ENTRY_CLOCK_DIR)/runs)

check-entry-clock-bad:
	rm -rf $(ENTRY_CLOCK_DIR)/bad_rtl && mkdir -p $(ENTRY_CLOCK_DIR)/bad_rtl
	cp rtl/*.sv $(ENTRY_CLOCK_DIR)/bad_rtl/
	patch -p2 -d $(ENTRY_CLOCK_DIR)/bad_rtl < tests/cases/result_entry_clock_inverted.patch \
	  > $(ENTRY_CLOCK_DIR)/bad_patch.log
	$(call expect_failure,$(ENTRY_CLOCK_DIR)/bad.log,FAIL entry clocks,$(MAKE) --no-print-directory \
	  entry-clock-bad-run)

.PHONY: entry-clock-bad-run
entry-clock-bad-run:
	$(call entry_clock_run,$(ENTRY_CLOCK_DIR)/bad_build,$(ENTRY_CLOCK_DIR)/bad_rtl,$(ENTRY_CLOCK_DIR)/bad_runs)

# CELL MODELS
CELL_MODEL_DIR = $(CHECKS_DIR)/cells

$(CELL_MODEL_DIR)/SEQ_L.v: scripts/cell_models.sh
	scripts/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(CELL_MODEL_DIR)

cell_models = $(CELL_MODEL_DIR)/*.v

# RESET
# $(1) folder, $(2) design files; the run must end with the testbench's own line
RESET_TB = scripts/reset_sim/reset_tb.sv
define reset_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(RESET_TB) > $(1)/files.f
	timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1)/files.f,reset_tb) $(3) > $(1)/sim.log 2>&1 \
	  || (grep -m 20 "ERROR\|error" $(1)/sim.log; tail -5 $(1)/sim.log; false)
	$(call require_line,$(1)/sim.log,reset check passed)
endef

check-reset:
	$(call reset_run,$(CHECKS_DIR)/reset_rtl,$(RTL_FILES) $(wildcard models/*.v) tb/cells/ICGx2_ASAP7_75t_L.v)

check-reset-netlist: $(CELL_MODEL_DIR)/SEQ_L.v
	$(call reset_run,$(CHECKS_DIR)/reset_netlist,$(cell_models) $(wildcard models/*.v) \
	  $(call latest_layout,fle_slice,v) $(call latest_layout,fle_top,v),$(CHECK_NETLIST_OPTIONS))

RESET_BAD_DIR = $(CHECKS_DIR)/reset_bad
check-reset-bad:
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	cp -r rtl $(RESET_BAD_DIR)/rtl
	patch -s -d $(RESET_BAD_DIR) -p1 < tests/cases/reset_configured_unreset.patch
	@printf '%s\n' $(addprefix $(RESET_BAD_DIR)/,$(RTL_FILES)) $(wildcard models/*.v) \
	  tb/cells/ICGx2_ASAP7_75t_L.v $(RESET_TB) > $(RESET_BAD_DIR)/files.f
	$(call expect_failure,$(RESET_BAD_DIR)/sim.log,reset check,timeout $(CHECK_TIMEOUT) $(call check_simulate,$(RESET_BAD_DIR)/files.f,reset_tb))

# COMMIT STATUS BENCH
# REFUSED and core status as the ring reads them across commits and resets. The sign-off
# command runs the same bench beside the locked one, for coverage and mutants. The bad input
# writes REFUSED high in every ring cycle in which the ring does not load it.
COMMIT_BENCH     = tests/bench/fle_commit_status_tb.sv
COMMIT_BENCH_DIR = $(CHECKS_DIR)/commit_status

# $(1) folder, $(2) RTL folder
define commit_bench_files
	@mkdir -p $(1)
	@printf '%s\n' $(wildcard models/*.v) tb/cells/ICGx2_ASAP7_75t_L.v \
	  $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(COMMIT_BENCH) > $(1)/files.f
endef

commit_bench_simulate = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1)/files.f,fle_commit_status_tb)

check-commit-status:
	$(call commit_bench_files,$(COMMIT_BENCH_DIR)/rtl,rtl)
	$(call commit_bench_simulate,$(COMMIT_BENCH_DIR)/rtl) > $(COMMIT_BENCH_DIR)/rtl/sim.log 2>&1 \
	  || (grep -m 20 "ERROR" $(COMMIT_BENCH_DIR)/rtl/sim.log; tail -5 $(COMMIT_BENCH_DIR)/rtl/sim.log; false)
	@! grep -m 5 "^ERROR\|BENCH FAIL" $(COMMIT_BENCH_DIR)/rtl/sim.log
	$(call require_line,$(COMMIT_BENCH_DIR)/rtl/sim.log,^BENCH PASS)

check-commit-status-bad:
	@rm -rf $(COMMIT_BENCH_DIR)/bad && mkdir -p $(COMMIT_BENCH_DIR)/bad
	cp -r rtl $(COMMIT_BENCH_DIR)/bad/rtl
	patch -s -d $(COMMIT_BENCH_DIR)/bad -p1 < tests/cases/refused_reg_stuck_high.patch
	$(call commit_bench_files,$(COMMIT_BENCH_DIR)/bad,$(COMMIT_BENCH_DIR)/bad/rtl)
	$(call expect_failure,$(COMMIT_BENCH_DIR)/bad/sim.log,REFUSED reads,$(call commit_bench_simulate,$(COMMIT_BENCH_DIR)/bad))

# INSTALL MATCH BENCH
# An install probe that finds its own key in way 1, then one that finds it in way 0 slot 1,
# each reached through a secret change that is not followed by a flush and a victim move while
# the key's fetch is held. The bad input loses every match whose lowest slot is in way 1, so
# the first key keeps its old handle.
MATCH_BENCH     = tests/bench/fle_install_match_tb.sv
MATCH_BENCH_DIR = $(CHECKS_DIR)/install_match

# $(1) folder, $(2) RTL folder
define match_bench_files
	@mkdir -p $(1)
	@printf '%s\n' $(wildcard models/*.v) tb/cells/ICGx2_ASAP7_75t_L.v \
	  $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) $(MATCH_BENCH) > $(1)/files.f
endef

match_bench_simulate = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1)/files.f,fle_install_match_tb)

check-install-match:
	$(call match_bench_files,$(MATCH_BENCH_DIR)/rtl,rtl)
	$(call match_bench_simulate,$(MATCH_BENCH_DIR)/rtl) > $(MATCH_BENCH_DIR)/rtl/sim.log 2>&1 \
	  || (grep -m 20 "ERROR" $(MATCH_BENCH_DIR)/rtl/sim.log; tail -5 $(MATCH_BENCH_DIR)/rtl/sim.log; false)
	@! grep -m 5 "^ERROR\|BENCH FAIL" $(MATCH_BENCH_DIR)/rtl/sim.log
	$(call require_line,$(MATCH_BENCH_DIR)/rtl/sim.log,^BENCH PASS)

check-install-match-bad:
	@rm -rf $(MATCH_BENCH_DIR)/bad && mkdir -p $(MATCH_BENCH_DIR)/bad
	cp -r rtl $(MATCH_BENCH_DIR)/bad/rtl
	patch -s -d $(MATCH_BENCH_DIR)/bad -p1 < tests/cases/install_match_way1_lost.patch
	$(call match_bench_files,$(MATCH_BENCH_DIR)/bad,$(MATCH_BENCH_DIR)/bad/rtl)
	$(call expect_failure,$(MATCH_BENCH_DIR)/bad/sim.log,after its install: mover handle,$(call match_bench_simulate,$(MATCH_BENCH_DIR)/bad))

# SCAN SHIFT
# $(1) folder, $(2) level, $(3) netlists, $(4) chain file, $(5) netlist of the level,
# $(6) slice chain file
define scan_prepare
	@mkdir -p $(1)
	tclsh scripts/scan_shift/chains.tcl $(2) $(5) $(4) $(1)/scan_chains_pkg.sv $(6)
	@printf '%s\n' $(1)/scan_chains_pkg.sv $(cell_models) $(wildcard models/*.v) $(3) \
	  scripts/scan_shift/dut_$(subst fle_,,$(2)).sv scripts/scan_shift/scan_tb.sv > $(1)/files.f
endef

scan_simulate = timeout $(CHECK_TIMEOUT) $(call check_simulate,$(1)/files.f,scan_tb) $(CHECK_NETLIST_OPTIONS)

define scan_run
	$(call scan_prepare,$(CHECKS_DIR)/scan/$(1),$(1),$(2),$(3),$(4),$(5))
	$(call scan_simulate,$(CHECKS_DIR)/scan/$(1)) > $(CHECKS_DIR)/scan/$(1)/sim.log 2>&1 \
	  || (grep -m 20 "ERROR\|error" $(CHECKS_DIR)/scan/$(1)/sim.log; tail -5 $(CHECKS_DIR)/scan/$(1)/sim.log; false)
	@grep -h "^scan_out" $(CHECKS_DIR)/scan/$(1)/sim.log
	$(call require_line,$(CHECKS_DIR)/scan/$(1)/sim.log,scan shift check passed)
endef

SLICE_SCAN_NETLIST ?= $(call latest_layout,fle_slice,v)
TOP_SCAN_NETLIST   ?= $(call latest_layout,fle_top,v)

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODEL_DIR)/SEQ_L.v
	$(call scan_run,fle_slice,$(SLICE_SCAN_NETLIST),$(LAYOUT_DIR)/fle_slice/scan_chains.txt,$(SLICE_SCAN_NETLIST))

check-scan-top: $(CELL_MODEL_DIR)/SEQ_L.v
	$(call scan_run,fle_top,$(SLICE_SCAN_NETLIST) $(TOP_SCAN_NETLIST),$(LAYOUT_DIR)/fle_top/scan_chains.txt,$(TOP_SCAN_NETLIST),$(LAYOUT_DIR)/fle_slice/scan_chains.txt)

# One link of the slice's core chain is cut: the 100th flop is bypassed.
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_bad
check-scan-bad: $(CELL_MODEL_DIR)/SEQ_L.v
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_bypass_flop.tcl $(SLICE_SCAN_NETLIST) $(LAYOUT_DIR)/fle_slice/scan_chains.txt 0 100 \
	  $(SCAN_BAD_DIR)/fle_slice.v
	$(call scan_prepare,$(SCAN_BAD_DIR),fle_slice,$(SCAN_BAD_DIR)/fle_slice.v,$(LAYOUT_DIR)/fle_slice/scan_chains.txt,$(SCAN_BAD_DIR)/fle_slice.v)
	$(call expect_failure,$(SCAN_BAD_DIR)/sim.log,scan shift: scan_out,$(call scan_simulate,$(SCAN_BAD_DIR)))

# SLVT SHARE AND UTILIZATION
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
CELL_LEFS   = $(foreach vt,L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS  = $(CELL_LEFS) $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(KIT_LEF_DIR)/$(macro).lef)
TOP_LEFS    = $(CELL_LEFS) $(KIT_LEF_DIR)/fakeram7_64x256.lef $(LAYOUT_DIR)/fle_slice/fle_slice.lef

check-slvt:
	tclsh scripts/slvt_share.tcl fle_slice $(call latest_layout,fle_slice,def) $(SLICE_LEFS)
	tclsh scripts/slvt_share.tcl fle_top $(call latest_layout,fle_top,def) $(TOP_LEFS)

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$(CHECKS_DIR)/slvt_bad.log,FAIL slvt share,tclsh scripts/slvt_share.tcl fle_slice tests/cases/slvt_over_limit.def $(CELL_LEFS))

check-utilization:
	tclsh scripts/utilization.tcl fle_slice $(call latest_layout,fle_slice,def) $(SLICE_LEFS)
	tclsh scripts/utilization.tcl fle_top $(call latest_layout,fle_top,def) $(TOP_LEFS)

check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$(CHECKS_DIR)/utilization_bad.log,FAIL utilization,tclsh scripts/utilization.tcl fle_slice tests/cases/utilization_over_band.def $(CELL_LEFS))

# CLOCKS AT THE PORT REGISTERS
# The latest database of a level after the clock tree; the placed one shows that the tree is
# missing.
latest_database = $(firstword $(foreach stage,6_final 5_route 4_cts 3_place,$(wildcard $(LAYOUT_DIR)/$(1)/$(stage).odb)))

# $(1) level, $(2) database, $(3) log
define clock_run
	@mkdir -p $(CHECKS_DIR)/clocks
	LEVEL=$(1) DATABASE=$(2) SLICE_DIR=$(LAYOUT_DIR)/fle_slice \
	  timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/clock_report.tcl > $(3) 2>&1 || (tail -20 $(3); false)
	$(call require_line,$(3),^PASS clocks)
endef

check-clocks:
	$(call clock_run,fle_slice,$(call latest_database,fle_slice),$(CHECKS_DIR)/clocks/fle_slice.log)
	$(call clock_run,fle_top,$(call latest_database,fle_top),$(CHECKS_DIR)/clocks/fle_top.log)

check-clocks-bad:
	$(call expect_failure,$(CHECKS_DIR)/clocks_bad.log,FAIL clocks,LEVEL=fle_slice DATABASE=$(call latest_database,fle_slice) \
	  EDIT=tests/cases/clock_late_register.tcl timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/clock_report.tcl)

# FLAT TIMING
# Final netlists with each copy's parasitics, one session per mode. check-flat-placed runs the
# same script on the placed netlists without parasitics, which tests its plumbing and nothing
# more.
# A0 at its sign-off period; B0, B1 and C0 set their own.
FLAT_MODES = func:1156 shift:10000

# $(1) slice netlist, $(2) top netlist, $(3) spef or none, $(4) slice SPEF, $(5) top SPEF, $(6) log folder
define flat_run
	@mkdir -p $(6)
	@for run in $(FLAT_MODES); do \
	  mode=$${run%%:*}; period=$${run##*:}; log=$(6)/$${mode}_$${period}.log; \
	  MODE=$$mode CORE_PERIOD=$$period LIB_DIR=$(GATE_LIB_DIR) SLICE_NETLIST=$(1) TOP_NETLIST=$(2) PARASITICS=$(3) \
	    SLICE_SPEF=$(4) TOP_SPEF=$(5) timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -h "^flat \|^FAIL\|^PASS" $$log || tail -20 $$log; \
	done
	@! grep -L "^PASS flat timing" $(6)/*.log | grep . || (echo "flat timing failed"; false)
endef

check-flat: $(GATE_LIB_DIR)/ready
	$(call flat_run,$(LAYOUT_DIR)/fle_slice/final.v,$(LAYOUT_DIR)/fle_top/final.v,spef,$(LAYOUT_DIR)/fle_slice/final.spef,$(LAYOUT_DIR)/fle_top/final.spef,$(CHECKS_DIR)/flat/final)

check-flat-placed: $(GATE_LIB_DIR)/ready
	$(call flat_run,$(LAYOUT_DIR)/fle_slice/3_place.v,$(LAYOUT_DIR)/fle_top/3_place.v,none,,,$(CHECKS_DIR)/flat/placed)

# SPEF files that describe one net alone must stop the run.
check-flat-bad:
	$(call expect_failure,$(CHECKS_DIR)/flat_bad.log,FAIL flat timing,MODE=func CORE_PERIOD=1111 \
	  SLICE_NETLIST=$(LAYOUT_DIR)/fle_slice/3_place.v TOP_NETLIST=$(LAYOUT_DIR)/fle_top/3_place.v PARASITICS=spef \
	  SLICE_SPEF=tests/cases/flat_one_net.spef TOP_SPEF=tests/cases/flat_one_net.spef \
	  timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/flat_timing.tcl)

# B0 CHECKS
# The project's checks on B0's own layouts, in a make of their own with B0's folders and
# period. The RTL is A0's, so the reset simulation of the RTL and the entry clock check run
# once, in checks, as do the ECO counts. The other bad inputs do not read a layout.
B0_CHECKS_DIR = build/checks_b0
B0_CHECKS     = check-reset-netlist check-scan check-slvt check-utilization check-clocks check-flat
B0_CHECKS_BAD = check-scan-bad check-clocks-bad
B0_MAKE       = $(MAKE) --no-print-directory LAYOUT_DIR=$(B0_LAYOUT_DIR) CHECKS_DIR=$(B0_CHECKS_DIR) \
                FLAT_MODES="func:1111 shift:10000"

.PHONY: checks-b0 checks-b0-bad
checks-b0:
	$(B0_MAKE) -k $(B0_CHECKS)

checks-b0-bad:
	$(B0_MAKE) -k $(B0_CHECKS_BAD)

# B0 ECO
# Cells that the B0 rounds added, resized, moved or removed, each round against its own start
# and every round together against the A0 database of the level, within 3% of its standard
# cells, the outline and pins unchanged, and the SLVT share after each round. The rounds are
# listed in the order they ran by make eco-b0.
B0_LAYOUT_DIR ?= build/layout_b0

b0_round_defs = $(addsuffix /final.def,$(shell cat $(B0_LAYOUT_DIR)/$(1)/rounds.txt))

.PHONY: check-eco-slice check-eco-top
check-eco: check-eco-slice check-eco-top

check-eco-slice:
	tclsh scripts/eco_counts.tcl fle_slice $(LAYOUT_DIR)/fle_slice/final.def $(call b0_round_defs,fle_slice)
	@for def in $(call b0_round_defs,fle_slice); do \
	  echo "$$(dirname $$def):"; tclsh scripts/slvt_share.tcl fle_slice $$def $(SLICE_LEFS) || exit 1; done

check-eco-top:
	tclsh scripts/eco_counts.tcl fle_top $(LAYOUT_DIR)/fle_top/final.def $(call b0_round_defs,fle_top)
	@for def in $(call b0_round_defs,fle_top); do \
	  echo "$$(dirname $$def):"; tclsh scripts/slvt_share.tcl fle_top $$def $(CELL_LEFS) \
	    $(KIT_LEF_DIR)/fakeram7_64x256.lef $(B0_LAYOUT_DIR)/fle_slice/fle_slice.lef || exit 1; done

# Over the limit in one round, a pin moved, and two rounds of 3% each that touch 4% together
check-eco-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$(CHECKS_DIR)/eco_bad.log,FAIL eco cell count,tclsh scripts/eco_counts.tcl case tests/cases/eco_base.def tests/cases/eco_over_limit.def)
	$(call expect_failure,$(CHECKS_DIR)/eco_pin_bad.log,FAIL eco cell count: case pins changed,tclsh scripts/eco_counts.tcl case tests/cases/eco_base.def tests/cases/eco_pin_moved.def)
	$(call expect_failure,$(CHECKS_DIR)/eco_rounds_bad.log,FAIL eco cell count: case touches 4.00% of its cells in 2 rounds,tclsh scripts/eco_counts.tcl case \
	  tests/cases/eco_rounds_base.def tests/cases/eco_rounds_1.def tests/cases/eco_rounds_2.def)

# HOLD BUFFERS
# The top's hold buffers by the stage that added them and by where they sit, with the clock
# arrivals behind each group, for A0 and then B0. The stage databases and logs, the slice's fast
# views and the sign-off extraction of the hand-off packet must be in place: the target starts
# no layout run and stops on a missing file.
HOLD_DIR        = build/hold_buffers
HOLD_STAGES     = 3_place 4_cts 5_route 5_2_repair 6_final
HOLD_A0_LISTS   = $(foreach stage,$(HOLD_STAGES),$(stage)=$(HOLD_DIR)/a0/$(stage).txt)
HOLD_A0_LOGS    = 4_cts=$(LAYOUT_DIR)/fle_top/cts.log 5_route=$(LAYOUT_DIR)/fle_top/route.log \
                  5_2_repair=$(LAYOUT_DIR)/fle_top/route_repair.log
hold_b0_rounds  = $(shell cat $(B0_LAYOUT_DIR)/fle_top/rounds.txt)

# $(1) database, $(2) list file
define hold_buffer_list
	@mkdir -p $(dir $(2))
	DATABASE=$(1) LIST_FILE=$(2) timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/hold_buffer_list.tcl \
	  > $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; false)
	@grep -h "^hold buffers" $(basename $(2)).log

endef

# $(1) revision, $(2) layout folder, $(3) slice folder, $(4) period, $(5) stage lists, $(6) stage logs
define hold_buffer_run
	LABEL=$(1) DATABASE=$(2)/fle_top/6_final.odb SPEF=$(HANDOFF_DIR)/$(1)/fle_top/fle_top.fast.spef \
	  SLICE_LIB=$(3)/fle_slice_fast.lib SLICE_LEF=$(3)/fle_slice.lef CORE_PERIOD=$(4) \
	  SDC=constraints/fle_top.func.sdc OUT_DIR=$(HOLD_DIR)/$(1) STAGE_LISTS="$(5)" STAGE_LOGS="$(6)" \
	  timeout $(CHECK_TIMEOUT) $(CHECK_ROUTER) scripts/hold_buffers.tcl > $(HOLD_DIR)/$(1)/run.log 2>&1 \
	  || (tail -20 $(HOLD_DIR)/$(1)/run.log; false)
	$(call require_line,$(HOLD_DIR)/$(1)/run.log,^PASS hold buffers)
endef

.PHONY: hold-buffers
hold-buffers:
	@test -s $(B0_LAYOUT_DIR)/fle_top/rounds.txt || (echo "no B0 round of fle_top"; false)
	$(foreach stage,$(HOLD_STAGES),$(call hold_buffer_list,$(LAYOUT_DIR)/fle_top/$(stage).odb,$(HOLD_DIR)/a0/$(stage).txt))
	$(call hold_buffer_list,$(B0_LAYOUT_DIR)/fle_top/6_final.odb,$(HOLD_DIR)/b0/b0.txt)
	$(call hold_buffer_run,a0,$(LAYOUT_DIR),$(LAYOUT_DIR)/fle_slice,1156,$(HOLD_A0_LISTS),$(HOLD_A0_LOGS))
	$(call hold_buffer_run,b0,$(B0_LAYOUT_DIR),$(B0_LAYOUT_DIR)/fle_slice,1111,$(HOLD_A0_LISTS) \
	  b0=$(HOLD_DIR)/b0/b0.txt,$(HOLD_A0_LOGS) $(foreach round,$(hold_b0_rounds),b0=$(round)/eco.log))
