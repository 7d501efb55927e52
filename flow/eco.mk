# This file is read before the Makefile sets its own variables. Its targets therefore spell out the build folder, and
# the prerequisites that need those variables are expanded a second time.
.SECONDEXPANSION:

ECO_BUILD := $(or $(B),build)

# start and folder of each round, which a development run points elsewhere
REVA_eme_lane ?= $(ECO_BUILD)/eme_lane
REVA_eme_top ?= $(ECO_BUILD)/eme_top
REVB_eme_lane ?= $(ECO_BUILD)/eme_lane/revb
REVB_eme_top ?= $(ECO_BUILD)/eme_top/revb

# The rounds' repairs are repeatable only at one thread count, so it is held here whatever THREADS says.
ECO_THREADS := 4
ECO_PNR = $(let THREADS,$(ECO_THREADS),$(PNR))

REVB_LANE_VIEWS := $(REVB_eme_lane)/views/eme_lane.lef \
  $(foreach corner,slow fast typical,$(REVB_eme_lane)/views/eme_lane.$(corner).lib)

eco_context = $$(FLOW_LIB) flow/lib/eco.tcl flow/$1/setup.tcl flow/$1/eco.tcl constraints/$1.func.sdc \
  constraints/$1_revb.func.sdc

eco_env = BLOCK=$1 BUILD=$(REVB_$1) ECO_START=$(REVA_$1) THREADS=$(ECO_THREADS)

# the top sees the lanes through the lane round's own views and stream
eco_blocks_eme_lane :=
eco_blocks_eme_top = BLOCK_LEFS=$(REVB_eme_lane)/views/eme_lane.lef \
  SLOW_BLOCK_LIBS=$(REVB_eme_lane)/views/eme_lane.slow.lib FAST_BLOCK_LIBS=$(REVB_eme_lane)/views/eme_lane.fast.lib \
  TYPICAL_BLOCK_LIBS=$(REVB_eme_lane)/views/eme_lane.typical.lib

define eco_round
	@mkdir -p $(REVB_$1)/logs
	@echo "$1 revision B round"
	@BLOCK_LEFS= SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= TYPICAL_BLOCK_LIBS= $(eco_blocks_$1) $(call eco_env,$1) \
	  $(ECO_PNR) flow/$1/eco.tcl > $(REVB_$1)/logs/eco.log 2>&1 || { tail -n 30 $(REVB_$1)/logs/eco.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(REVB_$1)/logs/eco.log; then \
	  echo "$1 revision B round: a constraint matches nothing"; exit 1; fi
	@grep -E '^(revision|hold|changes|moved|SLVT|clock tree|router|antenna)' $(REVB_$1)/reports/eco.summary
endef

define eco_stream
	@echo "$1 revision B stream"
	@$(STREAM) -rd def=$(REVB_$1)/final.def -rd out=$@ -rd blocks="$2" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $3" -rd gds="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty="$(MEMORIES)" -r flow/lib/stream.py \
	  > $(REVB_$1)/logs/stream.log 2>&1 || { tail -n 30 $(REVB_$1)/logs/stream.log; exit 1; }
endef

# lane round
$(REVB_eme_lane)/eco.key: FORCE $(REVA_eme_lane)/final.odb $(call eco_context,eme_lane)
	$(call stage_key,$^,$(ECO_THREADS) $(DONT_USE))
$(REVB_eme_lane)/final.odb: $(REVB_eme_lane)/eco.key
	$(call eco_round,eme_lane)

$(REVB_eme_lane)/final.gds: $(REVB_eme_lane)/final.odb flow/lib/stream.py
	$(call eco_stream,eme_lane,,)

# lane views at 1.25 ns for the top, one session for each corner
$(REVB_eme_lane)/views.key: FORCE $(REVB_eme_lane)/final.odb flow/lib/views.tcl
	$(call stage_key,$^ $(FLOW_LIB) flow/eme_lane/setup.tcl constraints/eme_lane.func.sdc \
	  constraints/eme_lane_revb.func.sdc,$(ECO_THREADS))
$(REVB_LANE_VIEWS) &: $(REVB_eme_lane)/views.key
	@for corner in slow fast typical; do \
	  echo "eme_lane revision B views, $$corner"; \
	  BLOCK=eme_lane BUILD=$(REVB_eme_lane) CORNER=$$corner CONSTRAINTS=constraints/eme_lane_revb.func.sdc \
	    BLOCK_LEFS= SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= TYPICAL_BLOCK_LIBS= \
	    $(ECO_PNR) flow/lib/views.tcl > $(REVB_eme_lane)/logs/views.$$corner.log 2>&1 \
	    || { tail -n 30 $(REVB_eme_lane)/logs/views.$$corner.log; exit 1; }; \
	done

# top round, on the lane round's views
$(REVB_eme_top)/eco.key: FORCE $(REVA_eme_top)/final.odb $(REVB_LANE_VIEWS) $(call eco_context,eme_top)
	$(call stage_key,$^,$(ECO_THREADS) $(DONT_USE))
$(REVB_eme_top)/final.odb: $(REVB_eme_top)/eco.key
	$(call eco_round,eme_top)

$(REVB_eme_top)/final.gds: $(REVB_eme_top)/final.odb $(REVB_eme_lane)/final.gds flow/lib/stream.py
	$(call eco_stream,eme_top,$(REVB_eme_lane)/final.gds,$(REVB_eme_lane)/views/eme_lane.lef)

# equivalence of each round's netlist with the RTL, with the hints of revision A's synthesis
ECO_CLOCKS_eme_lane := clk_core
ECO_RESETS_eme_lane := lane_rst_n=0
ECO_CLOCKS_eme_top := clk_core clk_state
ECO_RESETS_eme_top := rst_core_n=0 rst_state_n=0
# the lanes are compared at their pins, by their Liberty view
eco_lec_libs_eme_lane :=
eco_lec_libs_eme_top = $(REVB_eme_lane)/views/eme_lane.slow.lib

define eco_lec
	@echo "$1 equivalence of the revision B netlist"
	@MACRO_LIBS="$(MACRO_LIBS) $(eco_lec_libs_$1)" THREADS=$(ECO_THREADS) $(LEC_RUN) $1 $(FILELIST_$1) \
	  $(REVB_$1)/final.check.v $(REVA_$1)/stages "$(ECO_CLOCKS_$1)" "$(ECO_RESETS_$1)" $(REVB_$1)/lec \
	  > $(REVB_$1)/logs/lec.log 2>&1 || { tail -n 30 $(REVB_$1)/logs/lec.log; exit 1; }
	@tail -n 3 $(REVB_$1)/logs/lec.log
	@touch $@
endef

$(REVB_eme_lane)/lec.pass: $(REVB_eme_lane)/final.odb $$(FILELIST_eme_lane) $$(call rtl_files,$$(FILELIST_eme_lane)) $$(LEC_RUN)
	$(call eco_lec,eme_lane)
$(REVB_eme_top)/lec.pass: $(REVB_eme_top)/final.odb $$(FILELIST_eme_top) $$(call rtl_files,$$(FILELIST_eme_top)) $$(LEC_RUN)
	$(call eco_lec,eme_top)

.PHONY: eco-eme_lane eco-eme_top lec-revb-eme_lane lec-revb-eme_top
eco-eme_lane: $(REVB_eme_lane)/final.odb $(REVB_eme_lane)/final.gds $(REVB_LANE_VIEWS) ;
eco-eme_top: $(REVB_eme_top)/final.odb $(REVB_eme_top)/final.gds ;
lec-revb-eme_lane: $(REVB_eme_lane)/lec.pass ;
lec-revb-eme_top: $(REVB_eme_top)/lec.pass ;
