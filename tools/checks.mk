# equivalence of the placed netlist against the rtl, the scan shift simulation, the four-state check and the
# committed test cases, by the installed tools

EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
POPPY_VERSION := $(shell poppy --version 2>/dev/null | head -1)

PLACED_NETLIST ?= $(BUILD_DIR)/place/$(TOP).v
SCAN_CHAINS ?= $(BUILD_DIR)/ci/scan_chains.txt

# eqcheck refuses links and inputs in its own folder: real path, inputs one folder below
EQ_DIR = $(realpath $(BUILD_DIR))/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

.PHONY: ci-equivalence scan-shift

ci-equivalence: $(PLACED_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(EQ_DIR)/in/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(EQ_DIR)/in/lib/ ;; esac; \
	done
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox fakeram7_64x256 \
	  --remove-port scan_out --threads $(THREADS) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/findings.txt \
	  $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/output\s*\[7:0\]\s*scan_out;/wire [7:0] scan_out;/' \
	  $(PLACED_NETLIST) > $(EQ_DIR)/in/net.v
	if [ -d $(BUILD_DIR)/synth/stages ]; then cp -r $(BUILD_DIR)/synth/stages $(EQ_DIR)/in/stages; \
	  for stage in $(EQ_DIR)/in/stages/*.v; do sed -e 's/output reg/output/' $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv >> $$stage; done; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  ls $(EQ_DIR)/in/lib/*.lib | sed 's|$(EQ_DIR)/\(.*\)|  - '"'"'\1'"'"'|'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['mc_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  if [ -d $(EQ_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status

# cell models of the other flavours: run-time copies with the modules renamed and the shared primitives left out
SCAN_DIR = $(BUILD_DIR)/scan_shift
STDCELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

scan-shift: $(PLACED_NETLIST)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	for flavor in L SL; do \
	  for model in $(STDCELL_MODELS); do \
	    sed -e '/^\s*primitive/,/^\s*endprimitive/d' -e "/^\s*module/s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/" \
	      $$model > $(SCAN_DIR)/$$(basename $$model .v)_$$flavor.v; \
	  done; \
	done
	poppy sim --top scan_shift_tb -nospecify scripts/scan_shift_tb.sv $(PLACED_NETLIST) $(STDCELL_MODELS) \
	  $(SCAN_DIR)/*_L.v $(SCAN_DIR)/*_SL.v tb/models/fakeram7_64x256.sv +chains=$(abspath $(SCAN_CHAINS)) \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; tail -12 $(SCAN_DIR)/scan_shift.log; \
	  grep -q "scan shift: PASS" $(SCAN_DIR)/scan_shift.log && exit $$status; exit 1

# four-state simulation: no control output unknown after reset
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_FILES = $(XCHECK_RTL) tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  model/mc_reference_model.sv tb/mc_reference_cache.sv tb/banchory_mc_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(BUILD_DIR)/xcheck
	poppy sim --top banchory_mc_xcheck_tb $(XCHECK_FILES) > $(BUILD_DIR)/xcheck/xcheck.log 2>&1; status=$$?; \
	  tail -4 $(BUILD_DIR)/xcheck/xcheck.log; grep -q "XCHECK PASS" $(BUILD_DIR)/xcheck/xcheck.log && exit $$status; exit 1

# committed test cases, written by the reference model; the bench's cases run reads them
CASES_DIR ?= tests/cases

.PHONY: cases
cases:
	mkdir -p $(BUILD_DIR)/cases $(CASES_DIR)
	poppy sim --top generate_cases model/mc_reference_model.sv tests/generate_cases.sv +directory=$(CASES_DIR) \
	  > $(BUILD_DIR)/cases/generate.log 2>&1; status=$$?; tail -3 $(BUILD_DIR)/cases/generate.log; exit $$status
