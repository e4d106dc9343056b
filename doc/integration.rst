==========================
Alvar-XDB chip integration
==========================

Alvar-XDB is placed beside the die-to-die PHY, with its four link partitions
in a row along its south edge, each above the PHY module that it serves. The
PHY deserializes eight bits per lane and forwards one receive clock per
module. The block sends transmit words back on ``core_clk``, which is also the
PHY's transmit word clock. This chapter gives what the chip must provide so
that the block's own timing holds once it is placed. The port list and
budgets are in "Alvar-XDB interface".


Constraints
===========

The block is timed in two modes, each with its own SDC in
``flow/constraints``. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - SDC
     - case analysis
   * - func
     - ``alvar_xdb_func.sdc``
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0
   * - shift
     - ``alvar_xdb_shift.sdc``
     - ``test_mode`` and ``scan_en`` at 1, resets at 1, functional clocks at 0

Port budgets count from the mean clock arrival at the block's registers, so
the SDC must be read again once the clock tree is built. Set the environment
variable ``TIMING_VIEW=1`` to read the same files without their
``set_driving_cell`` lines, as you must when you write timing models, because
a driving cell on a clock port would be counted into every arc of the model.


PHY clocking
============

The PHY is given as a timing view in ``views/xdb_phy_slow.lib``,
``views/xdb_phy_typical.lib`` and ``views/xdb_phy_fast.lib`` (cell
``xdb_phy``), one file for each ASAP7 corner. The files are written by
``views/phy_view.py``. Change the script and run it again rather than editing
a view::

    python3 views/phy_view.py

The view shows the PHY's pins as the block sees them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - PHY pin
     - dir
     - reference
     - timing
   * - ``rx_clk_0`` to ``rx_clk_3``
     - out
     - own pin
     - forwarded receive clock, 0.9997 ns at the fastest
   * - ``phy_rx_data_N[143:0]``
     - out
     - ``rx_clk_N`` at the PHY pin
     - launched 350 ps after the rising edge
   * - ``core_clk``
     - in
     - own pin
     - transmit word clock, 1.000 ns
   * - ``phy_tx_data_N[143:0]``
     - in
     - ``core_clk`` at the PHY pin
     - setup 350 ps, hold 0 ps

Receive timing counts from the PHY pins, so you create each receive clock on
the ``rx_clk_N`` pin of the PHY and wire it straight to the block's
``rx_clk_N`` port. Keep that wire short and matched to the data of its module,
because the partition's capture registers see the clock through at most
350 ps of their own tree and must do so before the next word arrives.

Transmit timing counts from the mean arrival of ``core_clk`` at the block's
registers, which is held near 600 ps from the block's ``core_clk`` pin. The PHY
samples the transmit words on its own ``core_clk`` pin, and no clock is
forwarded with them.

.. note::

   Chip integration must balance the clock latency at the PHY's ``core_clk``
   pin with the block's ``core_clk`` registers, at the same 600 ps insertion.
   If the PHY took its edge at the root of the chip's tree instead, the
   block's registers would launch about 600 ps after that edge, and the
   transmit words would miss the 350 ps budget.

Both the PHY view and the block's SDC state the same figures. A change to one
of them must be made in both.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its supply pins
are the top level's M7 straps, which run north to south over the whole die,
0.544 um wide, at a pitch of 5.4 um for each net. The top's own grid uses M1,
M2, M5, M6 and M7, and each partition joins it through its M5 straps.

Your M8 straps must cross the block east to west and connect to every M7
strap that they cross, at least along each bump row, with rows no more than
50 um apart. The static drop that sign-off reports for the top (2.0% of the
3% per rail) counts from such crossings at y = 25, 75 and 125 um, taken as
ideal supplies, and includes 4 mW for each active SRAM. The drop in your M8
and M9 grid and in the bumps comes on top of it and is not part of the
block's share.
