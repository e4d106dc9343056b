First placement of both levels
==============================

Both levels were synthesized, floorplanned, scan-swapped, stitched and placed
at the slow corner with the constraints of both modes, 5% OCV and 30 ps of
setup uncertainty.

Top, first run
--------------

The first top placement missed setup by 297 ps. The worst path ran from
``u_rxbuf.read_pending_bank`` to the enables of slice 0's clock gates through
about 700 ps of weak buffers, which the flow had left unrepaired because no
setup repair ran at placement. A repair step after global placement
(``flow/place_repair.tcl``) removed it.

Top, second run
---------------

The worst path is now a Gray pointer bit, from
``u_slice_3/eb_wr_ptr_gray[1]`` to
``u_align.g_module[3].u_pointer_sync.stage1[1]``, against its 200 ps bound:
98 ps inside the partition's view and 60 ps of wire in the top, as the
synchronizers are not held next to their partition's pins. The partition
views were written from the placed partition with ideal clocks, so the figure
changes once views with a clock tree exist.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells placed
     - area (um2)
     - worst setup (ps)
     - total (ps)
   * - top
     - first
     - not recorded
     - not recorded
     - -297
     - not recorded
   * - top
     - with placement repair
     - 30,588
     - 4,354
     - -4.8
     - -4.8
   * - partition
     - first
     - 16,570
     - 2,703
     - +3.1
     - 0

The floorplan checks (``flow/check_floorplan.py``) pass on both levels:
utilization 58.2% in the partition and 52.6% at the top, channels of
10.37 um, and a top outline of 387.1 x 164.2 um (2.36:1).
