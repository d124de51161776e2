# mutants of the registers that metal revision 1 adds, each run by poppy on the bench runs that use them

METAL_MUTANT_DIR = $(BUILD_DIR)/metal_mutants
METAL_MUTANT_LIST ?= eco/metal_1_mutants.txt
METAL_MUTANT_TESTS = registers reset_mc reset_apb
METAL_MUTANT_JOBS ?= $(THREADS)
METAL_MUTANT_BENCH = $(METAL_SRC)/tb/models/fakeram7_64x256.sv $(METAL_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv \
  $(abspath model/mc_reference_model.sv) $(METAL_SRC)/tb/mc_reference_cache.sv $(METAL_SRC)/tb/banchory_mc_tb.sv

# one thread a run, which passes only with exit 0 and the bench's own verdict
METAL_MUTANT_RUN = cd $(METAL_MUTANT_DIR)/$$1 && for test in $(METAL_MUTANT_TESTS); do \
  if timeout 900 poppy sim --threads 1 --build-threads 1 --top banchory_mc_tb $(addprefix rtl/,$(notdir $(RTL_FILES))) $(METAL_MUTANT_BENCH) \
    +test=$$test > $$test.log 2>&1 && grep -q "^BENCH PASS" $$test.log; then echo "$$test pass"; else echo "$$test fail"; fi; \
  done > result

.PHONY: metal-mutants
metal-mutants: $(METAL_SRC)/rtl/$(TOP).sv
	rm -rf $(METAL_MUTANT_DIR)
	$(PYTHON) scripts/metal_mutants.py write $(METAL_SRC) $(METAL_MUTANT_DIR)
	xargs -P $(METAL_MUTANT_JOBS) -n 1 sh -c '$(METAL_MUTANT_RUN)' mutant < $(METAL_MUTANT_DIR)/mutants.txt
	$(PYTHON) scripts/metal_mutants.py judge $(METAL_MUTANT_DIR) $(METAL_MUTANT_LIST)
