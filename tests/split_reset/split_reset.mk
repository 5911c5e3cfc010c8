# SPLIT-RESET TEST
# The top is synthesized with the blocks around its configuration path left
# as black boxes, which the bench models, and simulated with every flop's D
# input behind a delay of its own, drawn for each seed. A reset that falls in
# the last few hundred ps before an edge then reaches some flops at that edge
# and the rest at the next, as a fall inside their setup windows does. The
# bad run takes the AXI slave, the configuration bus and the top that wires
# them from SPLIT_RESET_BAD_COMMIT, and passes only if the bench fails there.
SPLIT_RESET = build/split_reset
SPLIT_RESET_RTL ?= rtl
SPLIT_RESET_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SPLIT_RESET_AXI_CYCLES ?= 20000
SPLIT_RESET_MASTER_RESET ?= mixed
SPLIT_RESET_THREADS = 4
SPLIT_RESET_BAD_COMMIT = 60ffe43
SPLIT_RESET_BAD_FILES = gtl_axi_slave gtl_config_bus gtl_top
SPLIT_RESET_BLOCKS = gtl_tile gtl_object_input gtl_prescaler gtl_final_or gtl_readout_edge
SPLIT_RESET_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SPLIT_RESET_MODEL_FILES = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(lastword $(sort $(wildcard $(SPLIT_RESET_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v))))

# Synthesizes the top of RTL_DIR into DIR and writes the simulation's file
# list. Every cell goes onto its RVT twin, since the kit models only those,
# and every flop onto its delayed model. A flop or latch with no such model
# stops the run.
# $(call split_reset_prepare,DIR,RTL_DIR)
define split_reset_prepare
	rm -rf $(1)/synth $(1)/sim && mkdir -p $(1)/sim
	test -f $(2)/gtl_pkg.sv && test -f $(2)/gtl_top.sv || { echo "split-reset: no gtl_pkg.sv or gtl_top.sv in $(2)"; exit 1; }
	test $(words $(SPLIT_RESET_MODEL_FILES)) -eq 5 || { echo "split-reset: the kit's RVT cell models are missing from $(SPLIT_RESET_MODELS)"; exit 1; }
	BLOCKS="$(SPLIT_RESET_BLOCKS)" BLOCK_LIBS= THREADS=$(SPLIT_RESET_THREADS) \
	    $(SYNTH) gtl_top tests/split_reset/split_reset.sdc $(1)/synth $(2)/gtl_pkg.sv $$(ls $(2)/*.sv | grep -v '/gtl_pkg\.sv$$') \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/\bDFFHQNx1_ASAP7_75t_R\b/split_reset_dffhqn/' \
	    -e 's/\bDFFASRHQNx1_ASAP7_75t_R\b/split_reset_dffasrhqn/' $(1)/synth/gtl_top.v > $(1)/sim/gtl_top.v
	! grep -E '^\s*(DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_R\b' $(1)/sim/gtl_top.v || { echo "split-reset: these cells have no delayed model"; exit 1; }
	grep -q 'split_reset_dffhqn' $(1)/sim/gtl_top.v || { echo "split-reset: the netlist $(1)/synth/gtl_top.v has no flop"; exit 1; }
	printf '%s\n' tests/split_reset/split_reset_flops.sv $(SPLIT_RESET_MODEL_FILES) $(1)/sim/gtl_top.v $(2)/gtl_pkg.sv \
	    tests/split_reset/split_reset_stubs.sv tests/split_reset/split_reset_tb.sv > $(1)/sim/files.f
endef

split_reset_run = SPLIT_RESET_SIM="$(GATE_SIM) $(SIM_BUILD_THREADS)" SPLIT_RESET_AXI_CYCLES=$(SPLIT_RESET_AXI_CYCLES) \
	SPLIT_RESET_MASTER_RESET=$(SPLIT_RESET_MASTER_RESET) tests/split_reset/run_seeds.sh $(1) $(2) $(3)/sim $(SPLIT_RESET_SEEDS)

.PHONY: test-split-reset test-split-reset-bad
test-split-reset test-split-reset-bad: SIM_THREADS = $(SPLIT_RESET_THREADS)

test-split-reset:
	$(call split_reset_prepare,$(SPLIT_RESET)/work,$(SPLIT_RESET_RTL))
	@$(call split_reset_run,test-split-reset,pass,$(SPLIT_RESET)/work)

test-split-reset-bad:
	rm -rf $(SPLIT_RESET)/bad/rtl && mkdir -p $(SPLIT_RESET)/bad/rtl
	cp $(SPLIT_RESET_RTL)/*.sv $(SPLIT_RESET)/bad/rtl/
	for file in $(SPLIT_RESET_BAD_FILES); do \
	    git show $(SPLIT_RESET_BAD_COMMIT):rtl/$$file.sv > $(SPLIT_RESET)/bad/rtl/$$file.sv \
	        || { echo "test-split-reset-bad: FAIL, git gives no rtl/$$file.sv of $(SPLIT_RESET_BAD_COMMIT)"; exit 1; }; \
	done
	$(call split_reset_prepare,$(SPLIT_RESET)/bad,$(SPLIT_RESET)/bad/rtl)
	@$(call split_reset_run,test-split-reset-bad,fail,$(SPLIT_RESET)/bad)
