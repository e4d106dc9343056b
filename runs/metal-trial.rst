Metal ECO trial on the release 2.0 base
=======================================

Release 2.0 takes the changes of releases 1.2 and 1.3 into ``rtl/`` and ``tb/``, so ``eco/`` holds no
patch and the metal ECO stage maps whatever patches it finds as one change. To see that the stage
works on the new base before a real change needs it, a one-gate trial change
(``tests/cases/metal_trial.patch``) was run through it with ``make metal-trial`` and the partition
was signed off after it. The trial clears the top bit of the transmit map request's timer while no
request waits. The timer is read only while a request waits, so the ports do not change, and the
bench passed on the trial RTL in the simulator (10 of 10 runs) and in sign-off. The trial is no
function of the block and is not released.

The base was the first build of commit ``d624252`` in its own build folder (``make gds`` at 4
threads, 4 minutes 41 s for both levels). Its clock trees are the ones that release 2.0 will change,
so the figures below hold for this base only.

The change
----------

The plan found one register whose next state differs, and built the new function from two nets that
the base already forms, on one spare::

  metal eco: 1 changed points: u_regs.tx_cfg_timer[6]
  metal eco: u_regs.tx_cfg_timer[6]: 14 sources, 117 nets of them alone, old function on _14444_ inverted, _14445_
  metal eco:   new function from existing nets with 1 spare cells
  metal eco: 1 spare cells and 1 moved pins, plan in .../metal_trial_plan/plan.json

The spare ``spare_4_1_nor2_1`` (``NOR2x1``, 7.6 um from the pins that it joins) takes the inverted old
function and ``tx_cfg_waiting``'s output, and the timer bit's data pin moves onto it. Before that
change was chosen, the plan was run on four other candidates that the bench does not see: a condition
ANDed into ``u_rx_status.eb_aligned``, reset values of 1 for ``u_rx_status.training`` and for
``u_tx_path.slot[0]``, and a condition ANDed into the training bit of the core snapshot. Each took two
spares. The first three found no inverted copy of the old function or of the added input in the
base, and the snapshot's bank compares its next word with the held one in both polarities.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - trial
   * - spare cells used
     - 1 (``spare_4_1_nor2_1``)
   * - pins moved
     - 1 (``u_regs.tx_cfg_timer[6]$_DFFE_PP_/D``)
   * - nets rerouted
     - 4 by the stage, 5 by sign-off's frozen check (the spare's tie net too)
   * - router violations
     - 0
   * - slack through the new nets, setup at SS and hold at FF
     - +83.3 ps and +55.5 ps
   * - slack through the existing nets that the patch reads, before and after
     - setup +122.4 to +83.3 ps, hold +32.0 to +37.1 ps
   * - base cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - run time at 4 threads
     - 29 s from the patch to the GDS and the except list (19 s of it for the plan, rewiring, route and
       GDS); about 15 minutes for the partition's whole sign-off

Sign-off
--------

``make metal-trial`` checked the frozen exceptions against the plan (``metal except: PASS 2
exceptions``, and the list short of one failed as it must), proved the layout equal to the trial RTL
(``Verdict: EQUIVALENT (exit 0)``) and ran the whole partition sign-off with
``tests/cases/xdb_slice_metal_trial.toml``. The first run failed only ``record``, since
``runs/signoff.csv`` had no row for the trial. The second, with ``SIGNOFF_ARGS=--record``, wrote the
row and passed::

  PASS  frozen       7 of 7 items passed, 44 s
          note: netlist: frozen.except allows 2 changes
  PASS  equiv        5 of 5 items passed, 54 s
  PASS  lvs          7 of 7 items passed, 77 s
  PASS  rtl          6 of 6 items passed, 376 s
  PASS  slack        30 of 30 items passed, 388 s
  PASS  drc          3 of 3 items passed, 745 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS xdb_slice_metal_trial: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Setup slack is +9.3 ps at SS and hold +9.8 ps at FF (shift mode), the partition's worst paths, which
the trial does not touch. ``lock`` was not applicable because the build ran outside a checkout with
the locked limits beside it.

The same change was also put through the stage's path for a real change (``make metal`` with the
patch in place of ``eco/``), which built the partition's views, the top's GDS merged with the new
partition and ``build/released``. On it ``make metal-except-list`` filled an empty except list,
``make metal-except``, ``make top-unchanged`` (and its moved copy, which failed as it must) and ``make
equivalence-metal`` passed, and the scan shift and reset checks of the released partition passed. The
top's sign-off after the ECO was not run.

A second base
-------------

The trial was then run once more, in a scratch clone of commit ``904fdf4``, which carries the first
clock-tree changes of release 2.0, with these changes merged in (``make gds``, ``make
metal-trial-except-list`` and ``make metal-trial`` at 4 threads, 21 minutes in all). The plan took the
same spare and moved the same pin, so the except list came out unchanged, and the sign-off passed
again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base of ``d624252``
     - base of ``904fdf4``
     - release base
   * - slack through the new nets, setup and hold
     - +83.3 ps, +55.5 ps
     - +159.2 ps, +58.5 ps
     - +159.2 ps, +58.5 ps
   * - nets rerouted (sign-off), router violations
     - 5, 0
     - 5, 0
     - 5, 0
   * - partition setup at SS, hold at FF
     - +9.3 ps, +9.8 ps
     - +12.7 ps, +12.5 ps
     - +12.7 ps, +12.5 ps
   * - cell area, wire length, power
     - 2,769.9 um2, 108,274 um, 6.473 mW
     - 2,784.9 um2, 107,978 um, 6.552 mW
     - as on ``904fdf4``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Every recorded figure of the second run lies within the record check's 2% of the first, so the
committed row would stand for it too.

The third run was ``make metal-trial`` on the release run's own build, after its sign-off and
hand-off (clone of ``22bd467``, 8 threads, 01:09 to 01:18 UTC on 2026-12-22). The plan found 135 free
spare logic cells and took the same spare and the same pin, and the partition's sign-off with
``[frozen]`` on the release base's DEF passed 29 checks: frozen 7 of 7 (``frozen.except allows 2
changes``, no base layer, pin, pin order, outline, clock-tree or netlist change beyond them), and
record 20 of 20 against the committed row. The trial is not released, and the released block is the
base.

What stays open
---------------

The except list of ``tests/cases/xdb_slice_metal_trial.toml`` and the trial's row in
``runs/signoff.csv`` hold for the release base. After a new base, run ``make metal-trial-except-list``
and then ``make metal-trial SIGNOFF_ARGS=--record``.
