# Hand-off views

VIEWS_BUILD    := build/views
VIEWS_ODB      ?= $(FLOW_BUILD)/final.odb
VIEWS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
VIEWS_SDC      := $(VIEWS_BUILD)/$(DESIGN_TOP)_views.sdc
VIEWS_SPEF     := $(VIEWS_BUILD)/$(DESIGN_TOP).spef
VIEWS_ENV       = VIEWS_ODB=$(VIEWS_ODB) DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(ASAP7)

# Parasitics are extracted from the route. Set VIEWS_PARASITICS=placement only
# to write early views from a placed database, never for the hand-off.
VIEWS_PARASITICS ?= extracted

# add the typical corner for the views
LIBS_TT := $(call asap7_libs,TT,$(FLOW_VT)) $(LIBS_MACRO)

$(VIEWS_BUILD):
	mkdir -p $@

# run one OpenROAD session: script, settings, log name
define views_session
	@echo "views: writing $(notdir $@) from $(VIEWS_ODB)"
	@env $(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) $(1) > $(VIEWS_BUILD)/$(3).log 2>&1 \
	  || { rm -f $@; grep -E "ERROR|Error" $(VIEWS_BUILD)/$(3).log | tail -5; \
	       echo "views: $(notdir $@) FAILED, see $(VIEWS_BUILD)/$(3).log"; exit 1; }
	@test -s $@ || { echo "views: $(notdir $@) FAILED, nothing written"; exit 1; }
endef

# write the abstract
$(VIEWS_BUILD)/$(DESIGN_TOP).lef: $(VIEWS_ODB) flow/views_lef.tcl | $(VIEWS_BUILD)
	$(call views_session,flow/views_lef.tcl,VIEWS_LEF=$@,lef)
	@grep -q "^MACRO $(DESIGN_TOP)$$" $@ || { rm -f $@; echo "views: no MACRO $(DESIGN_TOP) in $@"; exit 1; }

# write the netlist without physical-only cells
$(VIEWS_BUILD)/$(DESIGN_TOP).v: $(VIEWS_ODB) flow/views_netlist.tcl | $(VIEWS_BUILD)
	$(call views_session,flow/views_netlist.tcl,VIEWS_NETLIST=$@,netlist)
	@grep -q "^module $(DESIGN_TOP) " $@ || { rm -f $@; echo "views: no module $(DESIGN_TOP) in $@"; exit 1; }

# extract the parasitics
$(VIEWS_SPEF): $(VIEWS_ODB) flow/views_spef.tcl | $(VIEWS_BUILD)
	$(call views_session,flow/views_spef.tcl,VIEWS_SPEF=$@ VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_LIBS="$(LIBS_SS)",spef)
	@grep -q "^\*D_NET" $@ || { rm -f $@; echo "views: no net in $@"; exit 1; }

# copy the mode constraints as committed
$(VIEWS_BUILD)/%.sdc: constraints/%.sdc | $(VIEWS_BUILD)
	@echo "views: copying $<"
	@cp $< $@

# write the functional constraints for the timing views
# The port driver is left out because write_timing_model would add the clock
# port's driver to every arc, which makes hold at the chip look better than it is.
$(VIEWS_SDC): constraints/ibcref_func.sdc | $(VIEWS_BUILD)
	@echo "views: writing $(notdir $@)"
	@test "$$(grep -c '^set_driving_cell ' $<)" -eq 1 \
	  || { echo "views: expected exactly one set_driving_cell line in $<"; exit 1; }
	@sed -e '1s/.*/# Reference store, functional mode for the timing views/' \
	  -e 's/^set_driving_cell .*/# no driving cell, so no arc of the timing model carries the driver/' $< > $@

# write one timing view: corner, its cells
define views_liberty
$(VIEWS_BUILD)/$(DESIGN_TOP)_$(1).lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_liberty.tcl | $(VIEWS_BUILD)
	$$(call views_session,flow/views_liberty.tcl,VIEWS_CORNER=$(1) VIEWS_LIB=$$@ VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIBS="$(2)",liberty_$(1))
	@grep -q 'cell ("$(DESIGN_TOP)")' $$@ || { rm -f $$@; echo "views: no cell $(DESIGN_TOP) in $$@"; exit 1; }
endef

$(eval $(call views_liberty,ss,$(LIBS_SS)))
$(eval $(call views_liberty,tt,$(LIBS_TT)))
$(eval $(call views_liberty,ff,$(LIBS_FF)))

VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP).spef \
  $(foreach corner,ss tt ff,$(DESIGN_TOP)_$(corner).lib) \
  ibcref_func.sdc ibcref_shift.sdc $(DESIGN_TOP)_views.sdc

.PHONY: views
views: $(addprefix $(VIEWS_BUILD)/,$(VIEWS))
	@echo "views: built from $(VIEWS_ODB), parasitics $(VIEWS_PARASITICS)"
	@grep -h "^views: .* clocks" $(foreach corner,ss tt ff,$(VIEWS_BUILD)/liberty_$(corner).log)
	@cd $(VIEWS_BUILD) && stat -c "views: %n %s bytes" $(VIEWS)

# count the SLVT share of a netlist
SLVT_LIMIT := 28
SLVT_SHARE  = $(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(foreach m,$(MACROS),--macro $(m))

.PHONY: slvt-share
slvt-share:
	@test -n "$(NETLIST)" || { echo "slvt_share: give NETLIST=path"; exit 1; }
	$(SLVT_SHARE) $(NETLIST)

# the share check fails on a netlist with 4 SLVT cells of 10
.PHONY: slvt-share-selftest
slvt-share-selftest: | $(VIEWS_BUILD)
	@echo "slvt_share selftest: too many SLVT cells"
	@$(SLVT_SHARE) tests/cases/slvt_over.v > $(VIEWS_BUILD)/slvt_over.out; test $$? -eq 1
	@grep -q "slvt_share: FAIL SLVT on 4 of 10 cells (40.0%)" $(VIEWS_BUILD)/slvt_over.out
	@echo "slvt_share selftest: same netlist under a 50% limit"
	@$(PYTHON) scripts/slvt_share.py --limit 50 $(foreach m,$(MACROS),--macro $(m)) tests/cases/slvt_over.v \
	  > $(VIEWS_BUILD)/slvt_over_50.out
	@grep -q "slvt_share: PASS" $(VIEWS_BUILD)/slvt_over_50.out
	@echo "slvt_share selftest: PASS"
