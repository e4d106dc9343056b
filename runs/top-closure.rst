Top closure: read decision, shift inputs and supply grid
========================================================

The first whole sign-off of the top (``runs/top-signoff.rst``, layouts of ``a0427af``) failed on
three items of its own besides the record: setup at SS on the read decision into ``u_slice_3``,
shift-mode hold on the 576 PHY receive inputs, and static drop. Two further builds closed them. Both
levels were rebuilt from synthesis each time with ``make gds``; the partition came out the same in
both (same DEF and GDS), and its whole sign-off passed on the first of them.

Read decision
-------------

The failing paths start at the second stage of module 0's pointer synchronizer in the west of the
block and end at ``u_slice_3/eb_rd_addr`` in the east, through the code compare, the AND over the
four modules and the address multiplexer. The route across the block is already four large buffers,
and the timing view of the partition takes 285 ps of the cycle behind the pin. The router's own
repair, run on the routed database with the scan cells freed, took every step back. The start
registers are scan cells, which stay on the dont-use list so that no repair inserts one, so no repair
had ever resized them.

``flow/register_vt.tcl`` now runs before setup repair at the clock tree stage. It moves each register
that starts a failing path to the LVT cell of its own size, which has the same footprint, and repeats
until no failing path starts at an RVT register. On the routed database of ``a0427af`` the same swap
of 40 registers took the flow's worst slack from -21.5 to +3.8 ps. The partitions' ``core_clk`` pins
now count back from the top's aim (545 ps) rather than from its mean before repair.

::

  u_align.g_module[0].u_pointer_sync.sync_out[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   84.4 ps
  u_align.g_module[0].u_pointer_sync.sync_out[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   61.6 ps

Shift inputs
------------

Each PHY receive bit reaches only the data pin of a capture scan cell and the compare behind its
bank's clock-gate enable. Shifting holds ``scan_en`` and ``test_mode`` high, so neither carries
anything, but the partition's timing views keep the hold arcs of the data pins against ``scan_clk``.
The top's shift constraints now cut the paths from ``phy_rx_data_*``. ``tests/exceptions/shift_inputs.py``
proves the reason on the partition's layout: it follows each bit through 559 cells to its 153
endpoints (144 scan-cell data pins and 9 gate enables), traces each endpoint's ``SE`` pin to its port
through buffers and checks both cells' functions from the kit's Liberty. It fails on a hand-written
bad layout in ``tests/cases``.

Supply grid
-----------

The top's M7 straps were fed at every fourth strap pair in three rows, and the VSS points lay
0.6 um off the VSS straps, so sign-off analysed VDD alone. Three diagnostic runs on the ``a0427af``
layout split the drop of VDD:

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD drop
   * - every fourth M7 strap pair, rows at 25, 75 and 125 um
     - 4.18%
   * - every M7 strap, the same rows
     - 1.96%
   * - every M7 strap, rows 10 um apart
     - 0.70%

So about 2.2 points were in M6 between fed straps, 1.3 in M7 between the rows and 0.7 below M6. The
chip's M8 straps cross every M7 strap, so the feed points now stand on every strap at the three
rows. M6 straps are twice as wide (0.576 um). M7 straps 1.088 um wide broke the kit's M7.W.2 (at most
0.64 um) in 69 places, so they are back at 0.544 um and stand 5.4 um apart instead.

Partition clock pins
--------------------

With the denser grid the top's registers ended at a mean of 573 ps, 28 ps above the 545 ps aim, once
the repairs after the partition branch were done, while the partitions' registers stayed at 540 ps.
The read decision into ``u_slice_3`` then kept +0.9 ps. The partitions' pins now aim 20 ps past the
aim less their published insertion, which gives each branch one more delay buffer, and both levels
meet:

::

  before  core_clk slow over both levels: 530.3 to 585.6 ps, skew 55.3 ps
  after   core_clk slow over both levels: 560.2 to 585.6 ps, skew 25.4 ps

Without the offset the same inputs stopped at global routing with -62.0 ps, with the same figures on
4 threads as on 8.

Results
-------

Sign-off figures of the top. The last column is the whole run with ``--record`` on the layouts of
``f800968``, in which the partition, unchanged since ``4e9a067``, also passed its whole run.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - ``a0427af``
     - ``4e9a067``
     - ``eaa91a4``
     - ``f800968``
   * - setup, func SS
     - -22.5 ps, 4 ends
     - -1.7 ps, 2 ends
     - +0.9 ps
     - +5.9 ps
   * - hold, worst of both modes
     - -137.8 ps (shift SS)
     - +16.7 ps
     - +19.8 ps
     - +9.1 ps (shift FF)
   * - static drop VDD, VSS
     - 4.18%, not analysed
     - 1.53%, 1.44%
     - 1.28%, 1.28%
     - 1.35%, 1.30%
   * - DRC beyond stock blocks
     - none
     - 69 M7.W.2
     - none
     - none
   * - whole run
     - SIGNOFF FAIL
     - SIGNOFF FAIL (slack, ir, drc)
     - slack, ir and drc alone
     - SIGNOFF PASS

The read-decision paths into ``u_slice_3`` remain the top's worst setup paths. Flat timing across
both levels (``make flat-timing``) passes in func, but in shift it misses hold by 21.2 ps at FF on
176 of the top's outputs, because their budget counts from a mean ``scan_clk`` arrival that in the
flat run takes in the partitions' registers, about 84 ps later than the top's launching registers.
That miss is open in ``signoff/pending``.

A further build tried to close it. The partition's view published the mean ``scan_clk`` insertion of
its registers (299.5 ps at SS), and the top's shift session delayed the ``scan_clk`` inputs of its
root muxes until its registers met the partitions' mean (653.7 ps against 663.4 ps at SS, one delay
buffer). Flat timing then passed in both modes (shift hold +7.5 ps at FF and +8.4 ps at SS), and the
top's sign-off slack passed in shift (hold +18.5 ps). The top's layout moved with the new buffer,
though, and its func setup on the read decision into ``u_slice_3`` came out at -0.5 ps, so the build
was not landed. The read decision keeps only a few ps at SS in every build, which is what such a
change has to leave intact.

Excerpt of the two whole runs on the layouts of ``f800968``::

  PASS  slack        36 of 36 items passed, 337 s
  PASS  ir           2 of 2 items passed, 608 s
  PASS  clocks       13 of 13 items passed, 1162 s
  PASS  drc          3 of 3 items passed, 1486 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS xdb_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  figures: setup_slack_ns=0.005935 hold_slack_ns=0.009092 ir_drop_pct=1.355 (top)

Clean run
---------

``make signoff`` on a clean clone of ``ec8e809`` took 52 minutes on 8 threads. It rebuilt both levels
to the same DEF files as the recorded layouts, and both sign-off runs passed, their record checks
included (figures within 2% of ``runs/signoff.csv``). The scan and reset checks, the Gray report, the
clock-tree report, block idle power (18.2%), ack latency and the threshold mix passed; flat timing
failed on the shift-mode hold above.
