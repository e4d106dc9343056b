Release 1.0.1
=============

Release 1.0.1 changes the hand-off constraints and their read-back, and nothing of the design, its
layouts or its sign-off. ``make gds`` and ``make signoff`` ran once on a fresh checkout of ``149bffb``
with an empty build folder and 8 threads (5 and 55 minutes). Both levels rebuilt to the layouts of
release 1.0, and ``runs/signoff.csv``, which the run rewrote, came out unchanged. ``make handoff`` then
ran at commit ``143f4f7`` (5 minutes beside another build), which adds only the new hand-off scripts and documents, on the build that
``make signoff`` had made, so the hand-off reads the same layouts and sign-off runs.

Sign-off
--------

::

  PASS  slack        30 of 30 items passed, 82 s
  PASS  clocks       16 of 16 items passed, 328 s
  PASS  drc          3 of 3 items passed, 611 s
  SIGNOFF PASS xdb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 126 s
  PASS  ir           2 of 2 items passed, 857 s
  PASS  drc          3 of 3 items passed, 1523 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``),
and the file it wrote equals the committed one. ``lock`` passed at both levels. The figures are those
of release 1.0: partition setup +7.9 ps at SS and hold +9.1 ps at FF, top setup +26.4 ps and hold
+14.5 ps, 18,070 and 38,203 placed cells. Every project check of ``make signoff`` passed (scan, reset,
Gray buses, flat timing, clock tree, idle power 18.5%, ack latency 13 cycles, threshold mix), and each
bad case failed as it must.

Hand-off constraints
--------------------

The files of release 1.0 held each port budget's reference arrival as a plain number, which loses the
credit for clock path that a port's register shares with the reference register, and the hand-off
session chose its own reference register. Each file is now the committed SDC as sign-off timed it,
written out with ``-reference_pin`` of the register that sign-off chose. The session takes that
register from the constraints that sign-off wrote into its run folder
(``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``) and stands it in for the sign-off command's
procedure while the committed SDC is read. Sign-off chose a different register at each corner in both
modes of both levels, so each of the twelve files serves one corner. For example, the partition's
``core_clk`` budgets count from ``u_tx_path.g_input[2].u_bank.q[12]`` at SS, ``q[5]`` at TT and
``q[0]`` at FF.

Read-back
---------

Each file is timed alone on the hand-off netlist, SPEF and views of its corner, and must give sign-off's
setup and hold slack within 5 ps. The router's timer, which read the files back in release 1.0, could not
do that. On the partition's shift file at FF with sign-off's reference register it read +4.2 ps of hold
at ``scan_out[1]``, where sign-off reads +40.5 ps. The path shows the cause: the router's timer counts
the output's hold from the late arrival at the reference register (203.6 ps), and OpenROAD, which
sign-off runs, from the early one (164.4 ps). The read-back therefore runs in OpenROAD.

The OpenROAD trial of release 1.0 read the top's shift mode 11 to 15 ps more optimistically than
sign-off. The kit's clock-gate cells condition their rising ``CLK`` to ``GCLK`` arc on ``ENA + !ENA*SE``,
and in the shift mode the test enable is held at 1 by case analysis, so OpenSTA passes no rising edge
through the gates and leaves every register behind them untimed. Sign-off reads copies of the
sequential libraries without that condition, which its run folder keeps, and the read-back now reads
those copies. The same release 1.0.1 files read with the kit's libraries show the effect:

.. list-table:: Top, shift mode, worst hold read alone in OpenROAD (ps)
   :header-rows: 1

   * - corner
     - kit's libraries
     - sign-off's libraries
     - sign-off
   * - SS
     - +44.40
     - +21.78
     - +21.78
   * - TT
     - +29.59
     - +18.61
     - +18.61
   * - FF
     - +19.04
     - +14.54
     - +14.54

::

  handoff: xdb_slice_func_SS: xdb_slice_func_SS.sdc read alone gives setup 7.94 ps and hold 25.78 ps; sign-off 7.94 and 25.78 ps, from the same registers
  handoff: xdb_slice_func_TT: xdb_slice_func_TT.sdc read alone gives setup 46.40 ps and hold 15.85 ps; sign-off 46.39 and 15.85 ps, from the same registers
  handoff: xdb_slice_func_FF: xdb_slice_func_FF.sdc read alone gives setup 64.59 ps and hold 9.06 ps; sign-off 64.59 and 9.06 ps, from the same registers
  handoff: xdb_slice_shift_SS: xdb_slice_shift_SS.sdc read alone gives setup 5678.96 ps and hold 40.80 ps; sign-off 5678.97 and 40.80 ps, from the same registers
  handoff: xdb_slice_shift_TT: xdb_slice_shift_TT.sdc read alone gives setup 6104.32 ps and hold 23.39 ps; sign-off 6104.32 and 23.39 ps, from the same registers
  handoff: xdb_slice_shift_FF: xdb_slice_shift_FF.sdc read alone gives setup 6337.94 ps and hold 11.83 ps; sign-off 6337.94 and 11.83 ps, from the same registers
  handoff: alvar_xdb_func_SS: alvar_xdb_func_SS.sdc read alone gives setup 26.38 ps and hold 21.78 ps; sign-off 26.38 and 21.78 ps, from the same registers
  handoff: alvar_xdb_func_TT: alvar_xdb_func_TT.sdc read alone gives setup 162.55 ps and hold 18.61 ps; sign-off 162.55 and 18.61 ps, from the same registers
  handoff: alvar_xdb_func_FF: alvar_xdb_func_FF.sdc read alone gives setup 236.16 ps and hold 14.54 ps; sign-off 236.16 and 14.54 ps, from the same registers
  handoff: alvar_xdb_shift_SS: alvar_xdb_shift_SS.sdc read alone gives setup 5508.42 ps and hold 21.78 ps; sign-off 5508.42 and 21.78 ps, from the same registers
  handoff: alvar_xdb_shift_TT: alvar_xdb_shift_TT.sdc read alone gives setup 5988.03 ps and hold 18.61 ps; sign-off 5988.03 and 18.61 ps, from the same registers
  handoff: alvar_xdb_shift_FF: alvar_xdb_shift_FF.sdc read alone gives setup 6253.72 ps and hold 14.54 ps; sign-off 6253.72 and 14.54 ps, from the same registers
  handoff: all 12 read-backs pass

A third bad case joins the two of release 1.0: the partition's own functional file at SS with its
``core_clk`` budgets counted from the core reset synchronizer. It reads cleanly, and the comparison
refuses it for the register and for 11 ps of hold::

  handoff: FAIL xdb_slice_func_SS: core_clk budgets count from u_core_reset.stages[1]$_DFF_P_/CLK, not sign-off's u_tx_path.g_input[2].u_bank.q[12]$_DFF_P_/CLK
  handoff: FAIL xdb_slice_func_SS: hold 14.64 ps against sign-off's 25.78 ps

The manifest was written (``build/handoff/MANIFEST.rst``, 37 files), and ``handoff_readback`` left
``signoff/pending``, which is now empty.

Not changed
-----------

The top's timing models still cover the functional mode only, and the plain-number form of the
constraints is gone rather than kept as a second file, since every timer that reads the block's
Liberty views also reads ``-reference_pin``.
