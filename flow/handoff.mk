HANDOFF := $(BUILD)/handoff

# RING MAP CHECK
# The map written from the RTL must agree with the interface document's register table.
RING_MAP_DIR := $(HANDOFF)/ring_map
check-ring-map: scripts/ring_map.py scripts/check_ring_map.py doc/interface.rst
	@mkdir -p $(RING_MAP_DIR)
	@python3 scripts/ring_map.py --rtl rtl --out $(RING_MAP_DIR) > $(RING_MAP_DIR)/ring_map.log || \
	  { cat $(RING_MAP_DIR)/ring_map.log; exit 1; }
	python3 scripts/check_ring_map.py $(RING_MAP_DIR)/ring_map.json doc/interface.rst

# The check must fail on a copy of the table in which one reset value is changed, and name it
check-ring-map-case: scripts/ring_map.py scripts/check_ring_map.py tests/cases/ring_map_bad.rst
	@mkdir -p $(RING_MAP_DIR)
	@python3 scripts/ring_map.py --rtl rtl --out $(RING_MAP_DIR) > $(RING_MAP_DIR)/ring_map.log || \
	  { cat $(RING_MAP_DIR)/ring_map.log; exit 1; }
	@if python3 scripts/check_ring_map.py $(RING_MAP_DIR)/ring_map.json tests/cases/ring_map_bad.rst \
	  > $(RING_MAP_DIR)/case.log; then cat $(RING_MAP_DIR)/case.log; echo "ring map check passed a changed reset value"; exit 1; fi
	@cat $(RING_MAP_DIR)/case.log
	@grep -qx 'MISS LEARN_CTRL (line [0-9]*) reset: document 0x3, RTL 0x103' $(RING_MAP_DIR)/case.log
	@test $$(grep -c '^MISS' $(RING_MAP_DIR)/case.log) = 1
	@echo "ring map case: 1 passed, 0 failed"

.PHONY: check-ring-map check-ring-map-case
