# physical flow of banchory_mc: make builds every hand-off view from the committed files

TOP := banchory_mc
THREADS ?= 8
PYTHON ?= python3
# python with the klayout module, for the GDS scripts
PYTHON_EXE ?= $(PYTHON)
PLACE_DENSITY ?= 0.62
SDC ?= constraints/banchory_mc.sdc

# speed grades: 1125 (mc_clk at 1.125 GHz, release 1.0) and 1250 (1.25 GHz), built from the same
# sources, each into a folder of its own; targets other than all and signoff build the grade GRADE
GRADES := 1125 1250
GRADE ?= 1125
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error unknown speed grade $(GRADE): one of $(GRADES))
endif
# sign-off configuration of the grade's closed design; its leakage recovery adds _eco
CONFIG := $(TOP)$(if $(filter 1125,$(GRADE)),,_$(GRADE))

export TOP THREADS PLACE_DENSITY
export MC_GRADE := $(GRADE)
export BUILD_DIR := $(abspath build/$(GRADE))
export FLOW_DIR := $(abspath flow)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SDC_FILE := $(abspath $(SDC))
export NETLIST := $(BUILD_DIR)/synth/$(TOP).v
export RTL_FILES := $(abspath rtl/mc_pkg.sv $(filter-out rtl/mc_pkg.sv,$(sort $(wildcard rtl/*.sv))))

include tools/tools.mk
include tools/checks.mk

B := $(BUILD_DIR)
STAMPS := $(B)/stamps

# the database that views, reports and own checks read: the leakage ECO's, which is the delivery,
# or a metal revision's with DELIVERY=metal
DELIVERY ?= eco
DELIVERED := $(B)/$(DELIVERY)
VIEW_FOLDER := $(if $(filter eco,$(DELIVERY)),views,$(DELIVERY)_views)
VIEWS := $(B)/$(VIEW_FOLDER)
OWN := $(B)/$(if $(filter eco,$(DELIVERY)),own,own_$(DELIVERY))
export VIEW_SOURCE := $(DELIVERY)
export VIEW_FOLDER

.PHONY: all grade own-checks clock-report clock-report-bad clock-report-bad-target region-density sources generated synth floorplan pdn place legalize cts route finish eco_timing eco_leakage eco views abstract-report abstract-report-bad sdc-view-check sdc-view-check-bad view-corners view-corners-bad view-ports view-ports-bad clock-spacing clock-spacing-bad clock-spacing-cases metal-bad-held worst-paths worst-paths-bad leakage-breakdown leakage-workload reports image ci ci-flow signoff release-timeline release-timeline-bad signoff-verdicts signoff-closed signoff-eco signoff-metal metal-grade metal metal-sources metal-netlist metal-masks metal-masks-bad metal-masks-cases metal-bad metal-mutants spare-check spare-check-bad spare-check-bad-group spare-check-bad-move spare-check-bad-tie clean FORCE
.DELETE_ON_ERROR:

all: $(addprefix grade-,$(GRADES))
grade-%:
	$(MAKE) GRADE=$* grade
grade: finish eco views image sources generated metal-grade
# metal revision 1 of the grade and its views
metal-grade: metal metal-netlist metal-sources
	$(MAKE) DELIVERY=metal views

# content stamps: a stage runs again when the content of an input changes, not its date
# (the new sum's name carries the shell's process number, since both grades check the shared stamps)
stage_sum = mkdir -p $(STAMPS) && { cat $(1); echo '$(2)'; } | sha256sum > $@.$$$$.new && \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

COMMON := flow/setup.tcl flow/grades.tcl flow/report.tcl $(SDC) tools/tools.mk

# synthesis
$(STAMPS)/synth.sum: FORCE
	@$(call stage_sum,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk,)
$(B)/synth/$(TOP).v: $(STAMPS)/synth.sum
	mkdir -p $(B)/synth $(B)/logs $(B)/reports
	$(SYNTHESIZE)
	grep -A400 '^=== $(TOP) ===' $(B)/logs/synth.log > $(B)/reports/synth.txt
	grep -E '^ +[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL) ' $@ | \
	  awk '{ n = $$2; sub(/^\\/, "", n); split(n, part, "."); unit = (n ~ /\./) ? part[1] : "top"; count[unit]++; total++; \
	    flavor = $$1; sub(/.*_ASAP7_75t_/, "", flavor); vt[flavor]++ } \
	  END { for (unit in count) printf "%-16s %6d %5.1f%%\n", unit, count[unit], 100 * count[unit] / total; printf "%-16s %6d\n", "total", total; \
	    for (flavor in vt) printf "vt %-13s %6d %5.1f%%\n", flavor, vt[flavor], 100 * vt[flavor] / total }' | \
	  sort -k2 -n -r > $(B)/reports/synth_units.txt
synth: $(B)/synth/$(TOP).v

# layout stages, each from the database of the one before
define layout_stage
$(STAMPS)/$(1).sum: $(3) FORCE
	@$$(call stage_sum,$(COMMON) $(4) $(3),$(PLACE_DENSITY))
$(B)/$(1)/$(TOP).odb: $(STAMPS)/$(1).sum
	mkdir -p $(B)/$(1) $(B)/logs
	INPUT_DB=$(filter %.odb,$(3)) SCAN_FREE=1 $$(call LAYOUT,$(1),$(1))
$(1): $(B)/$(1)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,,$(NETLIST),flow/floorplan.tcl flow/macros.tcl flow/io.tcl flow/scan_swap.tcl))
$(eval $(call layout_stage,pdn,,$(B)/floorplan/$(TOP).odb,flow/pdn.tcl))
$(eval $(call layout_stage,place,,$(B)/pdn/$(TOP).odb,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl))
$(eval $(call layout_stage,legalize,,$(B)/place/$(TOP).odb,flow/legalize.tcl))
$(eval $(call layout_stage,cts,,$(B)/legalize/$(TOP).odb,flow/cts.tcl))
$(eval $(call layout_stage,route,,$(B)/cts/$(TOP).odb,flow/route.tcl flow/decap.tcl))
$(eval $(call layout_stage,eco_timing,,$(B)/route/$(TOP).odb,flow/eco_timing.tcl))
$(eval $(call layout_stage,eco_leakage,,$(B)/eco_timing/$(TOP).odb,flow/eco_leakage.tcl))

# closed design and its leakage ECO, each as DEF, netlist, SPEF, SDC and GDS
define final_stage
$(STAMPS)/$(1).sum: $(2) FORCE
	@$$(call stage_sum,$(COMMON) flow/finish.tcl flow/gds_merge.py $(2),)
$(B)/$(1)/$(TOP).gds: $(STAMPS)/$(1).sum
	mkdir -p $(B)/$(1) $(B)/logs
	INPUT_DB=$(2) OUTPUT_DIR=$(B)/$(1) $$(call LAYOUT,$(1),finish)
	$$(GDS_MERGE) $(B)/$(1)/$(TOP).def $$@
endef
$(eval $(call final_stage,final,$(B)/eco_timing/$(TOP).odb))
$(eval $(call final_stage,eco,$(B)/eco_leakage/$(TOP).odb))
finish: $(B)/final/$(TOP).gds
eco: $(B)/eco/$(TOP).gds

# metal revision 1: eco/'s patches applied to copies of the RTL and the bench, and its change table
# applied to the base's synthesized netlist, which sign-off's equivalence compares with the layout
METAL_SRC := $(abspath build/metal_src)
METAL_PATCHES := eco/metal_1_rtl.patch eco/metal_1_tb.patch
METAL_TABLE := eco/metal_1_table.txt
METAL_NETLIST := $(B)/metal/$(TOP)_synth.v
export METAL_SRC METAL_TABLE

$(METAL_SRC)/sources.sum: FORCE
	@mkdir -p $(METAL_SRC) && $(call stage_sum,$(METAL_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)),)
$(METAL_SRC)/rtl/$(TOP).sv: $(METAL_SRC)/sources.sum
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
metal-sources: $(METAL_SRC)/rtl/$(TOP).sv

$(STAMPS)/metal_netlist.sum: FORCE
	@$(call stage_sum,$(METAL_TABLE) scripts/metal_netlist.py $(NETLIST),)
$(METAL_NETLIST): $(STAMPS)/metal_netlist.sum
	mkdir -p $(@D)
	$(PYTHON) scripts/metal_netlist.py $(METAL_TABLE) $(NETLIST) $@
metal-netlist: $(METAL_NETLIST)

# synthesis of the patched copy, which finds the changed cones, and the proof of the metal netlist
include tools/metal.mk
include tools/metal_mutants.mk

# metal-only change on the delivered database: the table applied by query, the changed nets
# routed in a scratch session with every other net held, spliced into the patched DEF, and
# finished like the closed design
$(STAMPS)/metal_eco.sum: $(B)/eco_leakage/$(TOP).odb FORCE
	@$(call stage_sum,$(COMMON) flow/metal_eco.tcl $(METAL_TABLE) $(B)/eco_leakage/$(TOP).odb,)
$(B)/metal_eco/$(TOP).def: $(STAMPS)/metal_eco.sum
	mkdir -p $(B)/metal_eco $(B)/logs
	INPUT_DB=$(B)/eco_leakage/$(TOP).odb METAL_TABLE=$(abspath $(METAL_TABLE)) OUTPUT_DIR=$(B)/metal_eco \
	  $(call LAYOUT,metal_eco,metal_eco)

$(STAMPS)/metal_route.sum: $(B)/metal_eco/$(TOP).def FORCE
	@$(call stage_sum,flow/metal_route.tcl scripts/def_splice.py $(addprefix $(B)/metal_eco/,$(TOP).def changed_nets.txt branch_nets.txt),)
$(B)/metal_route/$(TOP).odb: $(STAMPS)/metal_route.sum
	mkdir -p $(B)/metal_route $(B)/logs
	PATCHED_DEF=$(B)/metal_eco/$(TOP).def CHANGED_NETS=$(B)/metal_eco/changed_nets.txt BRANCH_NETS=$(B)/metal_eco/branch_nets.txt \
	  OUTPUT_DIR=$(B)/metal_route \
	  $(call LAYOUT,metal_route,metal_route)

$(eval $(call final_stage,metal,$(B)/metal_route/$(TOP).odb))
metal: $(B)/metal/$(TOP).gds

# masks of the delivered base against the metal revision: the listing, failing when a held mask differs
metal-masks: $(B)/metal/$(TOP).gds $(B)/eco/$(TOP).gds
	$(PYTHON_EXE) scripts/gds_masks.py $(B)/eco/$(TOP).gds $< > $(B)/metal/masks.txt; status=$$?; \
	  cat $(B)/metal/masks.txt; exit $$status

# the held-mask check must fail on three copies of the metal GDS: one rectangle added on M1, one on M6,
# and the file cut at 1 MB; the rectangles lie in the keep-out, where the base has no M1 and no M6 at
# that spot, and each failure must name its layer alone
MASKS_BAD := $(B)/metal/masks_bad
ADDED_SHAPE := 200.0,165.0,200.2,165.2
masks_bad = if $(PYTHON_EXE) scripts/gds_masks.py $(B)/eco/$(TOP).gds $(MASKS_BAD)/$(1).gds > $(MASKS_BAD)/$(1).log 2>&1; then \
  echo "gds_masks passed $(1).gds"; exit 1; fi; \
  grep -E -x 'gds_masks: FAIL $(2)' $(MASKS_BAD)/$(1).log

metal-masks-bad: $(B)/metal/$(TOP).gds $(B)/eco/$(TOP).gds
	mkdir -p $(MASKS_BAD)
	$(PYTHON_EXE) scripts/gds_add_shape.py $< $(MASKS_BAD)/added_m1.gds 19/0 $(ADDED_SHAPE)
	$(call masks_bad,added_m1,1 of [0-9]+ held masks differ: 19/0 M1)
	$(PYTHON_EXE) scripts/gds_add_shape.py $< $(MASKS_BAD)/added_m6.gds 60/0 $(ADDED_SHAPE)
	$(call masks_bad,added_m6,1 of [0-9]+ held masks differ: 60/0 M6)
	head -c 1000000 $< > $(MASKS_BAD)/cut.gds
	$(call masks_bad,cut,$(MASKS_BAD)/cut.gds not read: .*)
	rm -f $(MASKS_BAD)/*.gds

# the same check on a small pair of layouts with no layout run, for CI: it must pass on the pair, whose
# metal revision adds an M3 rectangle, and fail on copies with one M1 and one M6 rectangle added
MASK_CASES := build/mask_cases
mask_case_bad = if $(PYTHON_EXE) scripts/gds_masks.py $(MASK_CASES)/base.gds $(MASK_CASES)/$(1).gds > $(MASK_CASES)/$(1).log 2>&1; then \
  echo "gds_masks passed $(1).gds"; exit 1; fi; \
  grep -E -x 'gds_masks: FAIL $(2)' $(MASK_CASES)/$(1).log

metal-masks-cases:
	mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) scripts/gds_mask_cases.py $(MASK_CASES)/base.gds $(MASK_CASES)/metal.gds
	$(PYTHON_EXE) scripts/gds_masks.py $(MASK_CASES)/base.gds $(MASK_CASES)/metal.gds > $(MASK_CASES)/metal.log; \
	  status=$$?; tail -n 1 $(MASK_CASES)/metal.log; exit $$status
	$(PYTHON_EXE) scripts/gds_add_shape.py $(MASK_CASES)/metal.gds $(MASK_CASES)/added_m1.gds 19/0 5.0,5.0,5.2,5.2
	$(call mask_case_bad,added_m1,1 of [0-9]+ held masks differ: 19/0 M1)
	$(PYTHON_EXE) scripts/gds_add_shape.py $(MASK_CASES)/metal.gds $(MASK_CASES)/added_m6.gds 60/0 5.0,5.0,5.2,5.2
	$(call mask_case_bad,added_m6,1 of [0-9]+ held masks differ: 60/0 M6)

# each step must fail on a bad input: a table line naming no spare, and the splice fed the
# unrouted patched DEF
METAL_BAD := $(B)/metal_bad

metal-bad: $(B)/metal/$(TOP).gds
	mkdir -p $(METAL_BAD)
	sed '0,/^spare_[0-9]*_/s//spare_nowhere_/' $(METAL_TABLE) > $(METAL_BAD)/table.txt
	if INPUT_DB=$(B)/eco_leakage/$(TOP).odb METAL_TABLE=$(METAL_BAD)/table.txt OUTPUT_DIR=$(METAL_BAD) \
	  $(call LAYOUT,metal_eco_bad,metal_eco); then echo "metal_eco applied a table line that names no spare"; exit 1; fi
	grep -E '^metal_eco: FAIL' $(B)/logs/metal_eco_bad.log
	if $(PYTHON) scripts/def_splice.py $(B)/metal_eco/$(TOP).def $(B)/metal_eco/$(TOP).def $(B)/metal_eco/changed_nets.txt \
	  $(METAL_BAD)/spliced.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(METAL_BAD)/splice.log 2>&1; then \
	  echo "def_splice spliced nets that were never routed"; exit 1; fi
	cat $(METAL_BAD)/splice.log

# views of the delivered database: timing, abstract and scan chains, then the constraints of each mode,
# one session a corner
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

$(STAMPS)/$(VIEW_FOLDER).sum: $(DELIVERED)/$(TOP).gds FORCE
	@$(call stage_sum,$(COMMON) flow/views.tcl flow/view_derates.tcl flow/abstract.tcl flow/scan_view.tcl flow/views_sdc.tcl $(DELIVERED)/$(TOP).odb,)
$(VIEWS)/$(TOP).lef: $(STAMPS)/$(VIEW_FOLDER).sum
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC) > $(VIEWS)/$(TOP)_views.sdc
	for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(call TIMING_VIEW,$$corner) || exit 1; done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode $(call TIMING_VIEW,$${mode}_$$corner) || exit 1; done; done
views: $(VIEWS)/$(TOP).lef

# the abstract's keep-out against the layout's own shapes there; the check must fail on an abstract
# that obstructs every used layer over the whole block
ABSTRACT_REPORT = PLACED_DEF=$(DELIVERED)/$(TOP).def openroad -no_init -no_splash -threads $(THREADS) -exit scripts/abstract_report.tcl
BLOATED := $(OWN)/bloated_abstract

abstract-report: $(VIEWS)/$(TOP).lef
	mkdir -p $(OWN)
	ABSTRACT_LEF=$< REPORT_FILE=$(OWN)/abstract_report.txt $(ABSTRACT_REPORT)

$(BLOATED)/$(TOP).lef: $(VIEWS)/$(TOP).lef
	mkdir -p $(@D)
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  OBS$$/ { obs = 1 } obs && /^ *RECT / { next } { print } \
	  obs && /^ *LAYER / { print "     RECT  0 0 " width " " height " ;" } /^  END$$/ { obs = 0 }' $< > $@

abstract-report-bad: $(BLOATED)/$(TOP).lef
	if ABSTRACT_LEF=$< REPORT_FILE=$(BLOATED)/abstract_report.txt $(ABSTRACT_REPORT) > $(BLOATED)/abstract_report.log 2>&1; then \
	  echo "abstract report passed an abstract that obstructs the keep-out"; exit 1; fi
	grep -E '^FAIL' $(BLOATED)/abstract_report.log

# every constrained port bit of the SS and FF timing views against flat timing of the delivered layout at the
# views' own index points, late at SS and early at FF; a view more than 2 ps optimistic fails. The bad input
# is the SS view with the clock-to-output tables of one bus bit moved 5 ps earlier, which must fail on that bit.
VIEW_PORTS = PLACED_DEF=$(DELIVERED)/$(TOP).def PLACED_SPEF=$(DELIVERED)/$(TOP).spef SDC_FILE=$(VIEWS)/$(TOP)_views.sdc \
  $(call VIEW_TIMING,scripts/view_ports.tcl)
VIEW_PORTS_DIR := $(OWN)/view_ports
SHIFTED_PORT := pred_data[37]

view-ports: $(VIEWS)/$(TOP).lef
	mkdir -p $(VIEW_PORTS_DIR)
	status=0; for corner in ss ff; do \
	  VIEW_LIBERTY=$(VIEWS)/$(TOP)_$$corner.lib REPORT_FILE=$(VIEW_PORTS_DIR)/$$corner.txt $(VIEW_PORTS) \
	    > $(VIEW_PORTS_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|view ports)' $(VIEW_PORTS_DIR)/$$corner.log | tail -n 20; \
	  grep -q '^view ports: PASS' $(VIEW_PORTS_DIR)/$$corner.log || status=1; \
	done; exit $$status

$(VIEW_PORTS_DIR)/bad/$(TOP)_ss.lib: $(VIEWS)/$(TOP).lef
	mkdir -p $(@D)
	awk -v port='$(SHIFTED_PORT)' '/^    pin\(/ { inside = index($$0, "pin(\"" port "\")") > 0 } \
	  inside && /cell_(rise|fall)\(/ { table = 1 } \
	  table && /"/ { split($$0, part, "\""); count = split(part[2], value, ","); text = ""; \
	    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.3f", value[i] - 5); \
	    $$0 = part[1] "\"" text "\"" part[3] } \
	  table && /\}/ { table = 0 } { print }' $(VIEWS)/$(TOP)_ss.lib > $@
	cmp -s $@ $(VIEWS)/$(TOP)_ss.lib && { echo "$(SHIFTED_PORT) not found in the SS view"; rm $@; exit 1; } || true

view-ports-bad: $(VIEW_PORTS_DIR)/bad/$(TOP)_ss.lib
	if VIEW_LIBERTY=$< REPORT_FILE=$(VIEW_PORTS_DIR)/bad/ss.txt $(VIEW_PORTS) > $(VIEW_PORTS_DIR)/bad/ss.log 2>&1; then \
	  echo "view ports passed a view with $(SHIFTED_PORT) 5 ps early"; exit 1; fi
	grep -F 'FAIL $(SHIFTED_PORT):' $(VIEW_PORTS_DIR)/bad/ss.log

# clock spacing: every wire of a net with the clock tree's non-default rule against every other net's
# wiring, special wiring, ports and cell pins, at the rule's spacing per layer, in the delivered layout
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CLOCK_SPACING = $(PYTHON) scripts/clock_spacing.py $(1) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix --cell-lef ,$(CELL_LEFS))
SPACING_BAD := $(OWN)/clock_spacing_bad

clock-spacing: $(DELIVERED)/$(TOP).def
	mkdir -p $(OWN)
	$(call CLOCK_SPACING,$<) --report $(OWN)/clock_spacing.txt

# the check must fail on a copy with one wire of another net on the track beside a clock wire, naming
# that wire, and on a copy cut short
clock-spacing-bad: $(DELIVERED)/$(TOP).def
	mkdir -p $(SPACING_BAD)
	$(PYTHON) scripts/def_wire_beside_clock.py $< $(SPACING_BAD)/beside.def --layer M4 --offset 0.048 \
	  > $(SPACING_BAD)/beside.txt
	cat $(SPACING_BAD)/beside.txt
	$(call CLOCK_SPACING,$(SPACING_BAD)/beside.def) > $(SPACING_BAD)/beside.log; \
	  if [ $$? -ne 1 ]; then echo "clock_spacing passed a wire beside a clock wire"; exit 1; fi
	net=$$(sed -n 's/.* has a wire of \([^ ]*\) on M4 .*/\1/p' $(SPACING_BAD)/beside.txt); \
	  grep -F " $$net " $(SPACING_BAD)/beside.log | grep -E '^M4 .* spacing 0\.024 required 0\.048 um$$'
	head -c 20000000 $< > $(SPACING_BAD)/cut.def
	$(call CLOCK_SPACING,$(SPACING_BAD)/cut.def) > $(SPACING_BAD)/cut.log; \
	  if [ $$? -ne 2 ]; then echo "clock_spacing did not fail on a cut DEF"; exit 1; fi
	grep -E '^clock_spacing: FAIL ' $(SPACING_BAD)/cut.log
	rm -f $(SPACING_BAD)/*.def

# the check on two small layouts, with a wire of another net 0.048 and 0.024 um from a clock wire on M4:
# the first must pass and the second fail, naming that place
clock-spacing-cases:
	mkdir -p build
	$(call CLOCK_SPACING,tests/clock_spacing/clear.def)
	$(call CLOCK_SPACING,tests/clock_spacing/close.def) > build/clock_spacing_close.txt; \
	  if [ $$? -ne 1 ]; then cat build/clock_spacing_close.txt; echo "clock_spacing did not fail on a wire beside a clock wire"; exit 1; fi
	grep -E '^M4 +clock_root +data_wire .* spacing 0\.024 required 0\.048 um$$' build/clock_spacing_close.txt

# the splice must also fail when the router moved a held net: a copy of the scratch DEF with one
# wire point of a held net shifted by one M3 track (to go into metal-bad)
metal-bad-held: $(B)/metal_route/$(TOP).odb
	mkdir -p $(METAL_BAD)
	awk -v skip="$$(tr '\n' ' ' < $(B)/metal_eco/changed_nets.txt)" \
	  'BEGIN { split(skip, names, " "); for (i in names) changed[names[i]] = 1 } /^NETS / { inside = 1 } \
	  inside && !done && /^    - / { net = !($$2 in changed) && $$2 !~ /_branch$$/ && $$0 !~ /NONDEFAULTRULE/ } \
	  inside && net && !done && /\+ ROUTED M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { sub(/\( [0-9]+ /, "( " $$5 + 36 " "); done = 1 } \
	  /;[ \t]*$$/ { net = 0 } { print } END { exit !done }' $(B)/metal_route/scratch.def > $(METAL_BAD)/scratch_moved.def
	if $(PYTHON) scripts/def_splice.py $(B)/metal_eco/$(TOP).def $(METAL_BAD)/scratch_moved.def \
	  $(B)/metal_eco/changed_nets.txt $(METAL_BAD)/held.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --branches $(B)/metal_route/branches.txt --held > $(METAL_BAD)/held.log 2>&1; then \
	  echo "def_splice took a scratch DEF in which a held net moved"; exit 1; fi
	grep -E '^def_splice: the router changed 1 held nets: ' $(METAL_BAD)/held.log
	rm -f $(METAL_BAD)/scratch_moved.def $(METAL_BAD)/held.def

# each delivered constraints file against the project's constraints, worst slack by port group, in fresh
# sessions; the check must fail on the fast corner's file timed at the slow corner
SDC_VIEW_CHECK = PLACED_DEF=$(DELIVERED)/$(TOP).def PLACED_SPEF=$(DELIVERED)/$(TOP).spef \
  openroad -no_init -no_splash -threads 2 -exit scripts/sdc_view_check.tcl
SDC_CHECK_DIR := $(OWN)/sdc_views

sdc-view-check: $(VIEWS)/$(TOP).lef
	mkdir -p $(SDC_CHECK_DIR)
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  { run=$(SDC_CHECK_DIR)/$${mode}_$$corner; \
	    MODE=$$mode CORNER=$$corner SDC_FILE=$(SDC_FILE) SLACK_FILE=$$run.original.txt $(SDC_VIEW_CHECK) > $$run.original.log 2>&1 && \
	    MODE=$$mode CORNER=$$corner SDC_FILE=$(VIEWS)/$(TOP)_$${mode}_$$corner.sdc SLACK_FILE=$$run.view.txt \
	      REFERENCE=$$run.original.txt $(SDC_VIEW_CHECK) > $$run.view.log 2>&1; echo $$? > $$run.status; } & \
	done; done; wait
	status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  run=$(SDC_CHECK_DIR)/$${mode}_$$corner; \
	  if [ -f $$run.view.log ]; then grep -E '^(FAIL|largest|sdc view check)' $$run.view.log; else tail -3 $$run.original.log; fi; \
	  [ "$$(cat $$run.status 2>/dev/null)" = 0 ] || status=1; \
	done; done; exit $$status

sdc-view-check-bad: $(VIEWS)/$(TOP).lef
	mkdir -p $(SDC_CHECK_DIR)/bad
	MODE=func CORNER=ss SDC_FILE=$(SDC_FILE) SLACK_FILE=$(SDC_CHECK_DIR)/bad/original.txt $(SDC_VIEW_CHECK) \
	  > $(SDC_CHECK_DIR)/bad/original.log 2>&1
	if MODE=func CORNER=ss SDC_FILE=$(VIEWS)/$(TOP)_func_ff.sdc SLACK_FILE=$(SDC_CHECK_DIR)/bad/view.txt \
	  REFERENCE=$(SDC_CHECK_DIR)/bad/original.txt $(SDC_VIEW_CHECK) > $(SDC_CHECK_DIR)/bad/view.log 2>&1; then \
	  echo "sdc view check passed the fast corner's constraints at the slow corner"; exit 1; fi
	grep -E '^FAIL' $(SDC_CHECK_DIR)/bad/view.log

# corner order of the timing views: every delay table smaller at FF than at TT, and at TT than at SS,
# so that no view carries another corner's delays; it must fail on the slow view renamed as the fast one
VIEW_CORNER_FILES = $(foreach corner,ss tt,$(VIEWS)/$(TOP)_$(corner).lib)
view-corners: $(VIEWS)/$(TOP).lef
	mkdir -p $(OWN)
	$(PYTHON) scripts/view_corners.py $(OWN)/view_corners.txt $(VIEW_CORNER_FILES) $(VIEWS)/$(TOP)_ff.lib

view-corners-bad: $(VIEWS)/$(TOP).lef
	mkdir -p $(OWN)/view_corners_bad
	sed 's/^library("$(TOP)_ss")/library("$(TOP)_ff")/' $(VIEWS)/$(TOP)_ss.lib > $(OWN)/view_corners_bad/$(TOP)_ff.lib
	if $(PYTHON) scripts/view_corners.py $(OWN)/view_corners_bad/report.txt $(VIEW_CORNER_FILES) \
	  $(OWN)/view_corners_bad/$(TOP)_ff.lib > $(OWN)/view_corners_bad/log.txt 2>&1; then \
	  echo "view corner check passed the slow view as the fast one"; exit 1; fi
	grep -c '^FAIL' $(OWN)/view_corners_bad/report.txt

# worst path of each kind, and the macro paths, of a routed database: setup at SS and hold at FF in func,
# both in shift, each corner and mode in a session of its own; the summaries lead the joined report
WORST_PATHS_STAGE ?= eco
WORST_PATHS_SESSIONS := ss:func ff:func ss:shift ff:shift
WORST_PATHS = openroad -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl
# a metal revision's new paths end at the spare flops' D pins and the ports that the change moves
METAL_ENDPOINTS = $(shell awk '$$2 == "D" && $$3 == "net" { print $$1 "/D" } $$3 == "port" { print $$4 }' $(METAL_TABLE))
export NEW_ENDPOINTS = $(if $(filter metal,$(WORST_PATHS_STAGE)),$(METAL_ENDPOINTS))
WORST_PATHS_PARTS = $(foreach session,$(WORST_PATHS_SESSIONS),$(OWN)/worst_paths_$(WORST_PATHS_STAGE)_$(subst :,_,$(session)))

worst-paths:
	mkdir -p $(OWN)
	status=0; for session in $(WORST_PATHS_SESSIONS); do \
	  part=$(OWN)/worst_paths_$(WORST_PATHS_STAGE)_$${session%:*}_$${session#*:}; \
	  CORNER=$${session%:*} SIGNOFF_MODE=$${session#*:} PLACED_DEF=$(B)/$(WORST_PATHS_STAGE)/$(TOP).def \
	    PLACED_SPEF=$(B)/$(WORST_PATHS_STAGE)/$(TOP).spef REPORT_FILE=$$part.txt $(WORST_PATHS) > $$part.log 2>&1 || status=1; \
	  grep -h '^FAIL' $$part.log; \
	done; \
	{ for part in $(WORST_PATHS_PARTS); do sed '/^paths at/,$$d' $$part.txt; done; \
	  for part in $(WORST_PATHS_PARTS); do sed -n '/^paths at/,$$p' $$part.txt; done; } > $(OWN)/worst_paths_$(WORST_PATHS_STAGE).txt; \
	exit $$status

# the report must fail on the layout with its parasitics cut after the first thousand nets
CUT_PARASITICS := $(OWN)/cut_parasitics

$(CUT_PARASITICS)/$(TOP).spef: $(DELIVERED)/$(TOP).spef
	mkdir -p $(@D)
	awk '/^\*D_NET/ && ++nets > 1000 { exit } { print }' $< > $@

worst-paths-bad: $(CUT_PARASITICS)/$(TOP).spef
	if CORNER=ss SIGNOFF_MODE=func PLACED_DEF=$(DELIVERED)/$(TOP).def PLACED_SPEF=$< REPORT_FILE=$(CUT_PARASITICS)/worst_paths.txt \
	  $(WORST_PATHS) > $(CUT_PARASITICS)/worst_paths.log 2>&1; then \
	  echo "worst paths passed a layout without its parasitics"; exit 1; fi
	grep -E '^FAIL .*no parasitics' $(CUT_PARASITICS)/worst_paths.log

# TT leakage by threshold flavour and cell class, before and after the leakage ECO; ACTIVITY_FILE (SAIF
# or VCD) and ACTIVITY_SCOPE give a workload's activity, else the timer's default stands
LEAKAGE_BREAKDOWN = openroad -no_init -no_splash -threads 4 -exit scripts/leakage_breakdown.tcl

leakage-breakdown: $(DELIVERED)/$(TOP).gds
	mkdir -p $(OWN)
	status=0; for stage in final eco; do \
	  PLACED_DEF=$(B)/$$stage/$(TOP).def PLACED_SPEF=$(B)/$$stage/$(TOP).spef REPORT_FILE=$(OWN)/leakage_$$stage.txt \
	    $(LEAKAGE_BREAKDOWN) > $(OWN)/leakage_$$stage.log 2>&1 || status=1; \
	  grep -E '^(FAIL|leakage at|activity)' $(OWN)/leakage_$$stage.log; \
	  sed -n '/^leakage at tt, mW/,/^share/p' $(OWN)/leakage_$$stage.txt; \
	done; exit $$status

# TT leakage by flavour and class on the workload's activity, from the sign-off runs' per-instance power
leakage-workload:
	$(PYTHON) scripts/leakage_workload.py build/signoff/$(CONFIG)/power/instances.tsv build/signoff/$(CONFIG)_eco/power/instances.tsv

# path, port and leakage reports of the delivered layout
reports: worst-paths leakage-breakdown

$(B)/reports/layout.png: $(B)/eco/$(TOP).gds
	$(PICTURE)
$(B)/reports/layout_small.png: $(B)/eco/$(TOP).gds
	IMAGE_FILE=$@ IMAGE_RESOLUTION=0.6 $(PICTURE)
$(B)/reports/spares.png: $(B)/eco/$(TOP).gds
	$(PYTHON_EXE) scripts/spare_picture.py $< $(B)/eco/$(TOP).def $@
image: $(B)/reports/layout.png $(B)/reports/layout_small.png $(B)/reports/spares.png

# the sign-off power sources follow the grid; the committed copy is refreshed when they change
sources: $(B)/pdn/$(TOP).odb
	cmp -s $(B)/pdn/power_sources.toml signoff/$(TOP)_sources.toml || cp $(B)/pdn/power_sources.toml signoff/$(TOP)_sources.toml

# generated files that sign-off compares with their committed copies
generated: $(B)/pdn/$(TOP).odb
	$(MAKE) cases CASES_DIR=$(B)/cases

# continuous integration runs to global placement only
ci-flow: place

ci:
	bash scripts/ci.sh

# The release run follows RELEASE_STEPS: the steps run in order, and the jobs of a step (joined by +,
# each NAME@THREADS) side by side. Jobs are the build of both grades, the six whole sign-offs and the own
# checks of each grade's base and metal revision. make release-timeline computes the timeline from the
# wall times and peak memory measured in runs/release_usage.csv and fails where a step's peaks exceed
# 42 GiB, its threads the 15 cores, or the run would end later than a session's seventh hour; make
# signoff stops there. A failing job does not stop the others, and the last step lists each sign-off's
# verdict and each own check's status and fails unless all pass. SIGNOFF_FLAGS=--release for a release.
RELEASE_STEPS := build@6 \
  $(TOP)@7+$(TOP)_1250@7 \
  $(TOP)_eco@7+own-1125-eco@4 \
  $(TOP)_1250_eco@7+own-1250-eco@4 \
  $(TOP)_metal@7+own-1125-metal@4 \
  $(TOP)_1250_metal@7+own-1250-metal@4
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := $(TOP) $(TOP)_eco $(TOP)_metal $(TOP)_1250 $(TOP)_1250_eco $(TOP)_1250_metal
OWN_RUNS := own-1125-eco own-1125-metal own-1250-eco own-1250-metal

release-timeline:
	$(PYTHON) scripts/release_timeline.py runs/release_usage.csv $(RELEASE_STEPS)

# the timeline must fail where a step's peaks pass the memory bar: both leakage ECOs side by side
release-timeline-bad:
	mkdir -p build
	if $(PYTHON) scripts/release_timeline.py runs/release_usage.csv $(TOP)_eco@7+$(TOP)_1250_eco@7 \
	  > build/release_timeline_bad.txt; then echo "release timeline passed both leakage ECOs side by side"; exit 1; fi
	grep -E '^release_timeline: FAIL step 1: peaks add' build/release_timeline_bad.txt

signoff: release-timeline
	mkdir -p build/signoff
	status=0; for step in $(RELEASE_STEPS); do \
	  jobs=$$(echo $$step | tr '+' ' '); \
	  $(MAKE) -k -j$$(echo $$jobs | wc -w) $$(for job in $$jobs; do printf 'job-%s ' $$job; done) || status=1; \
	done; echo "release steps ended, status $$status"
	$(MAKE) signoff-verdicts

# a job of the release run; the build (both grades side by side, half the threads each) and the own
# checks record their time and memory as sign-off does
MEASURED = { $(1) & run=$$!; $(PYTHON) scripts/peak_memory.py $$run build/signoff/$(2).usage "$(2)@$$threads" & \
  wait $$run; status=$$?; wait; cat build/signoff/$(2).usage; }
job-%:
	@mkdir -p build/signoff
	@name=$(word 1,$(subst @, ,$*)); threads=$(word 2,$(subst @, ,$*)); \
	case $$name in \
	  build) $(call MEASURED,{ $(MAKE) metal-sources && $(MAKE) -j2 all THREADS=$$((threads / 2)); } > build/signoff/build.log 2>&1,build); \
	    exit $$status ;; \
	  own-*) set -- $$(echo $$name | tr '-' ' '); \
	    $(call MEASURED,$(MAKE) GRADE=$$2 DELIVERY=$$3 THREADS=$$threads own-checks > build/signoff/$$name.log 2>&1,$$name); \
	    echo $$status > build/signoff/$$name.status; exit $$status ;; \
	  $(TOP)*) grade=$$(case $$name in *_1250*) echo 1250 ;; *) echo 1125 ;; esac); \
	    kind=$$(case $$name in *_eco) echo eco ;; *_metal) echo metal ;; *) echo closed ;; esac); \
	    $(MAKE) GRADE=$$grade SIGNOFF_JOBS=$$threads signoff-$$kind > /dev/null ;; \
	  *) echo "unknown release job $$name"; exit 1 ;; \
	esac

signoff-verdicts:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(tail -n 1 build/signoff/$$config.log 2>/dev/null); echo "$$config: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; done; \
	for run in $(OWN_RUNS); do \
	  result=$$(cat build/signoff/$$run.status 2>/dev/null); echo "$$run: $${result:-no status}"; \
	  [ "$$result" = 0 ] || status=1; done; exit $$status

# each run's output in build/signoff/NAME.log, beside the folder that the run empties first, and its
# wall time and peak memory, which the release schedule is computed from, in build/signoff/NAME.usage
SIGNOFF_RUN = mkdir -p build/signoff && { $(SIGNOFF) signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
  --out build/signoff/$(1) > build/signoff/$(1).log 2>&1 & run=$$!; \
  $(PYTHON) scripts/peak_memory.py $$run build/signoff/$(1).usage "$(1)@$(SIGNOFF_JOBS)" & wait $$run; status=$$?; wait; }; \
  cat build/signoff/$(1).log build/signoff/$(1).usage; exit $$status
signoff-closed: grade
	$(call SIGNOFF_RUN,$(CONFIG))
signoff-eco: grade
	$(call SIGNOFF_RUN,$(CONFIG)_eco)
signoff-metal: grade
	$(call SIGNOFF_RUN,$(CONFIG)_metal)

# the project's own checks of what the sign-off command does not measure, on the delivered netlist
own-checks: $(DELIVERED)/$(TOP).gds
	mkdir -p $(OWN)
	$(MAKE) xcheck $(if $(filter metal,$(DELIVERY)),XCHECK_RTL="$(METAL_RTL_FILES)")
	tclsh scripts/vt_share.tcl $(DELIVERED)/$(TOP).v delivery
	PLACED_DEF=$(DELIVERED)/$(TOP).def SYNTH_NETLIST=$(NETLIST) CHAIN_FILE=$(OWN)/scan_chains.txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/floorplan_check.tcl
	$(MAKE) spare-check spare-check-bad
	$(if $(filter metal,$(DELIVERY)),$(MAKE) metal-equivalence metal-mutants metal-masks metal-masks-bad metal-bad metal-bad-held)
	$(MAKE) scan-shift PLACED_NETLIST=$(DELIVERED)/$(TOP).v SCAN_CHAINS=$(OWN)/scan_chains.txt
	$(MAKE) clock-report clock-report-bad
	$(MAKE) region-density
	$(MAKE) abstract-report abstract-report-bad
	$(MAKE) view-corners view-corners-bad
	$(MAKE) view-ports view-ports-bad
	$(MAKE) clock-spacing clock-spacing-bad
	$(MAKE) sdc-view-check

# spare groups of the delivered layout against the specification's targets, with the chain list that the
# floorplan check wrote and the order that stitching wrote; a metal revision's pins follow its change table
SPARE_CHAINS ?= $(OWN)/scan_chains.txt
SPARE_CHECK = CHAIN_FILE=$(SPARE_CHAINS) STITCHED_CHAINS=$(B)/place/scan_chains.txt \
  $(if $(filter metal,$(DELIVERY)),CHANGE_TABLE=$(METAL_TABLE) BASE_DEF=$(B)/eco/$(TOP).def) \
  openroad -no_init -no_splash -threads 2 -exit scripts/spare_check.tcl
SPARE_BAD := $(OWN)/spare_bad

# a group in the lanes and BIO region that the metal change leaves unused
SPARE_GROUP := spare_55

spare-check: $(DELIVERED)/$(TOP).def
	mkdir -p $(OWN)
	PLACED_DEF=$< $(SPARE_CHECK) > $(OWN)/spare_check.log 2>&1; status=$$?; \
	  grep -A6 '^region ' $(OWN)/spare_check.log; grep -E '^(FAIL|spare check)' $(OWN)/spare_check.log; exit $$status

# the check must fail on three copies of the layout: one group taken out, one spare moved 3 um east, and
# one spare input taken off its tie net
$(SPARE_BAD)/group_removed.def: $(DELIVERED)/$(TOP).def
	mkdir -p $(@D)
	awk -v group=$(SPARE_GROUP)_ '$$1 == "-" && index($$2, group) == 1 && $$3 ~ /_ASAP7_75t_R$$/ { cut++; next } \
	  $$1 == "-" && $$2 == group "low" { skip = 1 } skip { skip = $$0 !~ /;[ \t]*$$/; next } \
	  { gsub("\\( " group "[a-z0-9]+ [A-Z0-9]+ \\)", ""); print } END { exit cut != 15 }' $< > $@

$(SPARE_BAD)/spare_moved.def: $(DELIVERED)/$(TOP).def
	mkdir -p $(@D)
	awk -v cell=$(SPARE_GROUP)_nand0 '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	  $$1 == "-" && $$2 == cell { for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += 3 * dbu; moved++; break } } \
	  { print } END { exit moved != 1 }' $< > $@

$(SPARE_BAD)/input_untied.def: $(DELIVERED)/$(TOP).def
	mkdir -p $(@D)
	awk -v net=$(SPARE_GROUP)_low -v pin="( $(SPARE_GROUP)_nand0 A )" '$$1 == "-" { name = $$2 } \
	  name == net && (at = index($$0, pin)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin)); cut++ } \
	  { print } END { exit cut != 1 }' $< > $@

spare-check-bad-group: $(SPARE_BAD)/group_removed.def
	if PLACED_DEF=$< $(SPARE_CHECK) > $(SPARE_BAD)/group_removed.log 2>&1; then \
	  echo "spare check passed a layout without $(SPARE_GROUP)"; exit 1; fi
	grep -E '^FAIL .*(distance|stitched chains)' $(SPARE_BAD)/group_removed.log

spare-check-bad-move: $(SPARE_BAD)/spare_moved.def
	if PLACED_DEF=$< $(SPARE_CHECK) > $(SPARE_BAD)/spare_moved.log 2>&1; then \
	  echo "spare check passed a layout with $(SPARE_GROUP)_nand0 moved"; exit 1; fi
	grep -E '^FAIL .*(row site|overlaps)' $(SPARE_BAD)/spare_moved.log

spare-check-bad-tie: $(SPARE_BAD)/input_untied.def
	if PLACED_DEF=$< $(SPARE_CHECK) > $(SPARE_BAD)/input_untied.log 2>&1; then \
	  echo "spare check passed a layout with $(SPARE_GROUP)_nand0/A off its tie net"; exit 1; fi
	grep -E '^FAIL .*tie net' $(SPARE_BAD)/input_untied.log

spare-check-bad: spare-check-bad-group spare-check-bad-move spare-check-bad-tie

# clock insertion delay and skew, and core utilization, of the delivered layout at each corner in a session of its own
CLOCK_REPORT = PLACED_SPEF=$(DELIVERED)/$(TOP).spef openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl

clock-report:
	mkdir -p $(OWN)
	status=0; for corner in ss ff; do \
	  CORNER=$$corner PLACED_DEF=$(DELIVERED)/$(TOP).def REPORT_FILE=$(OWN)/clock_report_$$corner.txt $(CLOCK_REPORT) || status=1; \
	done; exit $$status

# placed density of each floorplan region, after global placement and at delivery
region-density: $(DELIVERED)/$(TOP).gds
	mkdir -p $(OWN)
	for stage in place eco; do \
	  DENSITY_DEF=$(B)/$$stage/$(TOP).def openroad -no_init -no_splash -exit scripts/region_density.tcl \
	    > $(OWN)/region_density_$$stage.txt 2>&1 || { tail -3 $(OWN)/region_density_$$stage.txt; exit 1; }; \
	  grep -A7 '^region ' $(OWN)/region_density_$$stage.txt; \
	done

# the report must fail on a copy of the layout in which the first macro's clock pin is cut
UNCLOCKED := $(OWN)/unclocked_macro

$(UNCLOCKED)/$(TOP).def: $(DELIVERED)/$(TOP).def
	mkdir -p $(@D)
	awk '$$1 == "-" && $$3 == "fakeram7_64x256" && macro == "" { macro = $$2 } \
	  macro != "" && (at = index($$0, "( " macro " clk )")) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(macro) + 8); cut++ } \
	  { print } END { exit cut != 1 }' $< > $@

clock-report-bad: $(UNCLOCKED)/$(TOP).def
	if CORNER=ss PLACED_DEF=$< REPORT_FILE=$(UNCLOCKED)/clock_report_ss.txt $(CLOCK_REPORT) > $(UNCLOCKED)/clock_report.log 2>&1; then \
	  echo "clock report passed a layout with an unclocked macro"; exit 1; fi
	grep -E '^FAIL .*no clock' $(UNCLOCKED)/clock_report.log
	$(MAKE) clock-report-bad-target

# and on the delivered layout judged against macro targets 15 ps later than the flow's
MOVED_TARGETS = $(shell awk -v grade=$(GRADE) '$$1 == grade && $$2 == "{" { inside = 1; next } inside && $$1 == "}" { inside = 0 } \
  inside && $$1 ~ /_clock_offset$$/ { printf "%s %.1f ", substr($$1, 1, index($$1, "_") - 1), $$2 + 15 }' flow/grades.tcl)
clock-report-bad-target:
	mkdir -p $(UNCLOCKED)
	if CORNER=ss PLACED_DEF=$(DELIVERED)/$(TOP).def MACRO_TARGETS="$(MOVED_TARGETS)" REPORT_FILE=$(UNCLOCKED)/clock_report_target.txt \
	  $(CLOCK_REPORT) > $(UNCLOCKED)/clock_report_target.log 2>&1; then \
	  echo "clock report passed macro groups 15 ps off their targets"; exit 1; fi
	grep -E "^FAIL .*from its group's target" $(UNCLOCKED)/clock_report_target.log | head -3

clean:
	rm -rf $(B)/synth $(B)/floorplan $(B)/pdn $(B)/place $(B)/legalize $(B)/cts $(B)/route \
	  $(B)/eco_timing $(B)/eco_leakage $(B)/final $(B)/eco $(B)/views $(B)/reports $(B)/logs $(STAMPS)
