Design review
=============

Before any design work the plan was reviewed by reviewers who had only the
requirements and the plan. Each worked concrete cases through it to find
faults they could show, and the plan was then fixed. Rows R1 to R19 are their
findings. Rows C1 to C5 are further failing cases of the detailed design,
worked through in the same way.

Runs are named as the testbench takes them (``+test=NAME``). A run or check
marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With the latest module held at fill 4 of 8 and a module skew of 4
       words, the earliest module needs 9 entries and is overwritten
       silently. At depth 12 the ack takes 17 to 19 cycles.
     - high
     - The read control holds the latest module at the lowest safe fill. It
       reads when that module's next word is visible, inserts a bubble
       otherwise, and drops a SKIP only at a visible fill of two or more. The
       cycle model shows that this rule tolerates ``EB_DEPTH - 5.51`` words
       at an 800 ps Gray bus and ``EB_DEPTH - 4.94`` at the constrained
       200 ps, not ``EB_DEPTH - 4`` (specification, "Skew tolerance"). Open: a depth of 10, or a
       read two words ahead of the pointer, restores 4 words.
     - ``model/eb_cycle_model.py`` (FAIL against ``EB_DEPTH - 4``);
       ``tests/eb`` at depths 6, 8 and 12; ppm_fast, ppm_slow and workload at
       module skew ``EB_DEPTH - 4``
   * - R2
     - A SKIP flag read in cycle c reaches the partitions in c+2, so the drop
       removes the wrong DATA flit and every later flit shifts silently, about
       once per 1,700 cycles at 600 ppm.
     - high
     - SKIP slots are fixed by the slot count, so no flag is needed. The top
       synchronizes all four pointers beside the read control and drives one
       read address. Each partition checks its own SKIP slice.
     - ppm_fast, ppm_slow; errors (a corrupted SKIP slice in one module)
   * - R3
     - A receive reset of one module in mid-traffic returns stale, then
       shifted entries with good CRCs, and mixed flits reach ingress. An
       overrun does the same.
     - high
     - The CRC covers the low four bits of the slot number and is checked
       after the buffer. A receive reset, a fill fault or a SKIP slot without
       a SKIP takes the link to training.
     - resets, each receive reset alone with an access in the first cycle
       after it (planned); retrain, with one module's delay stepped by a word
       (planned)
   * - R4
     - After a core reset of one end the partner NAKs every TRAIN frame and
       never trains. If forced up, the fresh end takes 512 credits into a
       buffer that still holds entries.
     - high
     - TRAIN frames that arrive while up start training. TRAIN carries the
       fresh flag and the free receive-buffer entries. Without a fresh end
       both ends resume by replay, and with one both restart the sequence and
       take the advertised credit.
     - Murphi message model (``model/link_messages.m``); resets, core reset
       of one end with the partner's ingress stalled (planned); retrain
       (planned)
   * - R5
     - A lost REPLAY makes the NAK repeat and the no-progress timer fire
       together. Two replays start and up to 16 flits are delivered twice
       with their credits.
     - high
     - REPLAY(S) sets the receive count in every state, and lower flits are
       dropped with their credits. A replay restarts the timer, and a NAK for
       the same S within the guard time is ignored.
     - Murphi message model; errors (a lost NAK and a lost REPLAY each way)
   * - R6
     - Both ingress pipelines stall, both ends reach zero credit and both
       egress pipelines are full, so both ends send IDLE for ever after the
       stall ends.
     - high
     - A CREDIT flit goes whenever credits are owed and no DATA can go, and it
       needs neither an entry nor a credit.
     - Murphi message model; credits
   * - R7
     - A ring reset clears the repair map while a lane is repaired, and every
       flit then fails its CRC. A live map write switches lanes within a
       flit.
     - medium
     - A ring reset clears only the ring side. The data path keeps its own
       copies and loads them only at its training start.
     - ring, ring reset alone in mid-traffic with a repaired lane and a map
       write in mid-traffic (planned)
   * - R8
     - IDLE flits keep a non-zero CRC and ack, so gating on non-zero never
       gates. Root gates that stop without DATA freeze acks, SKIPs and NAKs
       and cannot drain the receive buffer after backpressure.
     - high
     - Banks are clocked on change. Header, type, flag and control registers
       stay ungated. The root gates cover metadata only, with enables from each
       branch's own work, registered a cycle ahead.
     - idle (acks within 16 cycles, SKIP spacing); credits; idle power against
       workload on the routed design (planned)
   * - R9
     - If the PHY captured on the PLL edge at its own pin, transmit data from
       registers at 600 ps of insertion would miss the 350 ps budget by about
       130 ps.
     - medium
     - No change to the budget. Chip integration balances the PHY's clock pin
       with the block's registers at 600 ps, as the PHY timing view and the
       integration notes state.
     - sign-off port budget from the mean clock arrival, with the PHY timing
       view (planned)
   * - R10
     - Maps, offsets, counters and buffer words cross clocks too. A half
       updated map or a counter read mid-increment corrupts data.
     - medium
     - Every crossing is listed with its scheme in the specification under
       "Levels, modes and clocks".
     - sign-off crossing check at both levels; per-bus Gray pointer report
       (planned)
   * - R11
     - The SRAM's read data lasts one cycle, so a registered
       ``ingress_ready`` needs three output entries, and a re-read keeps a
       bank busy and overflows the staging register.
     - medium
     - A three-entry ingress output queue and a two-entry egress skid buffer.
       Reads go only into free queue entries and are never repeated. The SRAM
       simulation model writes plainly.
     - workload (random ``ingress_ready``, rate and no loss); credits
   * - R12
     - Slice 0 holds 96 metadata bits and slices 1 to 3 hold 112. Replay RAMs
       split by bit position would cross slices and columns.
     - low
     - RAM k holds slice k in both buffers.
     - every bench run, with data checked end to end
   * - R13
     - A bench that gives the modules different frequencies overflows any
       joint read decision within 7,000 cycles.
     - low
     - The four receive clocks share one frequency and differ in phase.
       Throughput is measured at equal frequencies.
     - ppm_fast, ppm_slow (one offset for all four clocks)
   * - R14
     - A replayed flit rebuilt with fresh credits loses the credits of the
       lost original.
     - low
     - A replayed flit keeps its stored credits, and only its ack is
       rewritten.
     - errors
   * - R15
     - In ``shift`` a chain hop from an ``rx_clk`` flop to a ``core_clk``
       flop misses hold by about 280 ps at SS.
     - medium
     - One chain per clock tree, with a lock-up latch at each hop that cannot
       be avoided.
     - shift-mode hold at SS and FF; scan shift simulation through every
       chain (planned)
   * - R16
     - The typical-only SRAM view keeps 50 ps of hold at FF, so each of the
       12 x 138 SRAM inputs may need hold buffers, 5,000 to 8,000 cells.
     - medium
     - Each SRAM's clock is balanced with its own registers, and the hold
       buffer count is recorded with the cell count.
     - hold repair count after the clock tree; fast-corner hold at sign-off
       (planned)
   * - R17
     - SRAM pairs on a 102.5 um pitch leave rows under 14 um, which get no
       taps, and port-buffer rows can fall inside a macro halo.
     - medium
     - Every row segment between SRAMs is at least 16 um or blocked, and the
       south port-buffer strip lies outside every halo.
     - floorplan check in CI (``flow/check_floorplan.py``); sign-off tap rule
       at the top (planned)
   * - R18
     - Capture registers at 250 ps on a tree with 80 ps of skew can sit more
       than 50 ps from the tree mean and fail the port-register check.
     - low
     - 250 ps is the mean of the whole tree, and the capture registers sit
       within 50 ps of it.
     - sign-off clock check at the partition (planned)
   * - R19
     - 58% before the scan swap reads about 62% after it, and sign-off's own
       figure counts partitions and SRAMs.
     - low
     - The project's script measures utilization after placement, with scan
       flops in, by the stated formula.
     - floorplan check in CI (``flow/check_floorplan.py``)
   * - C1
     - A changed flag that travels with the egress word does not describe what
       a gated bank holds. An egress word repeated after an IDLE gap is marked
       unchanged, and the bank sends the IDLE's zeros with a good CRC.
     - high
     - The change is decided after the last selection point, against the
       word the bank holds (a compare at the bank, or a flag from the bank's
       own next value).
     - idle, with the last burst word repeated after the idle gap (planned)
   * - C2
     - A receive root gate that waits for ``ingress_ready`` stops the output
       queue with its last word inside or stops reads while credits are owed,
       so ingress loses a word or the link deadlocks.
     - high
     - The receive enable ignores ``ingress_ready``. It runs while a write is
       accepted or staged, a read can be issued into a free queue entry, a
       read is in flight, or the queue holds data.
     - credits; workload (random ``ingress_ready``); idle (ingress held)
   * - C3
     - One lost TRAIN frame hides a core reset of the partner. The other end
       resumes with its old sequence, the fresh end starts at zero, and the
       link hangs.
     - high
     - Each end latches the partner's fresh flag until its own link-up, and a
       fresh end stays fresh until it has seen the partner up.
     - Murphi message model; resets, core reset with lost TRAIN frames
       (planned)
   * - C4
     - Receive entries freed while training are credited twice or never after
       a reset of one end, and the credit loop overflows or runs dry.
     - high
     - The free count is latched at the end of the first training state, and
       entries freed from then on are counted separately and owed at link-up,
       fresh or not.
     - Murphi message model; credits; resets and retrain (planned)
   * - C5
     - A reset of one domain returns its map copy to the default while a lane
       is repaired, and the link cannot train over the failed lane.
     - high
     - Ring-side maps and offsets have valid bits that only a ring reset
       clears. Every training start reloads the using domain's copy when the
       valid bit is set, so a single-domain reset is repaired at the next
       training.
     - repair and resets, each reset alone with a repaired lane (planned)
