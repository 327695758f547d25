# LAYOUT
LAYOUT_DIR  = build/layout
SLICE_DIR   = $(LAYOUT_DIR)/fle_slice
TOP_DIR     = $(LAYOUT_DIR)/fle_top
OPENROAD   ?= openroad

SLICE_NETLIST ?= $(SYNTH_DIR)/fle_slice.v
SLICE_SDC     ?= constraints/fle_slice.func.sdc
TOP_NETLIST   ?= $(SYNTH_DIR)/fle_top.v
TOP_SDC       ?= constraints/fle_top.func.sdc

# Views of the routed slice for the top and its synthesis
SLICE_LEF = $(SLICE_DIR)/fle_slice.lef
SLICE_VIEWS = $(foreach corner,slow typical fast,$(SLICE_DIR)/fle_slice_$(corner).lib)
# The top's synthesis times its paths to the slice pins on the routed slice's slow view, so
# every target that synthesizes the top lays out the slice first, and the top's netlist is
# the same whatever was built before. The other views come with it, because a netlist of the
# top is judged with the slice's views of every corner.
SLICE_LIB = $(SLICE_DIR)/fle_slice_slow.lib
$(SYNTH_DIR)/fle_top.v: $(SLICE_VIEWS) $(SLICE_LEF)
SLICE_PROOF_NETLIST ?= $(SLICE_DIR)/3_place.v

SETTINGS = flow/settings/platform.tcl flow/settings/floorplan.tcl flow/common.tcl $(REVISION_SETTINGS)
SCAN     = flow/settings/scan.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
CTS      = flow/settings/place.tcl flow/settings/cts.tcl flow/scan_stitch.tcl
ROUTE    = flow/route.tcl flow/settings/route.tcl flow/settings/cts.tcl

# $(1) level folder, $(2) stage script, $(3) netlist, $(4) SDC, $(5) log name, $(6) further settings
define layout_stage
	@mkdir -p $(1)
	RESULTS_DIR=$(1) NETLIST=$(3) SDC=$(4) LEVEL=$(notdir $(1)) SLICE_LEF=$(SLICE_LEF) \
	CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" \
	SLICE_LIB=$(SLICE_DIR)/fle_slice_slow.lib SLICE_LIB_FAST=$(SLICE_DIR)/fle_slice_fast.lib $(6) \
	  $(ROUTER) $(2) > $(1)/$(or $(5),$(basename $(notdir $(2)))).log 2>&1 \
	  || (tail -20 $(1)/$(or $(5),$(basename $(notdir $(2)))).log; false)
endef

# GDS of a routed level: $(1) level folder, $(2) macro LEFs, $(3) macro layouts
KIT_DIR = $(PLATFORM_DIR)
define stream
	klayout -zz -r flow/stream.py -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.gds \
	  -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2)" \
	  -rd layouts="$(foreach vt,L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(3)" \
	  > $(1)/stream.log 2>&1 || (tail -20 $(1)/stream.log; false)
endef

.PHONY: layout layout-slice layout-top slice-floorplan slice-pdn slice-place slice-cts slice-route \
        slice-repair slice-final slice-gds slice-views top-floorplan top-pdn top-ir top-place top-cts top-route \
        top-repair top-final top-gds layout-pictures check-floorplan check-floorplan-bad
layout: layout-slice layout-top
layout-slice: $(SLICE_DIR)/final.gds $(SLICE_LEF) $(SLICE_VIEWS)
layout-top: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/ir_VSS.csv
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-pdn: $(SLICE_DIR)/2_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb
slice-cts: $(SLICE_DIR)/4_cts.odb
slice-route: $(SLICE_DIR)/5_route.odb
slice-repair: $(SLICE_DIR)/5_2_repair.odb
slice-final: $(SLICE_DIR)/6_final.odb
slice-gds: $(SLICE_DIR)/final.gds
slice-views: $(SLICE_LEF) $(SLICE_VIEWS)
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-ir: $(TOP_DIR)/reports/ir_VSS.csv
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-repair: $(TOP_DIR)/5_2_repair.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/final.gds
layout-pictures: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png

# SLICE
$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) flow/slice/floorplan.tcl $(SETTINGS) $(SCAN)
	$(call layout_stage,$(SLICE_DIR),flow/slice/floorplan.tcl,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/2_pdn.odb: $(SLICE_DIR)/1_floorplan.odb flow/slice/pdn.tcl flow/settings/pdn.tcl
	$(call layout_stage,$(SLICE_DIR),flow/slice/pdn.tcl,$(SLICE_NETLIST),$(SLICE_SDC))

$(SLICE_DIR)/3_place.odb $(SLICE_DIR)/3_place.def $(SLICE_DIR)/3_place.v &: $(SLICE_DIR)/2_pdn.odb \
    flow/slice/place.tcl flow/settings/place.tcl
	$(call layout_stage,$(SLICE_DIR),flow/slice/place.tcl,$(SLICE_NETLIST),$(SLICE_SDC))
	@grep -h "^worst slack\|^tns\|^utilization" $(SLICE_DIR)/place.log

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb flow/slice/cts.tcl $(CTS)
	$(call layout_stage,$(SLICE_DIR),flow/slice/cts.tcl,$(SLICE_NETLIST),$(SLICE_SDC))
	@grep -h "^worst slack\|^tns" $(SLICE_DIR)/cts.log

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/4_cts.odb $(ROUTE)
	$(call layout_stage,$(SLICE_DIR),flow/route.tcl,$(SLICE_NETLIST),$(SLICE_SDC))

# The last slew, load and slack misses of the routed wires are repaired on the extraction.
$(SLICE_DIR)/5_2_repair.odb: $(SLICE_DIR)/5_route.odb flow/route_repair.tcl
	$(call layout_stage,$(SLICE_DIR),flow/route_repair.tcl,$(SLICE_NETLIST),$(SLICE_SDC))
	@grep -h "^route repair" $(SLICE_DIR)/route_repair.log

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/5_2_repair.odb flow/final.tcl
	$(call layout_stage,$(SLICE_DIR),flow/final.tcl,$(SLICE_NETLIST),$(SLICE_SDC))
	@grep -h "^worst slack\|^tns" $(SLICE_DIR)/final.log

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/stream.py
	$(call stream,$(SLICE_DIR),$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(KIT_DIR)/lef/$(macro).lef),)

# Each corner's view is written in a session of its own.
$(SLICE_DIR)/fle_slice_%.lib: $(SLICE_DIR)/6_final.odb flow/slice/abstract.tcl
	$(call layout_stage,$(SLICE_DIR),flow/slice/abstract.tcl,$(SLICE_NETLIST),$(SLICE_SDC),abstract_$*,VIEW_CORNER=$*)

$(SLICE_LEF): $(SLICE_DIR)/fle_slice_slow.lib

# TOP
TOP_SLICE_VIEWS = $(SLICE_LEF) $(SLICE_DIR)/fle_slice_slow.lib

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_SLICE_VIEWS) flow/top/floorplan.tcl $(SETTINGS) $(SCAN)
	$(call layout_stage,$(TOP_DIR),flow/top/floorplan.tcl,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl flow/settings/pdn.tcl
	$(call layout_stage,$(TOP_DIR),flow/top/pdn.tcl,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/reports/ir_VSS.csv: $(TOP_DIR)/2_pdn.odb flow/top/ir.tcl flow/settings/ir.tcl
	$(call layout_stage,$(TOP_DIR),flow/top/ir.tcl,$(TOP_NETLIST),$(TOP_SDC))
	@grep -h "^Net \|^Percentage drop" $(TOP_DIR)/ir.log

$(TOP_DIR)/reports/ir_VSS.csv: flow/top/feed_points.tcl

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/2_pdn.odb flow/top/place.tcl flow/settings/place.tcl
	$(call layout_stage,$(TOP_DIR),flow/top/place.tcl,$(TOP_NETLIST),$(TOP_SDC))
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/place.log

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(SLICE_DIR)/fle_slice_fast.lib flow/top/cts.tcl $(CTS)
	$(call layout_stage,$(TOP_DIR),flow/top/cts.tcl,$(TOP_NETLIST),$(TOP_SDC))
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/cts.log

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(ROUTE)
	$(call layout_stage,$(TOP_DIR),flow/route.tcl,$(TOP_NETLIST),$(TOP_SDC))

# The last slew, load and slack misses of the routed wires are repaired on the extraction.
$(TOP_DIR)/5_2_repair.odb: $(TOP_DIR)/5_route.odb flow/route_repair.tcl
	$(call layout_stage,$(TOP_DIR),flow/route_repair.tcl,$(TOP_NETLIST),$(TOP_SDC))
	@grep -h "^route repair" $(TOP_DIR)/route_repair.log

$(TOP_DIR)/6_final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/5_2_repair.odb flow/final.tcl
	$(call layout_stage,$(TOP_DIR),flow/final.tcl,$(TOP_NETLIST),$(TOP_SDC))
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/final.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/stream.py
	$(call stream,$(TOP_DIR),$(KIT_DIR)/lef/fakeram7_64x256.lef $(SLICE_LEF),$(SLICE_DIR)/final.gds)

# B0 TIMING ECO
# Rounds on a copy of each level's routed A0 database at the B0 period. The top's rounds read
# the slice's final B0 views. See doc/eco.rst.
B0_DIR       = build/layout_b0
B0_SLICE_DIR = $(B0_DIR)/fle_slice
B0_TOP_DIR   = $(B0_DIR)/fle_top
B0_PERIOD    = 1111
B0_SLICE_LEF = $(B0_SLICE_DIR)/fle_slice.lef
B0_SLICE_VIEWS = $(foreach corner,slow typical fast,$(B0_SLICE_DIR)/fle_slice_$(corner).lib)

# A round that leaves an endpoint below a margin is followed by another on its database.
# Three rounds at most: the first repairs on the global router's estimate, the second the
# endpoints that extraction after detailed routing puts back below a margin, and the third
# what the second one's routing disturbed. Endpoints that still miss after that need a
# changed repair, not more cells out of the 3%.
B0_ROUNDS    = 3
B0_FINAL     = 6_final.odb final.def final.v final.sdc final.spef

# $(1) A0 folder, $(2) B0 folder, $(3) netlist, $(4) SDC, $(5) further settings. Each round
# has a folder of its own, listed in rounds.txt, and the last round's database is copied up
# to where the sign-off and the hand-off read it. The copies of an earlier run go first, so
# that a failed round leaves make nothing that looks up to date.
define eco_rounds
	@rm -rf $(2)/round* $(2)/rounds.txt $(addprefix $(2)/,$(B0_FINAL)) && mkdir -p $(2)
	@start=$(1); round=1; \
	while :; do \
	  folder=$(2)/round$$round; mkdir -p $$folder; \
	  RESULTS_DIR=$$folder ECO_BASE_DIR=$$start NETLIST=$(3) SDC=$(4) LEVEL=$(notdir $(2)) \
	  CORE_PERIOD=$(B0_PERIOD) $(5) \
	  $(ROUTER) flow/eco.tcl > $$folder/eco.log 2>&1 \
	    || { tail -20 $$folder/eco.log; exit 1; }; \
	  echo $$folder >> $(2)/rounds.txt; \
	  echo "$(notdir $(2)) round $$round from $$start:"; grep -h "^eco " $$folder/eco.log; \
	  if grep -q "^margins_met 1" $$folder/reports/eco_round.txt; then break; fi; \
	  if grep -q "^touched 0$$" $$folder/reports/eco_round.txt; then \
	    echo "$(notdir $(2)): round $$round changed no cell, so a further round would repeat it"; break; fi; \
	  if [ $$round -ge $(B0_ROUNDS) ]; then \
	    echo "$(notdir $(2)): endpoints below the margins after $(B0_ROUNDS) rounds"; break; fi; \
	  start=$$folder; round=$$((round + 1)); \
	done; \
	for file in $(B0_FINAL); do cp $$folder/$$file $(2)/$$file; done
	cp $(1)/scan_chains.txt $(2)/scan_chains.txt
endef

# The sign-off's [frozen] table for the outcome. Where the rounds left the A0 netlist as it
# was, the start is that netlist, since the check refuses a start equal to the final layout.
# Otherwise the start is the A0 DEF, and the table keeps what B0 freezes instead of the netlist.
define frozen_table
	@if cmp -s $(1)/final.v $(2)/final.v; then \
	  start=$(1)/final.v; keep='"ports", "netlist", "clock_tree", "logic"'; \
	else \
	  start=$(1)/final.def; keep='"ports", "clock_tree", "logic", "pins", "outline"'; \
	fi; \
	printf '[frozen]\nstart = "%s"\nkeep = [%s]\nreason = "%s"\n' $$start "$$keep" \
	  "B0 is a timing ECO on the routed A0 database: its rounds only add, resize and move cells, and the ports, pins, outline, clock tree and logic stay as A0 froze them" \
	  > $(2)/frozen.toml
	@echo "$(notdir $(2)): frozen table starts from $$(sed -n 's/^start = //p' $(2)/frozen.toml)"
endef

.PHONY: eco-b0 eco-b0-slice eco-b0-top
eco-b0: eco-b0-slice eco-b0-top
eco-b0-slice: $(B0_SLICE_DIR)/final.gds $(B0_SLICE_VIEWS) $(B0_SLICE_DIR)/frozen.toml
eco-b0-top: $(B0_TOP_DIR)/final.gds $(B0_TOP_DIR)/frozen.toml

$(addprefix $(B0_SLICE_DIR)/,$(B0_FINAL) rounds.txt) &: $(SLICE_DIR)/6_final.odb \
    flow/eco.tcl flow/settings/eco.tcl
	$(call eco_rounds,$(SLICE_DIR),$(B0_SLICE_DIR),$(SLICE_NETLIST),$(SLICE_SDC))

$(B0_SLICE_DIR)/frozen.toml: $(B0_SLICE_DIR)/final.v $(SLICE_DIR)/final.v
	$(call frozen_table,$(SLICE_DIR),$(B0_SLICE_DIR))

$(B0_SLICE_DIR)/final.gds: $(B0_SLICE_DIR)/final.def flow/stream.py
	$(call stream,$(B0_SLICE_DIR),$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(KIT_DIR)/lef/$(macro).lef),)

$(B0_SLICE_DIR)/fle_slice_%.lib: $(B0_SLICE_DIR)/6_final.odb flow/slice/abstract.tcl
	$(call layout_stage,$(B0_SLICE_DIR),flow/slice/abstract.tcl,$(SLICE_NETLIST),$(SLICE_SDC),abstract_$*,VIEW_CORNER=$* CORE_PERIOD=$(B0_PERIOD))

$(B0_SLICE_LEF): $(B0_SLICE_DIR)/fle_slice_slow.lib

$(addprefix $(B0_TOP_DIR)/,$(B0_FINAL) rounds.txt) &: $(TOP_DIR)/6_final.odb \
    $(B0_SLICE_VIEWS) flow/eco.tcl flow/settings/eco.tcl
	$(call eco_rounds,$(TOP_DIR),$(B0_TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),SLICE_LEF=$(B0_SLICE_LEF) \
	  SLICE_LIB=$(B0_SLICE_DIR)/fle_slice_slow.lib SLICE_LIB_FAST=$(B0_SLICE_DIR)/fle_slice_fast.lib)

$(B0_TOP_DIR)/frozen.toml: $(B0_TOP_DIR)/final.v $(TOP_DIR)/final.v
	$(call frozen_table,$(TOP_DIR),$(B0_TOP_DIR))

$(B0_TOP_DIR)/final.gds: $(B0_TOP_DIR)/final.def $(B0_SLICE_DIR)/final.gds flow/stream.py
	$(call stream,$(B0_TOP_DIR),$(KIT_DIR)/lef/fakeram7_64x256.lef $(B0_SLICE_LEF),$(B0_SLICE_DIR)/final.gds)

# PICTURES
$(SLICE_DIR)/place.png: $(SLICE_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
	  MACROS="fakeram_256x128 fakeram7_256x32 fakeram7_64x28" $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1

$(TOP_DIR)/place.png: $(TOP_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ EXTRA_LEFS=$(SLICE_LEF) \
	  MACROS="fakeram7_64x256" $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1

# The routed top without the upper power grid and the wires over the slices (M6 to M9), so
# that slices, macros, channels, hub, east strip and pin edges show
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ EXTRA_LEFS=$(SLICE_LEF) RESOLUTION=0.5 \
	  HIDDEN_LAYERS="M6 M7 M8 M9 V5 V6 V7 V8" \
	  MACROS="fakeram7_64x256" $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1

# The routed slice without its M5 straps
$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.25 HIDDEN_LAYERS="M5 V4" \
	  MACROS="fakeram_256x128 fakeram7_256x32 fakeram7_64x28" $(OPENROAD) -no_init -exit flow/picture.tcl > $@.log 2>&1

# The README's picture of the routed top and the floorplan notes' picture of the routed slice
.PHONY: readme-picture
readme-picture: $(TOP_DIR)/final.png $(SLICE_DIR)/final.png
	cp $(TOP_DIR)/final.png doc/images/fle_top.png
	cp $(SLICE_DIR)/final.png doc/images/fle_slice.png

# FLOORPLAN CHECK
# Holds the placed layouts and the flow's settings to the floorplan and scan targets. The
# second target runs the same check on a bad floorplan and passes only when it fails.
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

check-floorplan: $(SLICE_DIR)/3_place.def
	LEVEL=fle_slice DEF=$(SLICE_DIR)/3_place.def $(FLOORPLAN_CHECK)
	@if [ -f $(TOP_DIR)/3_place.def ]; then \
	  LEVEL=fle_top DEF=$(TOP_DIR)/3_place.def SLICE_LEF=$(SLICE_LEF) $(FLOORPLAN_CHECK); fi

check-floorplan-bad:
	@if LEVEL=fle_slice DEF=tests/cases/slice_bad_floorplan.def $(FLOORPLAN_CHECK); then \
	  echo "floorplan check passed a bad floorplan"; false; \
	else echo "floorplan check failed the bad floorplan, as it must"; fi

# STATIC DROP OF THE ROUTED TOP
# The routed top of each revision with every instance at its power on the workload, from the
# sign-off power report, fed only at the feed points on its M9 straps, and each slice's
# current drawn along its supply straps. The recipe checks its inputs instead of naming them
# as prerequisites, so that a missing layout stops the target and never starts a layout run.
# ROUTED_SLICE_LEF points it at another view of the slice. The bad target runs twice, with the
# slice's power report doubled and with a slice view whose supply pins have no shape, and
# passes only when the check refuses both.
DROP_DIR    = build/drop
SIGNOFF_DIR = build/signoff

# $(1) layout folder, $(2) sign-off folder suffix, $(3) results folder. The solver's own report
# lines are held to the share as well.
define routed_drop
	@missing=0; for file in $(1)/fle_top/final.def $(or $(ROUTED_SLICE_LEF),$(1)/fle_slice/fle_slice.lef) \
	    $(SIGNOFF_DIR)/fle_top$(2)/power/instances.tsv $(SIGNOFF_DIR)/fle_top$(2)/report.json \
	    $(or $(SLICE_POWER),$(SIGNOFF_DIR)/fle_slice$(2)/power/instances.tsv); do \
	  if [ ! -s $$file ]; then echo "missing $$file"; missing=1; fi; done; [ $$missing = 0 ]
	@rm -rf $(3) && mkdir -p $(3)
	@RESULTS_DIR=$(3) LAYOUT_DEF=$(1)/fle_top/final.def SLICE_LEF=$(or $(ROUTED_SLICE_LEF),$(1)/fle_slice/fle_slice.lef) \
	TOP_POWER=$(SIGNOFF_DIR)/fle_top$(2)/power/instances.tsv SIGNOFF_REPORT=$(SIGNOFF_DIR)/fle_top$(2)/report.json \
	SLICE_POWER=$(or $(SLICE_POWER),$(SIGNOFF_DIR)/fle_slice$(2)/power/instances.tsv) \
	  $(OPENROAD) -no_init -threads 4 -exit flow/top/ir_routed.tcl > $(3)/ir.log 2>&1; status=$$?; \
	grep -h "^slice straps:\|^power:\|^drop \|^feed \|^Error" $(3)/ir.log; \
	awk -v limit="$$(sed -n 's/^set ir_limit_pct //p' flow/settings/ir.tcl)" '/^Net  *:/ { net = $$3 } \
	  /^Percentage drop *:/ { if ($$NF != "%" || $$(NF - 1) !~ /^[0-9.]+$$/) { print "cannot read: " $$0; bad = 1 } \
	    else { drop[net] = $$(NF - 1) } } \
	  END { if (limit !~ /^[0-9.]+$$/) { print "no share of the drop in the settings"; bad = 1 } \
	    for (n in drop) { printf "solver %s: %s%%\n", n, drop[n]; if (drop[n] + 0 > limit + 0) bad = 1 } \
	    if (!("VDD" in drop) || !("VSS" in drop)) { print "no drop reported for VDD and VSS"; bad = 1 } \
	    exit bad }' $(3)/ir.log || status=1; \
	exit $$status
endef

.PHONY: top-ir-routed top-ir-routed-b0 top-ir-routed-c0 top-ir-routed-bad
top-ir-routed:
	$(call routed_drop,$(LAYOUT_DIR),,$(DROP_DIR)/a0)

top-ir-routed-b0:
	$(call routed_drop,$(B0_DIR),-b0,$(DROP_DIR)/b0)

top-ir-routed-c0:
	$(call routed_drop,$(C0_DIR),-c0,$(DROP_DIR)/c0)

top-ir-routed-bad:
	@mkdir -p $(DROP_DIR)
	awk -F '\t' -v OFS='\t' 'NR > 1 { $$6 = 2 * $$6 } { print }' $(SIGNOFF_DIR)/fle_slice/power/instances.tsv \
	  > $(DROP_DIR)/slice_power_doubled.tsv
	$(call expect_failure,$(DROP_DIR)/bad.log,differs from sign-off,$(MAKE) --no-print-directory top-ir-routed DROP_DIR=$(DROP_DIR)/bad SLICE_POWER=$(DROP_DIR)/slice_power_doubled.tsv)
	awk '/^ *PIN (VDD|VSS)$$/ { pin = 1 } /^ *END (VDD|VSS)$$/ { pin = 0 } !(pin && /RECT/) { print }' \
	  $(LAYOUT_DIR)/fle_slice/fle_slice.lef > $(DROP_DIR)/slice_no_straps.lef
	$(call expect_failure,$(DROP_DIR)/bad_straps.log,no M5 supply strap,$(MAKE) --no-print-directory top-ir-routed DROP_DIR=$(DROP_DIR)/bad_straps ROUTED_SLICE_LEF=$(DROP_DIR)/slice_no_straps.lef)

# FLAT STATIC DROP OF THE ROUTED TOP
# The routed top with each slice instance replaced by the slice's own routed cells and grid,
# every cell at its own sign-off power, fed at the same feed points. FLAT_DROP_LAYOUT and
# FLAT_DROP_RESULTS point any of the three targets at another layout folder and results
# folder, and TOP_POWER, SLICE_POWER and SIGNOFF_REPORT at other power reports. The bad
# target runs twice, with one line left out of the slice's power report and with one slice's
# grid left out, and passes only when the check refuses both.
FLAT_DROP_DIR = build/drop_flat

# $(1) layout folder, $(2) sign-off folder suffix, $(3) results folder. The solver's own report
# lines are held to the rail's budget, the sum of the two levels' locked shares.
define flat_drop
	@missing=0; for file in $(1)/fle_top/final.def $(1)/fle_slice/final.def \
	    $(or $(TOP_POWER),$(SIGNOFF_DIR)/fle_top$(2)/power/instances.tsv) \
	    $(or $(SIGNOFF_REPORT),$(SIGNOFF_DIR)/fle_top$(2)/report.json) \
	    $(or $(SLICE_POWER),$(SIGNOFF_DIR)/fle_slice$(2)/power/instances.tsv); do \
	  if [ ! -s $$file ]; then echo "missing $$file"; missing=1; fi; done; [ $$missing = 0 ]
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); \
	RESULTS_DIR=$(3) TOP_DEF=$(1)/fle_top/final.def SLICE_DEF=$(1)/fle_slice/final.def LEAVE_OUT="$(FLAT_LEAVE_OUT)" \
	TOP_POWER=$(or $(TOP_POWER),$(SIGNOFF_DIR)/fle_top$(2)/power/instances.tsv) \
	SIGNOFF_REPORT=$(or $(SIGNOFF_REPORT),$(SIGNOFF_DIR)/fle_top$(2)/report.json) \
	SLICE_POWER=$(or $(SLICE_POWER),$(SIGNOFF_DIR)/fle_slice$(2)/power/instances.tsv) \
	  $(OPENROAD) -no_init -threads 4 -exit flow/top/ir_flat.tcl > $(3)/ir.log 2>&1; status=$$?; \
	grep -h "^flat view:\|^power:\|^landings \|^solved \|^flat \|^pins \|^slice \|^inside \|^top \|^run time\|^Error" $(3)/ir.log; \
	awk '/^ir_drop_pct *=/ { limit += $$3; shares++ } /^Net  *:/ { net = $$3 } \
	  /^Percentage drop *:/ { if ($$NF != "%" || $$(NF - 1) !~ /^[0-9.]+$$/) { print "cannot read: " $$0; bad = 1 } \
	    else { drop[net] = $$(NF - 1) } } \
	  END { if (shares != 2) { print "no rail budget in the locked limits"; bad = 1 } \
	    for (n in drop) { printf "solver %s: %s%%\n", n, drop[n]; if (drop[n] + 0 > limit + 0) bad = 1 } \
	    if (!("VDD" in drop) || !("VSS" in drop)) { print "no drop reported for VDD and VSS"; bad = 1 } \
	    exit bad }' signoff/fle_top.limits.toml signoff/fle_slice.limits.toml $(3)/ir.log || status=1; \
	echo "elapsed $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: top-ir-flat top-ir-flat-b0 top-ir-flat-c0 top-ir-flat-bad
top-ir-flat:
	$(call flat_drop,$(or $(FLAT_DROP_LAYOUT),$(LAYOUT_DIR)),,$(or $(FLAT_DROP_RESULTS),$(FLAT_DROP_DIR)/a0))

top-ir-flat-b0:
	$(call flat_drop,$(or $(FLAT_DROP_LAYOUT),$(B0_DIR)),-b0,$(or $(FLAT_DROP_RESULTS),$(FLAT_DROP_DIR)/b0))

top-ir-flat-c0:
	$(call flat_drop,$(or $(FLAT_DROP_LAYOUT),$(C0_DIR)),-c0,$(or $(FLAT_DROP_RESULTS),$(FLAT_DROP_DIR)/c0))

top-ir-flat-bad:
	@mkdir -p $(FLAT_DROP_DIR)
	awk -F '\t' 'NR == 1 || $$6 + 0 == 0 || removed++ { print }' $(SIGNOFF_DIR)/fle_slice/power/instances.tsv \
	  > $(FLAT_DROP_DIR)/slice_power_short.tsv
	$(call expect_failure,$(FLAT_DROP_DIR)/bad_power.log,have no power in,$(MAKE) --no-print-directory top-ir-flat FLAT_DROP_RESULTS=$(FLAT_DROP_DIR)/bad_power SLICE_POWER=$(FLAT_DROP_DIR)/slice_power_short.tsv)
	$(call expect_failure,$(FLAT_DROP_DIR)/bad_grid.log,find no strap,$(MAKE) --no-print-directory top-ir-flat FLAT_DROP_RESULTS=$(FLAT_DROP_DIR)/bad_grid FLAT_LEAVE_OUT=u_slice2)

# C0
include flow/c0.mk

# B1
include flow/b1.mk
