Flat timing on the routed layouts of 4e9a067
============================================

``make flat-timing`` timed the routed top of commit ``4e9a067`` with its four partitions, first in
OpenROAD as the script did until then, and then in the router's timer after the fix below. Both runs
read the same netlists, parasitics and constraints.

Cause
-----

The first run passed but counted 2,358 drivers without parasitics and 1,249 that were annotated only
in part. Besides the harmless ones (unused full-adder and SRAM outputs), the list held every driver
of a partition output (``u_slice_k/outputN/Y`` and the hold buffers before the pins, 1,272 in all)
and, as partial drivers, the top's buffers into the partitions, whose loads ``u_slice_k/inputN/A``
were missing. Names were not the cause: each of the 654 partition ports has its net in the
partition's file, and each pin of the four instances is on a net of the top's file.

A net that crosses a partition pin is one net of the flat design with a piece in each file. In
OpenROAD's hierarchical link such a net is also a module net inside the partition (the driver
``u_slice_3/output648/Y`` is on ``alvar_xdb/xdb_slice_u_slice_3/rx_slice_data[99]`` as well as on the
top's ``_06625_``). Only the top's piece, which ends at the pin, reaches the delay calculator, and the
partition's piece, read with ``read_spef -path u_slice_k``, is lost. The reading order makes no
difference. The router's timer joins the two pieces at the pin: on the same net it finds 1.004 fF of
wire, which is the partition's 0.560 fF and the top's 0.444 fF.

::

  OpenROAD:      Found 2358 unannotated drivers.  Found 1249 partially unannotated drivers.
  router timer:  Found 1086 unannotated drivers.  Found 0 partially unannotated drivers.

On the partition alone, where no net crosses a pin, the two timers agree within 5 ps: setup WNS is
12.59 ps in the router's timer and 12.62 ps in OpenROAD, and hold WNS 20.28 and 23.77 ps.

Fix
---

``make flat-timing`` now runs the sessions in the router's timer, which takes 17 s for all four
against about 13 minutes in OpenROAD. The script fails on any driver with a load that has no
parasitics, and excuses drivers without a load and tie cells by count. Since the router's timer counts
a driver as annotated when only the top's piece of its net is there, the script also checks before the
sessions that every partition port has its net in both files.

With every wire in place, ``core_rst_n`` into ``u_slice_3/u_core_reset`` read -37.5 ps against the
top's 500 ps bound. That bound is the top's half of the period up to the partition pin, and the
partition's constraints give the other half from there. Flat, a raw reset into a partition is now
bounded by the whole period, and the path keeps 462.5 ps.

A second func SS session leaves the pointer register's output net
(``u_eb_store.wr_ptr_gray[0]$_DFFE_PP_/QN``) and the net of the pin ``eb_wr_ptr_gray[1]`` out of the
partition's file and must fail:

::

  flat: FAIL 1 partition pins lack a piece of their net, such as
  flat:   eb_wr_ptr_gray[1] has no net in the partition's file
  flat: FAIL func SS: 4 drivers with loads lack parasitics, such as
  flat:   u_slice_0/u_eb_store.wr_ptr_gray[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L, 1 loads)
    func  SS           16.24        0.00     28.35       0.00  setup PASS, parasitics FAIL

Results
-------

.. list-table:: Before and after, in ps
   :header-rows: 1

   * - session
     - before, OpenROAD: setup / hold WNS
     - after, router's timer: setup / hold WNS
     - after: result
   * - func SS
     - 1.13 / 19.19
     - 16.24 / 28.35
     - setup passes
   * - func FF
     - 131.37 / 5.82
     - 121.73 / 9.37
     - hold passes
   * - shift SS
     - 5,340.10 / 44.83
     - 5,291.25 / -8.51
     - setup passes
   * - shift FF
     - 6,176.73 / 17.28
     - 6,146.53 / -18.62
     - hold fails (TNS -2,281.93)
   * - drivers excused
     - none checked
     - 1,082 without a load, 4 tie cells
     - parasitics pass
   * - core_clk skew SS / FF
     - 30.4 / 23.7
     - 33.8 / 25.6
     - passes

The worst paths of the new run:

::

  func SS setup   16.2  u_align.g_module[0].u_pointer_sync.sync_out[3]$_DFF_P_/QN -> u_slice_3/u_rx_check.skip_ok$_SDFF_PP0_/D
  func FF hold     9.4  ring_in_data[10] -> u_slice_0/u_regs.g_override[1].u_bank.q[8]$_DFF_P_/D
  shift FF hold  -18.6  u_egress.egress_ready$_DFF_P_ -> egress_ready (output port clocked by scan_clk)
  shift FF hold  -17.9  u_rxbuf.g_slice[1].u_head.q[61]$_DFF_P_ -> ingress_data[157]

What failed
-----------

Shift-mode hold fails at 268 outputs at FF (267 bits of ``ingress_data`` and ``egress_ready``) and
at 29 bits of ``ingress_data`` at SS. The output budget counts from the mean ``scan_clk`` arrival.
Flat, that mean takes in the partitions' registers, and the reference register
(``u_slice_0/u_regs.u_rx_snap_req_sync.sync_out``) sees ``scan_clk`` at 351.3 ps at FF, while
``u_egress.egress_ready`` sees it at 269.5 ps. The OpenROAD run passed these ends because its timer
stops the rising edge of ``scan_clk`` at the clock gates in the shift mode, which moves the mean. The
top's own timing takes the mean over its own registers, so whether the flat budget or the top's is
the one to hold is a question for the constraints, and it is not changed here.

Unchecked: crosstalk, and the TT corner.

Run on the layouts of f800968
-----------------------------

``make flat-timing`` timed the layouts of commit ``f800968`` with the script as above. The top was
rebuilt, and the partition is the one of ``4e9a067``. Every net with a load is annotated, and each
session excuses 1,079 drivers without a load and 4 tie cells. Functional setup and hold pass. Shift-mode
hold still fails on the top's outputs, now on fewer ends but by 2.6 ps more at FF.

.. list-table:: 4e9a067 and f800968, in ps
   :header-rows: 1

   * - session
     - 4e9a067: setup / hold WNS
     - f800968: setup / hold WNS
     - f800968: result
   * - func SS
     - 16.24 / 28.35
     - 16.19 / 35.02
     - setup passes
   * - func FF
     - 121.73 / 9.37
     - 111.47 / 12.29
     - hold passes
   * - shift SS
     - 5,291.25 / -8.51, 29 outputs
     - 5,316.36 / -4.91, 9 outputs (TNS -23.20)
     - setup passes
   * - shift FF
     - 6,146.53 / -18.62, 268 outputs
     - 6,168.53 / -21.19, 176 outputs (TNS -848.68)
     - hold fails
   * - core_clk skew SS / FF
     - 33.8 / 25.6
     - 45.2 / 34.8
     - passes, latest register 574.7 ps at SS

The report keeps the 20 worst paths of each session, so the failing ends were counted in a repeat of
the two shift sessions that lists every end with negative slack. It gave the same WNS and TNS. At FF
the 176 ends are 174 bits of ``ingress_data``, ``egress_ready`` and ``ingress_valid``, and at SS they
are 8 bits of ``ingress_data`` and ``egress_ready``.

The worst shift path at FF (``worst_hold.rpt``)::

  Startpoint: u_egress.egress_ready$_DFF_P_
  Endpoint: egress_ready (output port clocked by scan_clk)
                        278.4  278.4   clock network delay (propagated)
                  17.1    0.6  346.0 v egress_ready (out)
                        362.0  362.0   clock network delay (propagated)
                               367.2 ^ u_slice_3/u_rx_check.g_pair[4].u_bank.q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -21.2   slack (VIOLATED)

Other worst paths of the run::

  func SS setup   16.2  ingress_ready -> u_rxbuf.backing_count[1]$_DFF_P_/D
  func SS setup   23.7  u_align.g_module[0].u_pointer_sync.sync_out[1]$_DFF_P_/QN -> u_slice_3/u_rx_check.skip_ok$_SDFF_PP0_/D
  func FF hold    12.3  u_slice_0/u_eb_store.g_entry[7].stored[21]$_DFF_P_/QN -> u_slice_0/u_eb_store.g_entry[10].stored[16]$_DFF_P_/SI
  shift SS hold   -4.9  u_egress.egress_ready$_DFF_P_ -> egress_ready (required from u_ring.u_node.u_word.q[5]$_DFF_P_ at 672.7 ps)

The cause is the one found on ``4e9a067``: the output budget counts from the mean ``scan_clk`` arrival,
which in the flat run takes in the partitions' registers. Its reference register sees ``scan_clk`` at
362.0 ps at FF, while the top's registers launch at about 278 ps. The top's own sign-off counts from
its own registers and passes. The miss stands in ``signoff/pending``, and balancing ``scan_clk``
across the levels is the next step.

Not checked: the second run of ``make flat-timing``, without the pointer nets, since make stopped at
the failing report; crosstalk; the TT corner.
