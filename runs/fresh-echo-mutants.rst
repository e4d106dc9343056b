Mutants of the fresh echo
=========================

Three mutants of the training logic survived every run of the top-level bench after the fresh echo
went into the RTL. Two of them change only the fresh echo (bit [23]) of the TRAIN flit that the
design builds after its switch to UP: ``fresh_echo_kept`` loaded with 0 at the switch, and the field
taken from ``partner_fresh`` in UP as well, which is cleared at the switch. The partner reads that flit
while it finishes its own last frame or is already up, and no rule of its own depends on it. The third
counts the partner's aligned and up flags without comparing their session echo. In most retrains the
partner sees the design's new session and echoes it before the design has aligned again, about 180
cycles after its START. Where an old echo did reach a design in READY, in the quick retrains of
``core_reset_after_up_flag``, both ends still came up together and lost no word, and no check
compared the design's way into GOING_UP with what the partner had sent.

The link chapter gives both rules that these mutants break. The design latches the partner's fresh
flag until its own link-up and sends it back as the fresh echo, so the field holds in every TRAIN flit
of a training from the first one that carries it, the flit built after the switch included. And READY
leads to GOING_UP only on an aligned flag whose echo equals the design's own session. The partner die
of the bench now checks both on the design's TRAIN flits ("Testbench runs" in the project checks):

* the fresh echo may not fall inside an unbroken run of the design's frame words at consecutive slots
  of the partner's count;
* the design's first up flag of a training must arrive at least the shortest channel round trip
  after the slot in which the partner first sent its aligned flag with that training's echo, with the
  fresh echo as well while the design is fresh.

The run ``retrain`` gained a case that puts a design in READY against an old echo. The partner is
retrained from UP, and once it has aligned again the design's words to it fail on module 1 and the
design is retrained through ``LINK_CONTROL``. The partner, seeing no good flit of the new training,
keeps its aligned flag with the old echo, and the design must stay in READY for the 200 cycles that
follow its alignment. A new run would have been the thirteenth, and sign-off takes twelve at most,
so the case stands in ``retrain``.

Runs
----

``make mutant-tests`` passed every run of both benches on ``rtl/`` and then failed each mutant in
the run named for it:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - patch
     - run
     - first failure
   * - ``fresh_echo_kept_zero``
     - ``retrain``
     - at 431 ns, the TRAIN flit in slot 319 drops the fresh echo that its training has sent
   * - ``fresh_echo_in_up``
     - ``retrain``
     - the same, at the same flit
   * - ``flags_without_session_echo``
     - ``retrain``
     - at 12,585 ns, the up flag in session 1 while the partner still echoed session 0, and at
       12,800 ns at the partner, the up flag before it sent its aligned flag with that echo

The two fresh echo mutants fail at the first link-up of every run, 12 of 12. The flag mutant also
fails ``core_reset_after_up_flag``, where a first up flag came back 145 slots after the partner's
aligned flag against a round trip of 147, and passes the other runs. On the unchanged RTL the
smallest margin of the up flag check over all runs is 16 slots, in ``core_reset_after_up_flag``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - before
     - after
   * - mutants of the fresh echo that survive every run
     - 3
     - 0
   * - runs of the top-level bench
     - 12
     - 12
   * - core cycles of ``retrain``
     - 16,800
     - 18,900
   * - sign-off's bench of the top, all runs in Verilator
     - 39.8 s
     - 38.1 s
   * - sign-off's bench check of the top, build included
     - 53 s
     - 50 s

The Verilator times were taken on a shared machine with the runs in parallel and vary by a few
seconds between two runs of the same bench. ``retrain`` alone went from 2.6 to 3.2 s. ``make
mutant-tests`` takes about 22 s with the three new mutants.

Sign-off's coverage and mutant checks of the top on this bench, run with ``--only coverage,mutants``
on 4 cores, both pass::

  PASS  coverage     3 of 3 items passed, 102 s
  PASS  mutants      2 of 2 items passed, 555 s
        note: survivor 108 (control): rtl/xdb_link_rx.sv:117: u_link.u_rx.rx_incoming[7] inverted in
        'end else if (link_up_pulse) begin', in the logic of u_link.u_rx.rx_incoming

Lines reach 99.4% and branches 98.2%, and 30 of 30 mutants and 16 of 20 control mutants are caught.
The control survivors are 102, 104 and 105, as in release 2.0, and 108 of this RTL's draw. Mutant 108
flips a bit of ``rx_incoming`` in the cycle of a link-up. Planted by hand in a copy of ``rtl/``, it
passes all 12 runs of this bench and of the bench before these checks, because the opening REPLAY
sets ``rx_incoming`` before any sequenced flit is checked against it.

What was not checked
--------------------

The partner does not check that the fresh echo rises only after it has sent its own fresh flag, nor
the design's switch from GOING_UP to UP on the up flag or a normal flit. The up flag check forgets the
partner's aligned flags of a session only when it sees the design train in another session, so a
design that is core reset twice in session 0 within a round trip could meet an old flag of the same
session with the fresh echo; no run does that.
