# Unit tests in the four-state simulator (poppy)

UNIT_BUILD ?= build/unit

unit-periph-4state:
	mkdir -p $(UNIT_BUILD)/periph
	cd $(UNIT_BUILD)/periph && poppy sim -F $(CURDIR)/tests/unit/periph/files.f --top tb_periph --threads 1 --seed 1 > poppy.log
	grep -q '^[0-9]* passed, 0 failed$$' $(UNIT_BUILD)/periph/poppy.log

.PHONY: unit-periph-4state

unit-tile-4state:
	mkdir -p $(UNIT_BUILD)/tile
	poppy sim -f tests/unit/tile/tile.f --top tb_tile --seed 1 > $(UNIT_BUILD)/tile/poppy.log
	grep -q '^tile: [0-9]* passed, 0 failed$$' $(UNIT_BUILD)/tile/poppy.log

.PHONY: unit-tile-4state

unit-core-4state:
	mkdir -p $(UNIT_BUILD)/core
	poppy sim -F tests/unit/core/core.f --top ixf_core_tb --threads 1 --seed 1 > $(UNIT_BUILD)/core/poppy.log
	grep -q '^[0-9]* passed, 0 failed$$' $(UNIT_BUILD)/core/poppy.log

.PHONY: unit-core-4state
