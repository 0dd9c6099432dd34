# Integration notes

# pin order and layers as the floorplan stage takes them
floorplan_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FLOORPLAN_ENV)))
PIN_ORDER_FILE      = $(call floorplan_setting,PIN_ORDER)
PIN_LAYER_WEST_EAST = $(call floorplan_setting,PIN_LAYER_HORIZONTAL)
PIN_LAYER_SOUTH     = $(call floorplan_setting,PIN_LAYER_VERTICAL)
PIN_DOC             := doc/pin_order.rst
PIN_TABLES_BUILD    := $(FLOW_BUILD)/pin_tables

PIN_TABLES = $(PYTHON) scripts/pin_tables.py --horizontal-layer $(PIN_LAYER_WEST_EAST) --vertical-layer $(PIN_LAYER_SOUTH)
PIN_CHECK  = timeout 120 openroad -python -no_init -no_splash -threads 1 -exit scripts/pin_tables.py \
  --horizontal-layer $(PIN_LAYER_WEST_EAST) --vertical-layer $(PIN_LAYER_SOUTH)

# The placed check reads the final database unless CHECK_PLACED is given,
# because flow.mk defaults CHECK_PLACED to the detailed placement.
PIN_PLACED = $(if $(filter command line environment,$(origin CHECK_PLACED)),$(CHECK_PLACED),$(FLOW_BUILD)/final.odb)

.PHONY: pin-tables
pin-tables:
	@$(PIN_TABLES) --order $(PIN_ORDER_FILE) --doc $(PIN_DOC)

# doc up to date, and the placed pins as ordered
.PHONY: check-pin-tables
check-pin-tables:
	@status=0; \
	$(PIN_TABLES) --order $(PIN_ORDER_FILE) --doc $(PIN_DOC) --check-doc || status=1; \
	$(PIN_CHECK) --order $(PIN_ORDER_FILE) --check $(PIN_PLACED) || status=1; \
	exit $$status

# the checks fail on swapped east buses, a scan pin on the wrong edge, the wrong
# layer, a stale doc and an unreadable order line
.PHONY: check-pin-tables-selftest
check-pin-tables-selftest:
	@mkdir -p $(PIN_TABLES_BUILD)
	@echo "pin_tables selftest: pal_index and pal_data swapped on the east edge"
	@$(PIN_CHECK) --order tests/cases/pin_order_east_swapped.txt --check $(PIN_PLACED) \
	  > $(PIN_TABLES_BUILD)/east_swapped.out; test $$? -eq 1
	@grep -q "FAIL east pal_data\[0\] is pin 9 from the north corner, the pin order gives pin 3$$" $(PIN_TABLES_BUILD)/east_swapped.out
	@grep -q "FAIL east pal_index\[5\] is pin 8 from the north corner, the pin order gives pin 36$$" $(PIN_TABLES_BUILD)/east_swapped.out
	@grep -q "east edge: 950 pins placed, 950 in the pin order, 34 out of order" $(PIN_TABLES_BUILD)/east_swapped.out
	@grep -q "FAIL, 34 mismatches" $(PIN_TABLES_BUILD)/east_swapped.out

	@echo "pin_tables selftest: scan_mode listed on the west edge"
	@$(PIN_CHECK) --order tests/cases/pin_order_scan_west.txt --check $(PIN_PLACED) \
	  > $(PIN_TABLES_BUILD)/scan_west.out; test $$? -eq 1
	@grep -q "FAIL scan_mode is placed on the south edge, the pin order gives the west edge" $(PIN_TABLES_BUILD)/scan_west.out
	@grep -q "FAIL, 1 mismatch$$" $(PIN_TABLES_BUILD)/scan_west.out

	@echo "pin_tables selftest: west and east pins expected on M3"
	@$(PIN_CHECK) --order $(PIN_ORDER_FILE) --horizontal-layer M3 --check $(PIN_PLACED) \
	  > $(PIN_TABLES_BUILD)/layer.out; test $$? -eq 1
	@grep -q "FAIL ref_data\[911\] is on M4, the east edge takes M3" $(PIN_TABLES_BUILD)/layer.out
	@grep -q "FAIL, 1242 mismatches" $(PIN_TABLES_BUILD)/layer.out

	@echo "pin_tables selftest: doc written from the swapped order"
	@$(PIN_TABLES) --order tests/cases/pin_order_east_swapped.txt --doc $(PIN_TABLES_BUILD)/pin_order_stale.rst > /dev/null
	@$(PIN_TABLES) --order $(PIN_ORDER_FILE) --doc $(PIN_TABLES_BUILD)/pin_order_stale.rst --check-doc \
	  > $(PIN_TABLES_BUILD)/stale.out; test $$? -eq 1
	@grep -q "FAIL .*pin_order_stale.rst differs from the tables of $(PIN_ORDER_FILE)" $(PIN_TABLES_BUILD)/stale.out
	@grep -q "^  [+]3 to 8 *..pal_index.. *0 to 5 " $(PIN_TABLES_BUILD)/stale.out

	@echo "pin_tables selftest: order line with an unclosed bus"
	@$(PIN_TABLES) --order tests/cases/pin_order_bad_line.txt --check-doc > $(PIN_TABLES_BUILD)/bad_line.out 2>&1; test $$? -eq 1
	@grep -q "pin_order_bad_line.txt:[0-9]*: cannot parse 'east ref_data\[0:911'" $(PIN_TABLES_BUILD)/bad_line.out
	@echo "pin_tables selftest: PASS"
