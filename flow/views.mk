# HAND-OFF VIEWS
# The views of the tile and of both tops go to build/views/gtl_tile,
# build/views/gtl_top and build/views/gtl_top_4x2, each with the reports of
# its checks. work/ holds what the checks compare.
# The 2x4 top's views come from build/gtl_top, or from VIEW_TOP_BUILD, and
# the 4x2 top's from build/gtl_top_4x2, or from VIEW_TOP4_BUILD.
VIEWS = build/views
VIEW_CORNERS = SS TT FF
VIEW_CHECK_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LEVELS = tile top top_4x2
VIEW_TCL = flow/views/common.tcl $(KIT)
VIEW_THREADS ?= 4
VIEW_PNR = THREADS=$(VIEW_THREADS) VIEW_ROOT=$(VIEWS) $(PNR)
VIEW_TOP_BUILD ?= build/gtl_top
VIEW_TOP4_BUILD ?= build/gtl_top_4x2
view_build = $(if $(filter top,$(1)),$(VIEW_TOP_BUILD),$(if $(filter top_4x2,$(1)),$(VIEW_TOP4_BUILD),build/gtl_$(1)))

# 4x2 TOP
# The 4x2 top is the design gtl_top in another arrangement, so its scripts run
# as the top with TOP_LEVEL naming the arrangement, and take the top's
# constraints and the tile's models. Its views carry the arrangement's name,
# while the LEF macro, the netlist module and the Liberty cell stay gtl_top.
view_env = $(if $(filter top_4x2,$(1)),LEVEL=top VIEW_SET=gtl_top_4x2 TOP_LEVEL=gtl_top_4x2,LEVEL=$(1))
view_design = $(if $(filter top_4x2,$(1)),gtl_top,gtl_$(1))
view_tile_lib = $(if $(filter top top_4x2,$(1)),$(call view_input,build/gtl_tile/views/gtl_tile.$(2).lib))

# An existing layout is taken as it stands, under its absolute name, which has
# no rule, so that a flow script newer than the layout never starts a rebuild.
# A missing one is built by the flow.
view_input = $(if $(wildcard $(1)),$(abspath $(1)),$(1))

.PHONY: views views-bad $(addprefix views-,$(VIEW_LEVELS))

$(VIEWS)/logs:
	mkdir -p $@

views: $(addprefix views-,$(VIEW_LEVELS)) $(VIEWS)/manifest.txt $(VIEWS)/work/gtl_top/lef.same

# RELEASED TOP LEF
# The top keeps the pins, pin order, outline and grid of release 1.3, so its
# LEF must equal that release's byte for byte. The digest is sha256sum's of
# build/views/gtl_top/gtl_top.lef from run r14 (commit 2c562af, release 1.1),
# which equalled release 1.0's, and which releases 1.2 (commit 9472ded) and
# 1.3 (commit 86c7317) kept.
TOP_LEF_SHA256 = fe14657e57c7f0a4e460609e30280fb73c95f62d5db727bf6311be32198b8327

define check_top_lef
	@digest=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ "$$digest" = "$(TOP_LEF_SHA256)" ]; then echo "views-lef-release gtl_top: PASS, equal to release 1.3's"; \
	else echo "views-lef-release gtl_top: FAIL, $(1) differs from release 1.3's (sha256 $$digest)"; exit 1; fi
endef

$(VIEWS)/work/gtl_top/lef.same: $(VIEWS)/gtl_top/gtl_top.lef
	$(call check_top_lef,$<)
	touch $@

define view_level
VIEWS_$(1) = $(VIEWS)/gtl_$(1)/gtl_$(1).gds $(VIEWS)/gtl_$(1)/gtl_$(1).lef $(VIEWS)/work/gtl_$(1)/lef.checked \
    $(VIEWS)/gtl_$(1)/gtl_$(1).v $(VIEWS)/gtl_$(1)/gtl_$(1).pg.v $(VIEWS)/gtl_$(1)/gtl_$(1).spef \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gtl_$(1)/gtl_$(1).$(corner).lib) \
    $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS)/gtl_$(1)/gtl_$(1).liberty.$(corner).rpt) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/gtl_$(1)/gtl_$(1).$(mode).sdc $(VIEWS)/gtl_$(1)/gtl_$(1).sdc.$(mode).rpt)

views-$(1): $$(VIEWS_$(1))

$(VIEWS)/gtl_$(1)/gtl_$(1).gds: $(call view_input,$(call view_build,$(1))/final.gds)
	mkdir -p $$(@D)
	ln -f $$< $$@ 2>/dev/null || cp $$< $$@

$(VIEWS)/gtl_$(1)/gtl_$(1).spef: $(call view_input,$(call view_build,$(1))/final.odb) flow/views/spef.tcl $(VIEW_TCL) | $(VIEWS)/logs
	$(call view_env,$(1)) VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/spef.tcl 2>&1 | tee $(VIEWS)/logs/$(1).spef.log

$(VIEWS)/gtl_$(1)/gtl_$(1).lef $(VIEWS)/gtl_$(1)/gtl_$(1).v $(VIEWS)/gtl_$(1)/gtl_$(1).pg.v $(VIEWS)/work/gtl_$(1)/gtl_$(1).pins.txt &: \
        $(call view_input,$(call view_build,$(1))/final.odb) flow/views/abstract.tcl $(VIEW_TCL) | $(VIEWS)/logs
	$(call view_env,$(1)) VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/abstract.tcl 2>&1 | tee $(VIEWS)/logs/$(1).abstract.log

$(VIEWS)/work/gtl_$(1)/lef.checked: $(VIEWS)/gtl_$(1)/gtl_$(1).lef $(VIEWS)/work/gtl_$(1)/gtl_$(1).pins.txt flow/views/check_lef.tcl | $(VIEWS)/logs
	$(call view_env,$(1)) $(VIEW_PNR) flow/views/check_lef.tcl 2>&1 | tee $(VIEWS)/logs/$(1).check_lef.log
	touch $$@

$(VIEWS)/gtl_$(1)/gtl_$(1).%.sdc $(VIEWS)/work/gtl_$(1)/gtl_$(1).%.source.txt: \
        $(call view_input,$(call view_build,$(1))/final.odb) $(VIEWS)/gtl_$(1)/gtl_$(1).spef constraints/$(call view_design,$(1)).%.sdc flow/views/sdc.tcl \
        $(VIEW_TCL) $(call view_tile_lib,$(1),SS) | $(VIEWS)/logs
	$(call view_env,$(1)) MODE=$$* VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/sdc.tcl 2>&1 | tee $(VIEWS)/logs/$(1).sdc.$$*.log

$(VIEWS)/gtl_$(1)/gtl_$(1).sdc.%.rpt: $(VIEWS)/gtl_$(1)/gtl_$(1).%.sdc $(VIEWS)/work/gtl_$(1)/gtl_$(1).%.source.txt flow/views/check_sdc.tcl | $(VIEWS)/logs
	$(call view_env,$(1)) MODE=$$* VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/check_sdc.tcl 2>&1 | tee $(VIEWS)/logs/$(1).check_sdc.$$*.log
endef

# Each corner's model and its check run in sessions of their own.
define view_corner
$(VIEWS)/gtl_$(1)/gtl_$(1).$(2).lib $(VIEWS)/work/gtl_$(1)/gtl_$(1).model.$(2).plain.sdc &: \
        $(call view_input,$(call view_build,$(1))/final.odb) $(VIEWS)/gtl_$(1)/gtl_$(1).spef constraints/$(call view_design,$(1)).func.sdc \
        flow/views/liberty.tcl $(VIEW_TCL) $(call view_tile_lib,$(1),$(2)) | $(VIEWS)/logs
	$(call view_env,$(1)) CORNER=$(2) VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/liberty.tcl 2>&1 | tee $(VIEWS)/logs/$(1).liberty.$(2).log

$(VIEWS)/work/gtl_$(1)/gtl_$(1).probe.$(2).txt $(VIEWS)/work/gtl_$(1)/gtl_$(1).probe.$(2).sdc &: \
        $(VIEWS)/work/gtl_$(1)/gtl_$(1).model.$(2).plain.sdc flow/views/probe.tcl | $(VIEWS)/logs
	$(call view_env,$(1)) CORNER=$(2) VIEW_BUILD=$(call view_build,$(1)) $(VIEW_PNR) flow/views/probe.tcl 2>&1 | tee $(VIEWS)/logs/$(1).probe.$(2).log

$(VIEWS)/gtl_$(1)/gtl_$(1).liberty.$(2).rpt: $(VIEWS)/gtl_$(1)/gtl_$(1).$(2).lib $(VIEWS)/work/gtl_$(1)/gtl_$(1).probe.$(2).txt flow/views/check_liberty.tcl | $(VIEWS)/logs
	$(call view_env,$(1)) CORNER=$(2) $(VIEW_PNR) flow/views/check_liberty.tcl 2>&1 | tee $(VIEWS)/logs/$(1).check_liberty.$(2).log
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner)))))

# What the checks compare is kept between runs.
.SECONDARY: $(foreach level,$(VIEW_LEVELS),$(VIEWS)/work/gtl_$(level)/gtl_$(level).pins.txt \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/work/gtl_$(level)/gtl_$(level).$(mode).source.txt) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/work/gtl_$(level)/gtl_$(level).model.$(corner).plain.sdc) \
    $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEWS)/work/gtl_$(level)/gtl_$(level).probe.$(corner).txt $(VIEWS)/work/gtl_$(level)/gtl_$(level).probe.$(corner).sdc))

# MANIFEST
$(VIEWS)/manifest.txt: $(foreach level,$(VIEW_LEVELS),$(VIEWS_$(level)))
	{ printf '%-8s %-18s %s\n' level view path; \
	  for entry in $(foreach level,$(VIEW_LEVELS),$(level):$(call view_build,$(level))); do \
	    level=$${entry%%:*}; layout=$${entry#*:}; \
	    dir=$(VIEWS)/gtl_$$level; name=gtl_$$level; \
	    printf '%-8s %-18s %s\n' $$level layout $$layout $$level GDS $$dir/$$name.gds $$level LEF $$dir/$$name.lef \
	        $$level netlist $$dir/$$name.v $$level "netlist, supplies" $$dir/$$name.pg.v \
	        $$level "SPEF, all corners" $$dir/$$name.spef; \
	    for corner in $(VIEW_CORNERS); do printf '%-8s %-18s %s\n' $$level "Liberty $$corner" $$dir/$$name.$$corner.lib; done; \
	    for mode in $(VIEW_MODES); do printf '%-8s %-18s %s\n' $$level "SDC $$mode" $$dir/$$name.$$mode.sdc; done; \
	    for corner in $(VIEW_CHECK_CORNERS); do printf '%-8s %-18s %s\n' $$level "Liberty check $$corner" $$dir/$$name.liberty.$$corner.rpt; done; \
	    for mode in $(VIEW_MODES); do printf '%-8s %-18s %s\n' $$level "SDC check $$mode" $$dir/$$name.sdc.$$mode.rpt; done; \
	  done; } > $@
	cat $@

# BAD INPUTS
# Each check must fail on a copy of a tile view with one fault: a Liberty
# without one setup arc, an SDC with one input delay moved by 50 ps, and a LEF
# without one pin. The top's LEF with one pin removed must differ from release
# 1.3's. The target passes only if all four fail as they should.
VIEWS_BAD = $(VIEWS)/bad
views-bad: views-tile views-top $(VIEWS)/work/gtl_tile/gtl_tile.func.source.txt $(VIEWS)/work/gtl_tile/gtl_tile.probe.SS.txt $(VIEWS)/work/gtl_tile/gtl_tile.pins.txt
	mkdir -p $(VIEWS_BAD)
	python3 flow/views/break.py lib $(VIEWS)/gtl_tile/gtl_tile.SS.lib $(VIEWS_BAD)/gtl_tile.SS.lib
	! VIEW_LIB=$(VIEWS_BAD)/gtl_tile.SS.lib VIEW_REPORT=$(VIEWS_BAD)/gtl_tile.liberty.SS.rpt LEVEL=tile CORNER=SS \
	    $(VIEW_PNR) flow/views/check_liberty.tcl 2>&1 | tee $(VIEWS_BAD)/liberty.log
	grep -q '^views-liberty gtl_tile SS: FAIL 1 misses' $(VIEWS_BAD)/liberty.log
	python3 flow/views/break.py sdc $(VIEWS)/gtl_tile/gtl_tile.func.sdc $(VIEWS_BAD)/gtl_tile.func.sdc
	! VIEW_SDC=$(VIEWS_BAD)/gtl_tile.func.sdc VIEW_REPORT=$(VIEWS_BAD)/gtl_tile.sdc.func.rpt LEVEL=tile MODE=func \
	    $(VIEW_PNR) flow/views/check_sdc.tcl 2>&1 | tee $(VIEWS_BAD)/sdc.log
	grep -q '^views-sdc gtl_tile func: FAIL [0-9]* differences' $(VIEWS_BAD)/sdc.log
	python3 flow/views/break.py lef $(VIEWS)/gtl_tile/gtl_tile.lef $(VIEWS_BAD)/gtl_tile.lef
	! VIEW_LEF=$(VIEWS_BAD)/gtl_tile.lef LEVEL=tile $(VIEW_PNR) flow/views/check_lef.tcl 2>&1 | tee $(VIEWS_BAD)/lef.log
	grep -q '^views-lef gtl_tile: FAIL 1 misses, first: pin .* missing' $(VIEWS_BAD)/lef.log
	python3 flow/views/break.py lef $(VIEWS)/gtl_top/gtl_top.lef $(VIEWS_BAD)/gtl_top.lef
	! $(MAKE) --no-print-directory views-lef-release LEF_RELEASE_INPUT=$(VIEWS_BAD)/gtl_top.lef 2>&1 | tee $(VIEWS_BAD)/lef_release.log
	grep -q '^views-lef-release gtl_top: FAIL' $(VIEWS_BAD)/lef_release.log
	grep -h ': FAIL' $(VIEWS_BAD)/liberty.log $(VIEWS_BAD)/sdc.log $(VIEWS_BAD)/lef.log $(VIEWS_BAD)/lef_release.log

.PHONY: views-lef-release
LEF_RELEASE_INPUT ?= $(VIEWS)/gtl_top/gtl_top.lef
views-lef-release:
	$(call check_top_lef,$(LEF_RELEASE_INPUT))

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL :=
