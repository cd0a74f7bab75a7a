# ============================================================================
# tools.mk : synthesis, layout and equivalence rules per partition
# ============================================================================
# Included by the project's Makefile, or run alone:
#   make -f tools/tools.mk bank-synth bank-place

DESIGN  ?= strand_bank
THREADS ?= 4

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := build/$(DESIGN)
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

# A list as 'a', 'b' for the job files
empty       :=
space       := $(empty) $(empty)
comma       := ,
quoted_list  = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

MACROS_strand_bank      := fakeram_256x128 fakeram_256x64
MACROS_strand_slice     := fakeram7_256x256 fakeregfile_128x64
BLACKBOXES_strand_slice := strand_bank
CLOCKS_strand_bank      := clk
CLOCKS_strand_slice     := clk ring_clk
HTREE_ROUTE_strand_slice := $(TOOLS_DIR)/htree_route.tcl

# Glitches and crossings between the two clocks are left to sign-off.
EQ_OPTIONS_strand_slice := control_rule: off

DESIGN_JSON_strand_bank  := designs/strand_bank.json
DESIGN_JSON_strand_slice := design.json
DESIGN_JSON := $(DESIGN_JSON_$(DESIGN))
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC         ?= constraints/$(DESIGN).func.sdc
MACRO_LIBS  ?= $(foreach macro,$(MACROS_$(DESIGN)),$(LIB_DIR)/$(macro).lib)
BLOCK_LIBS  ?=

# Layout files by the stage that reads them. The rest serve floorplan and
# placement.
CTS_FILES    := $(wildcard flow/$(DESIGN)/clock* flow/$(DESIGN)/summary.tcl)
ROUTE_FILES  := $(wildcard flow/$(DESIGN)/route*) $(HTREE_ROUTE_$(DESIGN))
FINISH_FILES := $(wildcard flow/$(DESIGN)/finish*)
VIEW_FILES   := $(wildcard flow/$(DESIGN)/views*)
FLOW_FILES   := $(filter-out $(CTS_FILES) $(ROUTE_FILES) $(FINISH_FILES) $(VIEW_FILES) \
                  flow/$(DESIGN)/picture.tcl,$(wildcard flow/$(DESIGN)/*))

bank-%:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $* DESIGN=strand_bank

slice-%:
	$(MAKE) -f $(TOOLS_DIR)/tools.mk $* DESIGN=strand_slice

.PHONY: synth floorplan place cts grt route final views eq picture routed-picture early merge-entries

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(BUILD)
	DESIGN=$(DESIGN) SYNTH_OUT=$(BUILD) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) \
	SDC=$(SDC) RTL_FILES="$(RTL_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
	BLOCK_LIBS="$(BLOCK_LIBS)" BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	timeout 180 gatesyn $(TOOLS_DIR)/synth.tcl > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/synth.log
	cat $(BUILD)/synth_vt.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout flow takes the netlist as its synthesis result. Naming that
# result with -o stops make from rebuilding it from the RTL. The time limits
# are about four times the bank's run times, and together stay under the
# 20 minutes that CI has for synthesis and placement.
ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
# The layout flow's own steps run one at a time, whatever -j the caller
# gave, because they share files between steps.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/$(DESIGN)/config.mk) \
       WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
       OPENROAD_EXE=$(shell command -v laypnr) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: $(BUILD)/2_floorplan.def
place: $(BUILD)/3_place.def

# The top places in about 20 minutes and reads the bank's views, so new
# views floorplan it again.
PLACE_TIMEOUT_strand_bank  := 360
PLACE_TIMEOUT_strand_slice := 1800
BLOCK_VIEWS_strand_slice   := $(wildcard build/strand_bank/views/strand_bank*)

$(BUILD)/2_floorplan.def: $(BUILD)/synth.v $(SDC) $(FLOW_FILES) $(BLOCK_VIEWS_$(DESIGN))
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	timeout 180 $(ORFS) floorplan
	timeout 60 $(ORFS) 2_floorplan.odb.def
	cp $(ORFS_RESULTS)/2_floorplan.odb.def $@

$(BUILD)/3_place.def: $(BUILD)/2_floorplan.def $(FLOW_FILES)
	$(ORFS) clean_place
	timeout $(PLACE_TIMEOUT_$(DESIGN)) $(ORFS) place
	timeout 60 $(ORFS) 3_3_place_gp.odb.def 3_place.odb.def
	cp $(ORFS_RESULTS)/3_3_place_gp.odb.def $(BUILD)/3_3_place_gp.def
	cp $(ORFS_RESULTS)/3_place.odb.def $@
	cp $(ORFS_REPORTS)/3_place_* $(BUILD)/
	cat $(BUILD)/3_place_summary.txt

# The stages after placement each start from the last one's database, so a
# change to the clock settings reruns from the tree and one to the routing
# settings from global routing. Repair after the tree keeps the reset
# gates in front of registers, so that sign-off can pair each register's
# reset with the synthesized netlist.
#
# Runs repeat exactly only at a fixed thread count, so detailed routing
# takes the count of the runs that were judged: eight for the bank (run
# bank-e2), six for the top (run top-s4b).
ROUTE_THREADS_strand_bank  := 8
ROUTE_THREADS_strand_slice := 6
ROUTE_THREADS ?= $(ROUTE_THREADS_$(DESIGN))
LATE_REPAIR   := PNR_KEEP_RESET_GATES=1

# The top's H-tree nets are given their layers and lengths before global
# and detailed routing (set_net_routing), by the hook that route_prepare.tcl
# and the detailed routing step source.
ROUTE_HOOKS := HTREE_ROUTE_HOOK=$(abspath $(HTREE_ROUTE_$(DESIGN))) \
               $(if $(HTREE_ROUTE_$(DESIGN)),PRE_DETAIL_ROUTE_TCL=$(abspath $(HTREE_ROUTE_$(DESIGN))))

cts: $(BUILD)/4_cts.def
grt: $(BUILD)/5_1_grt.def
route: $(BUILD)/5_route.def
final: $(BUILD)/final.def $(if $(VIEW_FILES),views)

# The clock scripts are kept as the tree ran them, for the hand-off.
$(BUILD)/4_cts.def: $(BUILD)/3_place.def $(CTS_FILES)
	$(ORFS) clean_cts
	rm -rf $(BUILD)/cts_scripts
	mkdir -p $(BUILD)/cts_scripts
	cp $(CTS_FILES) $(BUILD)/cts_scripts/
	timeout 1200 $(ORFS) $(LATE_REPAIR) cts
	timeout 60 $(ORFS) 4_cts.odb.def
	cp $(ORFS_RESULTS)/4_cts.odb.def $@
	cp $(ORFS_REPORTS)/4_cts_summary.txt $(BUILD)/

$(BUILD)/5_1_grt.def: $(BUILD)/4_cts.def $(ROUTE_FILES)
	$(ORFS) clean_route
	timeout 1800 $(ORFS) $(LATE_REPAIR) $(ROUTE_HOOKS) grt
	timeout 60 $(ORFS) 5_1_grt.odb.def
	cp $(ORFS_RESULTS)/5_1_grt.odb.def $@
	cp $(ORFS_REPORTS)/5_1_grt_summary.txt $(BUILD)/

$(BUILD)/5_route.def: $(BUILD)/5_1_grt.def
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.*
	timeout 5400 $(ORFS) NUM_CORES=$(ROUTE_THREADS) $(ROUTE_HOOKS) route
	timeout 60 $(ORFS) 5_route.odb.def
	cp $(ORFS_RESULTS)/5_route.odb.def $@
	grep -h "Number of violations\|antenna violations" $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/5_2_route.log | tail -3

$(BUILD)/final.def: $(BUILD)/5_route.def $(FINISH_FILES)
	$(ORFS) clean_finish
	timeout 1800 $(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ORFS_REPORTS)/6_final_summary.txt $(BUILD)/
	cat $(BUILD)/6_final_summary.txt

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each view is written in a session of its own, a timing view with one
# corner's libraries loaded and an SDC without set_driving_cell.
VIEWS          := $(BUILD)/views
VIEW_CORNERS   := slow fast typical
CORNER_slow    := SS
CORNER_fast    := FF
CORNER_typical := TT
corner_libs     = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(CORNER_$(1))_nldm_2[12]*))) $(MACRO_LIBS)
VIEW_RUN        = ODB=$(ORFS_RESULTS)/6_final.odb SPEF=$(ORFS_RESULTS)/6_final.spef \
                  VIEW_SDC=$(VIEWS)/$(DESIGN).views.sdc

views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).order.txt

# The timing views must be in corner order, or the fast one holds the slow
# clock-to-output
$(VIEWS)/$(DESIGN).order.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) scripts/check_views.py
	python3 scripts/check_views.py $(foreach corner,$(VIEW_CORNERS),--$(corner) $(VIEWS)/$(DESIGN)_$(corner).lib) \
	  > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

$(VIEWS)/$(DESIGN).views.sdc: $(BUILD)/final.def $(SDC)
	mkdir -p $(VIEWS)
	grep -v "set_driving_cell" $(SDC) > $@

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN).views.sdc $(VIEW_FILES)
	$(VIEW_RUN) VIEW=lef VIEW_LIBS="$(call corner_libs,slow)" OUT=$@ \
	timeout 600 laypnr -exit flow/$(DESIGN)/views.tcl > $(VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).views.sdc $(VIEW_FILES)
	$(VIEW_RUN) VIEW=$* VIEW_LIBS="$(call corner_libs,$*)" OUT=$@ \
	timeout 600 laypnr -exit flow/$(DESIGN)/views.tcl > $(VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder down. The
# scan enable is held at 0 and the scan outputs are left out on both sides.
EQ_DIR   := $(realpath build)/$(DESIGN)/eq
EQ_LIBS  := $(foreach vt,R L SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) $(MACRO_LIBS)

eq: $(BUILD)/eq/eq.done

$(BUILD)/eq/eq.done: $(BUILD)/3_place.def $(TOOLS_DIR)/eqcheck.yaml.in $(TOOLS_DIR)/eq_netlist.tcl
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	ODB=$(ORFS_RESULTS)/3_place.odb NETLIST=$(EQ_DIR)/in/net.v \
	timeout 300 laypnr -exit -no_init $(TOOLS_DIR)/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	timeout 300 gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$(DESIGN)),--blackbox $(box)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBS@|$(call quoted_list,$(EQ_LIBS))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(CLOCKS_$(DESIGN)))|" \
	    -e "s|@OPTIONS@|$(EQ_OPTIONS_$(DESIGN))|" -e "/^$$/d" $(TOOLS_DIR)/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && timeout 2000 eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

# ----------------------------------------------------------------------------
# Merge entry count
# ----------------------------------------------------------------------------

# Each count is synthesized from a copy of the package under build/, and
# the cells of the first synthesis are listed per count.
MERGE_COUNTS := 1 2 3 4

merge-entries: $(BUILD)/merge_entries.txt

$(BUILD)/merge_entries.txt: $(RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl
	for count in $(MERGE_COUNTS); do \
	  out=$(BUILD)/merge_$$count; mkdir -p $$out; \
	  sed "s/\(parameter int MERGE_ENTRIES *= *\)[0-9]*;/\1$$count;/" rtl/strand_pkg.sv > $$out/strand_pkg.sv; \
	  grep -q "MERGE_ENTRIES *= *$$count;" $$out/strand_pkg.sv || exit 1; \
	  DESIGN=$(DESIGN) SYNTH_OUT=$$out LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) SDC=$(SDC) \
	  RTL_FILES="$(subst rtl/strand_pkg.sv,$$out/strand_pkg.sv,$(RTL_FILES))" \
	  MACRO_LIBS="$(MACRO_LIBS)" BLOCK_LIBS="$(BLOCK_LIBS)" BLACKBOXES="$(BLACKBOXES_$(DESIGN))" \
	  timeout 600 gatesyn $(TOOLS_DIR)/synth.tcl > $$out/synth.log 2>&1 || exit 1; \
	done
	for count in $(MERGE_COUNTS); do \
	  printf "%s " $$count; grep -o "FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*" $(BUILD)/merge_$$count/synth.log; \
	done > $@
	cat $@

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------

picture: doc/$(DESIGN)_placed.png

doc/$(DESIGN)_placed.png: $(BUILD)/3_place.def flow/$(DESIGN)/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	timeout 300 openroad -exit -no_init flow/$(DESIGN)/picture.tcl > $(BUILD)/picture.log 2>&1

routed-picture: doc/$(DESIGN)_routed.png

doc/$(DESIGN)_routed.png: $(BUILD)/final.def flow/$(DESIGN)/picture.tcl
	DEF=$< IMAGE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen \
	timeout 300 openroad -exit -no_init flow/$(DESIGN)/picture.tcl > $(BUILD)/picture.log 2>&1

early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $<
