# Link self-check

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tests/link
LINK_DELAY ?= 60
THREADS ?= 4

VERILATOR_FLAGS = --timing --timescale 1ns/1ps --top-module link_tb -F $(CURDIR)/link.f

.PHONY: sim lint clean

sim: $(BUILD)/Vlink_tb
	@echo "link: self-check, one-way delay $(LINK_DELAY) cycles"
	$(BUILD)/Vlink_tb

# Package parameters that only other units use are reported as unused here
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(VERILATOR_FLAGS)

$(BUILD)/Vlink_tb: link.f link_tb.sv $(wildcard $(ROOT)/rtl/xdb_link*.sv) $(ROOT)/rtl/xdb_replay.sv
	verilator --binary -j $(THREADS) -Wno-UNUSEDPARAM -GLINK_DELAY=$(LINK_DELAY) --Mdir $(BUILD) $(VERILATOR_FLAGS)

clean:
	rm -rf $(BUILD)
