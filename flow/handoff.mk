# ============================================================================
# handoff.mk : both revisions' views gathered for the modem top
# ============================================================================

HANDOFF      := $(BUILD)/handoff
READBACK     := $(HANDOFF)/readback
view_lower    = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
view_corners := $(call view_lower,$(VIEW_CORNERS))
view_modes   := func shift

.PHONY: handoff handoff-readback

handoff: $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Views, redone when their script changes
# ----------------------------------------------------------------------------

$(B)/keys/7_views: $(B)/6_final.odb FORCE
	$(call content_key,$< flow/views.tcl $(FLOW_COMMON),$(VT_FLAVOURS))
$(E)/keys/eco_views: $(E)/6_final.odb FORCE
	$(call content_key,$< flow/views.tcl $(FLOW_COMMON),$(VT_FLAVOURS) $(ECO_PERIODS))

$(foreach corner,$(view_corners),$(B)/views/$(DESIGN_TOP).$(corner).lib): $(B)/keys/7_views
$(foreach corner,$(view_corners),$(E)/views/$(DESIGN_TOP).$(corner).lib): $(E)/keys/eco_views

# Files that a stage writes beside its main result
$(B)/6_final.def: $(B)/6_final.odb ;
$(E)/6_final.def: $(E)/6_final.odb ;
$(B)/views/$(DESIGN_TOP).%.spef: $(B)/views/$(DESIGN_TOP).%.lib ;
$(E)/views/$(DESIGN_TOP).%.spef: $(E)/views/$(DESIGN_TOP).%.lib ;
$(addprefix $(B)/views/$(DESIGN_TOP).,lef v physical.v): $(B)/views/$(DESIGN_TOP).ss.lib ;
$(addprefix $(E)/views/$(DESIGN_TOP).,lef v physical.v): $(E)/views/$(DESIGN_TOP).ss.lib ;

# Constraints of each mode, with the driver that the timing views leave out
$(B)/views/$(DESIGN_TOP).%.sdc: $(B)/6_final.odb constraints/$(DESIGN_TOP)_%.sdc flow/handoff_sdc.tcl
	$(call logged,SDC_FUNC=constraints/$(DESIGN_TOP)_$*.sdc SDC_OUT=$@ STAGE_IN=$< $(call pnr_run,flow/handoff_sdc.tcl),7_sdc_$*)
$(E)/views/$(DESIGN_TOP).%.sdc: $(E)/6_final.odb constraints/$(DESIGN_TOP)_%.sdc flow/handoff_sdc.tcl
	$(call logged,$(ECO_PERIODS) BUILD_DIR=$(E) SDC_FUNC=constraints/$(DESIGN_TOP)_$*.sdc SDC_OUT=$@ STAGE_IN=$< \
	  $(call pnr_run,flow/handoff_sdc.tcl),eco_sdc_$*)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each run that makes a hand-off file leaves the commit it was made from
# beside its log, written as soon as its result is newer than the note. A
# tree without its history records "no commit".
# $(1): log name, $(2): the run's result
define handoff_run
HANDOFF_NOTES += $(B)/logs/$(1).commit
$(B)/logs/$(1).commit: $(2)
	@git describe --always --dirty > $$@ 2>/dev/null || echo "no commit" > $$@
endef

$(eval $(call handoff_run,6_final,$(B)/6_final.odb))
$(eval $(call handoff_run,6_gds,$(B)/6_final.gds))
$(eval $(call handoff_run,eco_final,$(E)/6_final.odb))
$(eval $(call handoff_run,eco_gds,$(E)/6_final.gds))
$(foreach corner,$(view_corners), \
  $(eval $(call handoff_run,7_views_$(corner),$(B)/views/$(DESIGN_TOP).$(corner).lib)) \
  $(eval $(call handoff_run,eco_views_$(corner),$(E)/views/$(DESIGN_TOP).$(corner).lib)))
$(foreach mode,$(view_modes), \
  $(eval $(call handoff_run,7_sdc_$(mode),$(B)/views/$(DESIGN_TOP).$(mode).sdc)) \
  $(eval $(call handoff_run,eco_sdc_$(mode),$(E)/views/$(DESIGN_TOP).$(mode).sdc)))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# $(1): revision, $(2): file name after the revision, $(3): source, $(4): log
define handoff_file
HANDOFF_FILES += $(HANDOFF)/$(DESIGN_TOP).$(1).$(2)
HANDOFF_ROWS  += $(DESIGN_TOP).$(1).$(2):$(1):$(4)
$(HANDOFF)/$(DESIGN_TOP).$(1).$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1): revision, $(2): its build folder, $(3): log of its final stage,
# $(4): log of its GDS, $(5): prefix of its view logs
define handoff_revision
$(eval $(call handoff_file,$(1),odb,$(2)/6_final.odb,$(3)))
$(eval $(call handoff_file,$(1),def,$(2)/6_final.def,$(3)))
$(eval $(call handoff_file,$(1),gds,$(2)/6_final.gds,$(4)))
$(eval $(call handoff_file,$(1),lef,$(2)/views/$(DESIGN_TOP).lef,$(5)_views_ss))
$(eval $(call handoff_file,$(1),v,$(2)/views/$(DESIGN_TOP).v,$(5)_views_ss))
$(eval $(call handoff_file,$(1),physical.v,$(2)/views/$(DESIGN_TOP).physical.v,$(5)_views_ss))
$(foreach corner,$(view_corners), \
  $(eval $(call handoff_file,$(1),$(corner).lib,$(2)/views/$(DESIGN_TOP).$(corner).lib,$(5)_views_$(corner))) \
  $(eval $(call handoff_file,$(1),$(corner).spef,$(2)/views/$(DESIGN_TOP).$(corner).spef,$(5)_views_$(corner))))
$(foreach mode,$(view_modes), \
  $(eval $(call handoff_file,$(1),$(mode).sdc,$(2)/views/$(DESIGN_TOP).$(mode).sdc,$(5)_sdc_$(mode))))
endef

$(eval $(call handoff_revision,base,$(B),6_final,6_gds,7))
$(eval $(call handoff_revision,eco,$(E),eco_final,eco_gds,eco))

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_NOTES)
	@{ echo "$(DESIGN_TOP) hand-off views, gathered at commit $$(git describe --always --dirty 2>/dev/null || echo none)"; \
	  echo "base: clk 921.6 MHz, aclk 460.8 MHz; eco: clk 952.32 MHz, aclk 476.16 MHz"; \
	  echo "Run: the log in $(B)/logs of the run that made the file, and its commit."; echo; \
	  printf '%-26s %-15s %-20s %s\n' File Revision Run Commit; \
	  for row in $(HANDOFF_ROWS); do \
	    name=$${row%%:*}; rest=$${row#*:}; revision=$${rest%%:*}; log=$${rest#*:}; \
	    case $$revision in base) label="base 921.6 MHz" ;; *) label="ECO 952.32 MHz" ;; esac; \
	    printf '%-26s %-15s %-20s %s\n' $$name "$$label" $$log.log "$$(cat $(B)/logs/$$log.commit)"; \
	  done; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each revision and corner: the routed block with its SPEF first, then the
# modem-side top with the abstract and the timing model, which compares its
# port figures with the block's.
# $(1): revision, $(2): corner, $(3): periods of the revision
define readback_run
READBACK_LOGS += $(B)/logs/readback_$(1)_$(2)_top.log
$(READBACK)/$(1).$(2).block: $(HANDOFF)/MANIFEST flow/handoff_readback.tcl
	$$(call logged,$(3) READBACK_ROLE=block VIEW_CORNER=$(2) STAGE_IN=$(HANDOFF)/$(DESIGN_TOP).$(1).odb \
	  READBACK_SPEF=$(HANDOFF)/$(DESIGN_TOP).$(1).$(call view_lower,$(2)).spef READBACK_OUT=$$@ \
	  $$(call pnr_run,flow/handoff_readback.tcl),readback_$(1)_$(2)_block)
$(READBACK)/$(1).$(2).top: $(READBACK)/$(1).$(2).block tests/cases/handoff_top.v
	$$(call logged,$(3) READBACK_ROLE=top VIEW_CORNER=$(2) READBACK_LEF=$(HANDOFF)/$(DESIGN_TOP).$(1).lef \
	  READBACK_LIB=$(HANDOFF)/$(DESIGN_TOP).$(1).$(call view_lower,$(2)).lib READBACK_TOP=tests/cases/handoff_top.v \
	  READBACK_BLOCK=$$< READBACK_OUT=$$@ $$(call pnr_run,flow/handoff_readback.tcl),readback_$(1)_$(2)_top)
READBACK_FILES += $(READBACK)/$(1).$(2).top
endef

$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call readback_run,base,$(corner),)) \
  $(eval $(call readback_run,eco,$(corner),$(ECO_PERIODS))))

handoff-readback: $(READBACK_FILES)
	@for run in base eco; do for corner in $(VIEW_CORNERS); do \
	  echo "== $$run $$corner"; \
	  grep -h '^figures:' $(B)/logs/readback_$${run}_$${corner}_block.log | sed 's/^figures:/block:/'; \
	  grep -h '^figures:\|^compare:\|^abstract:\|^check:' $(B)/logs/readback_$${run}_$${corner}_top.log | sed 's/^figures:/model:/'; \
	done; done
