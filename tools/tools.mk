# tool commands of the flow; the Makefile names only these variables

GATESYN_VERSION := 0.19.0
LAYPNR_VERSION := 0.25.0

SYNTHESIZE = gatesyn tools/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1
LAYOUT = laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/logs/$(1).log $(FLOW_DIR)/$(2).tcl > /dev/null
TIMING_VIEW = laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/logs/views_$(1).log $(FLOW_DIR)/views.tcl > /dev/null
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) $(FLOW_DIR)/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1
GDS_MERGE = $(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py
SIGNOFF = signoff run
# flat timing of a layout against its timing views, in the router's timer: a session a view takes seconds there
VIEW_TIMING = laypnr -exit -no_splash -threads 4 $(1)
