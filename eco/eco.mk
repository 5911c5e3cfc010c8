# RELEASE 1.1
# The final-OR and veto masks reach the routed top of release 1.0 as an ECO.
# The committed RTL, model, generator and bench stay those of release 1.0, and
# the patches in eco/ are applied to a copy of them under build/eco/src.
ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(ECO_SRC)/rtl/gtl_pkg.sv $(filter-out $(ECO_SRC)/rtl/gtl_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)))
ECO_TOP = build/gtl_top_eco
ECO_CLOCKS = $(foreach corner,SS TT FF,$(ECO_TOP)/reports/final.clocks.$(corner).rpt)

.PHONY: eco eco-src eco-cases eco-synth eco-test
eco: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/final.png $(ECO_CLOCKS) signoff/gtl_top_eco.removed.toml $(ECO)/cases/generated
eco-src: $(ECO_SRC)/applied
eco-cases: $(ECO)/cases/generated
eco-synth: $(ECO)/synth/gtl_top.v

# SOURCES
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(wildcard model/*.py tests/*.py tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests && cp tests/*.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

$(ECO)/cases/generated: $(ECO_SRC)/applied
	rm -rf $(ECO)/cases && mkdir -p $(ECO)/cases
	python3 $(ECO_SRC)/tests/gen_top_cases.py --out $(ECO)/cases > $(ECO)/cases.log
	touch $@

# TESTS
# The model's unit tests and the bench of release 1.1, on its own RTL, and
# its coverage and mutants.
.PHONY: eco-mutants
eco-test: $(ECO)/cases/generated
	python3 -m pytest -q $(ECO_SRC)/model
	signoff run signoff/gtl_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/bench_top_eco

eco-mutants: $(ECO)/cases/generated
	signoff run signoff/gtl_top_eco.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/mutants_top_eco

# SYNTHESIS
$(ECO)/synth/gtl_top.v: $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl $(TILE)/views/gtl_tile.SS.lib
	mkdir -p $(ECO)/logs
	BLOCKS=gtl_tile BLOCK_LIBS=$(TILE)/views/gtl_tile.SS.lib \
	    $(SYNTH) gtl_top constraints/gtl_top.flow.sdc $(ECO)/synth $(ECO_RTL) 2>&1 | tee $(ECO)/logs/synth.log

# CHANGED LOGIC
# The registers whose next state changed, the new ones, and the cones of both
# as the new netlist has them, cut where the routed top already has a net of
# the same function.
$(ECO_TOP)/edits.json: $(TOP)/synth/gtl_top.v $(ECO)/synth/gtl_top.v $(TOP)/final.odb flow/top/eco_cones.py $(TILE)/views/gtl_tile.lef
	mkdir -p $(ECO_TOP)/logs
	python3 flow/top/eco_cones.py --old $(TOP)/synth/gtl_top.v --new $(ECO)/synth/gtl_top.v --match $(TOP)/final.v \
	    --lib $(EQUIV_LIBS) --block-lef $(TILE)/views/gtl_tile.lef --out $@ 2>&1 | tee $(ECO_TOP)/logs/cones.log

# ECO STAGES
# Each stage reads the one before, and the first reads the routed top of
# release 1.0.
ECO_PNR = TOP_BUILD=$(ECO_TOP) $(PNR)
# The router's Tcl has no package path of its own, so the system's tclsh
# tells where tcllib lies.
TCLLIB = $(shell echo 'puts [file dirname [file dirname [lindex [package ifneeded json [package require json]] 1]]]' | tclsh)
ECO_SETUP = $(TOP_SETUP) flow/scan.tcl tools/eco_hooks.tcl

$(ECO_TOP)/eco_edit.odb: $(TOP)/final.odb $(ECO_TOP)/edits.json $(ECO_SETUP) flow/top/eco_edit.tcl
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	TCLLIB=$(TCLLIB) ECO_START=$(TOP)/final.odb ECO_EDITS=$(ECO_TOP)/edits.json $(ECO_PNR) flow/top/eco_edit.tcl 2>&1 | tee $(ECO_TOP)/logs/eco_edit.log

# The cells that the ECO removed are written into the sign-off
# configuration as the frozen check's exceptions, which keeps the file under
# version control.
signoff/gtl_top_eco.removed.toml: $(ECO_TOP)/eco_edit.odb flow/top/eco_except.py
	python3 flow/top/eco_except.py $(ECO_TOP)/reports/eco.removed.txt --out $@

$(ECO_TOP)/eco_route.odb: $(ECO_TOP)/eco_edit.odb $(ECO_SETUP) flow/top/eco_route.tcl
	$(ECO_PNR) flow/top/eco_route.tcl 2>&1 | tee $(ECO_TOP)/logs/eco_route.log

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco_route.odb $(ECO_SETUP) flow/top/eco_finish.tcl
	$(ECO_PNR) flow/top/eco_finish.tcl 2>&1 | tee $(ECO_TOP)/logs/finish.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb flow/top/gds.py $(TILE)/final.gds $(TILE)/views/gtl_tile.lef
	$(PYTHON) flow/top/gds.py --def $(ECO_TOP)/final.def --top gtl_top --out $@ \
	    --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE)/views/gtl_tile.lef \
	    --cells $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --blocks $(TILE)/final.gds 2>&1 | tee $(ECO_TOP)/logs/gds.log

$(ECO_TOP)/reports/final.png: $(ECO_TOP)/final.odb flow/picture.tcl
	ROUTED=1 BLOCK_LEFS=$(TILE)/views/gtl_tile.lef DEF=$(ECO_TOP)/final.def IMAGE=$@ $(PICTURE) 2>&1 | tee $(ECO_TOP)/logs/final.picture.log

$(ECO_TOP)/reports/final.clocks.%.rpt: $(ECO_TOP)/final.odb $(TOP_SETUP) flow/clocks.tcl flow/top/clocks.tcl
	CORNER=$* STAGE=final $(ECO_PNR) flow/top/clocks.tcl 2>&1 | tee $(ECO_TOP)/logs/final.clocks.$*.log

# START
# The ECO starts from the routed top of release 1.0 exactly as signed off in
# run r10, which the digest of its DEF confirms.
.PHONY: eco-start
eco-start: $(TOP)/final.odb
	@if sha256sum --check --status eco/start.sha256; then \
	    echo "eco-start: PASS, the rebuilt top of release 1.0 equals run r10's"; \
	else \
	    echo "eco-start: FAIL, $(TOP)/final.def differs from run r10's"; exit 1; \
	fi

# VIEWS
# The ECO top's views, from the same scripts as release 1.0's, go to
# build/views/gtl_top_eco under the design's own names. Its LEF must equal
# release 1.0's, since pins, outline and grid are kept.
ECO_VIEWS = $(VIEWS)/gtl_top_eco
ECO_VIEW_WORK = $(VIEWS)/work/gtl_top_eco
ECO_VIEW_PNR = VIEW_SET=gtl_top_eco LEVEL=top $(VIEW_PNR)
ECO_VIEW_FILES = $(ECO_VIEWS)/gtl_top.gds $(ECO_VIEWS)/gtl_top.lef $(ECO_VIEW_WORK)/lef.checked $(ECO_VIEW_WORK)/lef.same \
	$(ECO_VIEWS)/gtl_top.v $(ECO_VIEWS)/gtl_top.pg.v $(ECO_VIEWS)/gtl_top.spef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/gtl_top.$(corner).lib) \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(ECO_VIEWS)/gtl_top.liberty.$(corner).rpt) \
	$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/gtl_top.$(mode).sdc $(ECO_VIEWS)/gtl_top.sdc.$(mode).rpt)

.PHONY: views-eco
views: views-eco
views-eco: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/gtl_top.gds: $(call view_input,$(ECO_TOP)/final.gds)
	mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(ECO_VIEWS)/gtl_top.spef: $(call view_input,$(ECO_TOP)/final.odb) flow/views/spef.tcl $(VIEW_TCL) | $(VIEWS)/logs
	$(ECO_VIEW_PNR) flow/views/spef.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.spef.log

$(ECO_VIEWS)/gtl_top.lef $(ECO_VIEWS)/gtl_top.v $(ECO_VIEWS)/gtl_top.pg.v $(ECO_VIEW_WORK)/gtl_top.pins.txt &: \
        $(call view_input,$(ECO_TOP)/final.odb) flow/views/abstract.tcl $(VIEW_TCL) | $(VIEWS)/logs
	$(ECO_VIEW_PNR) flow/views/abstract.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.abstract.log

$(ECO_VIEW_WORK)/lef.checked: $(ECO_VIEWS)/gtl_top.lef $(ECO_VIEW_WORK)/gtl_top.pins.txt flow/views/check_lef.tcl | $(VIEWS)/logs
	$(ECO_VIEW_PNR) flow/views/check_lef.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.check_lef.log
	touch $@

$(ECO_VIEW_WORK)/lef.same: $(ECO_VIEWS)/gtl_top.lef $(VIEWS)/gtl_top/gtl_top.lef
	@if cmp -s $^; then echo "views-lef gtl_top_eco: PASS, equal to release 1.0's"; \
	else echo "views-lef gtl_top_eco: FAIL, differs from release 1.0's"; diff $^ | head -20; exit 1; fi
	touch $@

$(ECO_VIEWS)/gtl_top.%.sdc $(ECO_VIEW_WORK)/gtl_top.%.source.txt: \
        $(call view_input,$(ECO_TOP)/final.odb) $(ECO_VIEWS)/gtl_top.spef constraints/gtl_top.%.sdc flow/views/sdc.tcl $(VIEW_TCL) \
        $(call view_input,build/gtl_tile/views/gtl_tile.SS.lib) | $(VIEWS)/logs
	MODE=$* $(ECO_VIEW_PNR) flow/views/sdc.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.sdc.$*.log

$(ECO_VIEWS)/gtl_top.sdc.%.rpt: $(ECO_VIEWS)/gtl_top.%.sdc $(ECO_VIEW_WORK)/gtl_top.%.source.txt flow/views/check_sdc.tcl | $(VIEWS)/logs
	MODE=$* $(ECO_VIEW_PNR) flow/views/check_sdc.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.check_sdc.$*.log

define eco_view_corner
$(ECO_VIEWS)/gtl_top.$(1).lib $(ECO_VIEW_WORK)/gtl_top.model.$(1).plain.sdc &: \
        $(call view_input,$(ECO_TOP)/final.odb) $(ECO_VIEWS)/gtl_top.spef constraints/gtl_top.func.sdc flow/views/liberty.tcl $(VIEW_TCL) \
        $(call view_input,build/gtl_tile/views/gtl_tile.$(1).lib) | $(VIEWS)/logs
	CORNER=$(1) $(ECO_VIEW_PNR) flow/views/liberty.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.liberty.$(1).log

$(ECO_VIEW_WORK)/gtl_top.probe.$(1).txt $(ECO_VIEW_WORK)/gtl_top.probe.$(1).sdc &: \
        $(ECO_VIEW_WORK)/gtl_top.model.$(1).plain.sdc flow/views/probe.tcl | $(VIEWS)/logs
	CORNER=$(1) $(ECO_VIEW_PNR) flow/views/probe.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.probe.$(1).log

$(ECO_VIEWS)/gtl_top.liberty.$(1).rpt: $(ECO_VIEWS)/gtl_top.$(1).lib $(ECO_VIEW_WORK)/gtl_top.probe.$(1).txt flow/views/check_liberty.tcl | $(VIEWS)/logs
	CORNER=$(1) $(ECO_VIEW_PNR) flow/views/check_liberty.tcl 2>&1 | tee $(VIEWS)/logs/top_eco.check_liberty.$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_corner,$(corner))))

.SECONDARY: $(ECO_VIEW_WORK)/gtl_top.pins.txt $(foreach mode,$(VIEW_MODES),$(ECO_VIEW_WORK)/gtl_top.$(mode).source.txt) \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_WORK)/gtl_top.model.$(corner).plain.sdc) \
    $(foreach corner,$(VIEW_CHECK_CORNERS),$(ECO_VIEW_WORK)/gtl_top.probe.$(corner).txt $(ECO_VIEW_WORK)/gtl_top.probe.$(corner).sdc)

# PICTURES
# The middle of the north strip with the ECO's cells marked, and the routed
# ECO top, for the run records.
.PHONY: eco-pictures
eco-pictures: runs/img/gtl_top_eco_north.png runs/img/gtl_top_eco_final.png

$(ECO_TOP)/reports/north_strip.png: $(ECO_TOP)/final.odb flow/top/eco_picture.tcl
	BLOCK_LEFS=$(TILE)/views/gtl_tile.lef DEF=$(ECO_TOP)/final.def IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init -no_splash flow/top/eco_picture.tcl \
	    2>&1 | tee $(ECO_TOP)/logs/north_strip.log

runs/img/gtl_top_eco_north.png: $(ECO_TOP)/reports/north_strip.png
	mkdir -p runs/img
	magick $< -colors 48 PNG8:$@

runs/img/gtl_top_eco_final.png: $(ECO_TOP)/reports/final.png
	mkdir -p runs/img
	magick $< -colors 48 PNG8:$@
