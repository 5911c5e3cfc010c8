# OWN CHECKS
# Targets that the sign-off command does not measure. Each prints one summary
# line, and fails on a miss, a missing input or a line it cannot read.
CHECKS = build/checks_own
CHECK_THREADS = 4
LEVEL ?= tile
LEVEL_DIR = build/gtl_$(LEVEL)
CHECK_STAGES = final route grt cts place

# LEVELS
# LEVEL is tile, top (two rows of four tiles) or top_4x2 (four rows of two).
# Both tops take the top's netlist and layout settings, and the settings read
# the arrangement that TOP_LEVEL names. The targets that judge the tile and
# the top together judge the 2x4 top unless LEVEL is top_4x2, and write the
# 4x2's results under its own folder.
LEVELS = tile top top_4x2
LEVEL_DESIGN = $(if $(filter tile,$(LEVEL)),tile,top)
TOP_CHECKED = $(if $(filter top_4x2,$(LEVEL)),top_4x2,top)
TOP_ARRANGEMENT = gtl_$(TOP_CHECKED)
TOP_CHECKS = $(if $(filter top_4x2,$(LEVEL)),$(CHECKS)/top_4x2,$(CHECKS))
TOP_LABEL = $(if $(filter top_4x2,$(LEVEL)), top_4x2)

# JUDGED TOP
# The top's checks read the layout, netlists and list of used spares of the
# top's own build, and TOP_FINAL, or a LEVEL_DIR given on the command line,
# points them at another. TOP_PLACED is the build that placed the top's
# cells. A build with no spare in use has no list.
TOP_FINAL ?= build/gtl_$(TOP_CHECKED)
TOP_PLACED ?= $(TOP_FINAL)
TOP_SPARES_USED ?= $(wildcard $(TOP_FINAL)/spares_used.txt)
FINAL_DIR = $(if $(and $(filter top,$(LEVEL)),$(filter-out command line,$(origin LEVEL_DIR))),$(TOP_FINAL),$(LEVEL_DIR))

# The newest of a level's stage files of one kind, or nothing.
newest_stage_file = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).$(2))) 2>/dev/null))

# Runs a check with its full output in LOG, prints the log's faults and
# summary, and leaves the outcome in status. A run that ends without a summary
# fails. $(call run_check,NAME,LOG,COMMAND)
run_check = mkdir -p "$$(dirname $(2))"; $(3) > $(2) 2>&1 || status=1; \
	grep -E '^(FAULT|UNKNOWN|$(1))' $(2) || true; \
	if ! grep -qE '^$(1).*: PASS' $(2); then status=1; fi; \
	if ! grep -qE '^$(1).*: (PASS|FAIL)' $(2); then echo "$(1): FAIL, the check stopped, see $(2)"; fi

check_level = $(if $(filter $(LEVELS),$(LEVEL)),,$(error LEVEL must be one of $(LEVELS)))

.PHONY: check-floorplan check-slvt scan-shift four-state four-state-final flat-timing flat-timing-trial ir-maps ir-maps-redraw \
	ir-maps-trial ir-pictures checks-bad

# FLOORPLAN AND SCAN
# The placed database, and the routed one as well where it exists.
FLOORPLAN_DB ?= $(LEVEL_DIR)/place.odb
FLOORPLAN_ROUTED ?= $(firstword $(wildcard $(FINAL_DIR)/final.odb $(FINAL_DIR)/route.odb))
FLOORPLAN_CONFIG ?= flow/$(LEVEL_DESIGN)/config.tcl
FLOORPLAN_SYNTH ?= $(LEVEL_DIR)/synth/gtl_$(LEVEL_DESIGN).v
FLOORPLAN_USED ?= $(SPARES_USED)

check-floorplan:
	$(check_level)
	@status=0; \
	for db in $(FLOORPLAN_DB) $(FLOORPLAN_ROUTED); do \
	    $(call run_check,check-floorplan,$(CHECKS)/$(LEVEL)/floorplan.$$(basename $$db).log,\
	        LEVEL=$(LEVEL) TOP_LEVEL=$(TOP_ARRANGEMENT) DB=$$db CONFIG=$(FLOORPLAN_CONFIG) SYNTH=$(FLOORPLAN_SYNTH) \
	        USED_LIST=$(FLOORPLAN_USED) THREADS=$(CHECK_THREADS) REPORT=$(CHECKS)/$(LEVEL)/floorplan.$$(basename $$db).rpt \
	        $(PNR) checks/floorplan.tcl); \
	done; \
	exit $$status

# SLVT SHARE
# At the top, the tile's own count is taken first, for the whole design.
SLVT_DB ?= $(call newest_stage_file,$(FINAL_DIR),odb)
SLVT_TILE_DB ?= $(call newest_stage_file,$(TILE),odb)
SLVT_TILE_DIR = $(if $(filter top_4x2,$(LEVEL)),$(CHECKS)/top_4x2/tile,$(CHECKS)/tile)
SLVT_USED ?= $(SPARES_USED)

check-slvt:
	$(check_level)
	@status=0; \
	if [ -z "$(SLVT_DB)" ]; then echo "check-slvt $(LEVEL): FAIL, no database in $(FINAL_DIR)"; exit 1; fi; \
	if [ $(LEVEL) != tile ]; then \
	    mkdir -p $(SLVT_TILE_DIR); \
	    LEVEL=tile DB=$(SLVT_TILE_DB) REPORT=$(SLVT_TILE_DIR)/slvt.rpt THREADS=$(CHECK_THREADS) \
	        $(PNR) checks/slvt.tcl > $(SLVT_TILE_DIR)/slvt.log 2>&1 || grep "^check-slvt" $(SLVT_TILE_DIR)/slvt.log; \
	fi; \
	$(call run_check,check-slvt,$(CHECKS)/$(LEVEL)/slvt.log,\
	    LEVEL=$(LEVEL) DB=$(SLVT_DB) REPORT=$(CHECKS)/$(LEVEL)/slvt.rpt TILE_REPORT=$(SLVT_TILE_DIR)/slvt.rpt \
	    USED_LIST=$(SLVT_USED) THREADS=$(CHECK_THREADS) $(PNR) checks/slvt.tcl); \
	exit $$status

# SCAN SHIFT
# The chain lengths to expect are those that the last stitch step logged,
# which is the restitch along the clock tree.
SCAN_NETLIST ?= $(call newest_stage_file,$(FINAL_DIR),v)
SCAN_TILE_NETLIST ?= $(call newest_stage_file,$(TILE),v)
SCAN_TOP_LOG ?= $(TOP_PLACED)/logs/place.log
SCAN_USED ?= $(SPARES_USED)

scan-shift:
	$(check_level)
	@status=0; \
	$(call run_check,scan-shift,$(CHECKS)/$(LEVEL)/scan_shift.log,\
	    python3 checks/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST) \
	    --tile-log $(TILE)/logs/cts.log --top-log $(SCAN_TOP_LOG) $(if $(SCAN_USED),--used $(SCAN_USED)) \
	    --folder $(CHECKS)/$(LEVEL)/scan_shift --sim "$(GATE_SIM)"); \
	exit $$status

# FOUR-STATE RESET
FOUR_STATE_NETLIST ?= $(FINAL_DIR)/synth/gtl_$(LEVEL_DESIGN).v
FOUR_STATE_TILE_NETLIST ?= $(TILE)/synth/gtl_tile.v

four-state:
	$(check_level)
	@status=0; \
	$(call run_check,four-state,$(CHECKS)/$(LEVEL)/four_state.log,\
	    python3 checks/four_state.py --level $(LEVEL) --netlist $(FOUR_STATE_NETLIST) \
	    --tile-netlist $(FOUR_STATE_TILE_NETLIST) --folder $(CHECKS)/$(LEVEL)/four_state --sim "$(GATE_SIM)"); \
	exit $$status

# The top's final netlist with the tile's, since the synthesized netlist has
# no spares, and in the final one the spare flops in use are live.
FOUR_STATE_FINAL_NETLIST ?= $(TOP_FINAL)/final.v
FOUR_STATE_FINAL_TILE_NETLIST ?= $(TILE)/final.v
FOUR_STATE_FINAL_USED ?= $(TOP_SPARES_USED)

four-state-final:
	@status=0; \
	$(call run_check,four-state,$(CHECKS)/$(TOP_CHECKED)/four_state_final.log,\
	    python3 checks/four_state.py --level $(TOP_CHECKED) --label "on $(notdir $(FOUR_STATE_FINAL_NETLIST))" \
	    --netlist $(FOUR_STATE_FINAL_NETLIST) --tile-netlist $(FOUR_STATE_FINAL_TILE_NETLIST) \
	    $(if $(FOUR_STATE_FINAL_USED),--used $(FOUR_STATE_FINAL_USED)) \
	    --folder $(CHECKS)/$(TOP_CHECKED)/four_state_final --sim "$(GATE_SIM)"); \
	exit $$status

# FLAT TIMING
# Both levels' final netlists and parasitics, one corner a session.
FLAT_TILE_NETLIST ?= $(TILE)/final.v
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/final.v
FLAT_TILE_SPEF ?= $(TILE)/final.spef
FLAT_TOP_SPEF ?= $(TOP_FINAL)/final.spef
FLAT_TOP_USED ?= $(TOP_SPARES_USED)
FLAT_SDC ?= constraints/gtl_top.func.sdc
FLAT_CLOCKS ?= propagated
FLAT_DIR ?= $(TOP_CHECKS)/flat
FLAT_INPUTS = $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF) $(FLAT_SDC)

flat-timing:
	@missing="$(filter-out $(wildcard $(FLAT_INPUTS)),$(FLAT_INPUTS))"; \
	if [ -n "$$missing" ]; then echo "flat-timing$(TOP_LABEL): FAIL, missing $$missing"; exit 1; fi; \
	mkdir -p $(FLAT_DIR); \
	status=0; \
	for corner in SS FF; do \
	    CORNER=$$corner TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    TILE_SPEF=$(FLAT_TILE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) SDC=$(FLAT_SDC) CLOCKS=$(FLAT_CLOCKS) \
	    USED_LIST=$(FLAT_TOP_USED) REPORT=$(FLAT_DIR)/$$corner.rpt THREADS=$(CHECK_THREADS) \
	        $(PNR) checks/flat_timing.tcl > $(FLAT_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -q "^flat-timing $$corner: PASS" $(FLAT_DIR)/$$corner.log || status=1; \
	    line=$$(grep -h "^flat-timing $$corner: " $(FLAT_DIR)/$$corner.log | sed 's/^flat-timing //; s/, see .*//'); \
	    result="$$result$${result:+; }$${line:-$$corner: stopped, see $(FLAT_DIR)/$$corner.log}"; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat-timing$(TOP_LABEL): PASS ($$result)"; else echo "flat-timing$(TOP_LABEL): FAIL ($$result)"; fi; \
	exit $$status

# Before routing: the placed netlists with parasitics estimated from the
# placement, and ideal clocks.
FLAT_TRIAL_DIR = $(TOP_CHECKS)/flat/placed
FLAT_TRIAL_TOP_DB ?= $(TOP_PLACED)/place.odb

flat-timing-trial:
	@mkdir -p $(FLAT_TRIAL_DIR); \
	DB=$(TILE)/place.odb SPEF=$(FLAT_TRIAL_DIR)/gtl_tile.spef NETLIST=$(FLAT_TRIAL_DIR)/gtl_tile.v THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/estimate_spef.tcl > $(FLAT_TRIAL_DIR)/estimate_tile.log 2>&1 \
	    || { echo "flat-timing$(TOP_LABEL): FAIL, no estimate for the tile, see $(FLAT_TRIAL_DIR)/estimate_tile.log"; exit 1; }; \
	DB=$(FLAT_TRIAL_TOP_DB) BLOCK_LIB=$(TILE)/views/gtl_tile.SS.lib SPEF=$(FLAT_TRIAL_DIR)/gtl_top.spef \
	    NETLIST=$(FLAT_TRIAL_DIR)/gtl_top.v THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/estimate_spef.tcl > $(FLAT_TRIAL_DIR)/estimate_top.log 2>&1 \
	    || { echo "flat-timing$(TOP_LABEL): FAIL, no estimate for the top, see $(FLAT_TRIAL_DIR)/estimate_top.log"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_TRIAL_DIR) FLAT_CLOCKS=ideal \
	    FLAT_TILE_NETLIST=$(FLAT_TRIAL_DIR)/gtl_tile.v FLAT_TOP_NETLIST=$(FLAT_TRIAL_DIR)/gtl_top.v \
	    FLAT_TILE_SPEF=$(FLAT_TRIAL_DIR)/gtl_tile.spef FLAT_TOP_SPEF=$(FLAT_TRIAL_DIR)/gtl_top.spef

# IR MAPS
# The activity is a window of the top's stress workload on both levels' final
# netlists, 2,000 cycles inside the stream, which runs from about 15 to 40 us.
# The drop is solved at that power and scaled, since it is linear in the
# current. The worst drop of every tile and rail, with its place and the
# powers, is tabled in tiles.txt.
IR_TILE_DB ?= $(TILE)/final.odb
IR_TOP_DB ?= $(TOP_FINAL)/final.odb
IR_TILE_NETLIST ?= $(TILE)/final.v
IR_TOP_NETLIST ?= $(TOP_FINAL)/final.v
IR_TILE_SPEF ?= $(TILE)/final.spef
IR_TOP_SPEF ?= $(TOP_FINAL)/final.spef
IR_TILE_LIB ?= $(TILE)/views/gtl_tile.TT.lib
IR_FROM_NS ?= 20000
IR_LENGTH_NS ?= 1663.2
IR_DIR ?= $(TOP_CHECKS)/ir
# The top's share, in percent at stress power, of the 2.4% allowed at a tile's cells.
IR_TOP_LIMIT = 2.0
IR_INPUTS = $(IR_TILE_DB) $(IR_TOP_DB) $(IR_TILE_NETLIST) $(IR_TOP_NETLIST) $(IR_TILE_SPEF) $(IR_TOP_SPEF) $(IR_TILE_LIB)
IR_SCOPE = activity_top_tb/bench/dut

# Maps and limits from the solver output in a folder.
ir_maps_draw = python3 checks/ir_maps.py --folder $(1) --top-limit $(IR_TOP_LIMIT) $(if $(TOP_LABEL),--label$(TOP_LABEL)) \
	> $(1)/maps.log 2>&1; status=$$?; \
	grep "^ir-maps" $(1)/maps.log || { echo "ir-maps$(TOP_LABEL): FAIL, no maps, see $(1)/maps.log"; exit 1; }; \
	exit $$status

ir-maps:
	@missing="$(filter-out $(wildcard $(IR_INPUTS)),$(IR_INPUTS))"; \
	if [ -n "$$missing" ]; then echo "ir-maps$(TOP_LABEL): FAIL, routed inputs missing: $$missing"; exit 1; fi; \
	mkdir -p $(IR_DIR); \
	python3 checks/activity.py --top-netlist $(IR_TOP_NETLIST) --tile-netlist $(IR_TILE_NETLIST) \
	    --from-ns $(IR_FROM_NS) --length-ns $(IR_LENGTH_NS) --folder $(IR_DIR)/activity --sim "$(GATE_SIM)" \
	    > $(IR_DIR)/activity.log 2>&1 || { grep "^ir-maps" $(IR_DIR)/activity.log \
	    || echo "ir-maps$(TOP_LABEL): FAIL, no activity, see $(IR_DIR)/activity.log"; exit 1; }; \
	LEVEL=tile DB=$(IR_TILE_DB) SPEF=$(IR_TILE_SPEF) VCD=$(IR_DIR)/activity/activity.vcd SCOPE=$(IR_SCOPE) \
	    FROM_NS=$(IR_FROM_NS) LENGTH_NS=$(IR_LENGTH_NS) FOLDER=$(IR_DIR) THREADS=$(CHECK_THREADS) $(PNR) checks/ir_map.tcl > $(IR_DIR)/tile.log 2>&1 \
	    || { echo "ir-maps$(TOP_LABEL): FAIL, the tiles' analysis stopped, see $(IR_DIR)/tile.log"; exit 1; }; \
	LEVEL=top TOP_LEVEL=$(TOP_ARRANGEMENT) DB=$(IR_TOP_DB) SPEF=$(IR_TOP_SPEF) VCD=$(IR_DIR)/activity/activity.vcd SCOPE=$(IR_SCOPE) \
	    FROM_NS=$(IR_FROM_NS) LENGTH_NS=$(IR_LENGTH_NS) TILE_LIB=$(IR_TILE_LIB) TILE_POWER=$(IR_DIR)/tile_power.txt FOLDER=$(IR_DIR) THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/ir_map.tcl > $(IR_DIR)/top.log 2>&1 \
	    || { echo "ir-maps$(TOP_LABEL): FAIL, the top's analysis stopped, see $(IR_DIR)/top.log"; exit 1; }; \
	$(call ir_maps_draw,$(IR_DIR))

# The maps and limits again from the solver output in IR_DIR, without a new
# activity run or solve.
ir-maps-redraw:
	@$(call ir_maps_draw,$(IR_DIR))

# Before routing: the placed databases at one activity on every net, to try
# the analysis and the maps. It is no sign-off figure.
IR_TRIAL_DIR = $(TOP_CHECKS)/ir_trial
IR_TRIAL_ACTIVITY ?= 0.2

ir-maps-trial:
	@mkdir -p $(IR_TRIAL_DIR); \
	LEVEL=tile DB=$(TILE)/place.odb SPEF= VCD= ACTIVITY=$(IR_TRIAL_ACTIVITY) SCOPE= FOLDER=$(IR_TRIAL_DIR) \
	    THREADS=$(CHECK_THREADS) $(PNR) checks/ir_map.tcl > $(IR_TRIAL_DIR)/tile.log 2>&1 \
	    || { echo "ir-maps$(TOP_LABEL): FAIL, the tiles' analysis stopped, see $(IR_TRIAL_DIR)/tile.log"; exit 1; }; \
	LEVEL=top TOP_LEVEL=$(TOP_ARRANGEMENT) DB=$(TOP_PLACED)/place.odb SPEF= VCD= ACTIVITY=$(IR_TRIAL_ACTIVITY) SCOPE= TILE_LIB=$(IR_TILE_LIB) \
	    TILE_POWER=$(IR_TRIAL_DIR)/tile_power.txt FOLDER=$(IR_TRIAL_DIR) THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/ir_map.tcl > $(IR_TRIAL_DIR)/top.log 2>&1 \
	    || { echo "ir-maps$(TOP_LABEL): FAIL, the top's analysis stopped, see $(IR_TRIAL_DIR)/top.log"; exit 1; }; \
	python3 checks/ir_maps.py --folder $(IR_TRIAL_DIR) --top-limit $(IR_TOP_LIMIT) $(if $(TOP_LABEL),--label$(TOP_LABEL)) \
	    --trial "placed, activity $(IR_TRIAL_ACTIVITY) on every net" \
	    > $(IR_TRIAL_DIR)/maps.log 2>&1; status=$$?; \
	grep "^ir-maps" $(IR_TRIAL_DIR)/maps.log || { echo "ir-maps$(TOP_LABEL): FAIL, no maps, see $(IR_TRIAL_DIR)/maps.log"; exit 1; }; \
	exit $$status

# IR PICTURES
# The die and worst-tile maps of the last ir-maps run, cut to a palette for
# the run records. The maps are remade when missing. Maps older than a layout
# input are refused rather than remade here, because a file rule on the
# layout would let make rebuild it. The 4x2 top's pictures carry its name.
IR_MAPS = $(foreach kind,die worst_tile,$(foreach rail,VDD VSS,$(IR_DIR)/$(kind).$(rail).png))
IR_PICTURE_LIMIT = 150000
IR_PICTURE_PREFIX = runs/img/ir_$(if $(filter top_4x2,$(LEVEL)),4x2_)

ir-pictures:
	@if [ ! -f $(IR_DIR)/tiles.txt ]; then $(MAKE) --no-print-directory ir-maps || exit 1; fi; \
	for input in $(IR_INPUTS); do \
	    if [ $$input -nt $(IR_DIR)/tiles.txt ]; then \
	        echo "ir-pictures: FAIL, $$input is newer than the maps in $(IR_DIR), run make ir-maps"; exit 1; \
	    fi; \
	done; \
	mkdir -p runs/img; \
	for map in $(IR_MAPS); do \
	    picture=$(IR_PICTURE_PREFIX)$$(basename $$map .png | tr . _).png; \
	    magick $$map +dither -colors 128 PNG8:$$picture || { echo "ir-pictures: FAIL, no picture from $$map"; exit 1; }; \
	    size=$$(stat -c %s $$picture); \
	    echo "$$picture: $$size bytes"; \
	    if [ $$size -gt $(IR_PICTURE_LIMIT) ]; then echo "ir-pictures: FAIL, $$picture is over $(IR_PICTURE_LIMIT) bytes"; exit 1; fi; \
	done; \
	echo "ir-pictures: maps of the run that ended in: $$(grep -h '^ir-maps' $(IR_DIR)/maps.log)"

# BAD INPUTS
# Every check once on a broken copy of its input, where it must fail.
# Each tile's counts get an eighth of a whole-design bound more, so that the
# design crosses it on any build. The extra hold buffers replace as many
# synthesized gates, to leave the cell count as it was. The top's own cells
# get three times their drop in a copy of the last ir-maps solve (made first
# when missing), with the tiles' rows kept as they were.
CHECK_BAD = $(CHECKS)/bad
BAD_TILE_NETLIST ?= $(call newest_stage_file,$(TILE),v)
BAD_IR_DIR = $(CHECK_BAD)/ir_top_scaled
BAD_IR_FILES = tile.outline top.outline tile_places.txt tile.masters top.masters tile_power.txt top_power.txt \
	$(foreach tile,0 1 2 3 4 5 6 7,tile_$(tile).VDD.csv tile_$(tile).VSS.csv)
BAD_RUNS = \
	"check-floorplan LEVEL=tile FLOORPLAN_DB=$(CHECK_BAD)/gtl_tile.faults.odb FLOORPLAN_ROUTED= FLOORPLAN_CONFIG=$(CHECK_BAD)/tile_config.tcl FLOORPLAN_SYNTH=$(TILE)/place.v" \
	"check-floorplan LEVEL=top FLOORPLAN_DB=$(CHECK_BAD)/gtl_top.faults.odb FLOORPLAN_ROUTED=" \
	"check-slvt LEVEL=tile SLVT_DB=$(CHECK_BAD)/gtl_tile.slvt.odb" \
	"scan-shift LEVEL=tile SCAN_NETLIST=$(CHECK_BAD)/gtl_tile.swapped.v" \
	"four-state LEVEL=tile FOUR_STATE_NETLIST=$(CHECK_BAD)/gtl_tile.reset_cut.v" \
	"four-state LEVEL=top FOUR_STATE_NETLIST=$(CHECK_BAD)/gtl_top.reset_cut.v" \
	"flat-timing-trial FLAT_SDC=$(CHECK_BAD)/gtl_top.fast.sdc" \
	"ir-maps IR_TOP_DB=$(CHECK_BAD)/gtl_top.missing.odb" \
	"ir-maps-trial IR_TRIAL_ACTIVITY=2.0" \
	"ir-maps-redraw IR_DIR=$(BAD_IR_DIR)" \
	"cell-classes CLASSES_TOP_SYNTH=$(TILE)/synth/gtl_tile.v" \
	"cell-classes CLASSES_TILE_COUNTS=$(CHECK_BAD)/tile.more_hold.counts" \
	"cell-classes CLASSES_TILE_COUNTS=$(CHECK_BAD)/tile.more_cells.counts" \
	"hold-paths HOLD_TOP_SDC=$(CHECK_BAD)/gtl_top.hold30.sdc" \
	"check-floorplan LEVEL=tile FLOORPLAN_DB=$(CHECK_BAD)/gtl_tile.spares.odb FLOORPLAN_ROUTED=" \
	"scan-shift LEVEL=tile SCAN_NETLIST=$(CHECK_BAD)/gtl_tile.spare_stitched.v" \
	"four-state LEVEL=tile FOUR_STATE_NETLIST=$(CHECK_BAD)/gtl_tile.spare_stitched.v" \
	"cell-classes CLASSES_TILE_DB=$(CHECK_BAD)/gtl_tile.spares.odb" \
	"cell-classes CLASSES_TILE_COUNTS=$(CHECK_BAD)/tile.no_spares.counts" \
	"flat-timing FLAT_TILE_NETLIST=$(CHECK_BAD)/gtl_tile.spare_used.v" \
	$(SPARES_BAD_RUNS) \
	$(START_BAD_RUNS) \
	$(USED_BAD_RUNS) \
	$(BAD_4X2_RUNS)

# The 4x2 top's placed database with the die widened past its 300 um column,
# and with a north pin moved to the east edge.
BAD_4X2_DB ?= build/gtl_top_4x2/place.odb
BAD_4X2_MODES = wide east_pin
BAD_4X2_RUNS = $(foreach mode,$(BAD_4X2_MODES),\
	"check-floorplan LEVEL=top_4x2 FLOORPLAN_DB=$(CHECK_BAD)/gtl_top_4x2.$(mode).odb FLOORPLAN_ROUTED=")

checks-bad:
	@mkdir -p $(CHECK_BAD); \
	for mode in tile slvt spares; do \
	    MODE=$$mode DB=$(TILE)/place.odb OUT=$(CHECK_BAD)/gtl_tile.$${mode/tile/faults}.odb THREADS=$(CHECK_THREADS) \
	        $(PNR) checks/break_layout.tcl > $(CHECK_BAD)/break_$$mode.log 2>&1 || exit 1; \
	done; \
	MODE=top DB=$(TOP)/place.odb OUT=$(CHECK_BAD)/gtl_top.faults.odb THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/break_layout.tcl > $(CHECK_BAD)/break_top.log 2>&1 || exit 1; \
	for mode in $(BAD_4X2_MODES); do \
	    MODE=$$mode DB=$(BAD_4X2_DB) OUT=$(CHECK_BAD)/gtl_top_4x2.$$mode.odb THREADS=$(CHECK_THREADS) \
	        $(PNR) checks/break_layout.tcl > $(CHECK_BAD)/break_4x2_$$mode.log 2>&1 \
	        || { echo "checks-bad: no broken copy of $(BAD_4X2_DB), see $(CHECK_BAD)/break_4x2_$$mode.log"; exit 1; }; \
	done; \
	sed -e 's/^set utilization 0.52/set utilization 0.60/' -e 's/^set aspect 1.6 /set aspect 1.3 /' \
	    -e 's/^set signal_layers M2-M6/set signal_layers M2-M7/' flow/tile/config.tcl > $(CHECK_BAD)/tile_config.tcl; \
	python3 checks/break_netlist.py $(BAD_TILE_NETLIST) $(CHECK_BAD)/gtl_tile.swapped.v --swap-scan-inputs 100 3000 > /dev/null; \
	python3 checks/break_netlist.py $(BAD_TILE_NETLIST) $(CHECK_BAD)/gtl_tile.spare_stitched.v --stitch-spare 100 > /dev/null || exit 1; \
	python3 checks/break_netlist.py $(TILE)/final.v $(CHECK_BAD)/gtl_tile.spare_used.v --use-spare > /dev/null || exit 1; \
	python3 checks/break_netlist.py $(TILE)/synth/gtl_tile.v $(CHECK_BAD)/gtl_tile.reset_cut.v --cut rst_n > /dev/null; \
	python3 checks/break_netlist.py $(TOP_FINAL)/synth/gtl_top.v $(CHECK_BAD)/gtl_top.reset_cut.v --cut s_axi_aresetn > /dev/null; \
	sed 's/^set period 831.6$$/set period 600.0/' constraints/gtl_top.func.sdc > $(CHECK_BAD)/gtl_top.fast.sdc; \
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 30 /' constraints/gtl_top.func.sdc > $(CHECK_BAD)/gtl_top.hold30.sdc; \
	grep -q 'hold 30 ' $(CHECK_BAD)/gtl_top.hold30.sdc || exit 1; \
	$(spares_bad_copies); \
	$(start_bad_copy); \
	$(used_bad_copies); \
	LEVEL=tile DB=$(CLASSES_TILE_DB) SYNTH=$(CLASSES_TILE_SYNTH) REPORT=$(CHECK_BAD)/tile_classes.rpt \
	    COUNTS=$(CHECK_BAD)/tile.counts THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/cell_classes.tcl > $(CHECK_BAD)/tile_classes.log 2>&1 \
	    || { echo "checks-bad: no tile counts, see $(CHECK_BAD)/tile_classes.log"; exit 1; }; \
	added=$$(( $(CLASSES_HOLD_LIMIT) / 8 + 1 )); \
	awk -v added=$$added '$$1 == "hold" {$$2 += added} $$1 == "logic" {$$2 -= added} {print}' \
	    $(CHECK_BAD)/tile.counts > $(CHECK_BAD)/tile.more_hold.counts; \
	added=$$(( $(CLASSES_CELL_LIMIT) / 8 + 1 )); \
	awk -v added=$$added '$$1 == "repeaters" {$$2 += added} {print}' \
	    $(CHECK_BAD)/tile.counts > $(CHECK_BAD)/tile.more_cells.counts; \
	awk '$$1 != "spares"' $(CHECK_BAD)/tile.counts > $(CHECK_BAD)/tile.no_spares.counts; \
	test -f $(IR_DIR)/top.VSS.csv || $(MAKE) --no-print-directory ir-maps > $(CHECK_BAD)/ir_maps.log 2>&1; \
	rm -rf $(BAD_IR_DIR) && mkdir -p $(BAD_IR_DIR); \
	for file in $(BAD_IR_FILES); do \
	    test -f $(IR_DIR)/$$file || { echo "checks-bad: no solver output $(IR_DIR)/$$file"; exit 1; }; \
	    ln -s $(abspath $(IR_DIR))/$$file $(BAD_IR_DIR)/$$file; \
	done; \
	for rail in VDD VSS; do \
	    awk -F, -v OFS=, -v rail=$$rail 'NR == 1 && $$6 != "Voltage" {exit 1} \
	        NR > 1 && $$1 !~ /^u_tile_[0-7]$$/ {$$6 = sprintf("%.6f", rail == "VDD" ? 0.70 - 3 * (0.70 - $$6) : 3 * $$6)} {print}' \
	        $(IR_DIR)/top.$$rail.csv > $(BAD_IR_DIR)/top.$$rail.csv \
	        || { echo "checks-bad: no solver output $(IR_DIR)/top.$$rail.csv"; exit 1; }; \
	done; \
	total=0; caught=0; \
	for run in $(BAD_RUNS); do \
	    total=$$((total + 1)); \
	    if $(MAKE) --no-print-directory $$run CHECKS=$(CHECK_BAD)/runs > $(CHECK_BAD)/run_$$total.log 2>&1; then \
	        echo "NOT CAUGHT: $$run"; \
	    else \
	        caught=$$((caught + 1)); \
	        echo "caught: $$(grep -E '^[a-z-]+( [a-z0-9_]+)?( trial \(.*\))?( on [^:]*)?: FAIL' $(CHECK_BAD)/run_$$total.log | tail -1)"; \
	    fi; \
	done; \
	echo "checks-bad: $$caught of $$total broken inputs caught"; \
	[ $$caught -eq $$total ]

# CELL CLASSES
# The final databases' cells by the step that added them, beside the
# synthesized netlists. The top's run takes the tile's counts for the whole
# design, whose hold buffers and cells are bounded. Each top is classed
# against the netlist that its placement was built from.
CLASSES_TILE_DB ?= $(TILE)/final.odb
CLASSES_TOP_DB ?= $(TOP_FINAL)/final.odb
CLASSES_TILE_SYNTH ?= $(TILE)/synth/gtl_tile.v
CLASSES_TOP_SYNTH ?= $(TOP_PLACED)/synth/gtl_top.v
CLASSES_TOP_USED ?= $(TOP_SPARES_USED)
CLASSES_DIR = $(TOP_CHECKS)/cells
CLASSES_TILE_COUNTS ?= $(CLASSES_DIR)/tile.counts
CLASSES_INPUTS = $(CLASSES_TILE_DB) $(CLASSES_TOP_DB) $(CLASSES_TILE_SYNTH) $(CLASSES_TOP_SYNTH)
# Hold buffers in the design, under half of release 1.1's 19,940, for area and power.
CLASSES_HOLD_LIMIT = 9000
# Cells without taps and fill in the design, about 4% under release 1.1's 297,508.
# That bound is release 1.2's for the 2x4 top. The 4x2 derivative's longer
# nets take some 4,300 more repeaters, and its count is reported unjudged (0).
CLASSES_CELL_LIMIT = $(if $(filter top_4x2,$(LEVEL)),0,285000)

.PHONY: cell-classes hold-paths

cell-classes:
	@missing="$(filter-out $(wildcard $(CLASSES_INPUTS)),$(CLASSES_INPUTS))"; \
	if [ -n "$$missing" ]; then echo "cell-classes$(TOP_LABEL): FAIL, missing $$missing"; exit 1; fi; \
	mkdir -p $(CLASSES_DIR); \
	status=0; \
	LEVEL=tile DB=$(CLASSES_TILE_DB) SYNTH=$(CLASSES_TILE_SYNTH) REPORT=$(CLASSES_DIR)/tile.rpt \
	    COUNTS=$(CLASSES_DIR)/tile.counts THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/cell_classes.tcl > $(CLASSES_DIR)/tile.log 2>&1 || status=1; \
	LEVEL=$(TOP_CHECKED) DB=$(CLASSES_TOP_DB) SYNTH=$(CLASSES_TOP_SYNTH) REPORT=$(CLASSES_DIR)/$(TOP_CHECKED).rpt \
	    COUNTS=$(CLASSES_DIR)/$(TOP_CHECKED).counts TILE_COUNTS=$(CLASSES_TILE_COUNTS) HOLD_LIMIT=$(CLASSES_HOLD_LIMIT) \
	    CELL_LIMIT=$(CLASSES_CELL_LIMIT) USED_LIST=$(CLASSES_TOP_USED) THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/cell_classes.tcl > $(CLASSES_DIR)/$(TOP_CHECKED).log 2>&1 || status=1; \
	for level in tile $(TOP_CHECKED); do \
	    grep -q "^cell-classes $$level: PASS" $(CLASSES_DIR)/$$level.log || status=1; \
	    line=$$(grep -h "^cell-classes $$level: " $(CLASSES_DIR)/$$level.log | sed 's/^cell-classes //; s/, see .*//'); \
	    result="$$result$${result:+; }$${line:-$$level: stopped, see $(CLASSES_DIR)/$$level.log}"; \
	done; \
	if [ $$status -eq 0 ]; then echo "cell-classes$(TOP_LABEL): PASS ($$result)"; else echo "cell-classes$(TOP_LABEL): FAIL ($$result)"; fi; \
	exit $$status

# HOLD PATHS
# The worst hold paths of each level at one corner, from the final database
# and its parasitics in functional mode, the tiles by their views at the top.
HOLD_CORNER ?= FF
HOLD_COUNT ?= 10
HOLD_TILE_DB ?= $(TILE)/final.odb
HOLD_TOP_DB ?= $(TOP_FINAL)/final.odb
HOLD_TILE_SPEF ?= $(TILE)/final.spef
HOLD_TOP_SPEF ?= $(TOP_FINAL)/final.spef
HOLD_TILE_SDC ?= constraints/gtl_tile.func.sdc
HOLD_TOP_SDC ?= constraints/gtl_top.func.sdc
HOLD_TILE_LIB ?= $(TILE)/views/gtl_tile.$(HOLD_CORNER).lib
HOLD_DIR = $(TOP_CHECKS)/hold
HOLD_INPUTS = $(HOLD_TILE_DB) $(HOLD_TOP_DB) $(HOLD_TILE_SPEF) $(HOLD_TOP_SPEF) $(HOLD_TILE_SDC) $(HOLD_TOP_SDC) $(HOLD_TILE_LIB)

hold-paths:
	@missing="$(filter-out $(wildcard $(HOLD_INPUTS)),$(HOLD_INPUTS))"; \
	if [ -n "$$missing" ]; then echo "hold-paths$(TOP_LABEL): FAIL, missing $$missing"; exit 1; fi; \
	mkdir -p $(HOLD_DIR); \
	status=0; \
	LEVEL=tile CORNER=$(HOLD_CORNER) COUNT=$(HOLD_COUNT) DB=$(HOLD_TILE_DB) SPEF=$(HOLD_TILE_SPEF) SDC=$(HOLD_TILE_SDC) \
	    REPORT=$(HOLD_DIR)/tile.$(HOLD_CORNER).rpt THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/hold_paths.tcl > $(HOLD_DIR)/tile.$(HOLD_CORNER).log 2>&1 || status=1; \
	LEVEL=$(TOP_CHECKED) CORNER=$(HOLD_CORNER) COUNT=$(HOLD_COUNT) DB=$(HOLD_TOP_DB) SPEF=$(HOLD_TOP_SPEF) SDC=$(HOLD_TOP_SDC) \
	    TILE_LIB=$(HOLD_TILE_LIB) REPORT=$(HOLD_DIR)/$(TOP_CHECKED).$(HOLD_CORNER).rpt THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/hold_paths.tcl > $(HOLD_DIR)/$(TOP_CHECKED).$(HOLD_CORNER).log 2>&1 || status=1; \
	for level in tile $(TOP_CHECKED); do \
	    log=$(HOLD_DIR)/$$level.$(HOLD_CORNER).log; \
	    grep -q "^hold-paths $$level $(HOLD_CORNER): PASS" $$log || status=1; \
	    line=$$(grep -h "^hold-paths $$level $(HOLD_CORNER): " $$log | sed 's/^hold-paths //; s/, see .*//'); \
	    result="$$result$${result:+; }$${line:-$$level: stopped, see $$log}"; \
	done; \
	if [ $$status -eq 0 ]; then echo "hold-paths$(TOP_LABEL): PASS ($$result)"; else echo "hold-paths$(TOP_LABEL): FAIL ($$result)"; fi; \
	exit $$status

# SPARE CELLS
# Spares by kind at each level, and the reach in um from any other cell to
# the nearest cluster that holds every kind. The tile has 12 clusters, each
# with two flops, two inverters and one of every other kind. The top has 40
# clusters of one of every kind, with three flops in each of its 12 north
# clusters. The 4x2 top's clusters follow its arrangement: those of the
# north strip, with three flops each, and 3C + 2 for each of its R rows of C
# tiles, along the channels between rows and the south strip under every
# column, margin and column channel, and in the margins and column channels
# between those (32 for four rows of two).
SPARES_TILE_KINDS = SDFHx1:24 ICGx1:12 INVx2:24 BUFx4:12 NAND2x1:12 NOR2x1:12 AOI21x1:12 AOI22x1:12 \
	OAI21x1:12 OAI22x1:12 XOR2x2:12 XNOR2x2:12 AO22x1:12 AO21x1:12 OA21x2:12
SPARES_TOP_KINDS = SDFHx1:64 ICGx1:40 INVx2:40 BUFx4:40 NAND2x1:40 NOR2x1:40 AOI21x1:40 AOI22x1:40 \
	OAI21x1:40 OAI22x1:40 XOR2x2:40 XNOR2x2:40 AO22x1:40 AO21x1:40 OA21x2:40
SPARES_4X2_ARRANGEMENT = flow/top/arrangements/gtl_top_4x2.tcl
SPARES_4X2_COUNTS = $(shell awk ' \
	    $$1 == "set" && $$2 == "spare_north_count" {north = $$3} \
	    { \
	        line = $$0; \
	        while (match(line, /u_tile_[0-9]+ +[{][0-9]+ +[0-9]+ /)) { \
	            split(substr(line, RSTART, RLENGTH), field, /[ {]+/); \
	            if (field[2] >= columns) columns = field[2] + 1; \
	            if (field[3] >= rows) rows = field[3] + 1; \
	            line = substr(line, RSTART + RLENGTH); \
	        } \
	    } \
	    END {if (north && rows) print north + rows * (3 * columns + 2), 3 * north + rows * (3 * columns + 2)}' \
	$(SPARES_4X2_ARRANGEMENT))
# $(call spares_top_kinds,CLUSTERS FLOPS)
spares_top_kinds = SDFHx1:$(word 2,$(1)) $(foreach kind,ICGx1 INVx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 AOI22x1 \
	OAI21x1 OAI22x1 XOR2x2 XNOR2x2 AO22x1 AO21x1 OA21x2,$(kind):$(word 1,$(1)))
SPARES_TOP_4X2_KINDS = $(call spares_top_kinds,$(SPARES_4X2_COUNTS))
SPARES_TILE_PARTIAL =
SPARES_TOP_PARTIAL =
SPARES_TOP_4X2_PARTIAL =
SPARES_TILE_REACH = 30
SPARES_TOP_REACH = 40
SPARES_TOP_4X2_REACH = 40
SPARES_TIE_FANOUT = 16
SPARES_DEF ?= $(FINAL_DIR)/final.def
# The spares that a metal-only fix uses, which keep their place but are no
# longer tied off, as the fix's script lists them.
SPARES_USED ?= $(if $(filter top,$(LEVEL)),$(TOP_SPARES_USED))
SPARES_BLOCK_LEF ?= $(TILE)/views/gtl_tile.lef
SPARES_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter top top_4x2,$(LEVEL)),$(SPARES_BLOCK_LEF))
SPARES_LEVEL = $(if $(filter top,$(LEVEL)),TOP,$(if $(filter top_4x2,$(LEVEL)),TOP_4X2,TILE))
SPARES_OUT = $(CHECKS)/$(LEVEL)/spares.$(basename $(notdir $(SPARES_DEF)))

.PHONY: check-spares check-spares-bad

check-spares:
	$(check_level)
	@status=0; \
	$(call run_check,check-spares,$(SPARES_OUT).log,\
	    python3 checks/spares.py --level $(LEVEL) --def $(SPARES_DEF) --lef $(SPARES_LEFS) \
	    --kinds "$(SPARES_$(SPARES_LEVEL)_KINDS)" --reach $(SPARES_$(SPARES_LEVEL)_REACH) \
	    --tie-fanout $(SPARES_TIE_FANOUT) --partial $(SPARES_$(SPARES_LEVEL)_PARTIAL) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --report $(SPARES_OUT).rpt); \
	exit $$status

# Broken copies of the tile's DEF: one whole cluster taken out with its tie
# nets, and the first tied spare input taken off its tie. The section counts
# are lowered by what is taken out, so that the copy still reads. A tie cell
# is told by its name, whether it carries tie or its master's kind.
SPARES_BAD_DEF ?= $(TILE)/final.def
SPARES_BAD_CLUSTER = c00
SPARES_BAD_RUNS = \
	"check-spares LEVEL=tile SPARES_DEF=$(CHECK_BAD)/gtl_tile.no_cluster.def" \
	"check-spares LEVEL=tile SPARES_DEF=$(CHECK_BAD)/gtl_tile.floating_input.def"

spares_bad_copies = mkdir -p $(CHECK_BAD); \
	awk -v prefix=spare_$(SPARES_BAD_CLUSTER)_ ' \
	    FNR == 1 {pass++; section = ""; skip = 0} \
	    $$1 == "COMPONENTS" || $$1 == "NETS" {section = $$1} \
	    $$1 == "END" && ($$2 == "COMPONENTS" || $$2 == "NETS") {section = ""} \
	    $$1 == "-" {dropped = index($$2, section == "NETS" ? prefix "tie_" : prefix) == 1 && section != ""} \
	    pass == 1 {if ($$1 == "-" && dropped) count[section]++; next} \
	    skip {skip = $$NF !~ /;$$/; next} \
	    $$1 == "COMPONENTS" || $$1 == "NETS" {print $$1, $$2 - count[$$1], ";"; next} \
	    $$1 == "-" && dropped {skip = $$NF !~ /;$$/; next} \
	    section == "NETS" {gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", "")} \
	    {print} \
	    END {if (!count["COMPONENTS"]) exit 1}' \
	    $(SPARES_BAD_DEF) $(SPARES_BAD_DEF) > $(CHECK_BAD)/gtl_tile.no_cluster.def \
	    || { echo "$@: no cluster $(SPARES_BAD_CLUSTER) in $(SPARES_BAD_DEF)"; exit 1; }; \
	awk ' \
	    $$1 == "NETS" {section = 1} \
	    $$1 == "END" && $$2 == "NETS" {section = 0} \
	    section && $$1 == "-" {tie = $$2 ~ /^spare_c[0-9][0-9]_tie_[0-9]+$$/} \
	    section && tie && !done { \
	        for (i = 1; i + 3 <= NF; i++) \
	            if ($$i == "(" && $$(i + 1) ~ /^spare_c[0-9][0-9]_/ && $$(i + 1) !~ /_(tie|TIE[A-Z]+x[0-9]+)_[0-9]+$$/ && $$(i + 3) == ")") { \
	                $$i = $$(i + 1) = $$(i + 2) = $$(i + 3) = ""; done = 1; break \
	            } \
	    } \
	    {print} \
	    END {if (!done) exit 1}' \
	    $(SPARES_BAD_DEF) > $(CHECK_BAD)/gtl_tile.floating_input.def \
	    || { echo "$@: no tied spare input in $(SPARES_BAD_DEF)"; exit 1; }

check-spares-bad:
	@$(spares_bad_copies); \
	total=0; caught=0; \
	for run in $(SPARES_BAD_RUNS); do \
	    total=$$((total + 1)); \
	    if $(MAKE) --no-print-directory $$run CHECKS=$(CHECK_BAD)/runs > $(CHECK_BAD)/spares_run_$$total.log 2>&1; then \
	        echo "NOT CAUGHT: $$run"; \
	    else \
	        caught=$$((caught + 1)); \
	        echo "caught: $$(grep -E '^check-spares [a-z]+: FAIL' $(CHECK_BAD)/spares_run_$$total.log | tail -1)"; \
	    fi; \
	done; \
	echo "check-spares-bad: $$caught of $$total broken inputs caught"; \
	[ $$caught -eq $$total ]

# Copies of the top's list of used spares: without its first gate, without
# its first flop, and with a cell added that is no spare. Each check that
# reads the list must fail on one of them. Two copies of the top's final
# netlist hold that flop to the rules of a spare in use: one with its D
# open, where it stays unknown after reset, and one with it stitched into a
# chain, which no spare may join. A top with no spare in use has no list,
# so no check reads one and these runs are left out, which the summary says.
USED_BAD = $(CHECK_BAD)/spares_used
USED_BAD_RUNS = $(if $(TOP_SPARES_USED),$(USED_BAD_LIST_RUNS))
USED_BAD_LIST_RUNS = \
	"check-spares LEVEL=top SPARES_USED=$(USED_BAD).no_gate.txt" \
	"check-floorplan LEVEL=top FLOORPLAN_DB=$(TOP_FINAL)/final.odb FLOORPLAN_ROUTED= FLOORPLAN_USED=$(USED_BAD).no_flop.txt" \
	"check-slvt LEVEL=top SLVT_USED=$(USED_BAD).no_gate.txt" \
	"scan-shift LEVEL=top SCAN_USED=$(USED_BAD).not_spare.txt" \
	"four-state-final FOUR_STATE_FINAL_USED=$(USED_BAD).no_flop.txt" \
	"flat-timing FLAT_TOP_USED=$(USED_BAD).not_spare.txt" \
	"cell-classes CLASSES_TOP_USED=$(USED_BAD).no_flop.txt" \
	"four-state-final FOUR_STATE_FINAL_NETLIST=$(CHECK_BAD)/gtl_top.spare_d_open.v" \
	"scan-shift LEVEL=top SCAN_NETLIST=$(CHECK_BAD)/gtl_top.used_stitched.v"

used_bad_copies = mkdir -p $(CHECK_BAD); \
	list=$(TOP_SPARES_USED); \
	if [ -z "$$list" ]; then \
	    echo "$@: the used-spares inputs not run, since no spare is in use in $(TOP_FINAL)"; \
	else \
	    gate=$$(grep -v -m1 '_SDF' $$list); flop=$$(grep -m1 '_SDF' $$list); \
	    other=$$(awk '$$1 ~ /_ASAP7_75t_/ && $$1 !~ /^(FILLER|DECAP|TAPCELL)/ && $$2 !~ /^(spare_|\\)/ {print $$2; exit}' \
	        $(TOP_FINAL)/final.v); \
	    [ -n "$$gate" ] && [ -n "$$flop" ] && [ -n "$$other" ] \
	        || { echo "$@: no gate, flop and other cell for the broken lists from $$list"; exit 1; }; \
	    grep -vx "$$gate" $$list > $(USED_BAD).no_gate.txt; \
	    grep -vx "$$flop" $$list > $(USED_BAD).no_flop.txt; \
	    { cat $$list; echo "$$other"; } > $(USED_BAD).not_spare.txt; \
	    python3 checks/break_netlist.py $(TOP_FINAL)/final.v $(CHECK_BAD)/gtl_top.spare_d_open.v --open-pin $$flop D > /dev/null \
	        || exit 1; \
	    python3 checks/break_netlist.py $(TOP_FINAL)/final.v $(CHECK_BAD)/gtl_top.used_stitched.v --stitch-spare 100 \
	        --spare $$flop > /dev/null || exit 1; \
	fi

# RELEASE 1.3'S TILE
# A level's final DEF and GDS against the digest of release 1.3's build: every
# instance's master and place, the pins, the die area, and the layers under M1
# cell by cell. The digest and its list of instances outside fill are made by
# start-digest from a build of START_COMMIT and committed. Both tops use
# release 1.3's tile, which check-start LEVEL=tile holds to it. The top's
# digest was the start of release 1.4's metal-only change, whose layout is
# built at an earlier commit (README).
START_RELEASE = release13
START_COMMIT = 86c7317
START_DIGEST = checks/start/gtl_$(LEVEL).$(START_RELEASE).digest
START_DEF ?= $(LEVEL_DIR)/final.def
START_GDS ?= $(LEVEL_DIR)/final.gds
START_BUILD ?= build
START_TIMEOUT = 300
START = timeout $(START_TIMEOUT) $(PYTHON) checks/start_digest.py
start_level = $(if $(filter tile top,$(LEVEL)),,$(error LEVEL must be tile or top, the levels that release 1.3 built))

.PHONY: check-start start-digest check-start-bad

check-start:
	$(start_level)
	@status=0; \
	$(call run_check,start-digest,$(CHECKS)/$(LEVEL)/start_digest.$(basename $(notdir $(START_DEF))).log,\
	    $(START) check --level $(LEVEL) --def $(START_DEF) --gds $(START_GDS) --digest $(START_DIGEST)); \
	exit $$status

start-digest:
	$(start_level)
	@mkdir -p $(CHECKS)/$(LEVEL); \
	log=$(CHECKS)/$(LEVEL)/start_digest.record.log; \
	$(START) record --level $(LEVEL) --def $(START_BUILD)/gtl_$(LEVEL)/final.def --gds $(START_BUILD)/gtl_$(LEVEL)/final.gds \
	    --digest $(START_DIGEST) --commit $(START_COMMIT) > $$log 2>&1; status=$$?; \
	grep "^start-digest" $$log || echo "start-digest $(LEVEL): FAIL, nothing recorded, see $$log"; \
	exit $$status

# A copy of the tile's DEF with the first placed cell outside fill and taps
# moved right by one site, the rows' step. The check must fail on it and
# name that cell.
START_BAD_DEF = $(CHECK_BAD)/gtl_tile.moved.def
START_BAD_RUNS = "check-start LEVEL=tile START_DEF=$(START_BAD_DEF)"

start_bad_copy = mkdir -p $(CHECK_BAD); \
	awk -v listing=$(START_BAD_DEF).cell ' \
	    $$1 == "ROW" && !step {for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1)} \
	    $$1 == "COMPONENTS" {section = 1} \
	    $$1 == "END" && $$2 == "COMPONENTS" {section = 0} \
	    section && !moved && step && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { \
	        for (i = 4; i + 2 <= NF; i++) if ($$i == "PLACED" && $$(i + 1) == "(") {$$(i + 2) += step; moved = $$2; break} \
	    } \
	    {print} \
	    END {if (!moved) exit 1; print moved > listing}' \
	    $(TILE)/final.def > $(START_BAD_DEF) \
	    || { echo "$@: no placed cell to move in $(TILE)/final.def"; exit 1; }

check-start-bad:
	@$(start_bad_copy); \
	cell=$$(cat $(START_BAD_DEF).cell); \
	total=0; caught=0; \
	for run in $(START_BAD_RUNS); do \
	    total=$$((total + 1)); \
	    log=$(CHECK_BAD)/start_run_$$total.log; \
	    $(MAKE) --no-print-directory $$run CHECKS=$(CHECK_BAD)/runs > $$log 2>&1; status=$$?; \
	    line=$$(grep -h '^start-digest tile: ' $$log | tail -1); \
	    if [ $$status -ne 0 ] && [[ $$line == *": FAIL, "*" $$cell is "* ]]; then \
	        caught=$$((caught + 1)); echo "caught: $$line"; \
	    else \
	        echo "NOT CAUGHT: $$run, $$cell moved: $${line:-no result line, see $$log}"; \
	    fi; \
	done; \
	echo "check-start-bad: $$caught of $$total broken inputs caught with the moved cell $$cell named"; \
	[ $$caught -eq $$total ]

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL :=
