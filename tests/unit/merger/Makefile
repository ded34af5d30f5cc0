ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/merger
RTL_DIR ?= $(ROOT)/rtl

RTL := $(RTL_DIR)/srm_pkg.sv $(RTL_DIR)/srm_clock_gate.sv $(RTL_DIR)/srm_sram_256x64.sv \
       $(RTL_DIR)/srm_merge_reg.sv $(RTL_DIR)/srm_merge_fifo.sv $(RTL_DIR)/srm_merge_node.sv \
       $(RTL_DIR)/srm_merge_leaf.sv $(RTL_DIR)/srm_merge_partial.sv $(RTL_DIR)/srm_bf16_mul.sv \
       $(RTL_DIR)/srm_fp_prefix_add.sv $(RTL_DIR)/srm_fp32_add.sv $(RTL_DIR)/srm_merge_reduce.sv $(RTL_DIR)/srm_merger.sv \
       $(ROOT)/models/fakeram_256x64.v
BENCH := $(ROOT)/models/ICGx1_ASAP7_75t_R.v srm_merger_read_check.sv tb_merger.sv
TILE_RTL := $(RTL) $(RTL_DIR)/srm_regfile_64x64.sv $(RTL_DIR)/srm_bank.sv $(RTL_DIR)/srm_fetcher.sv \
            $(RTL_DIR)/srm_sequencer.sv $(RTL_DIR)/srm_tile.sv $(ROOT)/models/fakeregfile_64x64.v
TILE_BENCH := $(ROOT)/models/ICGx1_ASAP7_75t_R.v srm_merger_read_check.sv tile_read_order_tb.sv
RADIX := $(shell sed -n 's/^ *localparam int RADIX = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/srm_pkg.sv)

# name:seed:mode:plusargs
RUNS := random1:1:random:+gaps=30+ready=70 \
        random2:2:random:+gaps=60+ready=30 \
        random3:3:random:+gaps=0+ready=100 \
        special4:4:special:+gaps=20+ready=80 \
        special5:5:special:+gaps=50+ready=50 \
        stream6:6:stream:+gaps=0+ready=100+throughput=900

.PHONY: test clean
test: $(BUILD)/obj/Vtb_merger $(BUILD)/adder_obj/Vtb_fp32_add $(BUILD)/tile_obj/Vtile_read_order_tb
	@status=0; \
	python3 merger_vectors.py --seed 7 --mode adder --out $(BUILD)/adder || exit 1; \
	$(BUILD)/adder_obj/Vtb_fp32_add +vectors=$(BUILD)/adder > $(BUILD)/adder.log 2>&1; \
	result=$$(grep -qx 'BENCH PASS' $(BUILD)/adder.log && echo PASS || echo FAIL); \
	echo "adder: $$result ($$(grep checked $(BUILD)/adder.log))"; \
	[ "$$result" = PASS ] || status=1; \
	for run in $(RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); \
	  mode=$$(echo $$run | cut -d: -f3); args=$$(echo $$run | cut -d: -f4 | tr '+' ' '); \
	  python3 merger_vectors.py --seed $$seed --mode $$mode --radix $(RADIX) --out $(BUILD)/$$name || exit 1; \
	  plus=""; for arg in $$args; do plus="$$plus +$$arg"; done; \
	  $(BUILD)/obj/Vtb_merger +vectors=$(BUILD)/$$name +seed=$$seed $$plus > $(BUILD)/$$name.log 2>&1; \
	  result=$$(grep -qx 'BENCH PASS' $(BUILD)/$$name.log && echo PASS || echo FAIL); \
	  echo "$$name: $$result ($$(grep -E 'checked|FIGURE|Assertion failed' $(BUILD)/$$name.log | tr '\n' ' '))"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	$(BUILD)/tile_obj/Vtile_read_order_tb > $(BUILD)/read_order.log 2>&1; \
	result=$$(grep -qx 'BENCH PASS' $(BUILD)/read_order.log && echo PASS || echo FAIL); \
	echo "read_order: $$result ($$(grep -E -m1 'read order|Error|BENCH FAIL' $(BUILD)/read_order.log))"; \
	[ "$$result" = PASS ] || status=1; \
	if [ $$status = 0 ]; then echo "merger unit bench PASS"; else echo "merger unit bench FAIL"; fi; \
	exit $$status

$(BUILD)/obj/Vtb_merger: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_merger \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

$(BUILD)/adder_obj/Vtb_fp32_add: $(RTL) $(ROOT)/models/ICGx1_ASAP7_75t_R.v tb_fp32_add.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fp32_add \
	  -Mdir $(BUILD)/adder_obj $(RTL) $(ROOT)/models/ICGx1_ASAP7_75t_R.v tb_fp32_add.sv > $(BUILD)/adder_build.log 2>&1 \
	  || (tail -30 $(BUILD)/adder_build.log; exit 1)

$(BUILD)/tile_obj/Vtile_read_order_tb: $(TILE_RTL) $(TILE_BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tile_read_order_tb \
	  -Mdir $(BUILD)/tile_obj $(TILE_RTL) $(TILE_BENCH) > $(BUILD)/tile_build.log 2>&1 || (tail -30 $(BUILD)/tile_build.log; exit 1)

clean:
	rm -rf $(BUILD)
