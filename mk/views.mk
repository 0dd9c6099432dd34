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

# check pins and corner order of the timing and physical views
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --top $(DESIGN_TOP)
VIEWS_CHECKED = --lef $(VIEWS_BUILD)/$(DESIGN_TOP).lef --netlist $(VIEWS_BUILD)/$(DESIGN_TOP).v \
  $(foreach corner,ss tt ff,--liberty $(corner)=$(VIEWS_BUILD)/$(DESIGN_TOP)_$(corner).lib)

# Leave the view files out of the prerequisites, so that this target never starts OpenROAD.
.PHONY: check-views
check-views:
	$(CHECK_VIEWS) $(VIEWS_CHECKED)

# run the check on the small view set with one file swapped: case name, good file, its stand-in
VIEWS_CASES = tests/cases/views
VIEWS_SELFTEST = build/test/check_views
VIEWS_GOOD = --lef $(VIEWS_CASES)_good.lef --netlist $(VIEWS_CASES)_good.v \
  $(foreach corner,ss tt ff,--liberty $(corner)=$(VIEWS_CASES)_good_$(corner).lib)
define views_case
	$(CHECK_VIEWS) $(subst $(2),$(3),$(VIEWS_GOOD)) > $(VIEWS_SELFTEST)/$(1).out
endef

# the check fails on an FF arc with SS delays, a missing arc, a missing pin and a missing file
.PHONY: check-views-selftest
check-views-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	@echo "check_views selftest: fast view with the slow delays of ref_data[1]"
	@$(call views_case,ff_slow_arc,_good_ff.lib,_ff_slow_arc.lib); test $$? -eq 1
	@grep -q "FAIL arc clk_core -> ref_data\[1\] (rising_edge) cell_rise\[0\] ff 662.51196 not below ss 662.51196" \
	  $(VIEWS_SELFTEST)/ff_slow_arc.out
	@grep -q "FAIL arc clk_core -> ref_data\[1\] (rising_edge) cell_fall\[0\] ff 677.86957 not below ss 677.86957" \
	  $(VIEWS_SELFTEST)/ff_slow_arc.out
	@grep -q "FAIL delay arcs out of corner order or missing (2 faults)" $(VIEWS_SELFTEST)/ff_slow_arc.out
	@echo "check_views selftest: typical view without the req_ready arc"
	@$(call views_case,tt_missing_arc,_good_tt.lib,_tt_missing_arc.lib); test $$? -eq 1
	@grep -q "FAIL arc clk_core -> req_ready (rising_edge) is missing at tt" $(VIEWS_SELFTEST)/tt_missing_arc.out
	@echo "check_views selftest: LEF without ref_data[0]"
	@$(call views_case,lef_missing_pin,_good.lef,_lef_missing_pin.lef); test $$? -eq 1
	@grep -q "FAIL lef lacks 1 of 5 signal pins: ref_data\[0\]$$" $(VIEWS_SELFTEST)/lef_missing_pin.out
	@echo "check_views selftest: no netlist"
	@$(call views_case,missing_file,$(VIEWS_CASES)_good.v,$(VIEWS_SELFTEST)/none.v); test $$? -eq 1
	@grep -q "FAIL missing view files: $(VIEWS_SELFTEST)/none.v" $(VIEWS_SELFTEST)/missing_file.out
	@echo "check_views selftest: good view set"
	@$(CHECK_VIEWS) $(VIEWS_GOOD) > $(VIEWS_SELFTEST)/good.out
	@grep -q "check_views: PASS 5 signal pins agree in all five views" $(VIEWS_SELFTEST)/good.out
	@grep -q "check_views: PASS 3 arcs (6 delay tables) ordered ff < tt < ss" $(VIEWS_SELFTEST)/good.out
	@echo "check_views selftest: PASS"
