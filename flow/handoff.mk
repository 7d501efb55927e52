.SECONDEXPANSION:

HANDOFF ?= build/handoff
HANDOFF_LEVELS := eme_lane eme_top
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

handoff_views = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$1/$(level).,\
  gds lef v $(addsuffix .lib,$(HANDOFF_CORNERS)) $(addsuffix .spef,$(HANDOFF_CORNERS)) $(addsuffix .sdc,$(HANDOFF_MODES))))

# a view is named <level>/<revision>/<level>.<corner or mode> below the hand-off folder
view_folder = $(patsubst %/,%,$(dir $1))
view_level = $(firstword $(subst /, ,$1))
view_revision = $(word 2,$(subst /, ,$1))
view_kind = $(subst .,,$(suffix $1))

# revision A is the flow's routed database, and revisions B to H are the ECO rounds' and the later runs', in the
# folders that the ECO names where it sets them (REVA_<level> to REVH_<level>)
eco_revision = $(filter b c d e f g h,$(call view_revision,$1))
view_source = $(strip $(if $(call eco_revision,$1),\
  $(or $(REV$(call upper,$(call view_revision,$1))_$(call view_level,$1)),$(B)/$(call view_level,$1)/rev$(call view_revision,$1)),\
  $(or $(REVA_$(call view_level,$1)),$(B)/$(call view_level,$1))))
upper = $(subst b,B,$(subst c,C,$(subst d,D,$(subst e,E,$(subst f,F,$(subst g,G,$(subst h,H,$1)))))))

# An ECO revision's databases must exist before its hand-off. A missing one is replaced by the check below, which
# fails, rather than built from here.
view_input = $(strip $(if $(call eco_revision,$1),\
  $(or $(wildcard $(call view_source,$1)/$2),handoff-inputs-$(call view_revision,$1)),$(call view_source,$1)/$2))

# the ECO revisions have functional constraints of their own, and scan shift is the same in all; revisions G and H take
# revision A's lane constraints and E's top constraints, and revision C's and F's
constraint_revision = $(or $(CONSTRAINTS_$(call view_level,$1)_$(call view_revision,$1)),$(call view_revision,$1))
CONSTRAINTS_eme_lane_g := a
CONSTRAINTS_eme_top_g := e
CONSTRAINTS_eme_lane_h := c
CONSTRAINTS_eme_top_h := f
view_constraints = constraints/$(call view_level,$1)$(if $(filter b.func c.func e.func f.func,$(call constraint_revision,$1).$2),_rev$(call constraint_revision,$1)).$2.sdc

# revision C's, F's and H's cells include the kit's SLVT flavour
view_kit = $(if $(filter c f h,$(call view_revision,$1)),$(ECO_CHECK_KIT_revc))

# the top is timed with the lane views of its own revision, revisions D and E with revision A's lanes and revision F
# with revision C's
lane_revision = $(if $(filter d e,$1),a,$(if $(filter f,$1),c,$1))
view_blocks = $(if $(filter eme_top,$(call view_level,$1)),$(addprefix $(HANDOFF)/eme_lane/$(call lane_revision,$(call view_revision,$1))/eme_lane.,lef $(addsuffix .lib,$(HANDOFF_CORNERS))))

view_inputs = $(call view_input,$1,final.odb) flow/lib/views.tcl flow/$(call view_level,$1)/setup.tcl $(call view_blocks,$1)

view_env = $(call view_kit,$1) BLOCK=$(call view_level,$1) BUILD=$(B)/$(call view_level,$1) VIEWS=$(HANDOFF)/$(call view_folder,$1) \
  DATABASE=$(call view_source,$1)/final.odb PARASITICS=$(call view_source,$1)/final.spef \
  BLOCK_LEFS="$(filter %.lef,$(call view_blocks,$1))" \
  SLOW_BLOCK_LIBS="$(filter %.slow.lib,$(call view_blocks,$1))" \
  FAST_BLOCK_LIBS="$(filter %.fast.lib,$(call view_blocks,$1))" \
  TYPICAL_BLOCK_LIBS="$(filter %.typical.lib,$(call view_blocks,$1))"

# one session of the view script: $1 the view, $2 its mode, $3 its settings, $4 the log
define view_session
	@mkdir -p $(HANDOFF)/logs/$(call view_folder,$1)
	@echo "$(call view_level,$1) revision $(call view_revision,$1): $4"
	@$(call view_env,$1) CONSTRAINTS=$(call view_constraints,$1,$2) $3 $(PNR) flow/lib/views.tcl \
	  > $(HANDOFF)/logs/$(call view_folder,$1)/$4.log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(call view_folder,$1)/$4.log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED_MESSAGES)' $(HANDOFF)/logs/$(call view_folder,$1)/$4.log; then \
	  echo "$(call view_level,$1) revision $(call view_revision,$1) $4: a constraint matches nothing"; exit 1; fi
endef

# layout and parasitics as built
# The kit's extraction rules hold a single corner, so each corner's SPEF is a copy of that one extraction.
$(HANDOFF)/%.gds: $$(call view_input,$$*,final.gds)
	@mkdir -p $(@D)
	cp $(call view_source,$*)/final.gds $@

$(HANDOFF)/%.spef: $$(call view_input,$$*,final.odb)
	@mkdir -p $(@D)
	cp $(call view_source,$*)/final.spef $@

# timing models, one session a corner; the slow one also writes the abstract and the netlist
$(HANDOFF)/%.slow.lib $(HANDOFF)/%.lef $(HANDOFF)/%.v: $$(call view_inputs,$$*) $$(call view_constraints,$$*,func)
	$(call view_session,$*,func,CORNER=slow,liberty.slow)

$(HANDOFF)/%.lib: $$(call view_inputs,$$*) $$(call view_constraints,$$*,func)
	$(call view_session,$*,func,CORNER=$(call view_kind,$*),liberty.$(call view_kind,$*))

# constraints of each mode
$(HANDOFF)/%.sdc: $$(call view_inputs,$$*) $$(call view_constraints,$$*,$$(call view_kind,$$*))
	$(call view_session,$*,$(call view_kind,$*),MODE=$(call view_kind,$*),sdc.$(call view_kind,$*))

# An ECO revision's databases of both levels. The rules are written out for each revision, since make looks for no
# pattern rule for a phony target.
define handoff_inputs
handoff-inputs-$1:
	@status=0; \
	for file in $$(foreach level,$$(if $$(filter d e f,$1),eme_top,$$(HANDOFF_LEVELS)),$$(addprefix $$(call view_source,$$(level)/$1)/final.,odb spef gds)); do \
	  if [ ! -e $$$$file ]; then echo "revision $1: $$$$file does not exist, so its views cannot be written; run the ECO first"; status=1; fi; \
	done; \
	exit $$$$status
endef
$(foreach revision,b c d e f g h,$(eval $(call handoff_inputs,$(revision))))

.PHONY: handoff handoff-a handoff-b handoff-c handoff-d handoff-e handoff-f handoff-g handoff-h handoff-inputs-b \
  handoff-inputs-c handoff-inputs-d handoff-inputs-e handoff-inputs-f handoff-inputs-g handoff-inputs-h
handoff: handoff-a handoff-b handoff-c handoff-d handoff-e handoff-f handoff-g handoff-h
handoff-a: $(call handoff_views,a)
handoff-b: handoff-inputs-b $(call handoff_views,b)
handoff-c: handoff-inputs-c $(call handoff_views,c)
# revisions D and E change the top alone, whose views go beside revision A's lane views
handoff-d: handoff-a handoff-inputs-d $(filter $(HANDOFF)/eme_top/%,$(call handoff_views,d))
handoff-e: handoff-a handoff-inputs-e $(filter $(HANDOFF)/eme_top/%,$(call handoff_views,e))
# revision F changes the top alone, whose views go beside revision C's lane views
handoff-f: handoff-inputs-f $(filter $(HANDOFF)/eme_lane/%,$(call handoff_views,c)) \
  $(filter $(HANDOFF)/eme_top/%,$(call handoff_views,f))
# revisions G and H have lanes of their own, and their tops are revision E's and F's with those lanes
handoff-g: handoff-inputs-g $(call handoff_views,g)
handoff-h: handoff-inputs-h $(call handoff_views,h)
