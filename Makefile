include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

RTL = rtl/gtl_pkg.sv $(filter-out rtl/gtl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT = flow/asap7.tcl flow/checks.tcl flow/scan.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit -no_init -no_splash flow/picture.tcl

.PHONY: all synth floorplan place report views equiv
all: tile top
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
report: tile-report top-report
views: tile-views
equiv: tile-equiv

# TILE
TILE = build/gtl_tile
TILE_SDC = constraints/gtl_tile.flow.sdc constraints/gtl_tile.func.sdc
TILE_SETUP = $(KIT) flow/tile/config.tcl flow/tile/setup.tcl $(TILE_SDC)
TILE_VIEWS = $(foreach corner,SS TT FF,$(TILE)/views/gtl_tile.$(corner).lib)

.PHONY: tile tile-synth tile-floorplan tile-place tile-report tile-views tile-equiv
tile: tile-report tile-views tile-equiv
tile-synth: $(TILE)/synth/gtl_tile.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-report: $(TILE)/reports/place.timing.rpt $(TILE)/reports/place.png
tile-views: $(TILE_VIEWS) $(TILE)/views/gtl_tile.lef

$(TILE)/synth/gtl_tile.v: $(RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(TILE)/logs
	$(SYNTH) gtl_tile constraints/gtl_tile.flow.sdc $(TILE)/synth $(RTL) 2>&1 | tee $(TILE)/logs/synth.log

$(TILE)/floorplan.odb: $(TILE)/synth/gtl_tile.v $(TILE_SETUP) flow/pins.tcl flow/tile/floorplan.tcl flow/tile/scan_swap.tcl flow/tile/pins.tcl flow/tile/pdn.tcl
	$(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/floorplan.log

$(TILE)/place.odb: $(TILE)/floorplan.odb $(TILE_SETUP) flow/tile/place.tcl flow/tile/scan_stitch.tcl
	$(PNR) flow/tile/place.tcl 2>&1 | tee $(TILE)/logs/place.log

$(TILE)/reports/place.timing.rpt: $(TILE)/place.odb $(TILE_SETUP) flow/report.tcl flow/tile/report.tcl
	$(PNR) flow/tile/report.tcl 2>&1 | tee $(TILE)/logs/report.log

$(TILE)/reports/place.png: $(TILE)/place.odb flow/picture.tcl
	DEF=$(TILE)/place.def IMAGE=$@ $(PICTURE) 2>&1 | tee $(TILE)/logs/picture.log

tile-equiv: $(TILE)/equiv/equivalent

$(TILE)/equiv/equivalent: $(TILE)/place.odb $(RTL) $(KIT) flow/tile/config.tcl flow/tile/setup.tcl flow/tile/equiv.tcl tools/tools.mk
	$(PNR) flow/tile/equiv.tcl 2>&1 | tee $(TILE)/logs/equiv_netlist.log
	$(call equiv,gtl_tile,$(TILE)/equiv,$(TILE)/synth/stages,'clk') 2>&1 | tee $(TILE)/logs/equiv.log
	touch $@

# Each corner's view comes from a session of its own.
$(TILE)/views/gtl_tile.%.lib: $(TILE)/place.odb $(KIT) flow/tile/config.tcl constraints/gtl_tile.func.sdc flow/tile/views.tcl
	CORNER=$* $(PNR) flow/tile/views.tcl 2>&1 | tee $(TILE)/logs/views.$*.log

$(TILE)/views/gtl_tile.lef: $(TILE)/views/gtl_tile.SS.lib

# TOP
TOP = build/gtl_top
TOP_SDC = constraints/gtl_top.flow.sdc constraints/gtl_top.func.sdc
TOP_SETUP = $(KIT) flow/top/config.tcl flow/top/setup.tcl $(TOP_SDC) $(TILE)/views/gtl_tile.SS.lib

.PHONY: top top-synth top-floorplan top-place top-report
top: top-report
top-synth: $(TOP)/synth/gtl_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-report: $(TOP)/reports/place.timing.rpt $(TOP)/reports/place.png

$(TOP)/synth/gtl_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(TILE)/views/gtl_tile.SS.lib
	mkdir -p $(TOP)/logs
	BLOCKS=gtl_tile BLOCK_LIBS=$(TILE)/views/gtl_tile.SS.lib \
	    $(SYNTH) gtl_top constraints/gtl_top.flow.sdc $(TOP)/synth $(RTL) 2>&1 | tee $(TOP)/logs/synth.log

$(TOP)/floorplan.odb: $(TOP)/synth/gtl_top.v $(TOP_SETUP) $(TILE)/views/gtl_tile.lef flow/pins.tcl flow/top/floorplan.tcl flow/tile/scan_swap.tcl flow/top/pins.tcl flow/top/pdn.tcl
	$(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/floorplan.log

$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP_SETUP) flow/top/place.tcl flow/top/scan_stitch.tcl
	$(PNR) flow/top/place.tcl 2>&1 | tee $(TOP)/logs/place.log

$(TOP)/reports/place.timing.rpt: $(TOP)/place.odb $(TOP_SETUP) flow/report.tcl flow/top/report.tcl
	$(PNR) flow/top/report.tcl 2>&1 | tee $(TOP)/logs/report.log

$(TOP)/reports/place.png: $(TOP)/place.odb flow/picture.tcl
	BLOCK_LEFS=$(TILE)/views/gtl_tile.lef DEF=$(TOP)/place.def IMAGE=$@ $(PICTURE) 2>&1 | tee $(TOP)/logs/picture.log
