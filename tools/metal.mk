# metal revision: synthesis of the patched copy and the proof of the metal netlist against the patched rtl,
# by the installed tools; EQ_LIBS comes from checks.mk

METAL_RTL_FILES = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(RTL_FILES)))
METAL_TABLE ?= eco/metal_1_table.txt
METAL_BASE_NETLIST ?= $(BUILD_DIR)/synth/$(TOP).v
METAL_NETLIST ?= $(BUILD_DIR)/metal/$(TOP).v
METAL_SYNTH_DIR = $(BUILD_DIR)/metal_synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/$(TOP).v

METAL_COMMON = $(BUILD_DIR)/metal_eqcheck/common

# eqcheck refuses links, and the build folder is one; recipes alone expand these
METAL_REAL_BUILD = $(or $(realpath $(BUILD_DIR)),$(error metal: no build folder $(BUILD_DIR)))
METAL_EQ_DIR = $(METAL_REAL_BUILD)/metal_eqcheck
METAL_BAD_DIR = $(METAL_REAL_BUILD)/metal_eqcheck_bad

.PHONY: metal-synth metal-equivalence metal-equivalence-bad

# the patched copy, synthesized as the base is: it shows the changed cones and is the middle of the proof
$(METAL_SYNTH_NETLIST): $(METAL_RTL_FILES)
	rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR)
	NETLIST=$@ RTL_FILES="$(METAL_RTL_FILES)" gatesyn tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -5 $(METAL_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(wns|tns) ' $(METAL_SYNTH_DIR)/synth.log
metal-synth: $(METAL_SYNTH_NETLIST)

# reference of the patched copy, its black boxes and the libraries, shared by the jobs
$(METAL_COMMON)/ref.v: $(METAL_RTL_FILES)
	rm -rf $(METAL_COMMON) && mkdir -p $(METAL_COMMON)/lib
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(@D)/lib/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/lib/ ;; esac; \
	done
	gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --blackbox fakeram7_64x256 \
	  --remove-port scan_out --threads $(THREADS) -o $@ --findings $(@D)/findings.txt \
	  $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv $(METAL_RTL_FILES)

# $(1): job folder, $(2): golden netlist or empty for the reference, $(3): candidate netlist, $(4): seconds
define metal_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(METAL_COMMON)/lib $(METAL_COMMON)/ref.v.boxes $(1)/in/
	$(if $(2),perl -0pe '$(METAL_NO_SCAN_OUT)' $(2) > $(1)/in/golden.v,cp $(METAL_COMMON)/ref.v $(1)/in/golden.v)
	perl -0pe '$(METAL_NO_SCAN_OUT)' $(3) > $(1)/in/net.v
	$(if $(2),,cp -r $(METAL_SYNTH_DIR)/stages $(1)/in/stages)
	$(if $(2),,for stage in $(1)/in/stages/*.v; do sed -e 's/output reg/output/' $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv >> $$stage; done)
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  ls $(1)/in/lib/*.lib | sed 's|$(1)/\(.*\)|  - '"'"'\1'"'"'|'; \
	  echo "mode: replace"; \
	  $(if $(2),,echo "golden_x: free"; echo "coarse_cells: true"; echo "hints: ['in/stages']";) \
	  echo "clock: ['mc_clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(4)"; \
	  echo "report_json: report.json"; \
	} > $(1)/job.yaml
endef
METAL_NO_SCAN_OUT = s/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/output\s*\[7:0\]\s*scan_out;/wire [7:0] scan_out;/

# two jobs under mode replace, chained through the patched copy's synthesized netlist: the patched rtl against
# that netlist with its stages as hints, then that netlist against the metal netlist; registers are free, so
# the checker pairs the spare flops with the new registers by function and needs no name map
# one job of the rtl against the metal netlist left 102 to 1029 points undecided after 900 s with either
# synthesis' stages as hints, since the base netlist's cells follow neither
metal-equivalence: $(METAL_NETLIST) $(METAL_SYNTH_NETLIST) $(METAL_COMMON)/ref.v
	$(call metal_job,$(METAL_EQ_DIR)/rtl,,$(METAL_SYNTH_NETLIST),900)
	$(call metal_job,$(METAL_EQ_DIR)/metal,$(METAL_SYNTH_NETLIST),$(METAL_NETLIST),900)
	for job in rtl metal; do \
	  (cd $(METAL_EQ_DIR)/$$job && eqcheck --config job.yaml > eqcheck.log 2>&1); status=$$?; \
	  echo "$$job: $$(grep -h 'Verdict' $(METAL_EQ_DIR)/$$job/eqcheck.log | sed 's/.*Verdict: //' | cut -c1-160)"; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# one connection swapped: STATUS bits 1 and 2 take each other's copy, which the second job must refuse (exit 1)
# the refusal took 555 s (1125) and 680 s (1250) of search, so this job gets twice the budget
metal-equivalence-bad: $(METAL_BASE_NETLIST) $(METAL_SYNTH_NETLIST) $(METAL_COMMON)/ref.v
	mkdir -p $(METAL_BAD_DIR)/swapped
	awk '$$1 == "spare_39_nor0" && $$2 == "B" { $$4 = "output_wait_copy_inverse"; swapped++ } \
	  $$1 == "spare_39_nor1" && $$2 == "B" { $$4 = "rows_wait_copy_inverse"; swapped++ } \
	  { print } END { exit swapped != 2 }' $(METAL_TABLE) > $(METAL_BAD_DIR)/swapped/table.txt
	$(PYTHON) scripts/metal_netlist.py $(METAL_BAD_DIR)/swapped/table.txt $(METAL_BASE_NETLIST) $(METAL_BAD_DIR)/swapped/$(TOP).v
	$(call metal_job,$(METAL_BAD_DIR)/metal,$(METAL_SYNTH_NETLIST),$(METAL_BAD_DIR)/swapped/$(TOP).v,1800)
	cd $(METAL_BAD_DIR)/metal && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | sed 's/.*Verdict: //' | cut -c1-160; \
	  if [ $$status -eq 0 ]; then echo "metal proof passed a table with STATUS bits 1 and 2 swapped"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "metal proof gave no answer on the swapped table (exit $$status)"; exit 1; fi
