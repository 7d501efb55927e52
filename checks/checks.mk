CHECKS = $(B)/checks
CHECK_THREADS = 4
CHECK_STAGE = final
stage_file = $(B)/$1/$(or $(CHECK_STAGE_$1),$(CHECK_STAGE)).$2
SIGNOFF_OUT = $(B)/signoff/$1

STDCELL_MODELS = $(PLATFORM)/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v)) $(STDCELL_MODELS)/empty.v
CLOCK_GATE_MODEL = $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))
NETLIST_SIM = $(SIM_RUN) $(SIM_NETLIST)

run_check = @mkdir -p $(CHECKS); set -o pipefail; $2 | tee $(CHECKS)/$1.log

.PHONY: checks check-scan-eme_lane check-scan-eme_top check-reset check-reset-netlist check-flat \
  check-clocks-eme_lane check-clocks-eme_top check-vt-eme_lane check-vt-eme_top check-scan-case check-selftest

checks: check-scan-eme_lane check-scan-eme_top check-reset check-reset-netlist check-flat \
  check-clocks-eme_lane check-clocks-eme_top check-vt-eme_lane check-vt-eme_top check-flat-revb check-vt-revb \
  check-flat-revc check-vt-revc check-clocks-revc-eme_lane check-clocks-revc-eme_top \
  check-scan-revc-eme_lane check-scan-revc-eme_top check-reset-netlist-revc check-flat-revd check-vt-revd \
  check-clocks-revd-eme_top check-scan-revd-eme_top check-reset-revd check-reset-netlist-revd check-mutants-revd \
  check-flat-reve check-vt-reve check-clocks-reve-eme_top check-scan-reve-eme_top check-reset-reve \
  check-reset-netlist-reve check-mutants-reve check-rdc-eme_lane check-rdc-eme_top check-rdc-revd check-rdc-reve \
  check-flat-revf check-vt-revf check-clocks-revf-eme_top check-scan-revf-eme_top check-reset-netlist-revf \
  check-rdc-revf check-rdc-revh check-stream-revc-eme_lane check-stream-revf-eme_top

# scan shift through every chain, the top with the lanes' netlists linked in
scan_inputs = $(foreach model,$(MACRO_MODELS),--model $(model)) $(foreach model,$(CELL_MODELS),--cells $(model)) \
  --simulator "$(NETLIST_SIM)"

check-scan-eme_lane:
	$(call run_check,scan.eme_lane,python3 checks/scan_shift.py --top eme_lane --chains 8 \
	  --netlist $(call stage_file,eme_lane,v) $(scan_inputs) --tie lane_rst_n=1 --work $(CHECKS)/scan/eme_lane)

check-scan-eme_top:
	$(call run_check,scan.eme_top,python3 checks/scan_shift.py --top eme_top --chains 74 \
	  --netlist $(call stage_file,eme_top,v) --netlist $(call stage_file,eme_lane,v) $(scan_inputs) \
	  --tie rst_core_n=1 --tie rst_state_n=1 --work $(CHECKS)/scan/eme_top)

# one chain holds a flop whose scan enable is tied low, which only the simulation can see
check-scan-case:
	python3 checks/scan_shift.py --top scan_case --chains 2 --netlist tests/cases/scan_stuck_enable.v \
	  $(foreach model,$(CELL_MODELS),--cells $(model)) --simulator "$(NETLIST_SIM)" --work $(CHECKS)/scan/case

# control outputs known after both resets, on the RTL and on the top's netlist with the lanes linked in
RESET_PLUSARGS =

check-reset:
	$(call run_check,reset.rtl,python3 checks/reset_x.py --simulator "$(SIM_RUN)" --work $(CHECKS)/reset/rtl -- \
	  -f $(FILELIST_eme_top) $(MACRO_MODELS) -v $(CLOCK_GATE_MODEL) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS))

check-reset-netlist:
	$(call run_check,reset.netlist,python3 checks/reset_x.py --simulator "$(NETLIST_SIM)" --work $(CHECKS)/reset/netlist \
	  --netlist $(call stage_file,eme_top,v) --netlist $(call stage_file,eme_lane,v) \
	  $(foreach model,$(CELL_MODELS),--cells $(model)) -- $(MACRO_MODELS) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS))

# flat timing of the top with every lane in place, from the signed-off netlists and parasitics by default;
# FLAT_FROM=final (or another stage, FLAT_FROM_eme_top for one level) takes the stage's netlists and databases,
# and extracts parasitics of its own
FLAT_FROM = signoff
flat_signoff = --netlist $(call SIGNOFF_OUT,eme_top)/layout/final.v --netlist $(call SIGNOFF_OUT,eme_lane)/layout/final.v \
  $(foreach corner,slow=SS fast=FF,\
    --top-spef $(subst =,=$(call SIGNOFF_OUT,eme_top)/parasitics/,$(corner)).spef \
    --block-spef $(subst =,=$(call SIGNOFF_OUT,eme_lane)/parasitics/,$(corner)).spef)
flat_from = $(or $(FLAT_FROM_$1),$(FLAT_FROM))
flat_stage = --netlist $(B)/eme_top/$(call flat_from,eme_top).v --netlist $(B)/eme_lane/$(call flat_from,eme_lane).v \
  --top-db $(B)/eme_top/$(call flat_from,eme_top).odb --block-db $(B)/eme_lane/$(call flat_from,eme_lane).odb \
  --block-lef $(BLOCK_LEFS_eme_top) --block-lib slow=$(SLOW_BLOCK_LIBS_eme_top) --block-lib fast=$(FAST_BLOCK_LIBS_eme_top)

check-flat:
	$(call run_check,flat,python3 checks/flat_timing.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --top eme_top --hard-block eme_lane --copies 8 --sdc constraints/eme_top.func.sdc --corner slow --corner fast \
	  $(if $(filter signoff,$(FLAT_FROM)),$(flat_signoff),$(flat_stage)) --work $(CHECKS)/flat)

# clock latency and skew of each level at the typical and slow corners, on the final layout with the signed-off
# parasitics; CLOCK_FROM picks another stage, and CLOCK_SPEF=stage takes that stage's own extraction for both
# corners, CLOCK_SPEF=estimate the placement's estimate
CLOCK_FROM = final
CLOCK_SPEF = signoff
clock_parasitics = $(if $(filter signoff,$(CLOCK_SPEF)),\
    --spef typical=$(call SIGNOFF_OUT,$1)/parasitics/TT.spef --spef slow=$(call SIGNOFF_OUT,$1)/parasitics/SS.spef)\
  $(if $(filter stage,$(CLOCK_SPEF)),\
    --spef typical=$(B)/$1/$(CLOCK_FROM).spef --spef slow=$(B)/$1/$(CLOCK_FROM).spef)\
  --routing-layers "$(shell sed -n 's/^set signal_layers //p;s/^set clock_layers //p' flow/$1/setup.tcl)"

check-clocks-eme_lane:
	$(call run_check,clocks.eme_lane,python3 checks/clock_tree.py --level eme_lane --corner typical --corner slow \
	  --tool "$(PNR)" --threads $(CHECK_THREADS) --def $(B)/eme_lane/$(CLOCK_FROM).def --sdc constraints/eme_lane.func.sdc \
	  $(call clock_parasitics,eme_lane) --work $(CHECKS)/clocks)

check-clocks-eme_top:
	$(call run_check,clocks.eme_top,python3 checks/clock_tree.py --level eme_top --corner typical --corner slow \
	  --tool "$(PNR)" --threads $(CHECK_THREADS) --def $(B)/eme_top/$(CLOCK_FROM).def --sdc constraints/eme_top.func.sdc \
	  $(call clock_parasitics,eme_top) --hard-block eme_lane --block-lef $(BLOCK_LEFS_eme_top) \
	  --block-lib typical=$(TYPICAL_BLOCK_LIBS_eme_top) --block-lib slow=$(SLOW_BLOCK_LIBS_eme_top) \
	  --view typical=$(TYPICAL_BLOCK_LIBS_eme_top) --view slow=$(SLOW_BLOCK_LIBS_eme_top) --work $(CHECKS)/clocks)

# flat timing, SLVT share and clock trees of the ECO revisions at their own periods, from their own sign-off runs
# Each ECO revision's top is checked with its own lanes and constraints: revisions B and C have lane rounds of their
# own, and revision D runs on revision A's lanes at revision A's period.
REV_TOP_SDC_revb = constraints/eme_top_revb.func.sdc
REV_TOP_SDC_revc = constraints/eme_top_revc.func.sdc
REV_TOP_SDC_revd = constraints/eme_top.func.sdc
REV_TOP_SDC_reve = constraints/eme_top_reve.func.sdc
REV_TOP_SDC_revf = constraints/eme_top_revf.func.sdc
REV_LANE_revb = $(B)/eme_lane/revb
REV_LANE_revc = $(B)/eme_lane/revc
REV_LANE_revd = $(B)/eme_lane
REV_LANE_reve = $(B)/eme_lane
REV_LANE_revf = $(B)/eme_lane/revc
REV_LANE_RUN_revb = eme_lane_revb
REV_LANE_RUN_revc = eme_lane_revc
REV_LANE_RUN_revd = eme_lane
REV_LANE_RUN_reve = eme_lane
REV_LANE_RUN_revf = eme_lane_revc
# the top's sign-off run that a revision's checks read; REV_TOP_RUN_revf=eme_top_revf.probe, say, takes a run of the
# parasitics step alone on a round's layout before its whole sign-off
REV_TOP_RUN_revb ?= eme_top_revb
REV_TOP_RUN_revc ?= eme_top_revc
REV_TOP_RUN_revd ?= eme_top_revd
REV_TOP_RUN_reve ?= eme_top_reve
REV_TOP_RUN_revf ?= eme_top_revf
# setup slack at the slow corner from the five registered resets of revisions E and F, which the plan keeps at 100 ps
# or more
REV_FLAT_FROM_reve = --from-slack 'core=u_reset.core_rst_n$$_DFF_P_:100' \
  --from-slack 'core_any=u_reset.core_any_rst_n$$_DFF_P_:100' --from-slack 'lane=u_reset.lane_rst_n$$_DFF_P_:100' \
  --from-slack 'state=u_reset.state_rst_n$$_DFF_P_:100' --from-slack 'state_any=u_reset.state_any_rst_n$$_DFF_P_:100'
REV_FLAT_FROM_revf = $(REV_FLAT_FROM_reve)

define revision_checks
check-flat-$1:
	$$(call run_check,flat.$1,$$(ECO_CHECK_KIT_$1) python3 checks/flat_timing.py --tool "$$(PNR)" --threads $$(CHECK_THREADS) \
	  --top eme_top --hard-block eme_lane --copies 8 --sdc $$(REV_TOP_SDC_$1) --corner slow --corner fast \
	  --netlist $$(call SIGNOFF_OUT,$$(REV_TOP_RUN_$1))/layout/final.v --netlist $$(call SIGNOFF_OUT,$$(REV_LANE_RUN_$1))/layout/final.v \
	  $$(foreach corner,slow=SS fast=FF,\
	    --top-spef $$(subst =,=$$(call SIGNOFF_OUT,$$(REV_TOP_RUN_$1))/parasitics/,$$(corner)).spef \
	    --block-spef $$(subst =,=$$(call SIGNOFF_OUT,$$(REV_LANE_RUN_$1))/parasitics/,$$(corner)).spef) \
	  $$(REV_FLAT_FROM_$1) --work $$(CHECKS)/flat-$1)

check-vt-$1:
	$$(call run_check,vt.$1.eme_top,$$(ECO_CHECK_KIT_$1) python3 checks/cells.py --level eme_top --def $$(B)/eme_top/$1/final.def \
	  $$(foreach lef,$$(VT_LEFS) $$(REV_LANE_$1)/views/eme_lane.lef,--lef $$(lef)) \
	  --halo $$(shell sed -n 's/^set lane_halo_x //p' flow/eme_top/setup.tcl) $$(shell sed -n 's/^set lane_halo_y //p' flow/eme_top/setup.tcl))

check-clocks-$1-eme_top:
	$$(call run_check,clocks.$1.eme_top,$$(ECO_CHECK_KIT_$1) python3 checks/clock_tree.py --level eme_top --corner typical --corner slow \
	  --tool "$$(PNR)" --threads $$(CHECK_THREADS) --def $$(B)/eme_top/$1/final.def --sdc $$(REV_TOP_SDC_$1) \
	  --spef typical=$$(call SIGNOFF_OUT,$$(REV_TOP_RUN_$1))/parasitics/TT.spef --spef slow=$$(call SIGNOFF_OUT,$$(REV_TOP_RUN_$1))/parasitics/SS.spef \
	  --routing-layers "$$(shell sed -n 's/^set signal_layers //p;s/^set clock_layers //p' flow/eme_top/setup.tcl)" \
	  --hard-block eme_lane --block-lef $$(REV_LANE_$1)/views/eme_lane.lef \
	  --block-lib typical=$$(REV_LANE_$1)/views/eme_lane.typical.lib --block-lib slow=$$(REV_LANE_$1)/views/eme_lane.slow.lib \
	  --view typical=$$(REV_LANE_$1)/views/eme_lane.typical.lib --view slow=$$(REV_LANE_$1)/views/eme_lane.slow.lib \
	  --work $$(CHECKS)/clocks-$1)

check-scan-$1-eme_top:
	$$(call run_check,scan.$1.eme_top,python3 checks/scan_shift.py --top eme_top --chains 74 \
	  --netlist $$(B)/eme_top/$1/final.v --netlist $$(REV_LANE_$1)/final.v $$(scan_inputs) \
	  --tie rst_core_n=1 --tie rst_state_n=1 --work $$(CHECKS)/scan-$1/eme_top)

check-reset-netlist-$1:
	$$(call run_check,reset.netlist.$1,python3 checks/reset_x.py --simulator "$$(NETLIST_SIM)" \
	  --work $$(CHECKS)/reset-$1/netlist --netlist $$(B)/eme_top/$1/final.v --netlist $$(REV_LANE_$1)/final.v \
	  $$(foreach model,$$(CELL_MODELS),--cells $$(model)) -- $$(MACRO_MODELS) checks/reset_x_tb.sv --top reset_x_tb \
	  $$(RESET_PLUSARGS))

.PHONY: check-flat-$1 check-vt-$1 check-clocks-$1-eme_top check-scan-$1-eme_top check-reset-netlist-$1
endef

# the lanes of revisions B, C, G and H, each in its folder REV_LANE_<revision> with its constraints
REV_LANE_SDC_revb = constraints/eme_lane_revb.func.sdc
REV_LANE_SDC_revc = constraints/eme_lane_revc.func.sdc
REV_LANE_SDC_revg = constraints/eme_lane.func.sdc
REV_LANE_SDC_revh = constraints/eme_lane_revc.func.sdc

define revision_lane_checks
check-vt-$1: check-vt-$1-eme_lane
check-vt-$1-eme_lane:
	$$(call run_check,vt.$1.eme_lane,$$(ECO_CHECK_KIT_$1) python3 checks/cells.py --level eme_lane --def $$(REV_LANE_$1)/final.def \
	  $$(foreach lef,$$(VT_LEFS),--lef $$(lef)) \
	  --halo $$(shell sed -n 's/^set macro_halo //p' flow/eme_lane/setup.tcl) $$(shell sed -n 's/^set macro_halo //p' flow/eme_lane/setup.tcl))

check-clocks-$1-eme_lane:
	$$(call run_check,clocks.$1.eme_lane,$$(ECO_CHECK_KIT_$1) python3 checks/clock_tree.py --level eme_lane --corner typical --corner slow \
	  --tool "$$(PNR)" --threads $$(CHECK_THREADS) --def $$(REV_LANE_$1)/final.def --sdc $$(REV_LANE_SDC_$1) \
	  --spef typical=$$(call SIGNOFF_OUT,eme_lane_$1)/parasitics/TT.spef --spef slow=$$(call SIGNOFF_OUT,eme_lane_$1)/parasitics/SS.spef \
	  --routing-layers "$$(shell sed -n 's/^set signal_layers //p;s/^set clock_layers //p' flow/eme_lane/setup.tcl)" \
	  --work $$(CHECKS)/clocks-$1)

check-scan-$1-eme_lane:
	$$(call run_check,scan.$1.eme_lane,python3 checks/scan_shift.py --top eme_lane --chains 8 \
	  --netlist $$(REV_LANE_$1)/final.v $$(scan_inputs) --tie lane_rst_n=1 --work $$(CHECKS)/scan-$1/eme_lane)

.PHONY: check-vt-$1-eme_lane check-clocks-$1-eme_lane check-scan-$1-eme_lane
endef
# revision G keeps revision E's top, whose DEF and netlist its stream's folder holds as copies, and revision H's top
# is a round of its own; both have lanes of their own
REV_TOP_SDC_revg = constraints/eme_top_reve.func.sdc
REV_TOP_SDC_revh = constraints/eme_top_revf.func.sdc
REV_LANE_revg = $(REVG_eme_lane)
REV_LANE_revh = $(REVH_eme_lane)
REV_LANE_RUN_revg = eme_lane_revg
REV_LANE_RUN_revh = eme_lane_revh
REV_TOP_RUN_revg ?= eme_top_revg
REV_TOP_RUN_revh ?= eme_top_revh
REV_FLAT_FROM_revg = $(REV_FLAT_FROM_reve)
REV_FLAT_FROM_revh = $(REV_FLAT_FROM_reve)
ECO_CHECK_KIT_revh = $(ECO_CHECK_KIT_revc)

$(foreach revision,revb revc revd reve revf revg revh,$(eval $(call revision_checks,$(revision))))
$(foreach revision,revb revc revg revh,$(eval $(call revision_lane_checks,$(revision))))


# revision D's RTL under the four-state reset check
check-reset-revd: rtl-revd
	$(call run_check,reset.rtl.revd,python3 checks/reset_x.py --simulator "$(SIM_RUN)" --work $(CHECKS)/reset-revd/rtl -- \
	  -f $(REVD_RTL)/eme_top.f $(MACRO_MODELS) -v $(CLOCK_GATE_MODEL) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS))

# own mutants of revision D's changed logic, which the sign-off's draw over the whole design seldom reaches
check-mutants-revd: bench-revd
	$(call run_check,mutants.revd,python3 checks/mutants.py --name "MUTANTS REVD" --mutants checks/mutants_revd.txt \
	  --simulator "$(SIM_RUN) -v $(CLOCK_GATE_MODEL)" --rtl $(REVD_RTL) --bench $(REVD_BENCH)/eme_tb.f --work $(CHECKS)/mutants-revd -- $(MACRO_MODELS))

.PHONY: check-reset-revd check-mutants-revd

# revision E's RTL under the four-state reset check, and own mutants of its changed logic
check-reset-reve: rtl-reve
	$(call run_check,reset.rtl.reve,python3 checks/reset_x.py --simulator "$(SIM_RUN)" --work $(CHECKS)/reset-reve/rtl -- \
	  -f $(REVE_RTL)/eme_top.f $(MACRO_MODELS) -v $(CLOCK_GATE_MODEL) checks/reset_x_tb.sv --top reset_x_tb $(RESET_PLUSARGS))

check-mutants-reve: bench-reve
	$(call run_check,mutants.reve,python3 checks/mutants.py --name "MUTANTS REVE" --mutants checks/mutants_reve.txt \
	  --simulator "$(SIM_RUN) -v $(CLOCK_GATE_MODEL)" --rtl $(REVE_RTL) --bench $(REVE_BENCH)/eme_tb.f --work $(CHECKS)/mutants-reve -- $(MACRO_MODELS))

.PHONY: check-reset-reve check-mutants-reve

# reset-domain crossings in each synthesized netlist: register inputs that a reset port's asynchronous clear reaches
# other than through a synchronizer stage or a registered reset
rdc_check = python3 checks/reset_domains.py --netlist $2 --report $(CHECKS)/rdc.$1.txt --lef $(CELL_LEFS) $(MACRO_LEFS) $3 \
  --liberty $(SLOW_LIBS) $(MACRO_LIBS) $4
rdc_top = $(call rdc_check,$1,$2,$(BLOCK_LEFS_eme_top),$(SLOW_BLOCK_LIBS_eme_top) --reset-ports rst_core_n rst_state_n)

check-rdc-eme_lane:
	$(call run_check,rdc.eme_lane,$(call rdc_check,eme_lane,$(B)/eme_lane/synth.v))

check-rdc-eme_top:
	$(call run_check,rdc.eme_top,$(call rdc_top,eme_top,$(B)/eme_top/synth.v))

check-rdc-revd: synth-revd
	$(call run_check,rdc.revd,$(call rdc_top,revd,$(REVD_SYNTH)/synth.v))

check-rdc-reve: synth-reve
	$(call run_check,rdc.reve,$(call rdc_top,reve,$(REVE_SYNTH)/synth.v))
	$(call run_check,rdc.reve.routed,$(call rdc_top,reve.routed,$(REVE_eme_top)/final.v) --ignore-pins SI SE)

# the routed tops of revisions F and H keep revision E's function, so they must pass too, with their lanes' views
rdc_routed = $(call run_check,rdc.$1.routed,$(call rdc_check,$1.routed,$(B)/eme_top/$1/final.v,$2 $(ECO_LEFS_revc),$3 $(call slvt_libs,SS) --reset-ports rst_core_n rst_state_n) --ignore-pins SI SE)

check-rdc-revf:
	$(call rdc_routed,revf,$(BLOCK_LEFS_eme_top),$(SLOW_BLOCK_LIBS_eme_top))

check-rdc-revh:
	$(call rdc_routed,revh,$(REVH_eme_lane)/views/eme_lane.lef,$(REVH_eme_lane)/views/eme_lane.slow.lib)

.PHONY: check-rdc-eme_lane check-rdc-eme_top check-rdc-revd check-rdc-reve check-rdc-revf check-rdc-revh

# threshold flavours and utilization of each level's layout
VT_LEFS = $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

check-vt-eme_lane:
	$(call run_check,vt.eme_lane,python3 checks/cells.py --level eme_lane --def $(call stage_file,eme_lane,def) \
	  $(foreach lef,$(VT_LEFS),--lef $(lef)) \
	  --halo $(shell sed -n 's/^set macro_halo //p' flow/eme_lane/setup.tcl) $(shell sed -n 's/^set macro_halo //p' flow/eme_lane/setup.tcl))

check-vt-eme_top:
	$(call run_check,vt.eme_top,python3 checks/cells.py --level eme_top --def $(call stage_file,eme_top,def) \
	  $(foreach lef,$(VT_LEFS) $(BLOCK_LEFS_eme_top),--lef $(lef)) \
	  --halo $(shell sed -n 's/^set lane_halo_x //p' flow/eme_top/setup.tcl) $(shell sed -n 's/^set lane_halo_y //p' flow/eme_top/setup.tcl))

# hold buffers by path class, with the clock arrival difference each class covers; a report, not a target
.PHONY: hold-classes
hold-classes:
	$(call run_check,hold.eme_lane,python3 checks/hold_classes.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --level eme_lane --layout $(B)/eme_lane --work $(CHECKS)/hold)
	$(call run_check,hold.eme_top,python3 checks/hold_classes.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --level eme_top --layout $(B)/eme_top --block-lef $(BLOCK_LEFS_eme_top) \
	  --block-lib slow=$(SLOW_BLOCK_LIBS_eme_top) --block-lib fast=$(FAST_BLOCK_LIBS_eme_top) --work $(CHECKS)/hold)

# outside time of every lane pin in the flat design at the slow corner against the lane's port budgets, from the
# final layouts; a report, not a target
lane_budgets = python3 checks/lane_budgets.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
  --top eme_top --hard-block eme_lane --copies 8 --corner slow \
  --netlist $(B)/eme_top/$1final.v --netlist $(B)/eme_lane/$1final.v \
  --top-spef $(B)/eme_top/$1final.spef --block-spef $(B)/eme_lane/$1final.spef

.PHONY: lane-budgets lane-budgets-revb lane-budgets-revc
lane-budgets:
	$(call run_check,budgets,$(call lane_budgets,) \
	  --sdc constraints/eme_top.func.sdc --lane-sdc constraints/eme_lane.func.sdc --work $(CHECKS)/budgets)

lane-budgets-revb lane-budgets-revc: lane-budgets-%:
	$(call run_check,budgets.$*,$(ECO_CHECK_KIT_$*) $(call lane_budgets,$*/) \
	  --sdc constraints/eme_top_$*.func.sdc --lane-sdc constraints/eme_lane_$*.func.sdc --work $(CHECKS)/budgets-$*)

# setup slack through every lane pin at the slow corner, with the lanes as timing views and flat, from a revision's
# sign-off netlists and parasitics; a report, not a target
view_gap = python3 checks/view_gap.py --tool "$(PNR)" --threads $(CHECK_THREADS) --top eme_top --copies 8 --corner slow \
  --netlist $(call SIGNOFF_OUT,eme_top$1)/layout/final.v --netlist $(call SIGNOFF_OUT,eme_lane$1)/layout/final.v \
  --top-spef $(call SIGNOFF_OUT,eme_top$1)/parasitics/SS.spef --block-spef $(call SIGNOFF_OUT,eme_lane$1)/parasitics/SS.spef \
  --block-lib $(B)/eme_lane/$2views/eme_lane.slow.lib --sdc constraints/eme_top$1.func.sdc

.PHONY: view-gap view-gap-revb view-gap-revc
view-gap:
	$(call run_check,gap,$(call view_gap,,) --work $(CHECKS)/gap)

view-gap-revb view-gap-revc: view-gap-%:
	$(call run_check,gap.$*,$(ECO_CHECK_KIT_$*) $(call view_gap,_$*,$*/) --work $(CHECKS)/gap-$*)

# revision F's top on revision C's lane: the lane budgets on the round's layouts, and the gap between the lane views
# and flat timing at every lane pin on the sign-off's netlists and parasitics
.PHONY: lane-budgets-revf view-gap-revf
lane-budgets-revf:
	$(call run_check,budgets.revf,$(ECO_CHECK_KIT_revf) python3 checks/lane_budgets.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --top eme_top --hard-block eme_lane --copies 8 --corner slow \
	  --netlist $(B)/eme_top/revf/final.v --netlist $(B)/eme_lane/revc/final.v \
	  --top-spef $(B)/eme_top/revf/final.spef --block-spef $(B)/eme_lane/revc/final.spef \
	  --sdc constraints/eme_top_revf.func.sdc --lane-sdc constraints/eme_lane_revc.func.sdc --work $(CHECKS)/budgets-revf)

view-gap-revf:
	$(call run_check,gap.revf,$(ECO_CHECK_KIT_revf) python3 checks/view_gap.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --top eme_top --copies 8 --corner slow \
	  --netlist $(call SIGNOFF_OUT,$(REV_TOP_RUN_revf))/layout/final.v --netlist $(call SIGNOFF_OUT,eme_lane_revc)/layout/final.v \
	  --top-spef $(call SIGNOFF_OUT,$(REV_TOP_RUN_revf))/parasitics/SS.spef \
	  --block-spef $(call SIGNOFF_OUT,eme_lane_revc)/parasitics/SS.spef \
	  --block-lib $(B)/eme_lane/revc/views/eme_lane.slow.lib --sdc constraints/eme_top_revf.func.sdc --work $(CHECKS)/gap-revf)

# each check seen to fail on a bad input
check-selftest:
	python3 -m unittest discover -s tests -p 'test_checks_*.py'

# the including makefile keeps its own default goal
.DEFAULT_GOAL :=

# the testbench's runs in the event-driven simulator, as the sign-off lists them, and the Python tests
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/eme_top.json'))['bench']['plusargs']))")

.PHONY: test test-bench
test: test-bench test-bench-revc test-bench-revd test-bench-reve test-bench-revf test-bench-revg test-bench-revh \
  check-bench-revg-unmended check-reset
	python3 -m unittest discover -s tests -p 'test_*.py'

test-bench:
	@mkdir -p $(CHECKS)/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  plusargs=$$(echo $$run | tr ',' ' '); \
	  $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $(FILELIST_eme_top) $(MACRO_MODELS) -f tb/eme_tb.f --top eme_tb --seed 1 \
	    $$plusargs +period_ns=1.2987 > $(CHECKS)/bench/$$run.log 2>&1; \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

# Revision C's workload against the locked one: the same figures and verdict at revision A's and B's periods, a pass
# at 1.1111 ns, and a failing round-rate check once the sender is held to one round every 21 core cycles.
bench_run = $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $(FILELIST_eme_top) $(MACRO_MODELS) -f $1 --top eme_tb --seed 1 \
  +test=workload $2 > $(CHECKS)/bench-revc/$3.log 2>&1; grep -E '^(FIGURE|BENCH)' $(CHECKS)/bench-revc/$3.log \
  > $(CHECKS)/bench-revc/$3.result

.PHONY: test-bench-revc
test-bench-revc: bench-revc
	@mkdir -p $(CHECKS)/bench-revc
	@failed=0; \
	for period in 1.2987 1.25; do \
	  $(call bench_run,tb/eme_tb.f,+period_ns=$$period,locked.$$period); \
	  $(call bench_run,$(REVC_BENCH)/eme_tb.f,+period_ns=$$period,patched.$$period); \
	  if [ -s $(CHECKS)/bench-revc/locked.$$period.result ] && \
	    cmp -s $(CHECKS)/bench-revc/locked.$$period.result $(CHECKS)/bench-revc/patched.$$period.result; then \
	    echo "workload at $$period ns: patched as locked, $$(tr '\n' ' ' < $(CHECKS)/bench-revc/patched.$$period.result)"; \
	  else echo "workload at $$period ns: patched differs from locked"; failed=1; fi; \
	done; \
	$(call bench_run,$(REVC_BENCH)/eme_tb.f,+period_ns=1.1111,patched.1.1111); \
	echo "workload at 1.1111 ns: $$(tr '\n' ' ' < $(CHECKS)/bench-revc/patched.1.1111.result)"; \
	grep -qx 'BENCH PASS' $(CHECKS)/bench-revc/patched.1.1111.result || failed=1; \
	$(call bench_run,$(REVC_BENCH)/eme_tb.f,+period_ns=1.1111 +sender_every=21,throttled.1.1111); \
	if grep -q '^BENCH FAIL.*swap rounds throttled' $(CHECKS)/bench-revc/throttled.1.1111.result; then \
	  echo "throttled sender at 1.1111 ns: $$(grep '^BENCH' $(CHECKS)/bench-revc/throttled.1.1111.result)"; \
	else echo "throttled sender at 1.1111 ns: the round-rate check did not fail"; failed=1; fi; \
	exit $$failed

# Revision D's runs on its RTL and testbench, and its workload with the front end's mark at the earliest point that
# its rules allow and at the old delays of 30 and 128 cycles after the round's last beat. The 128-cycle run misses the
# round rate, which is what the table shows, so only the first two must pass.
BENCH_RUNS_REVD = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/eme_top_revd.json'))['bench']['plusargs']))")
bench_run_revd = $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $(REVD_RTL)/eme_top.f $(MACRO_MODELS) -f $(REVD_BENCH)/eme_tb.f \
  --top eme_tb --seed 1 $1 +period_ns=1.2987 > $(CHECKS)/bench-revd/$2.log 2>&1

.PHONY: test-bench-revd
test-bench-revd: bench-revd
	@mkdir -p $(CHECKS)/bench-revd
	@failed=0; for run in $(BENCH_RUNS_REVD); do \
	  $(call bench_run_revd,$$(echo $$run | tr ',' ' '),$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revd/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	for delay in 30 128; do \
	  $(call bench_run_revd,+test=workload +mark_delay=$$delay,workload.delay$$delay); \
	done; \
	printf '%-22s %10s %10s %8s %10s %8s  %s\n' "front end" frames/us rounds/us swap% unmatched latency verdict; \
	for run in +test=workload workload.delay30 workload.delay128; do \
	  log=$(CHECKS)/bench-revd/$$run.log; \
	  figure() { sed -n "s/^FIGURE $$1 //p" $$log | tail -n 1; }; \
	  printf '%-22s %10s %10s %8s %10s %8s  %s\n' $$run "$$(figure well_frames_per_us)" "$$(figure swap_rounds_per_us)" \
	    "$$(figure swap_cycle_percent)" "$$(figure marks_unmatched)" "$$(figure label_to_model_cycles)" \
	    "$$(grep -h '^BENCH' $$log | tail -n 1)"; \
	done; \
	grep -qx 'BENCH PASS' $(CHECKS)/bench-revd/workload.delay30.log || failed=1; \
	exit $$failed

# Revision E's runs on its RTL and testbench at W = 64, the runs that depend on W again at 48 and 96 from copies whose
# package constants differ, and the workload with the front end's marks at the earliest point of revision D's rules.
BENCH_RUNS_REVE = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/eme_top_reve.json'))['bench']['plusargs']))")
BENCH_RUNS_REVE_WELLS = +test=slots +test=swaps +test=resets +test=reset_reads +test=recovery +test=workload
bench_run_reve = $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $1/rtl/eme_top.f $(MACRO_MODELS) -f $1/tb/eme_tb.f \
  --top eme_tb --seed 1 $2 +period_ns=1.2987 > $(CHECKS)/bench-reve/$3.log 2>&1

.PHONY: test-bench-reve
test-bench-reve: bench-reve bench-reve-wells
	@mkdir -p $(CHECKS)/bench-reve
	@failed=0; for run in $(BENCH_RUNS_REVE); do \
	  $(call bench_run_reve,$(ECO_BUILD)/reve,$$(echo $$run | tr ',' ' '),$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-reve/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	for wells in $(REVE_WELLS); do for run in $(BENCH_RUNS_REVE_WELLS); do \
	  $(call bench_run_reve,$(ECO_BUILD)/reve/w$$wells,$$run,w$$wells$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-reve/w$$wells$$run.log | tail -n 1); \
	  echo "W=$$wells $$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; done; \
	printf '%-22s %10s %10s %8s %10s %8s  %s\n' "run" frames/us rounds/us swap% unmatched latency verdict; \
	for run in +test=workload w48+test=workload w96+test=workload; do \
	  log=$(CHECKS)/bench-reve/$$run.log; \
	  figure() { sed -n "s/^FIGURE $$1 //p" $$log | tail -n 1; }; \
	  printf '%-22s %10s %10s %8s %10s %8s  %s\n' $$run "$$(figure well_frames_per_us)" "$$(figure swap_rounds_per_us)" \
	    "$$(figure swap_cycle_percent)" "$$(figure marks_unmatched)" "$$(figure label_to_model_cycles)" \
	    "$$(grep -h '^BENCH' $$log | tail -n 1)"; \
	done; \
	exit $$failed

# Revision G's runs: revision E's runs and the tests of the lane's mends on revision G's RTL, at W = 64 and again at
# 48, 80 and 96, where every run must pass, and the tests of the mends on revision E's RTL, where every one must fail.
REVG_TESTS = +test=swap_merge +test=pair_forward +test=group_order
BENCH_RUNS_REVG = $(BENCH_RUNS_REVE) $(REVG_TESTS)
BENCH_RUNS_REVG_WELLS = $(BENCH_RUNS_REVE_WELLS) $(REVG_TESTS)
bench_run_revg = $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $1/eme_top.f $(MACRO_MODELS) -f $2/eme_tb.f \
  --top eme_tb --seed 1 $3 +period_ns=1.2987 > $(CHECKS)/bench-revg/$4.log 2>&1

.PHONY: test-bench-revg
test-bench-revg: bench-revg bench-revg-wells
	@mkdir -p $(CHECKS)/bench-revg
	@failed=0; for run in $(BENCH_RUNS_REVG); do \
	  $(call bench_run_revg,$(REVG_RTL),$(REVG_BENCH),$$(echo $$run | tr ',' ' '),$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revg/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	for wells in $(REVG_WELLS); do for run in $(BENCH_RUNS_REVG_WELLS); do \
	  $(call bench_run_revg,$(ECO_BUILD)/revg/w$$wells/rtl,$(ECO_BUILD)/revg/w$$wells/tb,$$run,w$$wells$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revg/w$$wells$$run.log | tail -n 1); \
	  echo "W=$$wells $$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; done; \
	exit $$failed

# Revision H's runs: revision F's runs and the tests of the lane's mends on revision G's RTL at 1.1111 ns, W = 64
BENCH_RUNS_REVH = $(BENCH_RUNS_REVF) $(REVG_TESTS)

.PHONY: test-bench-revh
test-bench-revh: bench-revh
	@mkdir -p $(CHECKS)/bench-revh
	@failed=0; for run in $(BENCH_RUNS_REVH); do \
	  $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $(REVG_RTL)/eme_top.f $(MACRO_MODELS) -f $(REVH_BENCH)/eme_tb.f \
	    --top eme_tb --seed 1 $$(echo $$run | tr ',' ' ') > $(CHECKS)/bench-revh/$$run.log 2>&1; \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revh/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Each test of a mend must fail on revision E's RTL, with its own check's verdict, at every W where the fault occurs:
# the sample store loses words only where W / 16 is odd.
REVG_UNMENDED = 64:+test=swap_merge 64:+test=pair_forward 48:+test=swap_merge 48:+test=pair_forward \
  48:+test=group_order 80:+test=swap_merge 80:+test=pair_forward 80:+test=group_order 96:+test=swap_merge \
  96:+test=pair_forward

# The unmended copies are made by a second make, because their rules come after this file and need no mend.
.PHONY: check-bench-revg-unmended
check-bench-revg-unmended: bench-reve
	@$(MAKE) -s --no-print-directory $(REVG_BENCH_FILES) \
	  $(foreach wells,$(REVG_WELLS),$(ECO_BUILD)/revg/w$(wells).unmended/rtl/eme_top.f)
	@mkdir -p $(CHECKS)/bench-revg
	@failed=0; for entry in $(REVG_UNMENDED); do wells=$${entry%%:*}; run=$${entry#*:}; \
	  if [ $$wells = 64 ]; then rtl=$(REVE_RTL); tb=$(REVG_BENCH); \
	  else rtl=$(ECO_BUILD)/revg/w$$wells.unmended/rtl; tb=$(ECO_BUILD)/revg/w$$wells.unmended/tb; fi; \
	  $(call bench_run_revg,$$rtl,$$tb,$$run,unmended.w$$wells$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revg/unmended.w$$wells$$run.log | tail -n 1); \
	  echo "unmended W=$$wells $$run: $${result:-no verdict}"; \
	  name=$${run#+test=}; \
	  case "$$result" in "BENCH FAIL $$name: $$name:"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed

# Revision F's runs on revision E's RTL with revision F's testbench, at 1.1111 ns, and those that depend on W again at
# 48 and 96
BENCH_RUNS_REVF = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/eme_top_revf.json'))['bench']['plusargs']))")
BENCH_RUNS_REVF_WELLS = $(BENCH_RUNS_REVE_WELLS)
bench_run_revf = $(SIM_RUN) -v $(CLOCK_GATE_MODEL) -f $1/eme_top.f $(MACRO_MODELS) -f $2/eme_tb.f \
  --top eme_tb --seed 1 $3 > $(CHECKS)/bench-revf/$4.log 2>&1

.PHONY: test-bench-revf
test-bench-revf: bench-revf bench-reve-wells bench-revf-wells
	@mkdir -p $(CHECKS)/bench-revf
	@failed=0; for run in $(BENCH_RUNS_REVF); do \
	  $(call bench_run_revf,$(REVE_RTL),$(REVF_BENCH),$$(echo $$run | tr ',' ' '),$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revf/$$run.log | tail -n 1); \
	  echo "$$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	for wells in $(REVF_WELLS); do for run in $(BENCH_RUNS_REVF_WELLS); do \
	  $(call bench_run_revf,$(ECO_BUILD)/reve/w$$wells/rtl,$(ECO_BUILD)/revf/w$$wells/tb,$$run,w$$wells$$run); \
	  result=$$(grep -h 'BENCH' $(CHECKS)/bench-revf/w$$wells$$run.log | tail -n 1); \
	  echo "W=$$wells $$run: $${result:-no verdict}"; \
	  case "$$result" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; done; \
	printf '%-22s %10s %10s %8s %10s %8s  %s\n' "run" frames/us rounds/us swap% unmatched latency verdict; \
	for run in +test=workload w48+test=workload w96+test=workload; do \
	  log=$(CHECKS)/bench-revf/$$run.log; \
	  figure() { sed -n "s/^FIGURE $$1 //p" $$log | tail -n 1; }; \
	  printf '%-22s %10s %10s %8s %10s %8s  %s\n' $$run "$$(figure well_frames_per_us)" "$$(figure swap_rounds_per_us)" \
	    "$$(figure swap_cycle_percent)" "$$(figure marks_unmatched)" "$$(figure label_to_model_cycles)" \
	    "$$(grep -h '^BENCH' $$log | tail -n 1)"; \
	done; \
	exit $$failed

# every revision of every level from RTL to GDS, the sign-off of each, the project's own checks and the hand-off
# views. Every step runs whatever the ones before gave, and the run fails at its end, naming the steps that failed.
# SIGNOFF_FLAGS=--release makes it the release run.
SIGNOFF_FLAGS ?=
# Release 1.5 carries revisions A, B, E, F, G and H. Revision C's lane is the one that revision F uses, and revision
# D's round is built because revision E's starts from it. The tops of revisions C and D, which F and E replace, keep
# their own targets (eco-revc-eme_top, eco-revd-eme_top and their sign-off configurations) and leave this run.
SIGNOFF_CONFIGS = eme_lane eme_top eme_lane_revb eme_top_revb eme_lane_revc eme_top_reve eme_top_revf eme_lane_revg \
  eme_top_revg eme_lane_revh eme_top_revh

# the build step that each sign-off waits for
SIGNOFF_AFTER_eme_lane = build-reva
SIGNOFF_AFTER_eme_top = build-reva
SIGNOFF_AFTER_eme_lane_revb = build-revb
SIGNOFF_AFTER_eme_top_revb = build-revb
SIGNOFF_AFTER_eme_lane_revc = build-revc
SIGNOFF_AFTER_eme_top_reve = build-reve
SIGNOFF_AFTER_eme_top_revf = build-revf
SIGNOFF_AFTER_eme_lane_revg = build-revg
SIGNOFF_AFTER_eme_top_revg = build-revg
SIGNOFF_AFTER_eme_lane_revh = build-revh
SIGNOFF_AFTER_eme_top_revh = build-revh

# the project's checks, each after the last sign-off whose outputs it reads
SIGNOFF_CHECKS_eme_top = check-scan-eme_lane check-scan-eme_top check-reset check-reset-netlist check-flat \
  check-clocks-eme_lane check-clocks-eme_top check-vt-eme_lane check-vt-eme_top check-rdc-eme_lane check-rdc-eme_top
SIGNOFF_CHECKS_eme_top_revb = check-flat-revb check-vt-revb
SIGNOFF_CHECKS_eme_lane_revc = check-vt-revc-eme_lane check-clocks-revc-eme_lane check-scan-revc-eme_lane \
  check-stream-revc-eme_lane
SIGNOFF_CHECKS_eme_top_reve = check-flat-reve check-vt-reve check-clocks-reve-eme_top check-scan-reve-eme_top \
  check-reset-reve check-reset-netlist-reve check-mutants-reve check-rdc-reve
SIGNOFF_CHECKS_eme_top_revf = check-flat-revf check-vt-revf check-clocks-revf-eme_top check-scan-revf-eme_top \
  check-reset-netlist-revf check-stream-revf-eme_top check-rdc-revf
revision_signoff_checks = check-flat-$1 check-vt-$1 check-vt-$1-eme_lane check-clocks-$1-eme_top \
  check-clocks-$1-eme_lane check-scan-$1-eme_top check-scan-$1-eme_lane check-reset-netlist-$1
SIGNOFF_CHECKS_eme_top_revg = $(call revision_signoff_checks,revg)
SIGNOFF_CHECKS_eme_top_revh = $(call revision_signoff_checks,revh) check-rdc-revh
SIGNOFF_CHECKS = $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_CHECKS_$(config)))
signoff_make = $(MAKE) --no-print-directory THREADS=$(THREADS)

# Release 1.4's run left 44 GB in the build folder for eight sign-offs, and a disk that filled up in the middle of
# release 1.3's run failed every step after it. The run refuses to start with less free space than this, in GB.
SIGNOFF_FREE_GB ?= 75

# The builds, equivalence checks, hand-off and checks go in one run of steps and the sign-offs in another beside it,
# so that the sign-offs, which run one at a time, start as soon as their layouts are built.
SIGNOFF_BUILDS = build-reva build-revb build-revc build-revd build-reve build-revf build-revg build-revh \
  lec-revb-eme_lane lec-revb-eme_top lec-revc-eme_lane lec-reve-eme_top lec-revf-eme_top lec-revg-eme_lane \
  lec-revh-eme_lane lec-revh-eme_top handoff
# the make targets of each build step, where they are not its name
SIGNOFF_MAKE_build-reva = final-eme_lane views-eme_lane final-eme_top
SIGNOFF_MAKE_build-revb = eco-revb-eme_lane eco-revb-eme_top
SIGNOFF_MAKE_build-revc = eco-revc-eme_lane bench-revc
SIGNOFF_MAKE_build-revd = eco-revd-eme_top
SIGNOFF_MAKE_build-reve = eco-reve-eme_top bench-reve
SIGNOFF_MAKE_build-revf = eco-revf-eme_top bench-revf
SIGNOFF_MAKE_build-revg = final-revg-eme_top bench-revg
SIGNOFF_MAKE_build-revh = eco-revh-eme_lane final-revh-eme_top bench-revh
SIGNOFF_MAKE_handoff = handoff-a handoff-b handoff-e handoff-f handoff-g handoff-h
SIGNOFF_BUILD_STEPS = $(foreach step,$(SIGNOFF_BUILDS),"$(step)=$(signoff_make) $(or $(SIGNOFF_MAKE_$(step)),$(step))") \
  $(foreach config,$(SIGNOFF_CONFIGS),$(foreach check,$(SIGNOFF_CHECKS_$(config)),\
    "$(check)@$(config)=$(signoff_make) $(check)"))
SIGNOFF_RUN_STEPS = $(foreach config,$(SIGNOFF_CONFIGS),\
  "$(config)@$(SIGNOFF_AFTER_$(config))=signoff run signoff/$(config).toml $(SIGNOFF_FLAGS)")
SIGNOFF_STEP_NAMES = $(SIGNOFF_BUILDS) $(SIGNOFF_CONFIGS) $(SIGNOFF_CHECKS)

.PHONY: signoff
signoff:
	@mkdir -p $(B)/steps
	@free=$$(df -P -k $(B)/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	  echo "signoff: $$free GB free under $(B), less than the $(SIGNOFF_FREE_GB) GB that a whole run needs"; exit 1; fi
	@rm -rf $(B)/steps/ended
	flow/steps.sh $(B)/steps $(SIGNOFF_BUILD_STEPS) > $(B)/steps/builds.out 2>&1 & builds=$$!; \
	  flow/steps.sh $(B)/steps $(SIGNOFF_RUN_STEPS); wait $$builds; cat $(B)/steps/builds.out; \
	  flow/steps.sh --table $(B)/steps $(SIGNOFF_STEP_NAMES)
