# Physical flow through placement

FLOW_BUILD  := build/flow
PYTHON      ?= python3
PYTHON_EXE  ?= python3
DESIGN_JSON ?= design.json
DESIGN_TOP  := ibcref
THREADS     := 8
OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit

# thread count of each stage
# The counts are fixed and hashed with each stage's inputs, because a result
# can depend on the count. The routing stages run alone on the machine, so
# they take 14 of the 15 cores.
override THREADS_floorplan    := 8
override THREADS_pdn          := 8
override THREADS_taps         := 8
override THREADS_scan         := 8
override THREADS_global_place := 8
override THREADS_repair       := 8
override THREADS_detail_place := 8
override THREADS_cts          := 8
override THREADS_global_route := 8
override THREADS_detail_route := 14
override THREADS_eco          := 14
override THREADS_eco_vt       := 8
override THREADS_final        := 8
override THREADS_extraction   := 8
ASAP7       := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB   := $(ASAP7)/lib/NLDM

# kit views, in every cell flavour
FLOW_VT     := L R SL
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS      := fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
LIBS_MACRO  := $(foreach m,$(MACROS),$(ASAP7_LIB)/$(m).lib)
LEF_TECH    := $(ASAP7)/lef/asap7_tech_1x_201209.lef
LEF_CELLS   := $(foreach vt,$(FLOW_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_MACRO   := $(foreach m,$(MACROS),$(ASAP7)/lef/$(m).lef)

# cell flavours of the whole flow
LIBS_SS     := $(call asap7_libs,SS,$(FLOW_VT)) $(LIBS_MACRO)
LIBS_FF     := $(call asap7_libs,FF,$(FLOW_VT)) $(LIBS_MACRO)
CELL_LISTS  := $(FLOW_BUILD)/cells

# synthesis
SYNTH_VT      := L R
SYNTH_FLOP_VT := L
SYNTH_PERIOD  := 1000
SYNTH_FILES   = $(filter-out rtl/clock_gate.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')) flow/clock_gate.sv
SYNTH_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) CELL_LISTS=$(CELL_LISTS) \
  DESIGN_TOP=$(DESIGN_TOP) SYNTH_FILES="$(SYNTH_FILES)" \
  LIBS_SYNTH="$(call asap7_libs,SS,$(SYNTH_VT))" LIBS_MACRO="$(LIBS_MACRO)" \
  LIB_FLOPS=$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(SYNTH_FLOP_VT)VT_SS_nldm_220123.lib \
  SYNTH_PERIOD=$(SYNTH_PERIOD) SYNTH_DRIVER=BUFx2_ASAP7_75t_$(SYNTH_FLOP_VT) SYNTH_LOAD=3.898 \
  SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_$(SYNTH_FLOP_VT) H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_$(SYNTH_FLOP_VT) L" \
  SYNTH_BUFFER="BUFx2_ASAP7_75t_$(SYNTH_FLOP_VT) A Y"

$(FLOW_BUILD) $(FLOW_BUILD)/reports:
	mkdir -p $@

# approved cells, built on every run
.PHONY: cells
cells: | $(FLOW_BUILD)
	@$(PYTHON) scripts/approved_cells.py --out $(CELL_LISTS) | grep -v ": reading"

# hash a stage's inputs, and rewrite the hash file only when it changes
define stage_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/synth.hash: cells FORCE
	$(call stage_hash,$(filter-out flow/clock_gate.sv,$(SYNTH_FILES)) flow/clock_gate.sv flow/synth.tcl $(CELL_LISTS)/dont_use.txt,$(SYNTH_ENV))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	@echo "flow: running synth"
	@env $(SYNTH_ENV) yosys -c flow/synth.tcl -l $(FLOW_BUILD)/synth.log > /dev/null \
	  || { tail -5 $(FLOW_BUILD)/synth.log; exit 1; }

.PHONY: synth
synth: $(FLOW_BUILD)/synth.v

# settings shared by the OpenROAD stages
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(ASAP7) \
  LEF_TECH=$(LEF_TECH) LEF_CELLS="$(LEF_CELLS)" LEF_MACRO="$(LEF_MACRO)" \
  LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" CELL_LISTS=$(CELL_LISTS) \
  SDC_FUNC=constraints/ibcref_func.sdc MACRO_KEEPOUT=$(MACRO_KEEPOUT) \
  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS)
MACRO_KEEPOUT := 1.08
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS  := M4-M7

# floorplan
FLOORPLAN_ENV = CORE_UTILIZATION=52 CORE_ASPECT=1.4 CORE_MARGIN=2.16 \
  WEST_BAND=34 EAST_BAND=24 EAST_GAP=5 INDEX_GAP=2.16 POOL_GAP=2.16 \
  PIN_ORDER=constraints/ibcref_pin_order.txt PIN_LAYER_HORIZONTAL=M4 PIN_LAYER_VERTICAL=M5 \
  PIN_CORNER_KEEPOUT=4

# power grid and taps
# A row must be wider than the M5 strap pitch (5.4 um) to meet a strap pair.
ROW_MIN_WIDTH := 6
PDN_ENV = ROW_MIN_WIDTH=$(ROW_MIN_WIDTH)
TAPS_ENV = TAP_DISTANCE=25 TAP_CELL=TAPCELL_ASAP7_75t_R ROW_MIN_WIDTH=$(ROW_MIN_WIDTH)

# scan, with the chains stitched again after the clock tree
SCAN_SETTINGS := SCAN_CHAINS=16 SCAN_RECON_CHAINS=1 SCAN_SYNC_FIRST_STAGE=first_stage
SCAN_ENV = $(SCAN_SETTINGS) SCAN_STRIP=10 PLACE_DENSITY=0.60 SCAN_OUT_GATE=AND2x2_ASAP7_75t_R

# global placement
# CI places without timing drive (PLACE_TIMING_DRIVEN=0). The setting is part
# of the stage's hashed inputs, so a timing run never reuses such a database.
PLACE_TIMING_DRIVEN ?= 1
GLOBAL_PLACE_ENV = PLACE_DENSITY=0.50 PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)

# repair
REPAIR_ENV = SETUP_MARGIN=0

# detailed placement
DETAIL_PLACE_ENV =

# clock tree
# MACRO_CLOCK_DELAY_TARGET (ps at SS after the port budgets' reference
# register) is where each index read clock's delay chain is trimmed to: in the
# tree on which the request paths met timing at global routing (grt-1) the
# four read clocks came 10 to 44 ps after the registers' mean.
CTS_ENV = CLOCK_WIRE_LAYER=M5 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" CTS_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
  CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=50 \
  SETUP_MARGIN=0 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=20 \
  WRITE_CLOCK_GATES="*u_pool_bank.u_write_gate.u_cell" WRITE_CLOCK_DELAY_CELL=BUFx4_ASAP7_75t_L WRITE_CLOCK_DELAY_STAGES=3 \
  MACRO_CLOCK_DELAY_PINS="*u_index_store.u_sram.u_macro/rclk" MACRO_CLOCK_DELAY_CELL=BUFx4_ASAP7_75t_L MACRO_CLOCK_DELAY_STAGES=2 \
  MACRO_CLOCK_DELAY_TARGET=40 \
  $(SCAN_SETTINGS)

# global routing, with the platform's capacity reduction and more on M2 and M3
# Clock pins over 55 ps of slew at SS get their driver moved to the loads'
# centre, a nearer leaf of their own clock or a buffer of their own, in the
# global routing stage and again in the ECO for what the route left.
CLOCK_MEND_ENV = CLOCK_SLEW_TARGET=55 CLOCK_MOVE_DISTANCE=10 CLOCK_SPLIT_DISTANCE=50 CLOCK_LEAF_RADIUS=30 CLOCK_LEAF_WINDOW=50 \
  CLOCK_SPLIT_CELL=BUFx4_ASAP7_75t_L
# Hold is repaired first on the branch of each failing endpoint, at the first
# pin of its path with 100 ps of setup slack, so that no setup-critical load
# sits behind a hold buffer.
GLOBAL_ROUTE_ENV = CLOCK_WIRE_LAYER=M5 ROUTING_ADJUSTMENT=0.25 ROUTING_ADJUSTMENT_LOW="M2 0.5 M3 0.4" SETUP_MARGIN=0 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=20 \
  HOLD_DELAY_CELL=BUFx2_ASAP7_75t_R HOLD_DELAY_LIMIT=12 HOLD_DELAY_SETUP_ROOM=100 $(CLOCK_MEND_ENV)

# fill and detailed routing
# Each flavour needs its own fillers, because a filler must carry the implant
# of the cells beside it.
FILL_CELLS := $(foreach vt,$(FLOW_VT),$(foreach c,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(c)_ASAP7_75t_$(vt)))
# The first route stops after 3 iterations, about 90 minutes here. The ECO
# times and extracts its database, then routes every net again.
DETAIL_ROUTE_ENV = ROUTE_BOTTOM_LAYER=M2 ROUTE_TOP_LAYER=M7 ROUTE_ITERATIONS=3 FILL_CELLS="$(FILL_CELLS)"

# timing ECO on the routed database
# The ECO's route ends at 32 iterations, because a marker left after about 20
# stays (eco-1 spent iterations 6 to 63 on the same 4 markers). The flow's
# timer matches sign-off's setup within 1.4 ps (runs/timer-1.rst), so the
# 15 ps setup margin covers what the route of the touched nets changes (about
# 12 ps in eco-3). The 10 ps hold margin covers the 5.9 ps that the flow reads
# high at FF and the route's change.
ECO_ENV = ROUTE_BOTTOM_LAYER=M2 ROUTE_TOP_LAYER=M7 ECO_ROUTE_ITERATIONS=32 FILL_CELLS="$(FILL_CELLS)" SLEW_MARGIN=5 SETUP_MARGIN=15 HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=20 \
  HOLD_DELAY_CELL=BUFx2_ASAP7_75t_R HOLD_DELAY_LIMIT=12 HOLD_DELAY_SETUP_ROOM=50 $(CLOCK_MEND_ENV)

# flavour swaps on the ECO's routed database
# The flow's timer gives sign-off's port skew within 0.1 ps at SS and FF
# (runs/timer-1.rst), so the skew target is 45 ps against the 50 ps limit,
# and the rest covers TT, which the flow does not time. At FF a session with
# both corners drops an arc of the newer RVT XOR2, XNOR2 and HA views and
# reads hold up to 5.9 ps high, so hold paths under 9 ps get slower flavours
# where their cells keep 30 ps of setup slack. Loads over 310 ps of slew get
# faster drivers.
ECO_VT_ENV = VT_SKEW_SHARE=0.045 VT_SKEW_PASSES=3 VT_CLOCK_SLEW=55 VT_HOLD_TARGET=9 VT_HOLD_PASSES=3 VT_SETUP_ROOM=30 VT_SETUP_TARGET=5 VT_SETUP_PASSES=3 VT_HOLD_ROOM=15 VT_SLEW_TARGET=310

# final database and extraction, from the flavour swaps, the ECO or the route
RCX_RULES := $(ASAP7)/rcx_patterns.rules
FINAL_SOURCE ?= eco_vt
FINAL_ENV = RCX_RULES=$(RCX_RULES) FINAL_SOURCE=$(FINAL_SOURCE)

# one OpenROAD stage: name, previous database or netlist, settings, extra inputs
define openroad_stage
$(FLOW_BUILD)/$(1).hash: $(2) $(4) FORCE
	$$(call stage_hash,flow/$(1).tcl $(2) $(4),$(FLOW_ENV) $(3) THREADS=$(THREADS_$(1)))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@echo "flow: running $(1) on $(THREADS_$(1)) threads"
	@env $(FLOW_ENV) $(3) openroad -no_init -no_splash -threads $(THREADS_$(1)) -exit -log $(FLOW_BUILD)/$(1).log flow/$(1).tcl > $(FLOW_BUILD)/$(1).out 2>&1 \
	  || { grep -E "ERROR|Error" $(FLOW_BUILD)/$(1).log | tail -5; grep -Ev "^\[(INFO|WARNING)" $(FLOW_BUILD)/$(1).out | tail -5; exit 1; }
.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1).odb
endef

$(eval $(call openroad_stage,floorplan,$(FLOW_BUILD)/synth.v,$(FLOORPLAN_ENV),constraints/ibcref_pin_order.txt))
$(eval $(call openroad_stage,pdn,$(FLOW_BUILD)/floorplan.odb,$(PDN_ENV)))
$(eval $(call openroad_stage,taps,$(FLOW_BUILD)/pdn.odb,$(TAPS_ENV)))
$(eval $(call openroad_stage,scan,$(FLOW_BUILD)/taps.odb,$(SCAN_ENV)))
$(eval $(call openroad_stage,global_place,$(FLOW_BUILD)/scan.odb,$(GLOBAL_PLACE_ENV),flow/libraries.tcl constraints/ibcref_func.sdc))
$(eval $(call openroad_stage,repair,$(FLOW_BUILD)/global_place.odb,$(REPAIR_ENV),flow/libraries.tcl constraints/ibcref_func.sdc))
$(eval $(call openroad_stage,detail_place,$(FLOW_BUILD)/repair.odb,$(DETAIL_PLACE_ENV),flow/libraries.tcl constraints/ibcref_func.sdc))
$(eval $(call openroad_stage,cts,$(FLOW_BUILD)/detail_place.odb,$(CTS_ENV),flow/libraries.tcl flow/scan_reorder.tcl constraints/ibcref_func.sdc))
$(eval $(call openroad_stage,global_route,$(FLOW_BUILD)/cts.odb,$(GLOBAL_ROUTE_ENV),flow/libraries.tcl flow/clock_mend.tcl constraints/ibcref_func.sdc))
$(eval $(call openroad_stage,detail_route,$(FLOW_BUILD)/global_route.odb,$(DETAIL_ROUTE_ENV)))

# parasitics of a routed database and its timing at each corner, in a session of its own
define spef_stage
$(FLOW_BUILD)/$(1)_spef.hash: $(FLOW_BUILD)/$(1).odb FORCE
	$$(call stage_hash,flow/route_spef.tcl flow/libraries.tcl constraints/ibcref_func.sdc $(FLOW_BUILD)/$(1).odb,$(FLOW_ENV) RCX_RULES=$(RCX_RULES) THREADS=$(THREADS_extraction))
$(FLOW_BUILD)/$(1).spef: $(FLOW_BUILD)/$(1)_spef.hash
	@echo "flow: extracting $(1)"
	@env $(FLOW_ENV) RCX_RULES=$(RCX_RULES) SPEF_STAGE=$(1) openroad -no_init -no_splash -threads $(THREADS_extraction) -exit -log $(FLOW_BUILD)/$(1)_spef.log flow/route_spef.tcl > /dev/null \
	  || { grep -E "ERROR|Error" $(FLOW_BUILD)/$(1)_spef.log | tail -5; rm -f $$@; exit 1; }
endef

$(eval $(call spef_stage,detail_route))
$(eval $(call openroad_stage,eco,$(FLOW_BUILD)/detail_route.odb,$(ECO_ENV),flow/libraries.tcl flow/timing_report.tcl flow/clock_mend.tcl constraints/ibcref_func.sdc $(FLOW_BUILD)/detail_route.spef))
$(eval $(call spef_stage,eco))
$(eval $(call openroad_stage,eco_vt,$(FLOW_BUILD)/eco.odb,$(ECO_VT_ENV),flow/libraries.tcl flow/timing_report.tcl constraints/ibcref_func.sdc $(FLOW_BUILD)/eco.spef))
$(eval $(call openroad_stage,final,$(FLOW_BUILD)/$(FINAL_SOURCE).odb,$(FINAL_ENV),flow/libraries.tcl constraints/ibcref_func.sdc))

# GDS, streamed by KLayout with the platform's layer map
# The technology file finds the LEFs relative to the DEF's folder, so it is
# made in the folder of the final DEF.
$(FLOW_BUILD)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt | $(FLOW_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_TECH) $(LEF_CELLS) $(LEF_MACRO) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/klayout.lyt
	@echo "flow: streaming final.gds"
	@env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(foreach vt,$(FLOW_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }

.PHONY: route gds
route: final
gds: $(FLOW_BUILD)/final.gds

.PHONY: place
place: detail_place

# layout picture and report excerpt of a stage
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/picture.tcl flow/picture.py
	@echo "flow: picture of $*"
	@env FLOW_BUILD=$(FLOW_BUILD) PICTURE_STAGE=$* $(OPENROAD) -log $(FLOW_BUILD)/picture_$*.log flow/picture.tcl > /dev/null
	@$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/$*.shapes $@

# banned cells in every netlist, from synthesis to the final route
# The routed stages before the final one save only their database, so their
# netlists are written here from it, in a session of their own, and no stage
# runs again for them. The routed stages are those that lead to the final one.
ROUTED_STAGES := $(if $(filter detail_route,$(FINAL_SOURCE)),detail_route,$(if $(filter eco,$(FINAL_SOURCE)),detail_route eco,detail_route eco eco_vt))
FLOW_STAGES := synth floorplan pdn taps scan global_place repair detail_place cts global_route $(ROUTED_STAGES) final
CHECK_CELLS = $(PYTHON) scripts/check_cells.py --lists $(CELL_LISTS) $(foreach m,$(MACROS),--macro $(m))

define routed_netlist
$(FLOW_BUILD)/$(1)_netlist.hash: $(FLOW_BUILD)/$(1).odb FORCE
	$$(call stage_hash,flow/stage_netlist.tcl $(FLOW_BUILD)/$(1).odb,)
$(FLOW_BUILD)/$(1).v: $(FLOW_BUILD)/$(1)_netlist.hash
	@echo "flow: writing the netlist of $(1)"
	@env NETLIST_ODB=$(FLOW_BUILD)/$(1).odb NETLIST_OUT=$$@.new openroad -no_init -no_splash -threads 1 -exit \
	  -log $(FLOW_BUILD)/$(1)_netlist.log flow/stage_netlist.tcl > /dev/null \
	  || { grep -E "ERROR|Error" $(FLOW_BUILD)/$(1)_netlist.log | tail -5; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach s,detail_route eco eco_vt,$(eval $(call routed_netlist,$(s))))

# The check reads the netlist of every stage present in CHECK_CELLS_DIR, and
# writes the routed stages' netlists first where their databases are there.
# With CHECK_CELLS_ALL=1, as in the sign-off, it reads every stage's netlist
# and fails on one that is missing.
CHECK_CELLS_DIR ?= $(FLOW_BUILD)
CHECK_CELLS_PRESENT = $(foreach s,$(FLOW_STAGES),$(if $(wildcard $(CHECK_CELLS_DIR)/$(s).v $(if $(filter $(s),$(ROUTED_STAGES)),$(CHECK_CELLS_DIR)/$(s).odb)),$(s)))
CHECK_CELLS_STAGES = $(if $(CHECK_CELLS_ALL),$(FLOW_STAGES),$(CHECK_CELLS_PRESENT))
CHECK_CELLS_ROUTED = $(foreach s,$(filter $(ROUTED_STAGES),$(CHECK_CELLS_STAGES)),$(if $(wildcard $(CHECK_CELLS_DIR)/$(s).odb),$(CHECK_CELLS_DIR)/$(s).v))

.PHONY: check-cells
check-cells: cells $(CHECK_CELLS_ROUTED)
	@test -f $(CHECK_CELLS_DIR)/synth.v || { echo "check_cells: no synthesized netlist in $(CHECK_CELLS_DIR)"; exit 1; }
	$(CHECK_CELLS) $(foreach s,$(CHECK_CELLS_STAGES),$(CHECK_CELLS_DIR)/$(s).v)

# The check fails on a planted NAND2xp5 and reports FILLERxp5 apart. In a
# folder of stage netlists, it fails on a banned cell planted in the ECO's
# netlist alone, and on a missing netlist of the swap stage.
CELLS_SELFTEST := $(FLOW_BUILD)/cells_selftest
.PHONY: check-cells-selftest
check-cells-selftest: cells
	@echo "check_cells selftest: planted banned cell"
	@$(CHECK_CELLS) tests/cases/cells_planted.v > $(FLOW_BUILD)/cells_planted.out; test $$? -eq 1
	@grep -q "BANNED NAND2xp5_ASAP7_75t_R" $(FLOW_BUILD)/cells_planted.out
	@! grep -q "BANNED FILLERxp5" $(FLOW_BUILD)/cells_planted.out
	@echo "check_cells selftest: clean netlist with a filler"
	@$(CHECK_CELLS) tests/cases/cells_clean.v > $(FLOW_BUILD)/cells_clean.out
	@grep -q "physical-only FILLERxp5_ASAP7_75t_R" $(FLOW_BUILD)/cells_clean.out
	@echo "check_cells selftest: banned cell in the ECO's netlist"
	@rm -rf $(CELLS_SELFTEST); mkdir -p $(CELLS_SELFTEST)
	@for s in $(FLOW_STAGES); do cp tests/cases/cells_clean.v $(CELLS_SELFTEST)/$$s.v; done
	@cp tests/cases/cells_planted.v $(CELLS_SELFTEST)/eco.v
	@$(MAKE) --no-print-directory check-cells CHECK_CELLS_DIR=$(CELLS_SELFTEST) CHECK_CELLS_ALL=1 \
	  > $(FLOW_BUILD)/cells_routed.out 2>&1; test $$? -ne 0
	@grep -q "check_cells: reading $(CELLS_SELFTEST)/eco_vt.v" $(FLOW_BUILD)/cells_routed.out
	@grep -q "check_cells: eco.v: BANNED NAND2xp5_ASAP7_75t_R" $(FLOW_BUILD)/cells_routed.out
	@test "$$(grep -c BANNED $(FLOW_BUILD)/cells_routed.out)" -eq 1
	@echo "check_cells selftest: missing netlist of the swap stage"
	@cp tests/cases/cells_clean.v $(CELLS_SELFTEST)/eco.v; rm $(CELLS_SELFTEST)/eco_vt.v
	@$(MAKE) --no-print-directory check-cells CHECK_CELLS_DIR=$(CELLS_SELFTEST) CHECK_CELLS_ALL=1 \
	  > $(FLOW_BUILD)/cells_missing.out 2>&1; test $$? -ne 0
	@grep -q "check_cells: missing netlist $(CELLS_SELFTEST)/eco_vt.v" $(FLOW_BUILD)/cells_missing.out
	@echo "check_cells selftest: PASS"

# floorplan and scan targets on a placed database
CHECK_PLACED ?= $(FLOW_BUILD)/detail_place.odb
CHECK_FLOORPLAN = env $(FLOW_ENV) $(FLOORPLAN_ENV) $(SCAN_ENV) \
  openroad -python -no_init -no_splash -exit scripts/check_floorplan.py

.PHONY: check-floorplan
check-floorplan:
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.odb --placed $(CHECK_PLACED) \
	  --pin-order constraints/ibcref_pin_order.txt

# the check fails on a pin order with a ref_ pin on the west edge and on a rotated macro
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@echo "check_floorplan selftest: ref_ pin on the west edge"
	@$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.odb --placed $(CHECK_PLACED) \
	  --pin-order tests/cases/floorplan_west_ref.txt > $(FLOW_BUILD)/floorplan_west_ref.out; test $$? -eq 1
	@grep -q "FAIL pin order puts ref_data\[0\] on the west edge" $(FLOW_BUILD)/floorplan_west_ref.out
	@echo "check_floorplan selftest: rotated pool macro"
	@env FLOW_BUILD=$(FLOW_BUILD) CHECK_PLACED=$(CHECK_PLACED) $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl > /dev/null
	@$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.odb --placed $(FLOW_BUILD)/floorplan_rotated_macro.odb \
	  --pin-order constraints/ibcref_pin_order.txt > $(FLOW_BUILD)/floorplan_rotated_macro.out; test $$? -eq 1
	@grep -q "FAIL macro .* is fixed in R180" $(FLOW_BUILD)/floorplan_rotated_macro.out
	@echo "check_floorplan selftest: PASS"

# the CI checks fail on a rotated macro
.PHONY: ci-checks-selftest
ci-checks-selftest:
	@echo "ci_checks selftest: rotated pool macro"
	@env FLOW_BUILD=$(FLOW_BUILD) CHECK_PLACED=$(FLOW_BUILD)/global_place.odb $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl > /dev/null
	@env $(FLOW_ENV) CHECK_STAGE=floorplan_rotated_macro $(OPENROAD) -log $(FLOW_BUILD)/ci_checks_selftest.log flow/ci_checks.tcl > /dev/null; test $$? -ne 0
	@grep -q "ci_checks: FAIL macro .* is in R180" $(FLOW_BUILD)/ci_checks_selftest.log
	@echo "ci_checks selftest: PASS"

# CI: synthesis to global placement, its checks and the early sign-off
# The early sign-off spends about three minutes on one core per check, so the
# placement checks run beside it. Each of the two prints its output when it
# ends, and both run even when one fails.
.PHONY: ci-flow ci-placed-checks ci-early
ci-flow: global_place
	@$(MAKE) --no-print-directory --jobs=2 --keep-going --output-sync=target ci-placed-checks ci-early

# placement checks on global_place, run by ci-flow
ci-placed-checks:
	@echo "flow: CI checks on global_place"
	@env $(FLOW_ENV) CHECK_STAGE=global_place $(OPENROAD) -log $(FLOW_BUILD)/ci_checks.log flow/ci_checks.tcl > /dev/null \
	  || { grep "^ci_checks:" $(FLOW_BUILD)/ci_checks.log; exit 1; }
	@grep "^ci_checks:" $(FLOW_BUILD)/ci_checks.log
	$(MAKE) --no-print-directory check-cells check-floorplan CHECK_PLACED=$(FLOW_BUILD)/global_place.odb
	$(MAKE) --no-print-directory slvt-share NETLIST=$(FLOW_BUILD)/global_place.v
	$(MAKE) --no-print-directory check-pin-tables CHECK_PLACED=$(FLOW_BUILD)/global_place.odb

# early sign-off of global_place, run by ci-flow
ci-early:
	signoff run signoff/ibcref.toml --early $(FLOW_BUILD)/global_place.odb --out $(FLOW_BUILD)/signoff -j $(THREADS)

# placement run with its reports and picture
.PHONY: flow-place
flow-place: detail_place $(FLOW_BUILD)/detail_place.png check-cells
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(FLOW_BUILD)/detail_place.odb

# run a script of your own in the flow's settings, such as a timing query
.PHONY: flow-run
flow-run:
	@test -n "$(SCRIPT)" || { echo "flow-run: give SCRIPT=file.tcl"; exit 1; }
	env $(FLOW_ENV) $(OPENROAD) $(SCRIPT)
