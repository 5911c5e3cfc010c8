.SECONDEXPANSION:
include tools/tools.mk
include checks/checks.mk
include flow/views.mk
include tests/split_reset/split_reset.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

RTL = rtl/gtl_pkg.sv $(filter-out rtl/gtl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The tile's stages redo only when a file that the tile elaborates changes.
TILE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/gtl_tile.json'))['files']))")
KIT = flow/asap7.tcl flow/checks.tcl flow/scan.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init -no_splash flow/picture.tcl
GDS = klayout -zz -r flow/gds.py
CONGESTION = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init -no_splash flow/congestion.tcl

.PHONY: all synth floorplan place report equiv
all: tile top
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
report: tile-report top-report
equiv: tile-equiv

# TILE
TILE = build/gtl_tile
TILE_SDC = constraints/gtl_tile.flow.sdc constraints/gtl_tile.func.sdc
TILE_SETUP = $(KIT) flow/tile/config.tcl flow/tile/setup.tcl tools/tile_hooks.tcl $(TILE_SDC)
TILE_VIEWS = $(foreach corner,SS TT FF,$(TILE)/views/gtl_tile.$(corner).lib)
TILE_CLOCKS = $(foreach corner,SS TT FF,$(TILE)/reports/$(1).clocks.$(corner).rpt)

.PHONY: tile tile-synth tile-floorplan tile-place tile-report tile-views tile-equiv
.PHONY: tile-cts tile-grt tile-route tile-final tile-gds
tile: tile-report tile-grt tile-final tile-views tile-equiv
tile-synth: $(TILE)/synth/gtl_tile.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-report: $(TILE)/reports/place.timing.rpt $(TILE)/reports/place.png
tile-cts: $(TILE)/cts.odb $(call TILE_CLOCKS,cts)
tile-grt: $(TILE)/grt.odb $(TILE)/reports/grt.congestion.png
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.gds $(TILE)/reports/final.png $(call TILE_CLOCKS,final) signoff/gtl_tile.sources.toml
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS) $(TILE)/views/gtl_tile.lef

$(TILE)/synth/gtl_tile.v: $(TILE_RTL) designs/gtl_tile.json $(TILE_SDC) tools/synth.tcl
	mkdir -p $(TILE)/logs
	$(SYNTH) gtl_tile constraints/gtl_tile.flow.sdc $(TILE)/synth $(RTL) 2>&1 | tee $(TILE)/logs/synth.log

$(TILE)/floorplan.odb: $(TILE)/synth/gtl_tile.v $(TILE_SETUP) flow/pins.tcl flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/pins.tcl flow/tile/pdn.tcl flow/spares.tcl flow/tile/spares.tcl
	$(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/floorplan.log

# The drop analysis is fed at the supply pins, so their places are written
# into the sign-off configuration, which keeps the file under version control.
signoff/gtl_tile.sources.toml: $(TILE)/floorplan.odb flow/tile/config.tcl flow/tile/sources.tcl
	$(PNR) flow/tile/sources.tcl 2>&1 | tee $(TILE)/logs/sources.log

$(TILE)/place.odb: $(TILE)/floorplan.odb $(TILE_SETUP) flow/tile/place.tcl flow/tile/scan_stitch.tcl
	$(PNR) flow/tile/place.tcl 2>&1 | tee $(TILE)/logs/place.log

$(TILE)/reports/place.timing.rpt: $(TILE)/place.odb $(TILE_SETUP) flow/report.tcl flow/tile/report.tcl
	$(PNR) flow/tile/report.tcl 2>&1 | tee $(TILE)/logs/report.log

$(TILE)/reports/place.png: $(TILE)/place.odb flow/picture.tcl
	DEF=$(TILE)/place.def IMAGE=$@ $(PICTURE) 2>&1 | tee $(TILE)/logs/picture.log

$(TILE)/cts.odb: $(TILE)/place.odb $(TILE_SETUP) flow/tile/cts.tcl
	$(PNR) flow/tile/cts.tcl 2>&1 | tee $(TILE)/logs/cts.log

$(TILE)/grt.odb: $(TILE)/cts.odb $(TILE_SETUP) flow/tile/grt.tcl
	$(PNR) flow/tile/grt.tcl 2>&1 | tee $(TILE)/logs/grt.log

$(TILE)/reports/grt.congestion.png: $(TILE)/grt.odb flow/congestion.tcl
	SIGNAL_LAYERS=M2-M6 DEF=$(TILE)/grt.def IMAGE=$@ $(CONGESTION) 2>&1 | tee $(TILE)/logs/congestion.log

$(TILE)/route.odb: $(TILE)/grt.odb $(TILE_SETUP) flow/tile/route.tcl
	$(PNR) flow/tile/route.tcl 2>&1 | tee $(TILE)/logs/route.log

$(TILE)/final.odb: $(TILE)/route.odb $(TILE_SETUP) flow/tile/finish.tcl
	$(PNR) flow/tile/finish.tcl 2>&1 | tee $(TILE)/logs/finish.log

$(TILE)/final.gds: $(TILE)/final.odb flow/gds.py
	$(GDS) -rd def_file=$(TILE)/final.def -rd gds_file=$@ 2>&1 | tee $(TILE)/logs/gds.log

$(TILE)/reports/final.png: $(TILE)/final.odb flow/picture.tcl
	ROUTED=1 DEF=$(TILE)/final.def IMAGE=$@ $(PICTURE) 2>&1 | tee $(TILE)/logs/final.picture.log

# One corner a session. Each fails on port skew over the bar, and TT on clock
# pin slew over the limit.
$(TILE)/reports/cts.clocks.%.rpt: $(TILE)/cts.odb $(TILE_SETUP) flow/clocks.tcl flow/tile/clocks.tcl
	CORNER=$* STAGE=cts $(PNR) flow/tile/clocks.tcl 2>&1 | tee $(TILE)/logs/cts.clocks.$*.log

$(TILE)/reports/final.clocks.%.rpt: $(TILE)/final.odb $(TILE_SETUP) flow/clocks.tcl flow/tile/clocks.tcl
	CORNER=$* STAGE=final $(PNR) flow/tile/clocks.tcl 2>&1 | tee $(TILE)/logs/final.clocks.$*.log

tile-equiv: $(TILE)/equiv/equivalent

$(TILE)/equiv/equivalent: $(TILE)/place.odb $(TILE_RTL) $(KIT) flow/tile/config.tcl flow/tile/setup.tcl flow/tile/equiv.tcl tools/tools.mk
	$(PNR) flow/tile/equiv.tcl 2>&1 | tee $(TILE)/logs/equiv_netlist.log
	$(call equiv,gtl_tile,$(TILE)/equiv,$(TILE)/synth/stages,'clk') 2>&1 | tee $(TILE)/logs/equiv.log
	touch $@

# Each corner's view comes from a session of its own.
$(TILE)/views/gtl_tile.%.lib: $(TILE)/final.odb $(KIT) flow/tile/config.tcl constraints/gtl_tile.func.sdc flow/tile/views.tcl
	CORNER=$* $(PNR) flow/tile/views.tcl 2>&1 | tee $(TILE)/logs/views.$*.log

$(TILE)/views/gtl_tile.lef: $(TILE)/views/gtl_tile.SS.lib

# The top's level check finds this run in the default folder.
.PHONY: tile-signoff
tile-signoff: tile-final tile-synth
	signoff run signoff/gtl_tile.toml -j $(THREADS)

# TOPS
# Both arrangements of the tiles run the same scripts, each in a folder of
# its own, with TOP_LEVEL naming the arrangement: gtl_top, two rows of four,
# and gtl_top_4x2, four rows of two.
TOP = build/gtl_top
TOP4 = build/gtl_top_4x2
TOP_SDC = constraints/gtl_top.flow.sdc constraints/gtl_top.func.sdc
TOP_SETUP = $(KIT) flow/top/config.tcl flow/top/setup.tcl tools/top_hooks.tcl $(TOP_SDC) $(TILE_VIEWS)
TOP_CLOCKS = $(foreach corner,SS TT FF,$(TOP)/reports/$(1).clocks.$(corner).rpt)
TOP4_CLOCKS = $(foreach corner,SS TT FF,$(TOP4)/reports/$(1).clocks.$(corner).rpt)
PYTHON ?= $(or $(PYTHON_EXE),python3)
ASAP7 = $(FLOW_HOME)/platforms/asap7

.PHONY: top top-synth top-floorplan top-place top-report
.PHONY: top-cts top-grt top-route top-final top-gds
top: top-report top-final
top-synth: $(TOP)/synth/gtl_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-report: $(TOP)/reports/place.timing.rpt $(TOP)/reports/place.png
top-cts: $(TOP)/cts.odb $(call TOP_CLOCKS,cts)
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.gds $(TOP)/reports/final.png $(call TOP_CLOCKS,final) signoff/gtl_top.bumps.toml
top-gds: $(TOP)/final.gds

.PHONY: top4 top4-synth top4-floorplan top4-place top4-report
.PHONY: top4-cts top4-grt top4-route top4-final top4-gds
top4: top4-report top4-final
top4-synth: $(TOP4)/synth/gtl_top.v
top4-floorplan: $(TOP4)/floorplan.odb
top4-place: $(TOP4)/place.odb
top4-report: $(TOP4)/reports/place.timing.rpt $(TOP4)/reports/place.png
top4-cts: $(TOP4)/cts.odb $(call TOP4_CLOCKS,cts)
top4-grt: $(TOP4)/grt.odb
top4-route: $(TOP4)/route.odb
top4-final: $(TOP4)/final.gds $(TOP4)/reports/final.png $(call TOP4_CLOCKS,final) signoff/gtl_top_4x2.bumps.toml \
	$(TOP4)/reports/final.regions.rpt $(TOP4)/reports/final.spare_room.rpt
top4-gds: $(TOP4)/final.gds

# Both tops are laid out from the current RTL.
$(TOP)/synth/gtl_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/views/gtl_tile.SS.lib
	mkdir -p $(TOP)/logs
	BLOCKS=gtl_tile BLOCK_LIBS=$(TILE)/views/gtl_tile.SS.lib \
	    $(SYNTH) gtl_top constraints/gtl_top.flow.sdc $(TOP)/synth $(RTL) 2>&1 | tee $(TOP)/logs/synth.log

$(TOP4)/synth/gtl_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/views/gtl_tile.SS.lib
	mkdir -p $(TOP4)/logs
	BLOCKS=gtl_tile BLOCK_LIBS=$(TILE)/views/gtl_tile.SS.lib \
	    $(SYNTH) gtl_top constraints/gtl_top.flow.sdc $(TOP4)/synth $(RTL) 2>&1 | tee $(TOP4)/logs/synth.log

# $(call top_layout,FOLDER,LEVEL): the stages from the floorplan to GDS.
define top_layout
$(1)/floorplan.odb: $(1)/synth/gtl_top.v $$(TOP_SETUP) flow/top/arrangements/$(2).tcl $$(TILE)/views/gtl_tile.lef \
	    flow/pins.tcl flow/top/floorplan.tcl flow/tile/scan_swap.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/spares.tcl flow/top/spares.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(1)/logs/floorplan.log

$(1)/place.odb: $(1)/floorplan.odb $$(TOP_SETUP) flow/top/arrangements/$(2).tcl flow/top/place.tcl flow/top/scan_stitch.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/place.tcl 2>&1 | tee $(1)/logs/place.log

$(1)/reports/place.timing.rpt: $(1)/place.odb $$(TOP_SETUP) flow/report.tcl flow/top/report.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/report.tcl 2>&1 | tee $(1)/logs/report.log

$(1)/reports/place.png: $(1)/place.odb flow/picture.tcl
	BLOCK_LEFS=$$(TILE)/views/gtl_tile.lef DEF=$(1)/place.def IMAGE=$$@ $$(PICTURE) 2>&1 | tee $(1)/logs/picture.log

$(1)/cts.odb: $(1)/place.odb $$(TOP_SETUP) flow/top/arrangements/$(2).tcl flow/top/cts.tcl flow/top/scan_restitch.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/cts.tcl 2>&1 | tee $(1)/logs/cts.log

$(1)/grt.odb: $(1)/cts.odb $$(TOP_SETUP) flow/top/grt.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/grt.tcl 2>&1 | tee $(1)/logs/grt.log

$(1)/route.odb: $(1)/grt.odb $$(TOP_SETUP) flow/top/route.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/route.tcl 2>&1 | tee $(1)/logs/route.log

$(1)/final.odb: $(1)/route.odb $$(TOP_SETUP) flow/top/finish.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/finish.tcl 2>&1 | tee $(1)/logs/finish.log

# The finish writes these beside the database.
$(1)/final.def $(1)/final.spef $(1)/final.v: $(1)/final.odb ;

# The tile's GDS brings its own copies of the kit's cells, which the kit's GDS
# then overwrites, so that each cell is defined once.
$(1)/final.gds: $(1)/final.odb flow/top/gds.py $$(TILE)/final.gds $$(TILE)/views/gtl_tile.lef
	$$(PYTHON) flow/top/gds.py --def $(1)/final.def --top gtl_top --out $$@ \
	    --tech $$(ASAP7)/KLayout/asap7.lyt \
	    --lef $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(foreach vt,R L SL,$$(ASAP7)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(TILE)/views/gtl_tile.lef \
	    --cells $$(foreach vt,R L SL,$$(ASAP7)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) \
	    --blocks $$(TILE)/final.gds 2>&1 | tee $(1)/logs/gds.log

$(1)/reports/final.png: $(1)/final.odb flow/picture.tcl
	ROUTED=1 BLOCK_LEFS=$$(TILE)/views/gtl_tile.lef DEF=$(1)/final.def IMAGE=$$@ $$(PICTURE) 2>&1 | tee $(1)/logs/final.picture.log

# One corner a session. Each fails on port skew over the bar, and TT on clock
# pin slew over the limit.
$(1)/reports/cts.clocks.%.rpt: $(1)/cts.odb $$(TOP_SETUP) flow/clocks.tcl flow/top/clocks.tcl
	TOP_LEVEL=$(2) CORNER=$$* STAGE=cts $$(PNR) flow/top/clocks.tcl 2>&1 | tee $(1)/logs/cts.clocks.$$*.log

$(1)/reports/final.clocks.%.rpt: $(1)/final.odb $$(TOP_SETUP) flow/clocks.tcl flow/top/clocks.tcl
	TOP_LEVEL=$(2) CORNER=$$* STAGE=final $$(PNR) flow/top/clocks.tcl 2>&1 | tee $(1)/logs/final.clocks.$$*.log

$(1)/reports/%.regions.rpt: $(1)/%.odb $$(TOP_SETUP) flow/top/arrangements/$(2).tcl flow/top/regions.tcl
	TOP_LEVEL=$(2) STAGE=$$* $$(PNR) flow/top/regions.tcl 2>&1 | tee $(1)/logs/$$*.regions.log

# The share of M2 to M5 that the routed wires take over each spare cluster.
$(1)/reports/final.spare_room.rpt: $(1)/final.odb flow/top/spare_room.py
	python3 flow/top/spare_room.py --def $(1)/final.def --out $$@ 2>&1 | tee $(1)/logs/spare_room.log

# The drop analysis is fed where the C4 pads meet the M9 straps, so those
# points are written into the sign-off configuration.
signoff/$(2).bumps.toml: $(1)/final.odb flow/top/config.tcl flow/top/bumps.tcl
	TOP_LEVEL=$(2) $$(PNR) flow/top/bumps.tcl 2>&1 | tee $(1)/logs/bumps.log
endef

$(eval $(call top_layout,$(TOP),gtl_top))
$(eval $(call top_layout,$(TOP4),gtl_top_4x2))

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on the tile
# and then on both tops, one after the other (their level checks read the
# tile's run in its default folder), and the project's own checks on the
# final layouts of both tops, with the cell count by class and the worst hold
# paths for the run record. Each step prints one line, and the target fails
# when any step fails or cannot run. The own checks run beside the tops'
# sign-off. SIGNOFF_FLAGS passes options such as --release to every sign-off
# run.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR = build/signoff_steps
OWN_CHECKS = "scan-shift LEVEL=tile" "scan-shift LEVEL=top" "four-state LEVEL=tile" "four-state LEVEL=top" \
	"four-state-final" "flat-timing" "check-slvt LEVEL=top" "check-floorplan LEVEL=tile" "check-floorplan LEVEL=top" \
	"ir-maps" "cell-classes" "hold-paths" "check-spares LEVEL=tile" "check-spares LEVEL=top" "check-start LEVEL=tile" \
	"scan-shift LEVEL=top_4x2" "four-state LEVEL=top_4x2" "four-state-final LEVEL=top_4x2" "flat-timing LEVEL=top_4x2" \
	"check-slvt LEVEL=top_4x2" "check-floorplan LEVEL=top_4x2" "ir-maps LEVEL=top_4x2" "cell-classes LEVEL=top_4x2" \
	"hold-paths LEVEL=top_4x2" "check-spares LEVEL=top_4x2"
LAYOUTS = tile top top4
# Two stages at a time: once the tile is built, both tops go side by side.
LAYOUT_JOBS ?= 2

signoff:
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR); \
	if $(MAKE) -j $(LAYOUT_JOBS) --no-print-directory $(LAYOUTS) > $(SIGNOFF_DIR)/layouts.log 2>&1; then \
	    echo "layouts: PASS ($(LAYOUTS) to GDS, clock trees within their limits at SS, TT and FF)"; \
	else \
	    echo "layouts: FAIL, see $(SIGNOFF_DIR)/layouts.log"; exit 1; \
	fi; \
	status=0; \
	signoff run signoff/gtl_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/gtl_tile.log 2>&1 || status=1; \
	echo "signoff gtl_tile: $$(tail -1 $(SIGNOFF_DIR)/gtl_tile.log)"; \
	grep -q '^SIGNOFF PASS' <(tail -1 $(SIGNOFF_DIR)/gtl_tile.log) || status=1; \
	( for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || echo "$$check: FAIL, the target stopped"; \
	done ) > $(SIGNOFF_DIR)/own.log 2>&1 & own=$$!; \
	for top in gtl_top gtl_top_4x2; do \
	    signoff run signoff/$$top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/$$top.log 2>&1 || status=1; \
	    echo "signoff $$top: $$(tail -1 $(SIGNOFF_DIR)/$$top.log)"; \
	    grep -q '^SIGNOFF PASS' <(tail -1 $(SIGNOFF_DIR)/$$top.log) || status=1; \
	done; \
	wait $$own || status=1; \
	grep -vE '^make(\[[0-9]+\])?: ' $(SIGNOFF_DIR)/own.log; \
	if grep -qE ': FAIL|^FAULT|^UNKNOWN' $(SIGNOFF_DIR)/own.log || ! grep -qE ': PASS' $(SIGNOFF_DIR)/own.log; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# METAL-ONLY FIX REHEARSAL
# Two spare inverters of the final tile go in front of one register, routed
# without a cell added, removed or moved, and signed off against the final
# tile as the frozen start.
TILE_FIX = build/gtl_tile_fix

.PHONY: tile-spare-fix signoff-tile-fix check-spares-fix
tile-spare-fix: $(TILE_FIX)/final.gds

$(TILE_FIX)/final.def: $(TILE)/final.odb $(TILE)/final.spef $(TILE_SETUP) flow/tile/spare_fix.tcl
	mkdir -p $(TILE_FIX)/logs $(TILE_FIX)/reports
	$(PNR) flow/tile/spare_fix.tcl 2>&1 | tee $(TILE_FIX)/logs/fix.log

$(TILE_FIX)/final.gds: $(TILE_FIX)/final.def flow/gds.py
	$(GDS) -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(TILE_FIX)/logs/gds.log

signoff-tile-fix: tile-spare-fix tile-synth
	signoff run signoff/gtl_tile_fix.toml -j $(SIGNOFF_JOBS)

# The fixed tile's spares, with the two in use listed.
check-spares-fix: tile-spare-fix
	$(MAKE) --no-print-directory check-spares LEVEL=tile SPARES_DEF=$(TILE_FIX)/final.def SPARES_USED=$(TILE_FIX)/spares_used.txt

# TESTS
# The test command of the README: the model's unit tests, the vector files
# against their generators, the benches at every level, the proof and the
# split-reset test of the configuration path.
CI = build/ci
SIGNOFF_JOBS ?= 8

.PHONY: test test-model test-vectors test-bench test-mutants test-early ci signoff
test: test-model test-vectors test-bench test-proof test-split-reset

test-model:
	python3 -m pytest -q model

test-vectors:
	python3 tests/gen_tile_cases.py --check
	rm -rf $(CI)/cases $(CI)/rule_cases && mkdir -p $(CI)/cases $(CI)/rule_cases
	python3 tests/gen_top_cases.py --out $(CI)/cases --rule-out $(CI)/rule_cases > $(CI)/cases.log
	for file in tests/cases/top_*.hex; do cmp $$file $(CI)/cases/$$(basename $$file) || exit 1; done
	for file in tests/rule_cases/top_*.hex; do cmp $$file $(CI)/rule_cases/$$(basename $$file) || exit 1; done

test-bench:
	signoff run signoff/gtl_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench_tile
	signoff run signoff/gtl_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench_top
	signoff run signoff/gtl_top_4x2.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench_top_4x2

# The registered word select of the object broadcast register equals the
# combinational select that it replaces, in every cycle after the first edge,
# by k-induction. The broken copy drops the jet term from the select and must
# fail.
PROOFS = build/proofs

.PHONY: test-proof test-proof-bad
test-proof:
	rm -rf $(PROOFS)/accepted_select
	sby -f tests/proofs/accepted_select.sby -d $(PROOFS)/accepted_select > /dev/null 2>&1 || true
	@if grep -q '^PASS' $(PROOFS)/accepted_select/status 2>/dev/null; then \
	    echo "test-proof accepted_select: PASS, proved by k-induction"; \
	else \
	    echo "test-proof accepted_select: FAIL, see $(PROOFS)/accepted_select/logfile.txt"; exit 1; \
	fi

test-proof-bad:
	rm -rf $(PROOFS)/bad && mkdir -p $(PROOFS)/bad/rtl
	sed 's/|| (start \&\& (obj_type == TYPE_JET))//' rtl/gtl_object_input.sv > $(PROOFS)/bad/rtl/gtl_object_input.sv
	! cmp -s rtl/gtl_object_input.sv $(PROOFS)/bad/rtl/gtl_object_input.sv
	sed 's|^rtl/gtl_object_input.sv$$|$(PROOFS)/bad/rtl/gtl_object_input.sv|' tests/proofs/accepted_select.sby > $(PROOFS)/bad/accepted_select.sby
	sby -f $(PROOFS)/bad/accepted_select.sby -d $(PROOFS)/bad/run > /dev/null 2>&1 || true
	@if grep -q '^FAIL' $(PROOFS)/bad/run/status 2>/dev/null; then \
	    echo "test-proof-bad: PASS, the select without its jet term fails the proof"; \
	else \
	    echo "test-proof-bad: FAIL, the broken select was not caught, see $(PROOFS)/bad/run/logfile.txt"; exit 1; \
	fi

.PHONY: test-mutants-tile test-mutants-top ci-mutants
test-mutants: test-mutants-tile test-mutants-top

test-mutants-tile:
	signoff run signoff/gtl_tile.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/mutants_tile

test-mutants-top:
	signoff run signoff/gtl_top.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/mutants_top

# The mutant runs take most of CI's time and gain little from more jobs
# (top: 704 s at four, 518 s at eight), so CI runs them side by side.
CI_MUTANT_JOBS ?= 7
ci-mutants:
	$(MAKE) --no-print-directory -j 2 -O test-mutants-tile test-mutants-top SIGNOFF_JOBS=$(CI_MUTANT_JOBS)

# Both tops are judged early, the 2x4 top on its synthesized netlist and the
# 4x2 top on its placed database, with the views of the tile that the same
# run builds.
test-early: $(TILE)/place.odb $(TILE_VIEWS) $(TILE)/final.gds $(TOP)/synth/gtl_top.v $(TOP4)/place.odb
	signoff run signoff/gtl_tile.toml --early $(TILE)/place.def -j $(SIGNOFF_JOBS) --out $(CI)/early_tile
	signoff run signoff/gtl_top.toml --early $(TOP)/synth/gtl_top.v -j $(SIGNOFF_JOBS) --out $(CI)/early_top
	signoff run signoff/gtl_top_4x2.toml --early $(TOP4)/place.def -j $(SIGNOFF_JOBS) --out $(CI)/early_top_4x2

ci: test ci-mutants tile-place tile-equiv test-early
	$(MAKE) check-floorplan LEVEL=tile FLOORPLAN_ROUTED=
	$(MAKE) check-floorplan LEVEL=top_4x2 FLOORPLAN_ROUTED=

# PICTURES
# Layout pictures for the run records, cut to a 48-colour palette.
PICTURES = runs/img/gtl_tile_place.png runs/img/gtl_tile_final.png runs/img/gtl_top_place.png runs/img/gtl_top_final.png \
	runs/img/gtl_top_gds.png runs/img/gtl_tile_spares.png runs/img/gtl_top_spares.png \
	runs/img/gtl_top_4x2_place.png runs/img/gtl_top_4x2_final.png

.PHONY: pictures
pictures: $(PICTURES)

runs/img/gtl_%.png: build/gtl_$$(firstword $$(subst _, ,$$*))/reports/$$(lastword $$(subst _, ,$$*)).png
	mkdir -p runs/img
	magick $< -colors 48 PNG8:$@

runs/img/gtl_top_4x2_%.png: $(TOP4)/reports/%.png
	mkdir -p runs/img
	magick $< -colors 48 PNG8:$@

# The spare clusters marked over the placed cells: the whole tile, and the
# middle of the top's north strip, where the cells are drawn at this scale.
SPARES_PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init -no_splash flow/spares_picture.tcl

runs/img/gtl_tile_spares.png: $(TILE)/final.def flow/spares_picture.tcl
	mkdir -p runs/img $(TILE)/reports
	DEF=$(TILE)/final.def IMAGE=$(TILE)/reports/spares.png $(SPARES_PICTURE) > $(TILE)/logs/spares.picture.log 2>&1
	magick $(TILE)/reports/spares.png -colors 48 PNG8:$@

runs/img/gtl_top_spares.png: $(TOP)/final.def flow/spares_picture.tcl $(TILE)/views/gtl_tile.lef
	mkdir -p runs/img $(TOP)/reports
	BLOCK_LEFS=$(TILE)/views/gtl_tile.lef DEF=$(TOP)/final.def IMAGE=$(TOP)/reports/spares.png AREA="130 160 395 196.56" WIDTH=1920 \
	    $(SPARES_PICTURE) > $(TOP)/logs/spares.picture.log 2>&1
	magick $(TOP)/reports/spares.png -colors 48 PNG8:$@

# The routed top with the tiles' own wiring, drawn from the merged GDS.
runs/img/gtl_top_gds.png: $(TOP)/final.gds flow/gds_picture.py
	mkdir -p runs/img $(TOP)/reports
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd image=$(TOP)/reports/final.gds.png -rd width=960
	magick $(TOP)/reports/final.gds.png -colors 48 PNG8:$@
