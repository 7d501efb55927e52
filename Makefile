include tools/tools.mk
-include checks/checks.mk
-include flow/handoff.mk

# every revision of each level, to GDS
.DEFAULT_GOAL := all
.PHONY: all
all: final-eme_top eco-eme_lane eco-eme_top eco-revc-eme_lane eco-revc-eme_top eco-revd-eme_top eco-reve-eme_top eco-revf-eme_top

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

B := build

FILELIST_eme_lane ?= rtl/eme_lane.f
FILELIST_eme_top ?= rtl/eme_top.f

# kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef

corner_libs = $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)

MEMORIES := fakeram_256x64 fakeregfile_64x64

export SLOW_LIBS := $(strip $(call corner_libs,SS))
export FAST_LIBS := $(strip $(call corner_libs,FF))
export TYPICAL_LIBS := $(strip $(call corner_libs,TT))
export MACRO_LIBS := $(foreach m,$(MEMORIES),$(LIB_DIR)/$(m).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEFS := $(foreach m,$(MEMORIES),$(LEF_DIR)/$(m).lef)
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
export PLATFORM
export THREADS

# flops map to the QN flavour, whose scan twin is swapped in after the floorplan
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# the top sees each lane through its own run's views
LANE_VIEWS := $(B)/eme_lane/views/eme_lane.lef $(foreach corner,slow fast typical,$(B)/eme_lane/views/eme_lane.$(corner).lib)
BLOCK_LEFS_eme_top := $(B)/eme_lane/views/eme_lane.lef
BLOCK_GDS_eme_top := $(B)/eme_lane/final.gds
SLOW_BLOCK_LIBS_eme_top := $(B)/eme_lane/views/eme_lane.slow.lib
FAST_BLOCK_LIBS_eme_top := $(B)/eme_lane/views/eme_lane.fast.lib
TYPICAL_BLOCK_LIBS_eme_top := $(B)/eme_lane/views/eme_lane.typical.lib

# procedures that every block's setup reads
FLOW_LIB := $(foreach procs,stage report pins scan clock checks,flow/lib/$(procs).tcl)

rtl_files = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^ *+/d' $1 2>/dev/null)

block_env = BLOCK=$1 BUILD=$(B)/$1 BLOCK_LEFS="$(BLOCK_LEFS_$1)" \
  SLOW_BLOCK_LIBS="$(SLOW_BLOCK_LIBS_$1)" FAST_BLOCK_LIBS="$(FAST_BLOCK_LIBS_$1)" TYPICAL_BLOCK_LIBS="$(TYPICAL_BLOCK_LIBS_$1)"

# a stage reruns when the content of its inputs or settings changes, never for a date
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(strip $2)'; sha256sum $(filter-out FORCE,$1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage runs the block's own script if it has one, else the shared one
stage_script = $(firstword $(wildcard flow/$1/$2.tcl) flow/lib/$2.tcl)

define layout_run
	@mkdir -p $(B)/$1/logs $(B)/$1/reports
	@echo "$1 $2"
	@$(call block_env,$1) $3 $(PNR) $(call stage_script,$1,$2) > $(B)/$1/logs/$2.log 2>&1 \
	  || { tail -n 30 $(B)/$1/logs/$2.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(B)/$1/logs/$2.log; then \
	  echo "$1 $2: a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(B)/%/synth.key: FORCE $$(FILELIST_$$*) $$(call rtl_files,$$(FILELIST_$$*)) $(SYNTH_SCRIPT) constraints/%.func.sdc
	$(call stage_key,$^,$(SLOW_LIBS) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS_$*) $(DONT_USE) $(FILELIST_$*))

$(B)/%/synth.v: $(B)/%/synth.key
	@mkdir -p $(@D)/logs
	@echo "$* synthesis"
	@$(call block_env,$*) SYNTH_OUT=$(@D) FILELIST=$(FILELIST_$*) SDC=constraints/$*.func.sdc \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" \
	  BLOCK_LIBS="$(SLOW_BLOCK_LIBS_$*)" $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.results

# layout stages, each from the database of the one before
LAYOUT_CONTEXT = $(FLOW_LIB) flow/$*/setup.tcl constraints/$*.func.sdc constraints/$*.shift.sdc

# OUTLINE_<block> holds a later revision to revision A's rows and sites
$(B)/%/floorplan.key: FORCE $(B)/%/synth.v flow/%/floorplan.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS) $(DONT_USE) $(OUTLINE_$*))
$(B)/%/floorplan.odb: $(B)/%/floorplan.key
	$(call layout_run,$*,floorplan,$(OUTLINE_$*))

$(B)/%/place.key: FORCE $(B)/%/floorplan.odb flow/lib/place.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS))
$(B)/%/place.odb: $(B)/%/place.key
	$(call layout_run,$*,place)

$(B)/%/detail.key: FORCE $(B)/%/place.odb flow/lib/detail.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS))
$(B)/%/detail.odb: $(B)/%/detail.key
	$(call layout_run,$*,detail)

$(B)/%/clock.key: FORCE $(B)/%/detail.odb flow/%/clock.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS))
$(B)/%/clock.odb: $(B)/%/clock.key
	$(call layout_run,$*,clock)

# GROUTE_<block> gives a later revision's settings of the global-route stage
$(B)/%/groute.key: FORCE $(B)/%/clock.odb flow/lib/groute.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS) $(GROUTE_$*))
$(B)/%/groute.odb: $(B)/%/groute.key
	$(call layout_run,$*,groute,$(GROUTE_$*))

$(B)/%/route.key: FORCE $(B)/%/groute.odb flow/lib/route.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS))
$(B)/%/route.odb: $(B)/%/route.key
	$(call layout_run,$*,route)

$(B)/%/final.key: FORCE $(B)/%/route.odb flow/lib/final.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(THREADS))
$(B)/%/final.odb: $(B)/%/final.key
	$(call layout_run,$*,final)

# layout stream: the kit's cells and the hardened blocks' own streams as instances, in the platform's layer map
# It reruns when the DEF, the script or a block's stream changes in content, since a stream's date records make a
# new stream a new GDS for the sign-off's check of the levels.
$(B)/%/stream.key: FORCE $(B)/%/final.odb flow/lib/stream.py
	$(call stage_key,$(B)/$*/final.def flow/lib/stream.py $(BLOCK_GDS_$*),)
$(B)/%/final.gds: $(B)/%/stream.key
	@echo "$* stream"
	@$(call block_env,$*) $(STREAM) -rd def=$(B)/$*/final.def -rd out=$@ -rd blocks="$(BLOCK_GDS_$*)" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" -rd gds="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty="$(MEMORIES)" -r flow/lib/stream.py \
	  > $(B)/$*/logs/stream.log 2>&1 || { tail -n 30 $(B)/$*/logs/stream.log; exit 1; }

# feed points of the top's supplies, where the chip's M8 straps (24 um pitch for each net) cross its M7 straps
$(B)/eme_top/power_sources.toml: $(B)/eme_top/final.odb flow/lib/feed_points.py
	python3 flow/lib/feed_points.py --def $(B)/eme_top/final.def --layer M7 --pitch 24 --offset VDD=6 --offset VSS=18 --out $@

# checks held by CI on the globally placed database, one run for each mode
$(B)/%/check.key: FORCE $(B)/%/place.odb flow/lib/check.tcl
	$(call stage_key,$^ $(LAYOUT_CONTEXT),$(PNR_UNMATCHED_MESSAGES))
$(B)/%/check.pass: $(B)/%/check.key
	@mkdir -p $(B)/$*/logs
	@for mode in func shift; do \
	  echo "$* check $$mode"; \
	  $(call block_env,$*) MODE=$$mode STAGE=place $(PNR) flow/lib/check.tcl > $(B)/$*/logs/check.$$mode.log 2>&1 \
	    || { tail -n 30 $(B)/$*/logs/check.$$mode.log; exit 1; }; \
	  if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(B)/$*/logs/check.$$mode.log; then \
	    echo "$* check $$mode: a constraint matches nothing"; exit 1; fi; \
	done
	@touch $@

# layout pictures
$(B)/%.png: $(B)/%.odb flow/lib/picture.tcl
	@echo "$(*D) picture of $(*F)"
	@$(call block_env,$(*D)) DEF=$(B)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/lib/picture.tcl > $(B)/$(*D)/logs/$(*F).picture.log 2>&1 \
	  || { tail -n 20 $(B)/$(*D)/logs/$(*F).picture.log; exit 1; }

# lane views for the top, one session for each corner
$(B)/eme_lane/views.key: FORCE $(B)/eme_lane/final.odb flow/lib/views.tcl
	$(call stage_key,$^ $(FLOW_LIB) flow/eme_lane/setup.tcl constraints/eme_lane.func.sdc,$(THREADS))
$(LANE_VIEWS) &: $(B)/eme_lane/views.key
	$(call layout_run,eme_lane,views,CORNER=slow)
	$(call layout_run,eme_lane,views,CORNER=fast)
	$(call layout_run,eme_lane,views,CORNER=typical)

$(B)/eme_top/synth.key: $(SLOW_BLOCK_LIBS_eme_top)
$(B)/eme_top/floorplan.key: $(LANE_VIEWS)
$(B)/eme_top/stream.key: $(BLOCK_GDS_eme_top)

# equivalence of a placed netlist with the RTL
LEC_STAGE ?= detail
CLOCKS_eme_lane := clk_core
RESETS_eme_lane := lane_rst_n=0

$(B)/%/lec.key: FORCE $(B)/%/$$(LEC_STAGE).odb $$(FILELIST_$$*) $$(call rtl_files,$$(FILELIST_$$*)) $(LEC_RUN)
	$(call stage_key,$^,$(LEC_STAGE) $(SLOW_LIBS) $(MACRO_LIBS))
$(B)/%/lec.pass: $(B)/%/lec.key
	@echo "$* equivalence of the $(LEC_STAGE) netlist"
	@mkdir -p $(B)/$*/logs
	@$(LEC_RUN) $* $(FILELIST_$*) $(B)/$*/$(LEC_STAGE).check.v $(B)/$*/stages "$(CLOCKS_$*)" "$(RESETS_$*)" $(B)/$*/lec \
	  > $(B)/$*/logs/lec.log 2>&1 || { tail -n 30 $(B)/$*/logs/lec.log; exit 1; }
	@tail -n 3 $(B)/$*/logs/lec.log
	@touch $@

# targets
.PHONY: synth-% floorplan-% place-% clock-% groute-% route-% final-% views-eme_lane check-% lec-% ci ci-flow ci-floorplan ci-early

synth-%: $(B)/%/synth.v ;
floorplan-%: $(B)/%/floorplan.odb ;
place-%: $(B)/%/detail.odb $(B)/%/detail.png ;
clock-%: $(B)/%/clock.odb ;
groute-%: $(B)/%/groute.odb ;
route-%: $(B)/%/route.odb ;
final-%: $(B)/%/final.gds $(B)/%/final.png ;
final-eme_top: $(B)/eme_top/power_sources.toml
views-eme_lane: $(LANE_VIEWS) ;
check-%: $(B)/%/check.pass ;
lec-%: $(B)/%/lec.pass ;

# the flow through global placement of the lane, its checks and the equivalence of its netlist
ci-flow:
	$(MAKE) $(B)/eme_lane/check.pass
	$(MAKE) $(B)/eme_lane/lec.pass LEC_STAGE=place

# the placed lane held to the floorplan and scan targets
ci-floorplan: $(B)/eme_lane/place.odb
	python3 checks/floorplan.py --block eme_lane --def $(B)/eme_lane/place.def --setup flow/eme_lane/setup.tcl \
	  $(foreach lef,$(MACRO_LEFS) $(CELL_LEFS),--lef $(lef)) --floorplan-def $(B)/eme_lane/floorplan.def

# constraints of every level at sign-off's early check: the lane as placed, the top as synthesized
ci-early: $(B)/eme_lane/place.odb $(B)/eme_top/synth.v
	signoff run signoff/eme_lane.toml --early $(B)/eme_lane/place.def
	signoff run signoff/eme_top.toml --early $(B)/eme_top/synth.v

ci: ci-flow ci-floorplan ci-early
	python3 -m unittest discover -s tests -p 'test_*.py'
	$(MAKE) test-bench-revc
	$(MAKE) test-bench-revd
	$(MAKE) test-bench-reve
	$(MAKE) test-bench-revf
	$(MAKE) test-bench-revg
	$(MAKE) check-bench-revg-unmended
	$(MAKE) bench-revh
	signoff run signoff/eme_lane.toml --only lock,design,bench,coverage,mutants --out $(B)/signoff/ci-eme_lane
	signoff run signoff/eme_top.toml --only lock,design,bench,coverage,mutants --out $(B)/signoff/ci-eme_top
	signoff run signoff/eme_top_revd.toml --only lock,design,bench --out $(B)/signoff/ci-eme_top_revd
	signoff run signoff/eme_top_reve.toml --only lock,design,bench --out $(B)/signoff/ci-eme_top_reve
	signoff run signoff/eme_top_revf.toml --only lock,design,bench --out $(B)/signoff/ci-eme_top_revf
	signoff run signoff/eme_top_revg.toml --only lock,design,bench --out $(B)/signoff/ci-eme_top_revg
	signoff run signoff/eme_top_revh.toml --only lock,design,bench --out $(B)/signoff/ci-eme_top_revh

# timing ECO rounds on revision A's routed databases
include flow/eco.mk
