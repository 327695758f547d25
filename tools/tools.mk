# COMMANDS
SYNTHESIS   = gatesyn
ROUTER      = laypnr -exit -threads 8
SIMULATOR   = poppy sim
EQUIVALENCE = eqcheck

# CLOCK TREE
# The router's tree builder spends skew on timing unless it is bounded.
CLOCK_TREE_OPTIONS = -max_skew 25

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT as base Vt and SLVT for the late paths. The flops come
# from the LVT sequential library alone, so that scan swaps stay within one Vt.
KIT_CELL_LIBS = $(foreach vt,LVT SLVT,\
                  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
KIT_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256,\
                   $(KIT_LIB_DIR)/$(macro).lib)

# SYNTHESIS
# DFFHQx4 has no scan twin, falling-edge flops, latches and the flop with
# set and clear are not wanted, scan flops come in layout, and the xp and
# x1p sizes are barred as in the kit.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_THREADS  = 8
SYNTH_SCRIPT   = tools/synth.tcl

# The routed slice's view times the top's paths to the slice pins. The layout
# include names it and makes it a prerequisite of the top's netlist.
SLICE_LIB ?=

define synthesize
	@mkdir -p $(dir $(2))
	rm -rf $(2).stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	SYNTH_LIBS="$(KIT_CELL_LIBS) $(5) $(KIT_MACRO_LIBS)" SYNTH_RTL="$(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) CORE_PERIOD=$(CORE_PERIOD) \
	  $(SYNTHESIS) $(SYNTH_SCRIPT) > $(2).log 2>&1 || (tail -20 $(2).log; false)
	@grep -h "FLOW-040\|PROOF-001" $(2).log
endef

$(SYNTH_DIR)/fle_slice.v: $(SLICE_RTL_FILES) constraints/fle_slice.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,fle_slice,$(SYNTH_DIR)/fle_slice,constraints/fle_slice.func.sdc,,,$(SLICE_RTL_FILES))
	cp constraints/fle_slice.func.sdc $(SYNTH_DIR)/fle_slice.func.sdc
	cp constraints/fle_slice.shift.sdc $(SYNTH_DIR)/fle_slice.shift.sdc

$(SYNTH_DIR)/fle_top.v: $(RTL_FILES) constraints/fle_top.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,fle_top,$(SYNTH_DIR)/fle_top,constraints/fle_top.func.sdc,fle_slice,$(SLICE_LIB),$(RTL_FILES))
	cp constraints/fle_top.func.sdc $(SYNTH_DIR)/fle_top.func.sdc
	cp constraints/fle_top.shift.sdc $(SYNTH_DIR)/fle_top.shift.sdc

$(SYNTH_DIR)/flat/fle_top.v: $(RTL_FILES) constraints/fle_top.func.sdc $(SYNTH_SCRIPT)
	$(call synthesize,fle_top,$(SYNTH_DIR)/flat/fle_top,constraints/fle_top.func.sdc,,,$(RTL_FILES))

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so each job runs in the real folder with its inputs in in/.
EQUIV_DIR     = build/eqcheck
EQUIV_THREADS = 4
EQUIV_WALL_S  = 3600
comma := ,
EQUIV_LIBS    = $(subst ' ','$(comma) ',$(foreach lib,$(KIT_CELL_LIBS) $(KIT_MACRO_LIBS),'$(abspath $(lib))'))

define prove
	rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(KIT_CELL_LIBS) $(KIT_MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(4),--blackbox $(module)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(5) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/$(1)/ref.log; false)
	tclsh tools/eqcheck/drop_output.tcl $(2) scan_out $(EQUIV_DIR)/$(1)/in/net.v
	cp -r $(3) $(EQUIV_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    tools/eqcheck/$(1).yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd -P $(EQUIV_DIR)/$(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	  || (tail -30 check.log; false)
	@grep -h "Verdict" $(EQUIV_DIR)/$(1)/check.log
	touch $(EQUIV_DIR)/$(1)/pass
endef

# The slice is proved on its last netlist of the flow, which the layout
# include names in SLICE_PROOF_NETLIST, else on the synthesized one.
$(EQUIV_DIR)/fle_slice/pass: $(SLICE_PROOF_NETLIST) $(SYNTH_DIR)/fle_slice.v $(SLICE_RTL_FILES) tools/eqcheck/fle_slice.yaml
	$(call prove,fle_slice,$(SLICE_PROOF_NETLIST),$(SYNTH_DIR)/fle_slice.stages,,$(SLICE_RTL_FILES))

$(EQUIV_DIR)/fle_top/pass: $(SYNTH_DIR)/fle_top.v $(RTL_FILES) tools/eqcheck/fle_top.yaml
	$(call prove,fle_top,$(SYNTH_DIR)/fle_top.v,$(SYNTH_DIR)/fle_top.stages,fle_slice,$(RTL_FILES))

.PHONY: eqcheck-slice eqcheck-top
eqcheck-slice: equiv-slice
eqcheck-top: equiv-top

# B0 ROUNDS
# The netlist of every B0 round against the frozen A0 netlist of its level, register by
# register and with every output compared, scan included. The slice is a cell of the top.
# Every round is proved before the verdict, and each has its own folder.
B0_EQUIV_LIBS = $(KIT_CELL_LIBS) $(KIT_MACRO_LIBS)

# $(1) level, $(2) further libraries
define prove_rounds
	@rm -rf $(EQUIV_DIR)/b0_$(1)/pass $(EQUIV_DIR)/b0_$(1)_round*
	@test -s $(B0_DIR)/$(1)/rounds.txt || (echo "no B0 round of $(1) to prove"; false)
	@failed=0; \
	for round in $$(cat $(B0_DIR)/$(1)/rounds.txt); do \
	  folder=$(EQUIV_DIR)/b0_$(1)_$$(basename $$round); \
	  rm -rf $$folder && mkdir -p $$folder/in; \
	  cp $(LAYOUT_DIR)/$(1)/final.v $$folder/in/base.v; \
	  cp $$round/final.v $$folder/in/round.v; \
	  if (cd -P $$folder && $(EQUIVALENCE) in/base.v in/round.v --top $(1) --paired \
	      $(foreach lib,$(B0_EQUIV_LIBS) $(2),--lib $(abspath $(lib))) --clock core_clk --clock ring_clk \
	      --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json > check.log 2>&1); then \
	    echo "$(1) $$(basename $$round): proved equal to A0"; tail -3 $$folder/check.log; \
	  else \
	    echo "$(1) $$(basename $$round): FAILED, see $$folder/check.log"; tail -30 $$folder/check.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
	@mkdir -p $(EQUIV_DIR)/b0_$(1) && touch $(EQUIV_DIR)/b0_$(1)/pass
endef

.PHONY: equiv-b0 equiv-b0-slice equiv-b0-top
equiv-b0: equiv-b0-slice equiv-b0-top
equiv-b0-slice: $(EQUIV_DIR)/b0_fle_slice/pass
equiv-b0-top: $(EQUIV_DIR)/b0_fle_top/pass

$(EQUIV_DIR)/b0_fle_slice/pass: $(B0_SLICE_DIR)/rounds.txt $(SLICE_DIR)/final.v
	$(call prove_rounds,fle_slice,)

$(EQUIV_DIR)/b0_fle_top/pass: $(B0_TOP_DIR)/rounds.txt $(TOP_DIR)/final.v $(B0_SLICE_DIR)/fle_slice_slow.lib
	$(call prove_rounds,fle_top,$(B0_SLICE_DIR)/fle_slice_slow.lib)

# A round whose netlist has one AND gate turned into an OR must fail the proof.
.PHONY: equiv-b0-bad
equiv-b0-bad: $(SLICE_DIR)/final.v
	rm -rf $(EQUIV_DIR)/b0_bad && mkdir -p $(EQUIV_DIR)/b0_bad/in
	cp $(SLICE_DIR)/final.v $(EQUIV_DIR)/b0_bad/in/base.v
	awk '!done && /^ *AND2x2_ASAP7_75t_L /{sub(/AND2x2_ASAP7_75t_L/, "OR2x2_ASAP7_75t_L"); done=1} {print}' \
	  $(SLICE_DIR)/final.v > $(EQUIV_DIR)/b0_bad/in/round.v
	@! cmp -s $(EQUIV_DIR)/b0_bad/in/base.v $(EQUIV_DIR)/b0_bad/in/round.v
	cd -P $(EQUIV_DIR)/b0_bad && if $(EQUIVALENCE) in/base.v in/round.v --top fle_slice --paired \
	  $(foreach lib,$(B0_EQUIV_LIBS),--lib $(abspath $(lib))) --clock core_clk --clock ring_clk \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json > check.log 2>&1; \
	  then echo "the proof passed a changed netlist"; false; \
	  else test $$? -eq 1 || (tail -5 check.log; echo "the proof ended without a verdict"; false); fi
	@echo "the proof failed the changed netlist, as it must"

# B1 AGAINST B0
# Each B1 netlist against its B0 netlist, register by register. The strict proof must fail
# with a witness at each changed counter's next state and nowhere else, and a sweep of all
# compare points must leave none undecided. The bad target holds B0 against itself, and B1
# with one AND gate of the base turned into an OR, to the same points. Both must fail.
B1_UNEQUAL_DIR = eco/b1/unequal

# $(1) level, $(2) B0 netlist, $(3) B1 netlist, $(4) folder, $(5) further libraries
define b1_against_b0
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/b0.v
	cp $(3) $(4)/in/b1.v
	sed -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(B0_EQUIV_LIBS) $(5),'$(abspath $(lib))'))|" \
	    -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e 's|@REPORT@|strict.json|' tools/eqcheck/b1_against_b0.yaml > $(4)/strict.yaml
	sed -e 's|strict.json|sweep.json|' $(4)/strict.yaml > $(4)/sweep.yaml
	echo "search: points" >> $(4)/sweep.yaml
	cd -P $(4) && { $(EQUIVALENCE) --config strict.yaml > strict.log 2>&1; test $$? -eq 1; } \
	  || (tail -5 $(4)/strict.log; echo "strict proof: no difference found, or no verdict"; false)
	cd -P $(4) && { $(EQUIVALENCE) --config sweep.yaml > sweep.log 2>&1; test $$? -eq 2; } \
	  || (tail -5 $(4)/sweep.log; echo "sweep: no list of points left"; false)
	@grep -h "Verdict" $(4)/strict.log $(4)/sweep.log
	python3 tools/eqcheck/unequal_points.py $(B1_UNEQUAL_DIR)/$(1).txt $(4)/strict.json $(4)/sweep.json \
	  > $(4)/points.txt || (cat $(4)/points.txt; false)
	@tail -1 $(4)/points.txt
endef

.PHONY: equiv-b1 equiv-b1-slice equiv-b1-top equiv-b1-bad
equiv-b1: equiv-b1-slice equiv-b1-top

B1_SLICE_PROOF_NETLIST ?= $(B1_SLICE_DIR)/final.v

equiv-b1-slice:
	$(call b1_against_b0,fle_slice,$(B0_SLICE_DIR)/final.v,$(B1_SLICE_PROOF_NETLIST),$(EQUIV_DIR)/b1_fle_slice)

equiv-b1-top:
	$(call b1_against_b0,fle_top,$(B0_TOP_DIR)/final.v,$(B1_TOP_DIR)/final.v,$(EQUIV_DIR)/b1_fle_top,$(B1_SLICE_DIR)/fle_slice_slow.lib)

equiv-b1-bad:
	$(call expect_failure,$(EQUIV_DIR)/b1_bad.log,strict proof: no difference found,\
	  $(MAKE) --no-print-directory equiv-b1-slice B1_SLICE_PROOF_NETLIST=$(B0_SLICE_DIR)/final.v EQUIV_DIR=$(EQUIV_DIR)/b1_bad)
	@mkdir -p $(EQUIV_DIR)/b1_bad_gate
	awk '!done && /^ *AND2x2_ASAP7_75t_L /{sub(/AND2x2_ASAP7_75t_L/, "OR2x2_ASAP7_75t_L"); done=1} {print}' \
	  $(B1_SLICE_DIR)/final.v > $(EQUIV_DIR)/b1_bad_gate/fle_slice.v
	$(call expect_failure,$(EQUIV_DIR)/b1_bad_gate.log,FAIL unequal points,\
	  $(MAKE) --no-print-directory equiv-b1-slice B1_SLICE_PROOF_NETLIST=$(EQUIV_DIR)/b1_bad_gate/fle_slice.v EQUIV_DIR=$(EQUIV_DIR)/b1_bad_gate)
