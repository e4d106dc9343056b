Gray pointer buses on the routed layouts of 4e9a067
===================================================

``make gray-report`` ran on the routed layouts of commit ``4e9a067`` with both levels'
``6_final.spef``, at SS, TT and FF, per bus, at the partition, at the top with the partition's views
and flat.

Cause
-----

The report stopped at every level:

::

  [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.
  gray: FAIL xdb_slice: the timing run ended with code 1
  gray: FAIL alvar_xdb: no path for u_slice_0 bit 0
  gray: FAIL flat: no path for u_slice_0 bit 0

The sessions read the flow's ``6_final.sdc``, whose driving cells name the slow library, so the
partition's TT session stopped. At the top and flat the hold exception on the pointers (the
synchronizers take any value) removed every early path, so the skew had no minimum. On the routed top
the synchronizer of some bits also stands right at the pin, and the script took a delay of 0.0 ps for
an error.

Fix
---

Every session now reads the project's functional constraints of its level. They name the driving
cell without its library, so they load at every corner, and ``TIMING_VIEW`` is not needed. After
reading them the script takes the pointers' hold exception back (``unset_path_exceptions -hold``), so
the early paths are timed. Clocks are propagated on a routed level. A delay of 0.0 ps is accepted.

Results
-------

Every bus passes at every corner. Delay and skew in ps:

.. list-table::
   :header-rows: 1

   * - bus
     - corner
     - partition
     - top
     - flat
   * - ``u_slice_0``
     - SS / TT / FF
     - 107.4 / 73.9 / 55.4, skew 17.7 / 11.8 / 9.1
     - 3.8 / 3.7 / 3.6, skew 2.5 / 2.4 / 2.3
     - 112.0 / 77.4 / 58.0, skew 21.6 / 14.1 / 10.0
   * - ``u_slice_1``
     - SS / TT / FF
     - as above
     - 0.4 / 0.5 / 0.5, skew 0.3 / 0.4 / 0.3
     - 104.5 / 71.8 / 53.5, skew 18.1 / 11.5 / 8.0
   * - ``u_slice_2``
     - SS / TT / FF
     - as above
     - 5.0 / 4.8 / 4.7, skew 5.0 / 4.8 / 4.7
     - 114.6 / 79.3 / 59.6, skew 28.8 / 19.5 / 14.5
   * - ``u_slice_3``
     - SS / TT / FF
     - as above
     - 0.4 / 0.4 / 0.4, skew 0.4 / 0.4 / 0.3
     - 104.5 / 71.7 / 53.4, skew 18.5 / 11.7 / 8.2

Lines of the flat report at SS:

::

  flat, pointer register to synchronizer: u_slice_2
    bit 1: u_slice_2/u_eb_store.wr_ptr_gray[1]$_DFFE_PP_/QN -> u_align.g_module[2].u_pointer_sync.stage1[1]$_DFF_P_/D
    corner      bit 0 max/min     bit 1 max/min     bit 2 max/min     bit 3 max/min     bit 4 max/min    skew   delay  result
    SS          102.4/86.0        114.6/95.8        108.3/90.8        112.8/94.4        102.3/85.8       28.8   114.6  PASS

.. list-table:: Before and after
   :header-rows: 1

   * - level
     - before
     - after
   * - partition
     - SS passes, TT stops at the constraints, FF not run
     - passes at SS, TT and FF
   * - top
     - no early path
     - passes, 5.0 ps at most
   * - flat
     - no early path
     - passes, worst 114.6 ps and 28.8 ps (``u_slice_2``, SS)

The report takes 31 s for the three levels and three corners. The same script on the placed layouts
of the commit gives 142.9 ps and 65.9 ps on ``u_slice_2`` at SS, with ideal clocks and estimated
wires.

Unchecked: crosstalk. The top view measures from the partition pin, because the view hides the
launching register, so only the flat view covers the whole bus.

Run on the layouts of f800968
-----------------------------

``make gray-report`` ran on the layouts of commit ``f800968`` with both levels' ``6_final.spef``, with
the script as above. The partition is the one of ``4e9a067`` and gives the same figures. Every bus
passes at every corner. The rebuilt top placed a repair buffer (``rebuffer10433``) on bit 1 of
``u_slice_2``'s bus between the partition pin and the synchronizer, which adds about 26 ps to that bit.
``u_slice_2`` stays the worst bus, now at 137.1 ps and 51.3 ps of skew flat at SS, 17% of the delay limit
and 34% of the skew limit.

.. list-table:: Flat delay / skew in ps, and the top's share on f800968
   :header-rows: 1

   * - bus
     - corner
     - 4e9a067, flat
     - f800968, flat
     - f800968, top
   * - ``u_slice_0``
     - SS
     - 112.0 / 21.6
     - 111.8 / 21.9
     - 3.8 / 2.9
   * - ``u_slice_1``
     - SS
     - 104.5 / 18.1
     - 105.7 / 19.3
     - 0.5 / 0.4
   * - ``u_slice_2``
     - SS
     - 114.6 / 28.8
     - 137.1 / 51.3
     - 29.4 / 29.4
   * - ``u_slice_3``
     - SS
     - 104.5 / 18.5
     - 105.3 / 19.5
     - 0.7 / 0.6
   * - ``u_slice_2``
     - TT
     - 79.3 / 19.5
     - 95.2 / 35.3
     - 21.4 / 21.4
   * - ``u_slice_2``
     - FF
     - 59.6 / 14.5
     - 71.5 / 26.4
     - 17.1 / 17.0

Lines of the report (``gray_buses.rpt``)::

  top, partition pin to synchronizer: u_slice_2
    corner      bit 0 max/min     bit 1 max/min     bit 2 max/min     bit 3 max/min     bit 4 max/min    skew   delay  result
    SS            0.1/0.0          29.4/27.1          2.6/2.2           3.5/3.1           0.1/0.0        29.4    29.4  PASS

  flat, pointer register to synchronizer: u_slice_2
    SS          102.5/85.9        137.1/117.3       110.0/92.2        112.8/94.4        102.3/85.8       51.3   137.1  PASS
    TT           70.3/60.0         95.2/82.5         75.9/64.7         77.9/66.5         70.1/59.9       35.3    95.2  PASS
    FF           52.2/45.2         71.5/62.8         56.7/49.2         58.3/50.6         52.1/45.1       26.4    71.5  PASS

The late path of that bit at the top, at SS (arrival in ps)::

  u_slice_2/eb_wr_ptr_gray[1]                               420.7
  rebuffer10433/Y                                           449.2
  u_align.g_module[2].u_pointer_sync.stage1[1]$_DFF_P_/D    450.1

Not checked: crosstalk.
