# Read-back of the hand-off views

READBACK_VIEWS   ?= $(VIEWS_BUILD)
READBACK_BUILD   ?= $(READBACK_VIEWS)/readback
READBACK_WRAPPER ?= tests/cases/readback_wrapper.v
READBACK_CORNERS := ss tt ff
READBACK_TIMEOUT := 1800
READBACK_GROUPS   = $(READBACK_BUILD)/groups.tcl
READBACK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
READBACK_STA      := $(if $(shell command -v sta),sta -no_init -no_splash -threads 2 -exit,$(READBACK_OPENROAD))

# cells of each corner, without and with the macros
readback_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
readback_cells = $(call asap7_libs,$(call readback_upper,$(1)),$(FLOW_VT))
readback_libs  = $(LIBS_$(call readback_upper,$(1)))

# Allow two warnings and stop on every other one. The kit's Liberty files
# carry timing groups on output pins, which the reader skips (1212). The two
# clocks are asynchronous with periods of 1000 and 1333 ps, so the timer finds
# no common period when it reports a crossing path (1010).
READBACK_WARNINGS := 1212 1010
space := $() $()

READBACK_MODEL_ENV = DESIGN_TOP=$(DESIGN_TOP) READBACK_WRAPPER_TOP=readback_wrapper \
  READBACK_WRAPPER=$(READBACK_WRAPPER) READBACK_GROUPS=$(READBACK_GROUPS) \
  LEF_TECH=$(LEF_TECH) LEF_CELLS="$(LEF_CELLS)" READBACK_LEF=$(READBACK_VIEWS)/$(DESIGN_TOP).lef
READBACK_SPEF_ENV = DESIGN_TOP=$(DESIGN_TOP) READBACK_GROUPS=$(READBACK_GROUPS) \
  LEF_TECH=$(LEF_TECH) LEF_CELLS="$(LEF_CELLS)" LEF_MACRO="$(LEF_MACRO)" \
  READBACK_NETLIST=$(READBACK_VIEWS)/$(DESIGN_TOP).v READBACK_SPEF=$(READBACK_VIEWS)/$(DESIGN_TOP).spef \
  READBACK_SDC=$(READBACK_VIEWS)/ibcref_func.sdc

# run one session: kind, corner, settings, timer
define readback_session
	@echo "readback: $(1) $(2) from $(READBACK_VIEWS)"
	@mkdir -p $(READBACK_BUILD)
	@rm -f $(READBACK_BUILD)/$(1)_$(2).rpt
	@env $(3) READBACK_CORNER=$(2) READBACK_REPORT=$(READBACK_BUILD)/$(1)_$(2).rpt \
	  timeout $(READBACK_TIMEOUT) $(4) flow/readback_$(1).tcl > $(READBACK_BUILD)/$(1)_$(2).log 2>&1 \
	  || { grep -E "^Error|ERROR|readback: fault|loads [1-9]|Terminated" $(READBACK_BUILD)/$(1)_$(2).log | tail -8; \
	       echo "readback: $(1) $(2) FAILED, see $(READBACK_BUILD)/$(1)_$(2).log"; exit 1; }
	@! grep -E "^Error|ERROR" $(READBACK_BUILD)/$(1)_$(2).log \
	  || { echo "readback: $(1) $(2) FAILED on an error line"; exit 1; }
	@! grep -iE "warning" $(READBACK_BUILD)/$(1)_$(2).log | grep -vE "(Warning |STA-)($(subst $(space),|,$(READBACK_WARNINGS)))\b" \
	  | sort | uniq -c | sort -rn | head -8 | grep . \
	  || { echo "readback: $(1) $(2) FAILED on the warnings above"; exit 1; }
	@grep -q "^done $(1) $(2)$$" $(READBACK_BUILD)/$(1)_$(2).rpt \
	  || { echo "readback: $(1) $(2) FAILED, the report has no done line"; exit 1; }
	@grep -E "^(pins|annotation|group) " $(READBACK_BUILD)/$(1)_$(2).rpt | sed "s/^/readback: $(1) $(2) /"
endef

# port groups and budgets from the integration notes
.PHONY: readback-groups
readback-groups:
	@mkdir -p $(READBACK_BUILD)
	@rm -f $(READBACK_BUILD)/summary.rst
	@$(PYTHON) scripts/readback_table.py budgets --doc doc/integration.rst --out $(READBACK_GROUPS)

# run both sessions of one corner: the block model in a wrapper, and the
# netlist with its parasitics
define readback_corner
.PHONY: readback-model-$(1) readback-spef-$(1)
readback-model-$(1): readback-groups
	$$(call readback_session,model,$(1),$$(READBACK_MODEL_ENV) READBACK_LIB=$$(READBACK_VIEWS)/$$(DESIGN_TOP)_$(1).lib \
	  READBACK_CELL_LIBS="$$(call readback_cells,$(1))",$$(READBACK_OPENROAD))

readback-spef-$(1): readback-groups
	$$(call readback_session,spef,$(1),$$(READBACK_SPEF_ENV) READBACK_LIBS="$$(call readback_libs,$(1))",$$(READBACK_STA))
endef

$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_corner,$(corner))))

# Leave the view files out of the prerequisites, so that this target never
# starts the views' own OpenROAD sessions.
.PHONY: views-readback
views-readback: $(foreach corner,$(READBACK_CORNERS),readback-model-$(corner) readback-spef-$(corner))
	@$(PYTHON) scripts/readback_table.py table --doc doc/integration.rst --build $(READBACK_BUILD) \
	  --out $(READBACK_BUILD)/summary.rst
	@echo "readback: PASS, views of $(READBACK_VIEWS)"

# run one session of the self-test: target, case name, settings
READBACK_SELFTEST = $(READBACK_BUILD)/selftest
define readback_case
	@$(MAKE) --no-print-directory $(1) READBACK_BUILD=$(READBACK_SELFTEST)/$(2) $(3) \
	  > $(READBACK_SELFTEST)/$(2).out 2>&1; echo $$? > $(READBACK_SELFTEST)/$(2).status
endef

# link a copy of the views with one file replaced: case name, file
define readback_views_copy
	@rm -rf $(READBACK_SELFTEST)/views_$(1) && mkdir -p $(READBACK_SELFTEST)/views_$(1)
	@for view in $(abspath $(READBACK_VIEWS))/*; do \
	  test ! -f $$view || test "$$(basename $$view)" = "$(2)" || ln -s $$view $(READBACK_SELFTEST)/views_$(1)/; done
endef

# The read-back fails on a wrapper with an open block pin, a Liberty pin renamed,
# a missing LEF, an unreadable report line, a missing report, notes without an
# insertion delay and a SPEF that lacks a driven net.
.PHONY: views-readback-selftest
views-readback-selftest:
	@rm -rf $(READBACK_SELFTEST) && mkdir -p $(READBACK_SELFTEST)
	@echo "readback selftest: model of the given views at ss"
	$(call readback_case,readback-model-ss,good,)
	@grep -q "^0$$" $(READBACK_SELFTEST)/good.status
	@grep -q "^readback: model ss group ref_+pal_ ss ports 950 setup " $(READBACK_SELFTEST)/good.out

	@echo "readback selftest: wrapper without the req_picture connection"
	@sed '/\.req_picture(/d' $(READBACK_WRAPPER) > $(READBACK_SELFTEST)/wrapper_open_pin.v
	@! cmp -s $(READBACK_WRAPPER) $(READBACK_SELFTEST)/wrapper_open_pin.v
	$(call readback_case,readback-model-ss,open_pin,READBACK_WRAPPER=$(READBACK_SELFTEST)/wrapper_open_pin.v)
	@! grep -q "^0$$" $(READBACK_SELFTEST)/open_pin.status
	@grep "readback: fault" $(READBACK_SELFTEST)/open_pin.out
	@grep -q "^readback: fault pin req_picture\[0\] reaches no wrapper port$$" $(READBACK_SELFTEST)/open_pin.out
	@grep -q "^readback: fault pin req_picture\[1\] reaches no wrapper port$$" $(READBACK_SELFTEST)/open_pin.out
	@grep -q "^readback: model ss FAILED" $(READBACK_SELFTEST)/open_pin.out

	@echo "readback selftest: ss model with req_ready renamed"
	$(call readback_views_copy,renamed,$(DESIGN_TOP)_ss.lib)
	@sed 's/pin("req_ready")/pin("req_ready_renamed")/' $(READBACK_VIEWS)/$(DESIGN_TOP)_ss.lib \
	  > $(READBACK_SELFTEST)/views_renamed/$(DESIGN_TOP)_ss.lib
	$(call readback_case,readback-model-ss,renamed,READBACK_VIEWS=$(READBACK_SELFTEST)/views_renamed)
	@! grep -q "^0$$" $(READBACK_SELFTEST)/renamed.status
	@grep "readback: fault" $(READBACK_SELFTEST)/renamed.out
	@grep -q "^readback: fault pin req_ready in the LEF, not in the Liberty model$$" $(READBACK_SELFTEST)/renamed.out
	@grep -q "^readback: fault pin req_ready_renamed in the Liberty model, not in the LEF$$" $(READBACK_SELFTEST)/renamed.out

	@echo "readback selftest: views without the LEF"
	$(call readback_views_copy,no_lef,$(DESIGN_TOP).lef)
	$(call readback_case,readback-model-ss,no_lef,READBACK_VIEWS=$(READBACK_SELFTEST)/views_no_lef)
	@! grep -q "^0$$" $(READBACK_SELFTEST)/no_lef.status
	@grep "cannot read" $(READBACK_SELFTEST)/no_lef.out
	@grep -q "readback: cannot read .*/views_no_lef/$(DESIGN_TOP).lef" $(READBACK_SELFTEST)/no_lef.out

	@echo "readback selftest: table from a model report with a bad line"
	@mkdir -p $(READBACK_SELFTEST)/table
	@cp $(READBACK_SELFTEST)/good/model_ss.rpt $(READBACK_SELFTEST)/table/
	@sed -i 's/^\(group req_in ss ports 29 setup\) [-0-9.]*/\1 n\/a/' $(READBACK_SELFTEST)/table/model_ss.rpt
	@! $(PYTHON) scripts/readback_table.py table --doc doc/integration.rst --build $(READBACK_SELFTEST)/table \
	  --corners ss --out $(READBACK_SELFTEST)/table/summary.rst > $(READBACK_SELFTEST)/table.out
	@cat $(READBACK_SELFTEST)/table.out
	@grep -q "FAIL .*model_ss.rpt:[0-9]*: cannot parse 'group req_in ss ports 29 setup n/a hold" $(READBACK_SELFTEST)/table.out

	@echo "readback selftest: table without the flat report"
	@cp $(READBACK_SELFTEST)/good/model_ss.rpt $(READBACK_SELFTEST)/table/
	@! $(PYTHON) scripts/readback_table.py table --doc doc/integration.rst --build $(READBACK_SELFTEST)/table \
	  --corners ss --out $(READBACK_SELFTEST)/table/summary.rst > $(READBACK_SELFTEST)/no_flat.out
	@cat $(READBACK_SELFTEST)/no_flat.out
	@grep -q "FAIL missing report .*/table/spef_ss.rpt" $(READBACK_SELFTEST)/no_flat.out

	@echo "readback selftest: integration notes without the clk_recon insertion delay"
	@sed '/^``clk_recon`` *[0-9]* ps /d' doc/integration.rst > $(READBACK_SELFTEST)/integration.rst
	@! cmp -s doc/integration.rst $(READBACK_SELFTEST)/integration.rst
	@! $(PYTHON) scripts/readback_table.py budgets --doc $(READBACK_SELFTEST)/integration.rst \
	  --out $(READBACK_SELFTEST)/groups.tcl > $(READBACK_SELFTEST)/no_insertion.out
	@grep FAIL $(READBACK_SELFTEST)/no_insertion.out
	@grep -q "FAIL no insertion delay of clk_recon in 'Boundary timing'" $(READBACK_SELFTEST)/no_insertion.out

	@echo "readback selftest: SPEF without the req_ready net"
	$(call readback_views_copy,cut,$(DESIGN_TOP).spef)
	@net=$$(grep -m1 -E '^\*[0-9]+ req_ready$$' $(READBACK_VIEWS)/$(DESIGN_TOP).spef | cut -d' ' -f1); \
	  test -n "$$net" && awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } \
	  skip && $$1 == "*END" { skip = 0 }' $(READBACK_VIEWS)/$(DESIGN_TOP).spef > $(READBACK_SELFTEST)/views_cut/$(DESIGN_TOP).spef
	@test $$(grep -c '^\*D_NET' $(READBACK_SELFTEST)/views_cut/$(DESIGN_TOP).spef) -eq \
	  $$(( $$(grep -c '^\*D_NET' $(READBACK_VIEWS)/$(DESIGN_TOP).spef) - 1 ))
	$(call readback_case,readback-spef-ss,cut,READBACK_VIEWS=$(READBACK_SELFTEST)/views_cut)
	@rm -f $(READBACK_SELFTEST)/views_cut/$(DESIGN_TOP).spef
	@! grep -q "^0$$" $(READBACK_SELFTEST)/cut.status
	@grep "loads [1-9]\|have a load" $(READBACK_SELFTEST)/cut.out
	@grep -q "^readback: unannotated \S* \S* loads 1$$" $(READBACK_SELFTEST)/cut.out
	@grep -q "readback: 1 unannotated or partly annotated drivers have a load" $(READBACK_SELFTEST)/cut.out
	@echo "readback selftest: PASS"
