# SYNTHESIS
# $(SYNTH) TOP SDC OUT_DIR RTL_FILES...
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# $(PNR) SCRIPT, with the flow's settings in the environment
PNR = laypnr -exit

# SIMULATION
# $(SIM) -f FILES.f --top BENCH --seed N
SIM = poppy sim
# $(GATE_SIM) -f FILES.f --top BENCH --seed N runs a netlist on the kit's cell
# models with their specify blocks off, on SIM_THREADS threads.
SIM_THREADS ?= 4
GATE_SIM = poppy sim -nospecify --threads $(SIM_THREADS)
# $(SIM_BUILD_THREADS) caps the simulator's build at SIM_THREADS threads too,
# which otherwise takes one a core.
SIM_BUILD_THREADS = --build-threads $(SIM_THREADS)

# EQUIVALENCE
# $(call equiv,TOP,DIR,STAGES,CLOCKS) proves DIR/in/net.v against the RTL, with
# the scan enable held at 0 and the scan outputs taken off both sides. The
# checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with the inputs one below.
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

define equiv
	gatesyn ref --top $(1) --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --remove-port scan_out \
	    --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL)
	rm -rf $(2)/in/stages
	cp -r $(3) $(2)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [$(4)]" \
	    "constants: {scan_en: 0}" "hints: ['in/stages']" "threads: $(THREADS)" "budget_wall_s: 1800" > $(2)/job.yaml
	(cd $$(realpath $(2)) && eqcheck --config job.yaml)
endef
