Metal-only ECO of the partition
===============================

Release 1.2 changes the partition's function on the routed base in the metal layers alone: an unused
spare transmit lane repeats logical lane 15. The stage (``make metal``, ``flow/metal_eco.mk``) was
built and tried on the spare-cell bases of the trial builds before the release run. This record
gives what each try showed and what changed after it.

The difference
--------------

The plan (``flow/metal_eco.py``) compares the base's routed netlist with the patched RTL's synthesis
on 4,096 random patterns, with ``scan_en`` and ``test_mode`` low, register by register, and each
register's next state through its bank's clock gate. On the logic of release 1.1 and on every spare
base since, it found the same four registers and no output::

  metal eco: 4 changed points: u_regs.u_tx_shadow.q[33], u_regs.u_tx_shadow.q[34], u_tx_path.u_map.q[32], u_tx_path.u_map.q[35]
  metal eco: u_regs.u_tx_shadow.q[34]: 14 sources, 217 nets of them alone, old function on _11062_ inverted, _13999_
  metal eco: patched base equals the new netlist: exhaustive on each patched function, random on every register and output, and with the patched banks nearly settled
  metal eco: 21 spare cells and 9 moved pins

The first plan built every new function by synthesis from its sources and took 41 cells. A search of
the base's own nets for one- and two-gate forms brought three of the four registers to two cells each
(the base already held lane 16's failed decode, ``_11032_``, and the count of two failed lanes below
it, ``_11057_``), and left 15 cells for lane 17's failed decode, which the base never formed. The
inverted copy of bit 34's old function on the input of its bank's compare-on-change logic is found and
moved too. Without it the bank would keep the old word when only that bit changes, which random
patterns rarely show, so the plan also checks with the banks holding nearly their next word.

Tries on the layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - try
     - result, and the change that followed
   * - rewiring the first spare
     - ``ODB-0370``: the database refuses to disconnect a pin of a dont_touch cell. The layout script
       takes the mark off each used spare and its tie net for the rewiring and puts it back after.
   * - counting a net's pins
     - the script stopped on a list taken for a vector. Fixed in the script.
   * - whole stage on the first spare base
     - 21 spares, 9 moved pins, 30 nets unwired, 0 routing violations; worst slack through the new
       nets +213.7 ps setup and +46.5 ps hold. Cells added, removed, resized or moved: 0.
   * - sign-off ``frozen`` with the metal layers listed under ``layers``
     - 9 of 15 items failed, one for each of M1 to M5 and V1 to V4. The listed layers are held
       unchanged, so a metal ECO lists none. Base layers, pins, pin order, outline and clock tree
       passed.
   * - sign-off ``equiv`` against the new RTL synthesized alone
     - ERROR, 192 of 3,756 registers undecided (the elastic buffer's entries, bits 112 to 127). The
       synthesis makes other choices in logic that the change leaves alone.
   * - the same, synthesized like the base (``-like``), three times sign-off's time
     - ERROR, 120 registers undecided.
   * - the same, against the base's synthesis with the plan's patch
     - PASS in 16 s. The plan now writes that netlist (``build/xdb_slice/metal_plan/patched_synth.v``)
       and sign-off's ``equiv`` reads it. ``rtl`` compares the layout with the new RTL itself, and
       the equivalence checker proves the layout equal to the new RTL.
   * - writing that netlist on the release candidate's base
     - stopped: one patch input, ``net2015``, is a buffer's output that the layout added. The plan
       now maps such a net through the layout's buffers and inverters to the synthesized net.
   * - the top's sign-off with ``[frozen]`` starting at its own final DEF
     - ERROR, start and layout are the same file, and the ECO's goals then had no figure. The top's
       released files are now copies of its base's, compared with the base.

The stage's own report of the paths through the new nets, on the release candidate::

  metal eco: 21 spare cells used, 9 pins moved, 30 nets unwired, 0 emptied nets removed
  metal eco: 0 routing violations after detailed routing
  metal eco: through the changed pins, worst setup slack 174.1 ps, worst hold slack 49.6 ps

What was not tried: a change that needs a spare flop or a new clock-tree branch; the stage stops on
any register whose new cone has more than 16 sources, which a larger change would need another
method for.
