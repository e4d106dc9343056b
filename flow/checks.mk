# Project checks on placed and routed levels

CHECKS_BUILD = $(XDB_BUILD)/checks

# Extracted parasitics for the Gray bus report, as LEVEL=FILE; placed levels use estimates
GRAY_SPEF ?=

.PHONY: scan-check scan-check-slice scan-check-top xcheck xcheck-slice xcheck-top gray-report
.PHONY: flat-timing idle-power vt-share

# Scan shift
# The second run of each level breaks a copy of the netlist and must see the check fail.
scan-check: scan-check-slice scan-check-top

scan-check-slice: $(XDB_BUILD)/xdb_slice/place.done
	$(PYTHON) tests/scan/scan_check.py xdb_slice --build $(XDB_BUILD) --work $(CHECKS_BUILD)/scan/xdb_slice
	$(PYTHON) tests/scan/scan_check.py xdb_slice --build $(XDB_BUILD) --work $(CHECKS_BUILD)/scan/xdb_slice --broken

scan-check-top: $(XDB_BUILD)/alvar_xdb/place.done
	$(PYTHON) tests/scan/scan_check.py alvar_xdb --build $(XDB_BUILD) --work $(CHECKS_BUILD)/scan/alvar_xdb
	$(PYTHON) tests/scan/scan_check.py alvar_xdb --build $(XDB_BUILD) --work $(CHECKS_BUILD)/scan/alvar_xdb --broken

# Unknown outputs after reset
xcheck: xcheck-slice xcheck-top

xcheck-slice: $(XDB_BUILD)/xdb_slice/place.done
	$(PYTHON) tests/xcheck/xcheck.py xdb_slice --build $(XDB_BUILD) --work $(CHECKS_BUILD)/xcheck/xdb_slice

xcheck-top: $(XDB_BUILD)/alvar_xdb/place.done
	$(PYTHON) tests/xcheck/xcheck.py alvar_xdb --build $(XDB_BUILD) --work $(CHECKS_BUILD)/xcheck/alvar_xdb

# Gray pointer buses at both levels and flat
gray-report: $(XDB_BUILD)/xdb_slice/place.done $(XDB_BUILD)/alvar_xdb/place.done
	$(PYTHON) flow/reports/gray_buses.py --build $(XDB_BUILD) --work $(CHECKS_BUILD)/gray \
	  --router "$(PNR_EXE)" $(foreach entry,$(GRAY_SPEF),--spef $(entry))

# Flat timing of the routed top with its partitions
flat-timing: $(XDB_BUILD)/xdb_slice/route.done $(XDB_BUILD)/alvar_xdb/route.done
	$(PYTHON) flow/reports/flat_timing.py --build $(XDB_BUILD) --work $(CHECKS_BUILD)/flat

# Idle power of the routed partition as u_slice_0 of the top
idle-power: $(XDB_BUILD)/xdb_slice/route.done
	$(PYTHON) flow/reports/idle_power.py --build $(XDB_BUILD) --work $(CHECKS_BUILD)/power

# Threshold mix of both routed levels
vt-share: $(XDB_BUILD)/xdb_slice/route.done $(XDB_BUILD)/alvar_xdb/route.done
	$(PYTHON) flow/reports/vt_share.py --build $(XDB_BUILD)
