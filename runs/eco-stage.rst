Timing ECO stage
================

Each routed level now goes through a timing ECO stage (``make eco-slice``, ``make eco-top``,
``flow/eco.tcl``) before its views, sign-off or measurements read it. The stage reads the route stage's
``6_1_fill.odb`` at both corners with parasitics extracted from the routed wires, and repairs only when
an endpoint falls below the margins (10 ps setup, 5 ps hold, in ``flow/eco.mk``): sizing and buffering
with unchanged cells locked, wires destroyed on every net whose pins changed or moved, incremental
global routing and detailed routing, fill and supply connection. It writes its own database as the
flow variant ``eco`` and, when it changed something, publishes ``6_final.*`` from it over the level's
final files. When nothing is below the margins it changes nothing and the route stage's files stand.
A rerun always starts from the route stage's own database.

Trial on the layouts of ``f800968``
-----------------------------------

The stage was tried on a copy of the routed levels of ``f800968`` before it joined the flow.

.. list-table::
   :header-rows: 1

   * - run
     - before, setup / hold
     - after, setup / hold
     - cells changed
     - router violations
     - time
   * - top, setup margin 20 ps
     - 7.7 / 14.3 ps
     - 11.1 / 14.3 ps
     - 2 resized
     - 0
     - 65 s
   * - top, setup margin 0
     - 7.7 / 14.3 ps
     - unchanged
     - 0
     - none
     - 44 s
   * - partition, default margins
     - 12.6 / 12.1 ps
     - unchanged
     - 0
     - none
     - 6 s
   * - top, hold margin 20 ps
     - hold 14.3 ps
     - hold 25.3 ps, setup 8.1 ps
     - 4,222 added, 791 resized
     - 0
     - 16 s

Figures before and after are the stage's own, from extracted wires. At the 20 ps setup margin the
repair resized two synchronizer second stages (``SDFHx1`` to ``SDFHx4``) and rerouted ten nets; the
sign-off command's ``--only slack,electrical`` run on the result then gave func setup +9.2 ps at SS
against +5.9 ps before, hold unchanged. The repair could not reach the 20 ps margin: the late paths
already use low-threshold logic, and without freeing the scan flops for sizing it changed nothing at
any setting tried.

Not checked: the retry after a pin without access (DRT-1231), which never occurred; the count of
violations left, which has not been seen to fail on a bad input; shift mode, which the stage times but
does not repair.
