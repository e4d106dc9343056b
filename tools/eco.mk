# Router options of the ECO stage

# Keep the repair from moving cells that it leaves as they are and from placing a crowded die again.
# Either would take the wires off every moved cell of a routed layout.
PNR_ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again

# Patch synthesis of the metal-only ECO, onto the spare cell types alone
PATCH_SYNTH = $(SYNTH_EXE) $(XDB_ROOT)/tools/patch_synth.tcl
