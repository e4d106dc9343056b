Top-level bench in the team's simulator
=======================================

The sign-off command runs the top-level bench in Verilator, where all ten runs passed. Run in the
team's simulator (``tools/sim.sh``) on the same sources at ``76c26a7``, five of the ten failed, with
every seed, thread count and four-state option that was tried:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - team's simulator, before
     - team's simulator, after
   * - workload, idle, ppm_slow, credits
     - pass
     - fail: ``ERROR largest ack latency 26 cycles``
     - pass
   * - ppm_fast
     - pass
     - fail: ``ERROR link not up 6000 cycles after reset (partner state 2)``
     - pass
   * - errors, repair, resets, retrain, ring
     - pass
     - pass
     - pass

Cause
-----

No bench source set a time unit, so each simulator took its own default. Sign-off passes
``--timescale 1ns/1ps`` to Verilator; the team's simulator takes 1 ns with a precision of 1 ns, which
a two-line case with ``$printtimescale`` showed. The bench's clock generator waits
``#(real'(next_ps - now_ps) * 1ps)``, so every 500 ps half period rounded to 1 ns and ``core_clk`` ran
at 2 ns. The ack latency, which the bench divides by ``period_ns``, then read 26 cycles against its
limit of 16. In ``ppm_fast`` the partner's half period of 499.85 ps sometimes rounded to 0 ns, and the
receive clocks took a zero-width pulse about every 17 ns (1,177 in 20 us, against none after the fix),
so training never finished.

Races at clock edges and unknown values that two-state simulation hides were ruled out: stimulus is
driven on the falling edge, results do not depend on seed or thread count, and a temporary monitor
found no unknown value on any DUT port after reset in any run. The standard leaves the default time
unit to the tool, so this is not a fault of either simulator.

Fix
---

Every bench module declares ``timeunit 1ns`` and ``timeprecision 1ps``. No check changed. Verilator's
logs of all ten runs are unchanged, and the team's simulator now passes all ten. ``make bench-sim``
runs them (about 20 s) and judges each run by its ``BENCH PASS`` or ``BENCH FAIL`` line, because the
simulator exits 0 after a bench that prints ``BENCH FAIL``; a run without a verdict fails, and a run
name that the bench does not know must fail. ``make signoff`` and ``make test`` run it.
