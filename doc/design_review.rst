Design review
=============

Before any design work the plan was reviewed by reviewers who had only the
requirements and the plan. Each worked concrete cases through it to find
faults they could show, and the plan was then fixed. Rows R1 to R19 are their
findings. Rows C1 to C5 are further failing cases of the detailed design,
worked through in the same way. Rows D1 to D3 cover later changes to the
design and a fault found by the testbench, reviewed the same way. Rows E1 to
E4 are the review of the change of release 1.2 (unused transmit spares repeat
logical lane 15) and of its plan as a metal-only ECO on spare cells, by a
reviewer who had no part in either. Rows E5 and E6 are failing cases found
while the ECO was built and measured. Rows F1 to F6 are the review of the
change of release 1.3 (the capture bank of the receive spares is held while
the receive map leaves it unread) and of its plan, by another reviewer who
had no part in it. Rows G1 to G12 are the review of release 2.0's plan for
the clock trees, read against the specification and both modes' constraints
by a reviewer who had no part in it, with the first build of release 2.0.

The last column names the test or run that covers each row. Testbench runs
are named as the testbench takes them (``+test=NAME``), and their results are
those of the latest bench run at both levels, in which every run passes. A
figure from a layout names the build it came from; the project's own checks
are described in "Alvar-XDB project checks".

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 32 28

   * - case
     - failing case
     - severity
     - fix as built, or reason for none
     - test or run
   * - R1
     - With the latest module held at fill 4 of 8 and a module skew of 4
       words, the earliest module needs 9 entries and is overwritten
       silently. At depth 12 the ack takes 17 to 19 cycles.
     - high
     - The read control holds the latest module at the lowest safe fill. It
       reads when that module's next word is visible, inserts a bubble
       otherwise, and drops a SKIP only at a visible fill of two or more.
       The read is decided and sampled in one cycle (D1), and the depth is
       12. The tolerance is ``EB_DEPTH - 3.94`` words, 8 whole words
       (specification, "Skew tolerance").
     - ``model/eb_cycle_model.py``, PASS at depths 6, 8 and 12;
       ``tests/eb``, 90 of 90 pass at ``EB_DEPTH - 4``; workload, ppm_fast
       and ppm_slow at module skew 7.75 words, largest ack latency 13
       cycles in workload
   * - R2
     - A SKIP flag read in cycle c reaches the partitions in c+2, so the drop
       removes the wrong DATA flit and every later flit shifts silently, about
       once per 1,700 cycles at 600 ppm.
     - high
     - SKIP slots are fixed by the slot count, so no flag is needed. The top
       synchronizes all four pointers beside the read control and drives one
       read address. Each partition checks its own SKIP slice.
     - ppm_fast (+300 ppm, SKIP drops) and ppm_slow (-300 ppm, bubbles),
       data checked end to end; errors, with a corrupted SKIP slice in one module each way
   * - R3
     - A receive reset of one module in mid-traffic returns stale, then
       shifted entries with good CRCs, and mixed flits reach ingress. An
       overrun does the same.
     - high
     - The CRC covers the low four bits of the slot number and is checked
       after the buffer. A receive reset, a fill fault or a SKIP slot without
       a SKIP takes the link to training.
     - resets (passes in the sign-off bench of both levels, run of release
       1.0.1): each receive reset alone in mid-traffic comes back without
       loss, the link up 435 to 453 cycles after each, and a step of one
       module's delay by a word and back retrains in one training each (682
       and 1,248 cycles); ``tests/xcheck`` (every control output known after
       each reset alone: pass on the routed partition, 10 outputs, and the
       routed top, 7 outputs, layouts of ``314b0cc``)
   * - R4
     - After a core reset of one end the partner NAKs every TRAIN frame and
       never trains. If forced up, the fresh end takes 512 credits into a
       buffer that still holds entries.
     - high
     - TRAIN frames that arrive while up start training. TRAIN carries the
       fresh flag and the free receive-buffer entries. Without a fresh end
       both ends resume by replay, and with one both restart the sequence and
       take the advertised credit. Every link-up opens with a REPLAY.
     - ``model/link_messages.m`` (retraining and core reset); ``tests/link``
       (retrain of one end in mid-traffic); retrain (partner core reset,
       retrains at either end while the other comes up); resets (core reset
       with the partner's ingress stalled, within the failing run)
   * - R5
     - A lost REPLAY makes the NAK repeat and the no-progress timer fire
       together. Two replays start and up to 16 flits are delivered twice
       with their credits.
     - high
     - REPLAY(S) sets the receive count in every state, and lower flits are
       dropped with their credits. A replay restarts the timer, and a NAK for
       the same S within the guard time is ignored.
     - ``model/link_messages.m`` and ``model/link_pipeline.m``
       (``make model``); errors (a lost NAK and a lost REPLAY each way)
   * - R6
     - Both ingress pipelines stall, both ends reach zero credit and both
       egress pipelines are full, so both ends send IDLE for ever after the
       stall ends.
     - high
     - A CREDIT flit goes whenever credits are owed and no DATA can go, and it
       needs neither an entry nor a credit.
     - ``model/link_messages.m`` (liveness); credits; ``tests/link``
       (ingress stall until the buffer is full)
   * - R7
     - A ring reset clears the repair map while a lane is repaired, and every
       flit then fails its CRC. A live map write switches lanes within a
       flit.
     - medium
     - A ring reset clears only the ring side. The data path keeps its own
       copies and loads them only at its training start.
     - repair (a map written in mid-traffic waits for the next training);
       resets (ring reset alone in mid-traffic, then a retrain that must keep
       the repaired lanes): both pass in the sign-off bench of both levels,
       run of release 1.0.1, and the link comes up in one training 426 cycles
       after the retrain with the repaired lanes kept
   * - R8
     - IDLE flits keep a non-zero CRC and ack, so gating on non-zero never
       gates. Root gates that stop without DATA freeze acks, SKIPs and NAKs
       and cannot drain the receive buffer after backpressure.
     - high
     - Banks are clocked on change. Header, type, flag and control registers
       stay ungated. The root gates cover metadata only, with enables from
       each branch's own work, registered a cycle ahead.
     - idle (only IDLE and SKIP after a burst, non-zero acks, SKIP spacing);
       credits; ``flow/reports/idle_power.py`` on the routed block: 18.9% of
       the workload's standard-cell power (run release-1.1)
   * - R9
     - If the PHY captured on the PLL edge at its own pin, transmit data from
       registers at 600 ps of insertion would miss the 350 ps budget by about
       130 ps.
     - medium
     - No change to the budget. Chip integration clocks the PHY's clock pin
       at the mean arrival of the block's registers, as the PHY timing view
       and the integration notes state.
     - PHY timing view in ``views/``; sign-off port budgets from the mean
       clock arrival, which pass at both levels
   * - R10
     - Maps, offsets, counters and buffer words cross clocks too. A half
       updated map or a counter read mid-increment corrupts data.
     - medium
     - Every crossing is listed with its scheme in the specification under
       "Levels, modes and clocks".
     - sign-off crossing check at both levels (pass);
       ``flow/reports/gray_buses.py`` per bus at SS, TT and FF on the routed
       design (pass, layouts of ``314b0cc``)
   * - R11
     - The SRAM's read data lasts one cycle, so a registered
       ``ingress_ready`` needs three output entries, and a re-read keeps a
       bank busy and overflows the staging register.
     - medium
     - A three-entry ingress output queue and a two-entry egress skid buffer.
       Reads go only into free queue entries and are never repeated. The SRAM
       simulation model writes plainly.
     - workload (1023 flits per 1,024 cycles, then random ``ingress_ready``
       at both ends, no loss); credits
   * - R12
     - Slice 0 holds 96 metadata bits and slices 1 to 3 hold 112. Replay RAMs
       split by bit position would cross slices and columns.
     - low
     - RAM k holds slice k in both buffers.
     - every testbench run, with data checked end to end
   * - R13
     - A testbench that gives the modules different frequencies overflows any
       joint read decision within 7,000 cycles.
     - low
     - The four receive clocks share one frequency and differ in phase.
       Throughput is measured at equal frequencies.
     - ppm_fast and ppm_slow (one offset for all four clocks, four phases)
   * - R14
     - A replayed flit rebuilt with fresh credits loses the credits of the
       lost original.
     - low
     - A replayed flit keeps its stored credits, and only its ack is
       rewritten.
     - errors (all 512 credits back at the end); ``model/link_messages.m``
   * - R15
     - In ``shift`` a chain hop from an ``rx_clk`` flop to a ``core_clk``
       flop misses hold by about 280 ps at SS.
     - medium
     - One chain per clock tree. No chain needs a hop, so the netlists have
       no lock-up latch.
     - ``tests/scan`` (trace and shift of every chain, one tree per chain,
       on both routed levels); sign-off shift-mode hold at SS and FF at both
       levels (pass); ``flow/reports/flat_timing.py``, shift-mode hold over
       both levels at FF, +5.3 ps on the top's outputs with the ``scan_clk``
       trees balanced (pass, layouts of ``314b0cc``)
   * - R16
     - The typical-only SRAM view keeps 50 ps of hold at FF, so each of the
       12 x 138 SRAM inputs may need hold buffers, 5,000 to 8,000 cells.
     - medium
     - Each SRAM's clock is aimed 20 ps ahead of the mean of its own
       registers, and the hold buffer count is recorded with the cell count.
     - ``flow/reports/clock_tree.py`` in run release-1.1: SRAM clock pins
       -36.2 to +17.1 ps from their registers' mean at SS;
       ``flow/reports/hold_cells.py``, 2,919 hold repair cells at the top,
       1,312 of them at SRAM inputs, and 157 in each partition; sign-off
       hold at FF at the top, which passes
   * - R17
     - SRAM pairs on a 102.5 um pitch leave rows under 14 um, which get no
       taps, and port-buffer rows can fall inside a macro halo.
     - medium
     - Every row segment between SRAMs is at least 16 um or blocked, and the
       south port-buffer strip lies outside every halo.
     - ``flow/check_floorplan.py``; sign-off placement and tap rules at the
       top, which pass
   * - R18
     - Capture registers at 250 ps on a tree with 80 ps of skew can sit more
       than 50 ps from the tree mean and fail the port-register check.
     - low
     - 250 ps is the mean of the whole tree, and the capture registers sit
       within 50 ps of it.
     - sign-off clock check at the partition (pass);
       ``flow/reports/clock_tree.py`` puts the capture registers 6.7 ps from
       the tree's mean at SS (layouts of ``314b0cc``)
   * - R19
     - 58% before the scan swap reads about 62% after it, and sign-off's own
       figure counts partitions and SRAMs.
     - low
     - The project's script measures utilization after placement, with scan
       flops in, by the stated formula.
     - ``flow/check_floorplan.py``
   * - C1
     - A changed flag made where the egress word enters, and carried with
       it, compares the word with the previous egress word. When an IDLE flit
       lies between two equal words, the second is marked unchanged, and the
       gated bank sends the IDLE's zeros with a good CRC.
     - high
     - Every gated bank is an ``xdb_change_bank``, which compares its next
       word with the word it holds, after the last selection point, so
       the top sends the partitions no changed flag.
     - idle (the last burst word sent again after the idle gap);
       ``tests/link`` (every sixteenth flit repeats the one before)
   * - C2
     - A receive root gate that waits for ``ingress_ready`` stops the output
       queue with its last word inside, or stops reads while credits are
       owed, so a word is stuck or the link deadlocks.
     - high
     - The receive enable has no ``ingress_ready`` term. It runs while a
       DATA flit arrives, a write is staged, a read can be issued or is in
       flight, or the queue holds data.
     - credits (stall, then random ready, then a sink that waits for valid);
       workload (random ``ingress_ready``); idle (ingress held)
   * - C3
     - One lost TRAIN frame hides a core reset of the partner. The other end
       resumes with its old sequence, the fresh end starts at zero, and the
       link hangs.
     - high
     - A fresh end keeps its flag until a good non-TRAIN flit shows the
       partner up. Each end latches the partner's fresh flag until its own
       link-up.
     - ``model/link_messages.m`` (retraining and core reset); retrain
       (partner core reset with its first TRAIN frame lost)
   * - C4
     - Entries freed while the link trains are credited twice, or never,
       after a reset of one end, and the credit loop overflows or runs dry.
     - high
     - The free count is latched when training starts and advertised. Entries
       freed after the latch are counted separately and owed at link-up,
       fresh or not.
     - ``model/link_messages.m``; credits; ``tests/link`` (every credit back
       after a retrain); resets (core reset with the partner's ingress
       stalled, within the failing run)
   * - C5
     - A reset of one domain returns its map copy to the default while a lane
       is repaired, and the link cannot train over the failed lane.
     - high
     - Ring-side maps and overrides have valid bits that only a ring reset
       clears. Every training start reloads the using domain's copy when the
       valid bit is set, and a domain's own reset returns its copy to the
       default, so the next training repairs it again.
     - repair (new maps, fixed lanes, a cleared override); resets (each
       reset alone with repaired lanes both ways)
   * - D1
     - Elastic-buffer read timing. With the read address registered in the
       top, the cycle model gives ``EB_DEPTH - 4.94`` words at a 200 ps Gray
       bus, one word short of ``EB_DEPTH - 4``. At a module skew of
       ``EB_DEPTH - 4`` the earliest module is overwritten at +300 ppm (fill
       ``EB_DEPTH + 1``).
     - high
     - The read control decides from the second synchronizer stage and drives
       ``eb_rd_*`` in that cycle, and each partition samples the entry into
       its output registers at the end of it. The tolerance becomes
       ``EB_DEPTH - 3.94`` words and the ack one cycle shorter. The cost is
       the path from the synchronizers to the partition pins, which synthesis
       puts at about 395 ps of its 400 ps budget.
     - ``model/eb_cycle_model.py`` (PASS, and FAIL with
       ``--registered-address``); ``tests/eb``, 90 of 90 pass, 30 of 90 fail
       at ``EB_DEPTH - 3``, 90 of 90 fail with a read rule that follows the
       earliest module; timing of ``eb_rd_*`` on the routed top, with the
       launching registers clocked about 53 ps early at SS: +28.3 ps of
       setup in the top's sign-off (pass, layouts of ``314b0cc``)
   * - D2
     - Depth 12. A 32-slot training frame is not a whole number of the 24
       pointer states, so two partitions that find markers of different
       frames hold every slot 8 entries apart, and one read address cannot
       serve both. The CRC catches it, but the link fails to train in about
       one training of three at full skew.
     - high
     - After the marker and slot 1 the write side holds until the top's
       first read, then resumes from slot 2 of a later frame, the same frame
       in all four partitions. The training request crosses by a four-phase
       handshake, so any low time of ``eb_train_req`` works.
     - workload, ppm_fast and ppm_slow (module skew 7.75 words, link up after
       one training); retrain (8 link-ups, each after one training)
   * - D3
     - A partition with a repaired receive lane sometimes stays in the word
       delay measurement, with every word delay at 0, until the link's
       4,096-cycle training timeout. The second training comes up.
     - medium
     - The bit search starts while the partner still sends flits, and the
       last data byte before its ZERO words can read as the pattern at a
       wrong slip. The 64-cycle restart, which covered only the marker wait,
       now also covers the word measurement and restarts the search.
     - resets and repair (the bench counts a link-up that needs a second
       training as an error): 55 of 60 runs over seeds 1 to 6 before the
       fix, 60 of 60 after, and 102 of 102 runs of resets, repair and
       retrain over seeds 7 to 40
   * - E1
     - The signed-off layouts of release 1.1 hold no spare cell, so the ECO
       stage stops on the first spare it looks for, and adding spares means
       a new placement and new base masks, against the plan's claim that the
       change needs neither.
     - high
     - The base of release 1.2 is release 1.1 with spare islands at both
       levels, placed, routed and signed off in full as a new layout. The
       change is then made in the metal layers of that base alone. The
       integration notes, "Changes after sign-off", say so.
     - the base's own sign-off and measurements (record "Release 1.2"),
       then ``make metal`` and sign-off with ``[frozen]`` on that base
   * - E2
     - The change's testbench patch and the fault patch named in the ECO's
       sign-off configuration are missing, so ``make metal-sources`` and
       every target after it stop. The frozen testbench flags every word once
       the spares repeat lane 15, and the package test of the reference
       model reads a constant that only the new RTL has.
     - high
     - ``eco/bench.patch`` checks both spares in every word against the map
       in use, and the partner repeats lane 15 on its own unused spares.
       ``tests/faults/spare_zero.patch`` and ``spare_zero_default.patch``
       put the zero back after a map load and after a reset. The package
       test reads the patched copy's package.
     - ``make test``: the bench at both levels on the released sources, and
       sign-off's faults check, in which each fault fails the bench
   * - E3
     - ``TX_REPAIR`` names lane 16, the link trains, then ``core_rst_n``
       alone. Until the next training start loads the map, the failed lane
       16 carries lane 15's bytes, where the text said a failed lane always
       carries zero.
     - low
     - No change of design. A failed data lane carried its own data in the
       same window in release 1.1, and the partner ignores the lane. The
       specification, the register notes and the interface notes now say
       that a failed lane sends zero from the first map load after a core
       reset.
     - resets (the bench returns its expected map to the default at each
       core reset and checks every spare in every word after it)
   * - E4
     - The plan called the changed paths ``ring_clk`` paths with 5 ns. The
       two ``u_map`` bits and the enable of their bank's clock gate are
       ``core_clk`` paths, and the bank's data starts at ``u_tx_shadow`` under
       the 1 ns bound between the clocks.
     - low
     - The plan's text is corrected, and the ECO stage now extracts the new
       wires, times every path through the new nets at SS and FF and stops if
       one misses its setup or hold.
     - ``make metal``: the stage's own report of the paths through the new
       nets; sign-off of the changed partition (record "Release 1.2")
   * - E5
     - The new RTL synthesized on its own makes other choices in logic that
       the change leaves alone. Sign-off's equivalence of the changed layout
       against it leaves 192 registers of the elastic buffer undecided, and
       120 with the synthesis built like the base's and three times the
       time.
     - medium
     - In release 1.2 sign-off compared the layout with the base's
       synthesized netlist carrying the same patch. The undecided registers
       are bits 112 to 127 of every entry, the CRC syndrome, a parity network
       that synthesis pairs by its timing estimate over the whole partition,
       so that any edit pairs it anew, and the equivalence sweep cannot
       prove two pairings equal. From release 1.3 the new RTL's synthesis
       takes the syndrome's gates from the base's synthesis
       (``flow/held_logic.py``), and sign-off compares the layout with that
       synthesis of the released RTL.
     - sign-off ``equiv`` (3,756 of 3,756 registers) and ``rtl`` of
       ``signoff/xdb_slice_metal.toml``; ``make equivalence-metal``
   * - E6
     - A trained link carrying only IDLE flits. Each unused spare repeats
       logical lane 15, whose byte carries the CRC and changes in every
       flit, so the transmit pin registers of lanes 16 and 17 and the
       capture registers of the same lanes, which the receive map leaves
       unread, clock in every word. The released block's idle share is
       20.02% of the workload's power against the 20% of the specification.
     - medium
     - Release 1.3 holds the capture bank of lanes 16 and 17 while the
       receive map leaves both unread, through the enable of the bank's
       existing clock gate, as a second metal-only ECO. The transmit spares
       keep repeating lane 15.
     - ``make idle-power`` on the released block (records "Release 1.2" and
       "Release 1.3")
   * - F1
     - The cycle-exact claim rests on the bank opening in the cycle of a map
       load. With that term removed, the locked testbench still passes, since
       deskew searches again after every load, but the first word under a
       map that selects a spare is stale.
     - medium
     - ``make capture-proof`` proves the repaired word of release 1.3 equal
       to release 1.2's in every cycle after a receive reset, by induction
       with free inputs, and fails on the change without the map-load term.
       The testbench is locked in this release, so it gets no new check.
     - ``make capture-proof`` in ``make test`` (proof in 4 s, and both
       faults fail it)
   * - F2
     - The plan named a fault that holds the bank while the map reads it,
       but no such fault was in the change.
     - medium
     - ``tests/faults/capture_hold_lane15.patch`` drops logical lane 15's term
       from the read condition and is a sign-off ``[[fault]]``. The
       testbench fails it in the repair, resets and ring runs. Dropping
       lane 14's term cannot be caught at the ports, because every map that
       the ring side builds moves lane 15 onto a spare whenever it moves
       lane 14 onto lane 16.
     - sign-off ``faults`` of ``signoff/xdb_slice_metal.toml``;
       ``make capture-proof``
   * - F3
     - The plan said that the spares are listed as frozen exceptions while
       the configuration listed none, and the frozen check had not run on an
       ECO that moves a clock gate's enable pin.
     - low
     - Sign-off refuses exceptions that match no change, and with the base
       layers, pins, pin order, outline and clock tree kept no item flags a
       rewired spare. The netlist is now kept as well, and the 29 spares of
       both ECOs and the 9 cells whose pins they moved are listed.
       ``make metal-except`` compares the list with the ECO plans and fails
       on a list short of one.
     - sign-off ``frozen`` of ``signoff/xdb_slice_metal.toml``;
       ``make metal-except``
   * - F4
     - The plan called the new enable the old one ANDed with the load
       condition, which would hold the bank in reset.
     - low
     - Only the text was wrong: the RTL and the ECO's enable open in reset.
       The text now says so.
     - ``make metal``: the stage's check of the patched netlist against the
       new one; sign-off ``equiv`` and ``rtl``
   * - F5
     - The plan left out the return from scan shift without a reset, a map
       load whose ring-side map is not valid, and a request that times out.
     - low
     - The plan's table now has these rows. The RTL comment names only the
       normal case, and the specification gives the others.
     - ``make capture-proof`` (free ``test_mode``, reset and map inputs)
   * - F6
     - A picture of the base, which the change does not touch, was
       rewritten by a rebuild in the change.
     - low
     - Left out of the change. The pictures that a release carries are the
       ones that its release run draws.
     - the release run's pictures (record "Release 1.3")
   * - G1
     - Flat shift hold at FF failed at -1.5 ps on the first build, at the
       top's outputs from ``u_rxbuf.g_slice[2].u_head`` to ``ingress_data``.
       Flat timing counts an output from the register nearest the mean over
       both levels, here a partition's, with 2.9 ps of common-path credit.
       The top alone, which the ECO's shift session sees, gives 41.6 ps and
       read +35.8 ps.
     - high
     - The ECO now places the top's registers 15 ps after the partitions' in
       the shift mode at FF instead of 3 ps, which gives the outputs about
       9 ps and the inputs into the top, whose worst held 29 ps flat, as
       much less.
     - ``make flat-timing``, shift FF (record "Release 2.0")
   * - G2
     - The published insertion is timed without the driving cell that the
       block's constraints put on the partition's clock pin, so "6.3 ps
       after the partitions" leaves the top 6 to 9 ps before them on the
       routed block.
     - medium
     - The integration notes now say so. Release 1.1's relation was counted
       the same way, so the relation that met timing there carries over.
     - ``make clock-report``, flat core_clk rows
   * - G3
     - The tree stage aims the partitions 3 ps after the top and the ECO
       aims the top 6.3 ps after the partitions, so the stops judge a tree
       that the ECO then moves by about 9 ps.
     - medium
     - An aim at the ECO's relation gave two partition pins a delay buffer
       and two none, 26 ps apart, so the tree stage keeps its aim. The
       clock-tree report judges the routed block against the limits and the
       release's aims after the ECO.
     - ``make clock-report`` in ``make signoff``
   * - G4
     - No stop guarded the 600 ps limit of the latest register.
     - medium
     - The top's tree stage also stops at 600 ps for a ``core_clk``
       register of either level by its estimate, which read 15 to 27 ps
       later than the extracted wires.
     - ``make clock-stops``; ``make clock-report``
   * - G5
     - The ``rx_clk`` stop judges every register against 330 ps, while the
       specification asks 330 ps of the capture registers alone, so it can
       stop a tree that meets the specification.
     - low
     - Kept: the release aims at 330 ps for the latest register. A stop
       ends the build with the figure that passed the stop.
     - ``make clock-stops``
   * - G6
     - A missing or zero published insertion passed the tree stage and its
       shift session.
     - medium
     - Both now stop with a message, as the ECO did.
     - the tree stage's own check
   * - G7
     - The read decision's early registers can lead the top's mean by more
       than the ECO's 50 ps, since the ECO does not pull their branch back.
     - low
     - The top's skew, which the lead is there to bound, is judged by the
       clock-tree report.
     - ``make clock-report``, top core_clk skew
   * - G8
     - The functional alignment is made at SS alone, and at FF the top sat
       18 to 19 ps before the partitions.
     - low
     - Recorded. Flat hold at FF, which this relation feeds, is judged in
       every release run.
     - ``make flat-timing``, func FF
   * - G9
     - The integration notes kept the old 267 ps and 195 ps rule, the old
       lead of the early registers and release 1.1's clock table, and named
       the wrong pins in the shift row.
     - medium
     - The notes now give release 2.0's rule and figures.
     - reading; the figures of the release run
   * - G10
     - The replays behind the plan had no run record.
     - low
     - The replays and the first builds are in the record of release 2.0.
     - record "Release 2.0"
   * - G11
     - ``make signoff`` and ``make test`` still read the patches that the
       release took into ``rtl/`` and ``tb/``.
     - high
     - The metal ECO stage now reads ``eco/`` and skips itself with no
       patch there, and the continuous integration checks ``rtl/`` and
       ``tb/`` directly.
     - ``make test``; ``make signoff``
   * - G12
     - The top's setup fell to +11.3 ps on the first build, on the enable
       path from ``egress_valid`` into a head-word clock gate.
     - high
     - The tree builder moves each clock gate to the middle of its
       registers, away from the enable logic that placement put beside it.
       The top's clock gates are now held there through global placement.
     - sign-off ``slack`` of the top; ``make flat-timing``
