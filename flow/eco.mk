ECO_BUILD := $(B)

# Each revision is one ECO round a level on revision A's routed databases, with its own constraints, which set the
# core period, and its own folder. Revision B keeps revision A's kit, and revision C also reads the SLVT cells.
ECO_REVISIONS := revb revc
ECO_LETTER_revb := B
ECO_LETTER_revc := C
ECO_PERIOD_revb := 1.25 ns
ECO_PERIOD_revc := 1.1111 ns

# start and folder of each round, which a development run points elsewhere
REVA_eme_lane ?= $(ECO_BUILD)/eme_lane
REVA_eme_top ?= $(ECO_BUILD)/eme_top
REVB_eme_lane ?= $(ECO_BUILD)/eme_lane/revb
REVB_eme_top ?= $(ECO_BUILD)/eme_top/revb
REVC_eme_lane ?= $(ECO_BUILD)/eme_lane/revc
REVC_eme_top ?= $(ECO_BUILD)/eme_top/revc
eco_folder = $(REV$(ECO_LETTER_$1)_$2)

# SLVT cells of the kit, for revision C
slvt_libs = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_$1_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_$1_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_$1_nldm_220123.lib
ECO_LEFS_revb :=
ECO_LEFS_revc := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ECO_GDS_revb :=
ECO_GDS_revc := $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
ECO_KIT_revb :=
ECO_KIT_revc := SLOW_LIBS="$(SLOW_LIBS) $(call slvt_libs,SS)" FAST_LIBS="$(FAST_LIBS) $(call slvt_libs,FF)" \
  TYPICAL_LIBS="$(TYPICAL_LIBS) $(call slvt_libs,TT)" ECO_LEFS="$(ECO_LEFS_revc)"
ECO_CHECK_KIT_revb :=
ECO_CHECK_KIT_revc := $(ECO_KIT_revc) CELL_LEFS="$(CELL_LEFS) $(ECO_LEFS_revc)"
# revision F keeps revision C's kit, SLVT cells included
ECO_KIT_revf = $(ECO_KIT_revc)
ECO_CHECK_KIT_revf = $(ECO_CHECK_KIT_revc)
ECO_KIT_FILES_revb :=
ECO_KIT_FILES_revc := $(call slvt_libs,SS) $(call slvt_libs,FF) $(call slvt_libs,TT) $(ECO_LEFS_revc)

# The rounds' repairs are repeatable only at one thread count, so it is held here whatever THREADS says.
ECO_THREADS := 4
ECO_PNR = $(let THREADS,$(ECO_THREADS),$(PNR))

eco_lane_views = $(call eco_folder,$1,eme_lane)/views/eme_lane.lef \
  $(foreach corner,slow fast typical,$(call eco_folder,$1,eme_lane)/views/eme_lane.$(corner).lib)

eco_context = $(FLOW_LIB) flow/lib/eco.tcl flow/$2/setup.tcl flow/$2/eco.tcl constraints/$2.func.sdc \
  constraints/$2_$1.func.sdc

eco_env = BLOCK=$2 BUILD=$(call eco_folder,$1,$2) ECO_START=$(REVA_$2) ECO_REVISION=$(ECO_LETTER_$1) \
  ECO_SDC=constraints/$2_$1.func.sdc THREADS=$(ECO_THREADS) $(ECO_KIT_$1) \
  $(if $(ECO_START_SPEF_$1_$2),ECO_START_SPEF=$(ECO_START_SPEF_$1_$2))

# The top's round of revision C times revision A's top on the sign-off's own extraction, one file a corner. The
# flow's extraction differs from it by -65 to +54 ps of slack at the top's endpoints, and read the scan path from
# lane 7 to scan_out[56] 48 ps better, so that the round left that path failing in flat timing. Revision B's round,
# which changed nothing, keeps the flow's extraction, so that its layout stays revision A's.
ECO_START_SPEF_revc_eme_top := $(ECO_BUILD)/signoff/eme_top.start/parasitics
eco_start_digest = $(if $(ECO_START_SPEF_$1_$2),$(call eco_folder,$1,$2)/start_spef.sha256)

$(ECO_BUILD)/signoff/eme_top.start/parasitics/SS.spef: $(REVA_eme_top)/final.gds $(REVA_eme_top)/final.odb \
  signoff/eme_top.toml
	@echo "eme_top revision A extraction by the sign-off"
	@mkdir -p $(ECO_BUILD)/signoff
	@signoff run signoff/eme_top.toml --only parasitics --out $(ECO_BUILD)/signoff/eme_top.start \
	  > $(ECO_BUILD)/signoff/eme_top.start.log 2>&1 || { tail -n 20 $(ECO_BUILD)/signoff/eme_top.start.log; exit 1; }
	@grep -q '^PASS  parasitics' $(ECO_BUILD)/signoff/eme_top.start.log \
	  || { tail -n 20 $(ECO_BUILD)/signoff/eme_top.start.log; exit 1; }
	@test -s $(@D)/FF.spef

# the top sees the lanes through the lane round's own views and stream
eco_blocks_eme_lane :=
eco_blocks_eme_top = BLOCK_LEFS=$(call eco_folder,$1,eme_lane)/views/eme_lane.lef \
  SLOW_BLOCK_LIBS=$(call eco_folder,$1,eme_lane)/views/eme_lane.slow.lib \
  FAST_BLOCK_LIBS=$(call eco_folder,$1,eme_lane)/views/eme_lane.fast.lib \
  TYPICAL_BLOCK_LIBS=$(call eco_folder,$1,eme_lane)/views/eme_lane.typical.lib
eco_block_gds_eme_lane :=
eco_block_gds_eme_top = $(call eco_folder,$1,eme_lane)/final.gds
eco_block_lef_eme_lane :=
eco_block_lef_eme_top = $(call eco_folder,$1,eme_lane)/views/eme_lane.lef

# the lanes are compared at their pins, by their Liberty view
eco_lec_libs_eme_lane :=
eco_lec_libs_eme_top = $(call eco_folder,$1,eme_lane)/views/eme_lane.slow.lib

# equivalence of each round's netlist with the RTL, with the hints of revision A's synthesis
ECO_CLOCKS_eme_lane := clk_core
ECO_RESETS_eme_lane := lane_rst_n=0
ECO_CLOCKS_eme_top := clk_core clk_state
ECO_RESETS_eme_top := rst_core_n=0 rst_state_n=0

# the stream of revision $1's level $2 from its DEF, written to $3
eco_stream = $(STREAM) -rd def=$(call eco_folder,$1,$2)/final.def -rd out=$3 -rd blocks="$(call eco_block_gds_$2,$1)" \
  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_LEFS_$1) $(MACRO_LEFS) $(call eco_block_lef_$2,$1)" \
  -rd gds="$(CELL_GDS) $(ECO_GDS_$1)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty="$(MEMORIES)" \
  -r flow/lib/stream.py

# round, stream and equivalence of revision $1 at level $2
define eco_level
$(call eco_folder,$1,$2)/eco.key: FORCE $(REVA_$2)/final.odb $(if $(filter eme_top,$2),$(call eco_lane_views,$1)) \
  $(call eco_context,$1,$2) $(call eco_start_digest,$1,$2)
	$$(call stage_key,$$^ $(ECO_KIT_FILES_$1),$(ECO_THREADS) $$(DONT_USE))

# the start's parasitics count by content, since each extraction writes its date into the file
$(if $(ECO_START_SPEF_$1_$2),$(call eco_start_digest,$1,$2): $(ECO_START_SPEF_$1_$2)/SS.spef
	@mkdir -p $$(@D)
	@for corner in SS FF; do sed '/^\*DATE /d' $(ECO_START_SPEF_$1_$2)/$$$$corner.spef | sha256sum; done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi)

$(call eco_folder,$1,$2)/final.odb: $(call eco_folder,$1,$2)/eco.key
	@mkdir -p $$(@D)/logs
	@echo "$2 revision $(ECO_LETTER_$1) round"
	@BLOCK_LEFS= SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= TYPICAL_BLOCK_LIBS= $(call eco_blocks_$2,$1) $(call eco_env,$1,$2) \
	  $$(ECO_PNR) flow/$2/eco.tcl > $$(@D)/logs/eco.log 2>&1 || { tail -n 30 $$(@D)/logs/eco.log; exit 1; }
	@if grep -E '$$(PNR_UNMATCHED_MESSAGES)' $$(@D)/logs/eco.log; then \
	  echo "$2 revision $(ECO_LETTER_$1) round: a constraint matches nothing"; exit 1; fi
	@grep -E '^(revision|hold|changes|moved|SLVT|clock tree|router|antenna)' $$(@D)/reports/eco.summary

$(call eco_folder,$1,$2)/stream.key: FORCE $(call eco_folder,$1,$2)/final.odb $(call eco_block_gds_$2,$1) flow/lib/stream.py
	$$(call stage_key,$(call eco_folder,$1,$2)/final.def flow/lib/stream.py $(call eco_block_gds_$2,$1),)

$(call eco_folder,$1,$2)/final.gds: $(call eco_folder,$1,$2)/stream.key
	@echo "$2 revision $(ECO_LETTER_$1) stream"
	@$$(call eco_stream,$1,$2,$$@) > $$(@D)/logs/stream.log 2>&1 || { tail -n 30 $$(@D)/logs/stream.log; exit 1; }

$(call eco_folder,$1,$2)/lec.pass: $(call eco_folder,$1,$2)/final.odb $(FILELIST_$2) $(call rtl_files,$(FILELIST_$2)) \
  $(LEC_RUN)
	@echo "$2 equivalence of the revision $(ECO_LETTER_$1) netlist"
	@$(ECO_KIT_$1) MACRO_LIBS="$$(MACRO_LIBS) $(call eco_lec_libs_$2,$1)" THREADS=$(ECO_THREADS) $$(LEC_RUN) $2 \
	  $$(FILELIST_$2) $$(@D)/final.check.v $(REVA_$2)/stages "$(ECO_CLOCKS_$2)" "$(ECO_RESETS_$2)" $$(@D)/lec \
	  > $$(@D)/logs/lec.log 2>&1 || { tail -n 30 $$(@D)/logs/lec.log; exit 1; }
	@tail -n 3 $$(@D)/logs/lec.log
	@touch $$@
endef

# lane views at the revision's period for the top, one session for each corner
define eco_views
$(call eco_folder,$1,eme_lane)/views.key: FORCE $(call eco_folder,$1,eme_lane)/final.odb flow/lib/views.tcl
	$$(call stage_key,$$^ $$(FLOW_LIB) flow/eme_lane/setup.tcl constraints/eme_lane.func.sdc \
	  constraints/eme_lane_$1.func.sdc $(ECO_KIT_FILES_$1),$(ECO_THREADS))

$(call eco_lane_views,$1) &: $(call eco_folder,$1,eme_lane)/views.key
	@for corner in slow fast typical; do \
	  echo "eme_lane revision $(ECO_LETTER_$1) views, $$$$corner"; \
	  BLOCK=eme_lane BUILD=$(call eco_folder,$1,eme_lane) CORNER=$$$$corner CONSTRAINTS=constraints/eme_lane_$1.func.sdc \
	    BLOCK_LEFS= SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= TYPICAL_BLOCK_LIBS= $(ECO_KIT_$1) \
	    $$(ECO_PNR) flow/lib/views.tcl > $(call eco_folder,$1,eme_lane)/logs/views.$$$$corner.log 2>&1 \
	    || { tail -n 30 $(call eco_folder,$1,eme_lane)/logs/views.$$$$corner.log; exit 1; }; \
	done

.PHONY: eco-$1-eme_lane eco-$1-eme_top lec-$1-eme_lane lec-$1-eme_top
eco-$1-eme_lane: $(call eco_folder,$1,eme_lane)/final.odb $(call eco_folder,$1,eme_lane)/final.gds $(call eco_lane_views,$1) ;
eco-$1-eme_top: $(call eco_folder,$1,eme_top)/final.odb $(call eco_folder,$1,eme_top)/final.gds ;
lec-$1-eme_lane: $(call eco_folder,$1,eme_lane)/lec.pass ;
lec-$1-eme_top: $(call eco_folder,$1,eme_top)/lec.pass ;
endef

$(foreach revision,$(ECO_REVISIONS),\
  $(eval $(call eco_level,$(revision),eme_lane))\
  $(eval $(call eco_level,$(revision),eme_top))\
  $(eval $(call eco_views,$(revision))))

# A stream carries no dates, so a second stream of the same DEF equals the built one byte for byte, and a sign-off run
# of a level stays the run of its rebuilt stream.
define stream_check
check-stream-$1-$2: $$(call eco_folder,$1,$2)/final.gds
	$$(call run_check,stream.$1.$2,{ $$(call eco_stream,$1,$2,$$(CHECKS)/stream.$1.$2.gds) > $$(CHECKS)/stream.$1.$2.log 2>&1 \
	  || { tail -n 20 $$(CHECKS)/stream.$1.$2.log; exit 1; }; } \
	  && python3 checks/gds_same.py --bytes $$(call eco_folder,$1,$2)/final.gds $$(CHECKS)/stream.$1.$2.gds)

.PHONY: check-stream-$1-$2
endef
$(eval $(call stream_check,revc,eme_lane))

# revision B's targets keep their names
.PHONY: eco-eme_lane eco-eme_top lec-revb-eme_lane lec-revb-eme_top
eco-eme_lane: eco-revb-eme_lane ;
eco-eme_top: eco-revb-eme_top ;

# Revision C's testbench is a copy of tb/ with eco/revision_c_workload.patch, whose round-rate goal follows the
# state stream where the stream is slower than one boundary per 17 core cycles. Revisions A and B keep tb/.
REVC_BENCH := $(ECO_BUILD)/revc/tb
bench_files = $(addprefix $1/,eme_tb.f eme_tb.sv eme_tb_pkg.sv eme_tb_tests.svh)
REVC_BENCH_FILES := $(call bench_files,$(REVC_BENCH))

# a revision's testbench, $1, is a copy of tb/ with the patches $2, in order
define bench_copy
$(call bench_files,$1) &: tb/eme_tb.f tb/eme_tb.sv tb/eme_tb_pkg.sv tb/eme_tb_tests.svh $2
	@rm -rf $1
	@mkdir -p $1
	@cp tb/eme_tb.sv tb/eme_tb_pkg.sv tb/eme_tb_tests.svh $1/
	@sed 's|tb|$1|' tb/eme_tb.f > $1/eme_tb.f
	@for patch in $2; do patch -s -p2 -d $1 < $$$$patch || exit 1; done
endef
$(eval $(call bench_copy,$(REVC_BENCH),eco/revision_c_workload.patch))

.PHONY: bench-revc
bench-revc: $(REVC_BENCH_FILES) ;

# Revision D's RTL is the locked RTL with eco/revision_d.patch, which changes three of the top's files, so that a
# mark waits for its round. Its filelist takes those three from the patched copy and the rest from rtl/.
REVD_RTL := $(ECO_BUILD)/revd/rtl
REVD_CHANGED := eme_packet_decoder.sv eme_sample_control.sv eme_top.sv
REVD_RTL_FILES := $(addprefix $(REVD_RTL)/,$(REVD_CHANGED)) $(REVD_RTL)/eme_top.f

$(REVD_RTL_FILES) &: $(addprefix rtl/,$(REVD_CHANGED)) rtl/eme_top.f eco/revision_d.patch
	@rm -rf $(REVD_RTL)
	@mkdir -p $(REVD_RTL)
	@cp $(addprefix rtl/,$(REVD_CHANGED)) $(REVD_RTL)/
	@patch -s -p2 -d $(REVD_RTL) < eco/revision_d.patch
	@sed $(foreach file,$(REVD_CHANGED),-e 's|^rtl/$(file)$$|$(REVD_RTL)/$(file)|') rtl/eme_top.f > $(REVD_RTL)/eme_top.f

.PHONY: rtl-revd
rtl-revd: $(REVD_RTL_FILES) ;

# revision D's top is synthesized as revision A's, from the patched filelist
REVD_eme_top ?= $(ECO_BUILD)/eme_top/revd
REVD_SYNTH := $(REVD_eme_top)/synth

$(REVD_SYNTH)/synth.key: FORCE $(REVD_RTL_FILES) $(call rtl_files,rtl/eme_top.f) $(SYNTH_SCRIPT) \
  constraints/eme_top.func.sdc $(SLOW_BLOCK_LIBS_eme_top)
	$(call stage_key,$(filter-out $(REVD_RTL)/%,$^) $(REVD_RTL_FILES),$(SLOW_LIBS) $(MACRO_LIBS) \
	  $(SLOW_BLOCK_LIBS_eme_top) $(DONT_USE))

$(REVD_SYNTH)/synth.v: $(REVD_SYNTH)/synth.key
	@mkdir -p $(@D)/logs
	@echo "eme_top revision D synthesis"
	@$(call block_env,eme_top) SYNTH_OUT=$(@D) FILELIST=$(REVD_RTL)/eme_top.f SDC=constraints/eme_top.func.sdc \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_eme_top)" \
	  BLOCK_LIBS="$(SLOW_BLOCK_LIBS_eme_top)" $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.results

.PHONY: synth-revd
synth-revd: $(REVD_SYNTH)/synth.v ;

# Revision D's round on revision A's routed top: the cones whose function the change alters come from revision D's
# synthesis, the cells that fed them go, and only the new and touched nets are routed again. The lanes are revision
# A's, and the round reads the sign-off's extraction of revision A's top, as revision C's top round does.
REVD_CONE_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_eme_top)
REVD_CONTEXT = $(FLOW_LIB) flow/lib/eco.tcl flow/lib/functional_eco.tcl flow/eme_top/setup.tcl \
  flow/eme_top/functional_eco.tcl constraints/eme_top.func.sdc

$(REVD_eme_top)/cones.tcl: $(REVA_eme_top)/synth.v $(REVD_SYNTH)/synth.v flow/lib/eco_cones.py $(BLOCK_LEFS_eme_top)
	@mkdir -p $(@D)/reports
	@echo "eme_top revision D cones"
	@python3 flow/lib/eco_cones.py --start $(REVA_eme_top)/synth.v --change $(REVD_SYNTH)/synth.v \
	  --lef $(REVD_CONE_LEFS) --liberty $(SLOW_LIBS) --out $@ --report $(@D)/reports/cones.txt
	@grep -E '^(endpoints whose|cells in)' $(@D)/reports/cones.txt

# the start's extraction is revision C's, counted by the digest that revision C's top round keeps
$(REVD_eme_top)/eco.key: FORCE $(REVA_eme_top)/final.odb $(REVD_eme_top)/cones.tcl $(LANE_VIEWS) $(REVD_CONTEXT) \
  $(call eco_start_digest,revc,eme_top)
	$(call stage_key,$^,$(ECO_THREADS) $(DONT_USE))

$(REVD_eme_top)/final.odb: $(REVD_eme_top)/eco.key
	@mkdir -p $(@D)/logs
	@echo "eme_top revision D round"
	@$(call block_env,eme_top) BUILD=$(REVD_eme_top) ECO_START=$(REVA_eme_top) ECO_REVISION=D \
	  ECO_SDC=constraints/eme_top.func.sdc ECO_CONES=$(REVD_eme_top)/cones.tcl \
	  ECO_START_SPEF=$(ECO_START_SPEF_revc_eme_top) THREADS=$(ECO_THREADS) \
	  $(ECO_PNR) flow/eme_top/functional_eco.tcl > $(@D)/logs/eco.log 2>&1 || { tail -n 30 $(@D)/logs/eco.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(@D)/logs/eco.log; then \
	  echo "eme_top revision D round: a constraint matches nothing"; exit 1; fi
	@grep -E '^(revision|graft|hold|changes|moved|SLVT|clock tree|router|antenna)' $(@D)/reports/eco.summary

$(REVD_eme_top)/stream.key: FORCE $(REVD_eme_top)/final.odb $(BLOCK_GDS_eme_top) flow/lib/stream.py
	$(call stage_key,$(REVD_eme_top)/final.def flow/lib/stream.py $(BLOCK_GDS_eme_top),)

$(REVD_eme_top)/final.gds: $(REVD_eme_top)/stream.key
	@echo "eme_top revision D stream"
	@$(STREAM) -rd def=$(@D)/final.def -rd out=$@ -rd blocks="$(BLOCK_GDS_eme_top)" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_eme_top)" \
	  -rd gds="$(CELL_GDS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty="$(MEMORIES)" \
	  -r flow/lib/stream.py > $(@D)/logs/stream.log 2>&1 || { tail -n 30 $(@D)/logs/stream.log; exit 1; }

# equivalence with revision D's RTL, with the hints of revision A's synthesis, which gave all but the grafted cells
$(REVD_eme_top)/lec.pass: $(REVD_eme_top)/final.odb $(REVD_RTL_FILES) $(call rtl_files,rtl/eme_top.f) $(LEC_RUN)
	@echo "eme_top equivalence of the revision D netlist"
	@MACRO_LIBS="$(MACRO_LIBS) $(SLOW_BLOCK_LIBS_eme_top)" THREADS=$(ECO_THREADS) $(LEC_RUN) eme_top \
	  $(REVD_RTL)/eme_top.f $(@D)/final.check.v $(REVA_eme_top)/stages "$(ECO_CLOCKS_eme_top)" \
	  "$(ECO_RESETS_eme_top)" $(@D)/lec > $(@D)/logs/lec.log 2>&1 || { tail -n 30 $(@D)/logs/lec.log; exit 1; }
	@tail -n 3 $(@D)/logs/lec.log
	@touch $@

.PHONY: eco-revd-eme_top lec-revd-eme_top
eco-revd-eme_top: $(REVD_eme_top)/final.odb $(REVD_eme_top)/final.gds ;
lec-revd-eme_top: $(REVD_eme_top)/lec.pass ;

# Revision D's testbench is a copy of tb/ with eco/revision_d_bench.patch, whose tests follow revision D's Swaps.
REVD_BENCH := $(ECO_BUILD)/revd/tb
REVD_BENCH_FILES := $(call bench_files,$(REVD_BENCH))
$(eval $(call bench_copy,$(REVD_BENCH),eco/revision_d_bench.patch))

.PHONY: bench-revd
bench-revd: $(REVD_BENCH_FILES) $(REVD_RTL_FILES) ;

# Revision E's RTL is revision D's with eco/revision_e.patch, which checks a swap round's slot in the decoder and
# gates the top's logic by the registered resets alone. Its filelist takes the changed files from the patched copy.
REVE_RTL := $(ECO_BUILD)/reve/rtl
REVE_CHANGED := eme_packet_decoder.sv eme_sample_control.sv eme_top.sv eme_reset_control.sv eme_state_receive.sv \
  eme_state_transmit.sv
REVE_RTL_FILES := $(addprefix $(REVE_RTL)/,$(REVE_CHANGED)) $(REVE_RTL)/eme_top.f

$(REVE_RTL_FILES) &: $(addprefix rtl/,$(REVE_CHANGED)) rtl/eme_top.f eco/revision_d.patch eco/revision_e.patch
	@rm -rf $(REVE_RTL)
	@mkdir -p $(REVE_RTL)
	@cp $(addprefix rtl/,$(REVE_CHANGED)) $(REVE_RTL)/
	@patch -s -p2 -d $(REVE_RTL) < eco/revision_d.patch
	@patch -s -p2 -d $(REVE_RTL) < eco/revision_e.patch
	@sed $(foreach file,$(REVE_CHANGED),-e 's|^rtl/$(file)$$|$(REVE_RTL)/$(file)|') rtl/eme_top.f > $(REVE_RTL)/eme_top.f

.PHONY: rtl-reve
rtl-reve: $(REVE_RTL_FILES) ;

REVE_eme_top ?= $(ECO_BUILD)/eme_top/reve
REVE_SYNTH := $(REVE_eme_top)/synth

$(REVE_SYNTH)/synth.key: FORCE $(REVE_RTL_FILES) $(call rtl_files,rtl/eme_top.f) $(SYNTH_SCRIPT) \
  constraints/eme_top.func.sdc $(SLOW_BLOCK_LIBS_eme_top)
	$(call stage_key,$(filter-out $(REVE_RTL)/%,$^) $(REVE_RTL_FILES),$(SLOW_LIBS) $(MACRO_LIBS) \
	  $(SLOW_BLOCK_LIBS_eme_top) $(DONT_USE))

$(REVE_SYNTH)/synth.v: $(REVE_SYNTH)/synth.key
	@mkdir -p $(@D)/logs
	@echo "eme_top revision E synthesis"
	@$(call block_env,eme_top) SYNTH_OUT=$(@D) FILELIST=$(REVE_RTL)/eme_top.f SDC=constraints/eme_top.func.sdc \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_eme_top)" \
	  BLOCK_LIBS="$(SLOW_BLOCK_LIBS_eme_top)" $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.results

.PHONY: synth-reve
synth-reve: $(REVE_SYNTH)/synth.v ;

# Revision E's round starts from revision D's routed top, timed on the sign-off's extraction of it, which a run of
# the parasitics step alone writes into a folder of its own.
ECO_START_SPEF_reve_eme_top := $(ECO_BUILD)/signoff/eme_top_revd.start/parasitics

# the sign-off's extraction of a routed top, $1 its configuration and $2 the folder that the run writes, from the
# database $3, and its digest $4 without the date lines, which the round's key counts
define start_extraction
$(ECO_BUILD)/signoff/$2/parasitics/SS.spef: $3/final.gds $3/final.odb signoff/$1.toml
	@echo "$1 extraction by the sign-off"
	@mkdir -p $(ECO_BUILD)/signoff
	@signoff run signoff/$1.toml --only parasitics --out $(ECO_BUILD)/signoff/$2 \
	  > $(ECO_BUILD)/signoff/$2.log 2>&1 || { tail -n 20 $(ECO_BUILD)/signoff/$2.log; exit 1; }
	@grep -q '^PASS  parasitics' $(ECO_BUILD)/signoff/$2.log || { tail -n 20 $(ECO_BUILD)/signoff/$2.log; exit 1; }
	@test -s $$(@D)/FF.spef

$4: $(ECO_BUILD)/signoff/$2/parasitics/SS.spef
	@mkdir -p $$(@D)
	@for corner in SS FF; do sed '/^\*DATE /d' $(ECO_BUILD)/signoff/$2/parasitics/$$$$corner.spef | sha256sum; done > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call start_extraction,eme_top_revd,eme_top_revd.start,$(REVD_eme_top),$(REVE_eme_top)/start_spef.sha256))

# The round moves every pin that reads a function of the release synchronizers to the registered reset that holds
# it (eco/revision_e.rewire), which must reach each register input that the reset-domain check finds on revision D's
# synthesized top and no other. Random patterns on the rewired routed netlist then find the cones that still differ,
# the slot check's among them, and the equivalence proof of the round's netlist decides.
$(REVE_eme_top)/named.txt: $(REVD_SYNTH)/synth.v checks/reset_domains.py
	@mkdir -p $(@D)/reports $(CHECKS)
	@$(call rdc_top,revd.named,$(REVD_SYNTH)/synth.v) --endpoints $@.new > $(@D)/reports/named.log || true
	@grep -q '^reset domains: FAIL, [0-9]* register inputs' $(@D)/reports/named.log \
	  || { cat $(@D)/reports/named.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the round writes its netlist beside its database, which make learns only from a rule
$(REVD_eme_top)/final.v: $(REVD_eme_top)/final.odb ;

$(REVE_eme_top)/cones.tcl: $(REVD_eme_top)/final.v $(REVE_SYNTH)/synth.v $(REVE_eme_top)/named.txt \
  eco/revision_e.rewire flow/lib/eco_cones.py $(BLOCK_LEFS_eme_top)
	@mkdir -p $(@D)/reports
	@echo "eme_top revision E cones"
	@python3 flow/lib/eco_cones.py --start $(REVD_eme_top)/final.v --change $(REVE_SYNTH)/synth.v \
	  --rewire eco/revision_e.rewire --force $(REVE_eme_top)/named.txt --ignore-pins SI SE --ignore-ports 'scan_out*' \
	  --patterns 262144 --limit 200 --prefix ecoe_ --lef $(REVD_CONE_LEFS) --liberty $(SLOW_LIBS) --out $@ --report $(@D)/reports/cones.txt
	@grep -E '^(pins moved|endpoints named|endpoints found|endpoints whose|asynchronous|cells in)' $(@D)/reports/cones.txt
	@if grep -q '^  named, no moved pin' $(@D)/reports/cones.txt; then \
	  echo "eme_top revision E cones: a named endpoint has no moved pin in its cone"; rm -f $@; exit 1; fi

$(REVE_eme_top)/eco.key: FORCE $(REVD_eme_top)/final.odb $(REVE_eme_top)/cones.tcl $(LANE_VIEWS) $(REVD_CONTEXT) \
  $(REVE_eme_top)/start_spef.sha256
	$(call stage_key,$^,$(ECO_THREADS) $(DONT_USE))

$(REVE_eme_top)/final.odb: $(REVE_eme_top)/eco.key
	@mkdir -p $(@D)/logs
	@echo "eme_top revision E round"
	@$(call block_env,eme_top) BUILD=$(REVE_eme_top) ECO_START=$(REVD_eme_top) ECO_REVISION=E ECO_START_REVISION=D \
	  ECO_SDC=constraints/eme_top.func.sdc ECO_CONES=$(REVE_eme_top)/cones.tcl \
	  ECO_START_SPEF=$(ECO_START_SPEF_reve_eme_top) THREADS=$(ECO_THREADS) \
	  $(ECO_PNR) flow/eme_top/functional_eco.tcl > $(@D)/logs/eco.log 2>&1 || { tail -n 30 $(@D)/logs/eco.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(@D)/logs/eco.log; then \
	  echo "eme_top revision E round: a constraint matches nothing"; exit 1; fi
	@grep -E '^(revision|graft|hold|changes|moved|SLVT|clock tree|router|antenna)' $(@D)/reports/eco.summary

$(REVE_eme_top)/stream.key: FORCE $(REVE_eme_top)/final.odb $(BLOCK_GDS_eme_top) flow/lib/stream.py
	$(call stage_key,$(REVE_eme_top)/final.def flow/lib/stream.py $(BLOCK_GDS_eme_top),)

$(REVE_eme_top)/final.gds: $(REVE_eme_top)/stream.key
	@echo "eme_top revision E stream"
	@$(STREAM) -rd def=$(@D)/final.def -rd out=$@ -rd blocks="$(BLOCK_GDS_eme_top)" \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_eme_top)" \
	  -rd gds="$(CELL_GDS)" -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd empty="$(MEMORIES)" \
	  -r flow/lib/stream.py > $(@D)/logs/stream.log 2>&1 || { tail -n 30 $(@D)/logs/stream.log; exit 1; }

# equivalence with revision E's RTL, with the hints of revision A's synthesis, whose registers every revision keeps
$(REVE_eme_top)/lec.pass: $(REVE_eme_top)/final.odb $(REVE_RTL_FILES) $(call rtl_files,rtl/eme_top.f) $(LEC_RUN)
	@echo "eme_top equivalence of the revision E netlist"
	@MACRO_LIBS="$(MACRO_LIBS) $(SLOW_BLOCK_LIBS_eme_top)" THREADS=$(ECO_THREADS) $(LEC_RUN) eme_top \
	  $(REVE_RTL)/eme_top.f $(@D)/final.check.v $(REVA_eme_top)/stages "$(ECO_CLOCKS_eme_top)" \
	  "$(ECO_RESETS_eme_top)" $(@D)/lec > $(@D)/logs/lec.log 2>&1 || { tail -n 30 $(@D)/logs/lec.log; exit 1; }
	@tail -n 3 $(@D)/logs/lec.log
	@touch $@

.PHONY: eco-reve-eme_top lec-reve-eme_top
eco-reve-eme_top: $(REVE_eme_top)/final.odb $(REVE_eme_top)/final.gds ;
lec-reve-eme_top: $(REVE_eme_top)/lec.pass ;

# Revision E's testbench is revision D's with eco/revision_e_bench.patch on top.
REVE_BENCH := $(ECO_BUILD)/reve/tb
REVE_BENCH_FILES := $(call bench_files,$(REVE_BENCH))
$(eval $(call bench_copy,$(REVE_BENCH),eco/revision_d_bench.patch eco/revision_e_bench.patch))

.PHONY: bench-reve
bench-reve: $(REVE_BENCH_FILES) $(REVE_RTL_FILES) ;

# Revision E's RTL and testbench again at W = 48 and 96, as copies whose package constants are changed
REVE_WELLS := 48 96

$(foreach wells,$(REVE_WELLS),$(ECO_BUILD)/reve/w$(wells)/rtl/eme_top.f): $(ECO_BUILD)/reve/w%/rtl/eme_top.f: \
  $(REVE_RTL_FILES) $(REVE_BENCH_FILES) rtl/eme_pkg.sv
	@rm -rf $(ECO_BUILD)/reve/w$*
	@mkdir -p $(@D) $(ECO_BUILD)/reve/w$*/tb
	@sed 's/RESIDENT_WELLS = 64;/RESIDENT_WELLS = $*;/' rtl/eme_pkg.sv > $(@D)/eme_pkg.sv
	@grep -q 'RESIDENT_WELLS = $*;' $(@D)/eme_pkg.sv
	@sed 's|^rtl/eme_pkg.sv$$|$(@D)/eme_pkg.sv|' $(REVE_RTL)/eme_top.f > $@
	@cp $(REVE_BENCH)/eme_tb.sv $(REVE_BENCH)/eme_tb_tests.svh $(ECO_BUILD)/reve/w$*/tb/
	@sed 's/WELLS = 64;/WELLS = $*;/' $(REVE_BENCH)/eme_tb_pkg.sv > $(ECO_BUILD)/reve/w$*/tb/eme_tb_pkg.sv
	@grep -q 'WELLS = $*;' $(ECO_BUILD)/reve/w$*/tb/eme_tb_pkg.sv
	@sed 's|$(REVE_BENCH)|$(ECO_BUILD)/reve/w$*/tb|' $(REVE_BENCH)/eme_tb.f > $(ECO_BUILD)/reve/w$*/tb/eme_tb.f

.PHONY: bench-reve-wells
bench-reve-wells: $(foreach wells,$(REVE_WELLS),$(ECO_BUILD)/reve/w$(wells)/rtl/eme_top.f) ;

# Revision F is revision E's function at 900 MHz. Its testbench is revision E's with eco/revision_f_bench.patch on top,
# whose workload follows Revision F at 900 MHz in the specification, and every run is timed at 1.1111 ns.
REVF_BENCH := $(ECO_BUILD)/revf/tb
REVF_BENCH_FILES := $(call bench_files,$(REVF_BENCH))
$(eval $(call bench_copy,$(REVF_BENCH),eco/revision_d_bench.patch eco/revision_e_bench.patch eco/revision_f_bench.patch))

.PHONY: bench-revf
bench-revf: $(REVF_BENCH_FILES) $(REVE_RTL_FILES) ;

# revision E's RTL with revision F's testbench at W = 48 and 96
REVF_WELLS := 48 96

$(foreach wells,$(REVF_WELLS),$(ECO_BUILD)/revf/w$(wells)/tb/eme_tb.f): $(ECO_BUILD)/revf/w%/tb/eme_tb.f: \
  $(ECO_BUILD)/reve/w%/rtl/eme_top.f $(REVF_BENCH_FILES)
	@rm -rf $(ECO_BUILD)/revf/w$*
	@mkdir -p $(@D)
	@cp $(REVF_BENCH)/eme_tb.sv $(REVF_BENCH)/eme_tb_tests.svh $(@D)/
	@sed 's/WELLS = 64;/WELLS = $*;/' $(REVF_BENCH)/eme_tb_pkg.sv > $(@D)/eme_tb_pkg.sv
	@grep -q 'WELLS = $*;' $(@D)/eme_tb_pkg.sv
	@sed 's|$(REVF_BENCH)|$(@D)|' $(REVF_BENCH)/eme_tb.f > $@

.PHONY: bench-revf-wells
bench-revf-wells: $(foreach wells,$(REVF_WELLS),$(ECO_BUILD)/revf/w$(wells)/tb/eme_tb.f) ;

# Revision G is revision E's top with the lane mended by eco/revision_g.patch: a swap's outgoing record takes every
# write of its slot still in flight, the pair register answers even slots alone, and no sample word is lost at any W.
REVG_RTL := $(ECO_BUILD)/revg/rtl
REVG_CHANGED := eme_sample_ingest.sv eme_label_intake.sv eme_record_path.sv eme_lane.sv
REVG_RTL_FILES := $(addprefix $(REVG_RTL)/,$(REVE_CHANGED) $(REVG_CHANGED)) $(REVG_RTL)/eme_top.f $(REVG_RTL)/eme_lane.f

$(REVG_RTL_FILES) &: $(REVE_RTL_FILES) $(addprefix rtl/,$(REVG_CHANGED)) rtl/eme_top.f rtl/eme_lane.f eco/revision_g.patch
	@rm -rf $(REVG_RTL)
	@mkdir -p $(REVG_RTL)
	@cp $(addprefix $(REVE_RTL)/,$(REVE_CHANGED)) $(addprefix rtl/,$(REVG_CHANGED)) $(REVG_RTL)/
	@patch -s -p2 -d $(REVG_RTL) < eco/revision_g.patch
	@sed $(foreach file,$(REVE_CHANGED) $(REVG_CHANGED),-e 's|^rtl/$(file)$$|$(REVG_RTL)/$(file)|') rtl/eme_top.f \
	  > $(REVG_RTL)/eme_top.f
	@sed $(foreach file,$(REVG_CHANGED),-e 's|^rtl/$(file)$$|$(REVG_RTL)/$(file)|') rtl/eme_lane.f > $(REVG_RTL)/eme_lane.f

.PHONY: rtl-revg
rtl-revg: $(REVG_RTL_FILES) ;

# Revision G's lane is a new run of the lane's flow on revision G's RTL, in a build folder of its own, held to revision
# A's outline, which the top places. Revision H's lane is revision C's lane round run on it in the same folder, so
# that it takes revision C's constraints and kit at 900 MHz.
REVG_LANE_BUILD := $(ECO_BUILD)/revg/lane
REVG_eme_lane := $(REVG_LANE_BUILD)/eme_lane
REVH_eme_lane := $(REVG_LANE_BUILD)/eme_lane/revc
REVG_OUTLINE := CORE_ROWS=608 CORE_SITES=2104
REVG_GROUTE := SLEW_MARGIN_AFTER_HOLD=15
revg_lane_make = $(MAKE) --no-print-directory B=$(REVG_LANE_BUILD) FILELIST_eme_lane=$(REVG_RTL)/eme_lane.f \
  OUTLINE_eme_lane="$(REVG_OUTLINE)" GROUTE_eme_lane="$(REVG_GROUTE)"

# The lane's own equivalence check reads the detailed placement, before the clock tree, so revision G's routed netlist
# is checked as well.
$(REVG_eme_lane)/final.odb: final-revg-eme_lane ;
$(REVG_eme_lane)/final.check.v: $(REVG_eme_lane)/final.odb flow/lib/check_netlist.tcl
	@BLOCK=eme_lane BUILD=$(REVG_eme_lane) DATABASE=$< STAGE=final BLOCK_LEFS= SLOW_BLOCK_LIBS= FAST_BLOCK_LIBS= \
	  TYPICAL_BLOCK_LIBS= $(ECO_PNR) flow/lib/check_netlist.tcl > $(REVG_eme_lane)/logs/check_netlist.log 2>&1 \
	  || { tail -n 30 $(REVG_eme_lane)/logs/check_netlist.log; exit 1; }

$(REVG_eme_lane)/lec.final.pass: $(REVG_eme_lane)/final.check.v $(REVG_RTL_FILES) $(LEC_RUN)
	@echo "eme_lane equivalence of the revision G netlist"
	@THREADS=$(ECO_THREADS) $(LEC_RUN) eme_lane $(REVG_RTL)/eme_lane.f $< $(REVG_eme_lane)/stages "$(ECO_CLOCKS_eme_lane)" \
	  "$(ECO_RESETS_eme_lane)" $(REVG_eme_lane)/lec.final > $(REVG_eme_lane)/logs/lec.final.log 2>&1 \
	  || { tail -n 30 $(REVG_eme_lane)/logs/lec.final.log; exit 1; }
	@tail -n 3 $(REVG_eme_lane)/logs/lec.final.log
	@touch $@

.PHONY: final-revg-eme_lane lec-revg-eme_lane eco-revh-eme_lane lec-revh-eme_lane
lec-revg-eme_lane: $(REVG_eme_lane)/lec.final.pass ;
final-revg-eme_lane: $(REVG_RTL_FILES)
	@$(revg_lane_make) final-eme_lane views-eme_lane
eco-revh-eme_lane: final-revg-eme_lane
	@$(revg_lane_make) eco-revc-eme_lane
lec-revh-eme_lane: eco-revh-eme_lane
	@$(revg_lane_make) lec-revc-eme_lane

# Revision G's testbench is revision E's with eco/revision_g_bench.patch on top.
REVG_BENCH := $(ECO_BUILD)/revg/tb
REVG_BENCH_FILES := $(call bench_files,$(REVG_BENCH))
$(eval $(call bench_copy,$(REVG_BENCH),eco/revision_d_bench.patch eco/revision_e_bench.patch eco/revision_g_bench.patch))

.PHONY: bench-revg
bench-revg: $(REVG_BENCH_FILES) $(REVG_RTL_FILES) ;

# Revision H's testbench is revision F's with the same patch on top, every run at 1.1111 ns.
REVH_BENCH := $(ECO_BUILD)/revh/tb
REVH_BENCH_FILES := $(call bench_files,$(REVH_BENCH))
$(eval $(call bench_copy,$(REVH_BENCH),eco/revision_d_bench.patch eco/revision_e_bench.patch eco/revision_f_bench.patch \
  eco/revision_g_bench.patch))

.PHONY: bench-revh
bench-revh: $(REVH_BENCH_FILES) $(REVG_RTL_FILES) ;

# revision G's testbench at other W, on revision G's RTL and, for the tests of its mends, on revision E's
REVG_WELLS := 48 80 96

define revg_wells
$(ECO_BUILD)/revg/w$2$1/rtl/eme_top.f: $3 $(REVG_BENCH_FILES) rtl/eme_pkg.sv
	@rm -rf $(ECO_BUILD)/revg/w$2$1
	@mkdir -p $$(@D) $(ECO_BUILD)/revg/w$2$1/tb
	@sed 's/RESIDENT_WELLS = 64;/RESIDENT_WELLS = $2;/' rtl/eme_pkg.sv > $$(@D)/eme_pkg.sv
	@grep -q 'RESIDENT_WELLS = $2;' $$(@D)/eme_pkg.sv
	@sed 's|^rtl/eme_pkg.sv$$$$|$$(@D)/eme_pkg.sv|' $4/eme_top.f > $$@
	@cp $(REVG_BENCH)/eme_tb.sv $(REVG_BENCH)/eme_tb_tests.svh $(ECO_BUILD)/revg/w$2$1/tb/
	@sed 's/WELLS = 64;/WELLS = $2;/' $(REVG_BENCH)/eme_tb_pkg.sv > $(ECO_BUILD)/revg/w$2$1/tb/eme_tb_pkg.sv
	@grep -q 'WELLS = $2;' $(ECO_BUILD)/revg/w$2$1/tb/eme_tb_pkg.sv
	@sed 's|$(REVG_BENCH)|$(ECO_BUILD)/revg/w$2$1/tb|' $(REVG_BENCH)/eme_tb.f > $(ECO_BUILD)/revg/w$2$1/tb/eme_tb.f
endef
$(foreach wells,$(REVG_WELLS),$(eval $(call revg_wells,,$(wells),$(REVG_RTL_FILES),$(REVG_RTL))))
$(foreach wells,$(REVG_WELLS),$(eval $(call revg_wells,.unmended,$(wells),$(REVE_RTL_FILES),$(REVE_RTL))))

.PHONY: bench-revg-wells
bench-revg-wells: $(foreach wells,$(REVG_WELLS),$(ECO_BUILD)/revg/w$(wells)/rtl/eme_top.f \
  $(ECO_BUILD)/revg/w$(wells).unmended/rtl/eme_top.f) ;

# Revision F's round starts from revision E's routed top, timed at 900 MHz on revision C's lane views and on the
# sign-off's extraction of revision E's top, which a run of the parasitics step alone writes into a folder of its own.
REVF_eme_top ?= $(ECO_BUILD)/eme_top/revf
# revision F's lane is revision C's, with its SLVT cells, so the shared stream and lane functions serve it too
ECO_LETTER_revf := F
REVF_eme_lane = $(REVC_eme_lane)
ECO_LEFS_revf := $(ECO_LEFS_revc)
ECO_GDS_revf := $(ECO_GDS_revc)
ECO_START_SPEF_revf_eme_top := $(ECO_BUILD)/signoff/eme_top_reve.start/parasitics

$(eval $(call start_extraction,eme_top_reve,eme_top_reve.start,$(REVE_eme_top),$(REVF_eme_top)/start_spef.sha256))

REVF_CONTEXT = $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_paths.tcl flow/eme_top/setup.tcl flow/eme_top/timing_eco.tcl $(PNR_HOOKS)/eco/setup_repair.tcl \
  constraints/eme_top.func.sdc constraints/eme_top_revc.func.sdc constraints/eme_top_revf.func.sdc

# Revision $1's timing round on the routed top in folder $2, of revision $3, by revision F's script on revision $1's
# lane views, then its stream and its equivalence with revision E's RTL, with the hints of revision A's synthesis,
# whose registers every revision keeps; the lanes are compared at their pins by their view.
define top_timing_round
$(call eco_folder,$1,eme_top)/eco.key: FORCE $2/final.odb $(call eco_lane_views,$1) $$(REVF_CONTEXT) \
  $(call eco_folder,$1,eme_top)/start_spef.sha256
	$$(call stage_key,$$^ $$(ECO_KIT_FILES_revc),$$(ECO_THREADS) $$(DONT_USE))

$(call eco_folder,$1,eme_top)/final.odb: $(call eco_folder,$1,eme_top)/eco.key
	@mkdir -p $$(@D)/logs
	@echo "eme_top revision $(ECO_LETTER_$1) round"
	@BLOCK=eme_top BUILD=$(call eco_folder,$1,eme_top) ECO_START=$2 ECO_REVISION=$(ECO_LETTER_$1) ECO_START_REVISION=$3 \
	  ECO_SDC=constraints/eme_top_revf.func.sdc ECO_START_SPEF=$(ECO_START_SPEF_$1_eme_top) THREADS=$$(ECO_THREADS) \
	  $(call eco_blocks_eme_top,$1) $$(ECO_KIT_revc) \
	  $$(ECO_PNR) flow/eme_top/timing_eco.tcl > $$(@D)/logs/eco.log 2>&1 || { tail -n 30 $$(@D)/logs/eco.log; exit 1; }
	@if grep -E '$$(PNR_UNMATCHED_MESSAGES)' $$(@D)/logs/eco.log; then \
	  echo "eme_top revision $(ECO_LETTER_$1) round: a constraint matches nothing"; exit 1; fi
	@grep -E '^(revision|hold|changes|moved|SLVT|clock tree|router|antenna|nets)' $$(@D)/reports/eco.summary

$(call eco_folder,$1,eme_top)/stream.key: FORCE $(call eco_folder,$1,eme_top)/final.odb $(call eco_block_gds_eme_top,$1) \
  $(call eco_block_lef_eme_top,$1) flow/lib/stream.py
	$$(call stage_key,$(call eco_folder,$1,eme_top)/final.def flow/lib/stream.py $(call eco_block_gds_eme_top,$1) \
	  $(call eco_block_lef_eme_top,$1),)

$(call eco_folder,$1,eme_top)/final.gds: $(call eco_folder,$1,eme_top)/stream.key
	@echo "eme_top revision $(ECO_LETTER_$1) stream"
	@$$(call eco_stream,$1,eme_top,$$@) > $$(@D)/logs/stream.log 2>&1 || { tail -n 30 $$(@D)/logs/stream.log; exit 1; }

$(call eco_folder,$1,eme_top)/lec.pass: $(call eco_folder,$1,eme_top)/final.odb $$(REVE_RTL_FILES) \
  $$(call rtl_files,rtl/eme_top.f) $$(LEC_RUN)
	@echo "eme_top equivalence of the revision $(ECO_LETTER_$1) netlist"
	@$$(ECO_KIT_revc) MACRO_LIBS="$$(MACRO_LIBS) $(call eco_lec_libs_eme_top,$1)" THREADS=$$(ECO_THREADS) $$(LEC_RUN) eme_top \
	  $$(REVE_RTL)/eme_top.f $$(@D)/final.check.v $$(REVA_eme_top)/stages "$$(ECO_CLOCKS_eme_top)" \
	  "$$(ECO_RESETS_eme_top)" $$(@D)/lec > $$(@D)/logs/lec.log 2>&1 || { tail -n 30 $$(@D)/logs/lec.log; exit 1; }
	@tail -n 3 $$(@D)/logs/lec.log
	@touch $$@
endef
$(eval $(call top_timing_round,revf,$(REVE_eme_top),E))
$(eval $(call stream_check,revf,eme_top))

.PHONY: eco-revf-eme_top lec-revf-eme_top
eco-revf-eme_top: $(REVF_eme_top)/final.odb $(REVF_eme_top)/final.gds ;
lec-revf-eme_top: $(REVF_eme_top)/lec.pass ;

# Revision G keeps revision E's routed top, DEF, netlist and parasitics, and streams it with its own lanes. Revision
# H's top is a round on revision F's, below.
REVG_eme_top ?= $(ECO_BUILD)/eme_top/revg
REVH_eme_top ?= $(ECO_BUILD)/eme_top/revh

ECO_LETTER_revg := G
ECO_LETTER_revh := H
ECO_LEFS_revg :=
ECO_GDS_revg :=
ECO_LEFS_revh := $(ECO_LEFS_revc)
ECO_GDS_revh := $(ECO_GDS_revc)

# the top's DEF, netlist and databases of revision $1's folder are copied into revision $2's, whose stream they give
define lane_stream
$(call eco_folder,$2,eme_top)/stream.key: FORCE $1/final.def $(call eco_block_gds_eme_top,$2) \
  $(call eco_block_lef_eme_top,$2) flow/lib/stream.py
	$$(call stage_key,$$^,$(ECO_LEFS_$2))

$(call eco_folder,$2,eme_top)/final.gds: $(call eco_folder,$2,eme_top)/stream.key
	@mkdir -p $$(@D)/logs
	@echo "eme_top revision $(ECO_LETTER_$2) stream"
	@cp $1/final.def $1/final.v $1/final.odb $1/final.spef $$(@D)/
	@$$(call eco_stream,$2,eme_top,$$@) > $$(@D)/logs/stream.log 2>&1 || { tail -n 30 $$(@D)/logs/stream.log; exit 1; }
endef
$(eval $(call lane_stream,$(REVE_eme_top),revg))
$(eval $(call stream_check,revg,eme_top))

# Revision H's round starts from revision F's routed top, timed at 900 MHz on revision H's lane views and on the
# sign-off's extraction of revision F's top, by revision F's script. Revision H's lanes reach some of their label,
# sample and scan registers later than revision C's, and give some model outputs later, so revision F's top misses
# setup on those paths with them.
ECO_START_SPEF_revh_eme_top := $(ECO_BUILD)/signoff/eme_top_revf.start/parasitics

$(eval $(call start_extraction,eme_top_revf,eme_top_revf.start,$(REVF_eme_top),$(REVH_eme_top)/start_spef.sha256))

$(eval $(call top_timing_round,revh,$(REVF_eme_top),F))
$(eval $(call stream_check,revh,eme_top))

.PHONY: final-revg-eme_top final-revh-eme_top lec-revh-eme_top
final-revg-eme_top: $(REVG_eme_top)/final.gds ;
final-revh-eme_top: $(REVH_eme_top)/final.odb $(REVH_eme_top)/final.gds ;
lec-revh-eme_top: $(REVH_eme_top)/lec.pass ;

$(REVG_eme_lane)/final.gds $(REVG_eme_lane)/views/eme_lane.lef: final-revg-eme_lane ;
$(REVH_eme_lane)/final.gds $(call eco_lane_views,revh): eco-revh-eme_lane ;

# the picture of revision G's routed lane in the documents, at the width of revision A's
doc/layout_eme_lane_revg.png: $(REVG_eme_lane)/final.odb flow/lib/picture.tcl
	$(call block_env,eme_lane) DEF=$(REVG_eme_lane)/final.def IMAGE=$@ IMAGE_WIDTH=420 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/lib/picture.tcl > $(REVG_eme_lane)/logs/doc.picture.log 2>&1
