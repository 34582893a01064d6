Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was checked against the plan's own numbers. The plan was then
fixed as shown, and each finding names the test or run that covers it. A
second round of cases, read from the plan alone, follows the first.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four processors in lock step decode rows 0 to 3, each with errors in
       intersection (r, 5 - r), all in bank 5. Twelve to 24 writes share one
       write port, the last lands at cycle 84 to 96, and the iteration grows
       to 312 cycles.
     - high
     - Processor p starts 5p cycles late and owns bank group (2p + b) mod 4,
       so reads never conflict. Each processor writes only in its own 5-cycle
       window, two corrections in one pair go as one masked write, and
       corrections go before loads. Landing 72, iteration 296, frame 888.
     - Bench run bank_conflict (four concurrent components with six
       corrections each into bank 5); FIGURE landing_cycles and
       iteration_cycles in the workload run; assertion in bank_arbiter that
       no write port is asked twice in one cycle.
   * - R2
     - Pads alias real positions in the Chien search, so a single error at
       q = 0 of intersection 1 to 15 gives two roots for a degree-1 locator
       and the component fails. Pads written with reliability 0 fill the
       erasure list, so f = 4 in every component.
     - high
     - A pad flag travels with every pad. A flagged slot is never an erasure
       candidate, never a Chien root and never corrected.
     - Bench run pads (one error at q = 0 of intersections 1 to 15, and
       frames with no symbol at or below the threshold), compared with the
       reference model.
   * - R3
     - The search streams 160 slots, pads included, so it takes 20 cycles at
       8 lanes. At 7 lanes landing is 81, and at 4 lanes an iteration takes
       436 cycles.
     - medium
     - The budget uses 160 / CHIEN_LANES. CHIEN_LANES stays at 8, and the
       planned size is corrected if the count at 8 lanes is off the
       estimate.
     - Cell count at the first synthesis of each level; the goals
       landing_cycles and iteration_cycles.
   * - R4
     - A reset of one domain alone creates or repeats transfers. After a
       firmware write, a control reset alone returns the toggle to 0 and the
       core sees an edge. With rst_n falling 300 ps after an edge, rd_ready is
       still high at the next edge and a beat is lost.
     - high
     - rd_ready and m_axis_tvalid are gated by the asynchronously asserted
       reset. Each domain sends its in-reset level to the other, and toggle
       receivers copy their source while either domain is in reset.
     - Bench runs reset_core and reset_ctrl (each reset alone in mid-traffic,
       after a write and after a pop, an access in the first cycle after each
       reset); bench assertion that no handshake completes in reset.
   * - R5
     - A core reset in mid-frame leaves the output packet open, and the next
       frame's beats join it. A sender that resumes mid-frame is taken as
       beat 0.
     - medium
     - The stream peers are in the core reset domain (integration notes).
       The specification defines a frame cut by a reset and a misplaced
       rd_last.
     - Bench runs reset_core (reset under output back-pressure) and cut
       (rd_last early and late).
   * - R6
     - A 150 ps partition output budget cannot be met at SS: clock to output
       of a scan flop is up to 125 ps and the partition's own tree adds 55 to
       82 ps a level.
     - high
     - Budgets count from the mean clock arrival at the registers. A
       partition output may take 250 ps and an input 100 ps, and the top's
       tree is built to the insertion delay of the partitions' views.
     - Timing sign-off of each partition with these budgets; the flat timing
       run across the hierarchy at SS and FF.
   * - R7
     - A top grid on M8 breaks the top's M7 limit and blocks M8 for the chip.
     - medium
     - The top's grid ends on M7 straps, which are its supply pins. The
       chip's M8 pitch is an integration input.
     - Sign-off routing.top_layer; the project's layer check (nothing above
       M7 at the top, supplies included); the ir check at the assumed M8
       crossings.
   * - R8
     - The correction-count ECO needs a field in every status entry: a
       frame's status may be read after later frames have started, when one
       counter holds the next frame's count.
     - medium
     - An 8-bit field in each of the four queue entries plus the counter,
       about 160 cells against 300. A component dropped by the guard reports
       a count of zero.
     - Revision B bench run +test=overflow +case=overflow_counts, which reads
       every status after later frames have started; the synthesized cell
       counts of both revisions (+159 at the top); the ECO's cells_added
       figure at each level.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No rule says when a frame passes. A column that miscorrects in the last
       half-iteration reports success, the rows it changed are never checked
       again, and wrong data leaves with tuser = 0.
     - high
     - A frame passes at half-iteration h >= 2 only when all 16 components of
       h were clean and all 16 of h - 1 succeeded. Early stop uses the same
       rule, and any other frame is failed.
     - Reference model self-test of the pass rule; every bench run compares
       STATUS and tuser with the model.
   * - S2
     - The searches run back to back, so the next component's roots arrive
       while the previous component's six corrections are still being
       written. Six entries cannot hold both.
     - high
     - cp_commit keeps two sets of six entries, one collecting the current
       search and one writing the previous component.
     - Bench run bank_conflict (six corrections in back-to-back components).
   * - S3
     - A core reset alone can hang the control port. With the readies gated
       by the core's asynchronous reset, the master sees ready high 820 ps
       before the edge while control_regs sees it low, and no response comes.
     - high
     - The readies come only from clk_ctrl flops. The core's in-reset level
       reaches the control domain through a synchronizer, and an access
       caught by the core reset completes with SLVERR.
     - Bench run reset_core (core reset during an access and a status pop).
   * - S4
     - Erasures that need no change are counted as corrections. A clean
       frame with four low-reliability symbols per component reports 128 per
       iteration.
     - medium
     - A correction is a root with a non-zero magnitude. Only corrections
       are written, counted and seen by the guard.
     - Bench run zero_erasures; reference model self-test.
   * - S5
     - A full frame status queue has no defined behaviour. Firmware that is
       busy for 5 us misses entries or stalls the decoder.
     - medium
     - A push into a full queue overwrites the oldest entry and sets a
       sticky overflow bit. Every entry carries a frame sequence number.
     - Bench run overflow.
   * - S6
     - The skew between the clk and ctrl_clk pins has no limit, so a
       core-to-control path that holds by 5 ps fails with 30 ps of skew.
     - medium
     - The pin skew is specified at 20 ps at every corner and added to the
       uncertainty between the two clocks in the SDC. The integration notes
       state it for chip sign-off.
     - Timing sign-off of the top with the inter-clock uncertainty; the
       constraint in the integration notes.

Review of the specification
---------------------------

The specification that grew from the plan was reviewed in the same way, from
the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A frame cut by rd_last on beat 36 loads only rows 0 and 1, so it waits
       only for those rows of the slot's old frame to drain. It starts
       decoding while rows 6 to 15 of the old frame are still in the slot, and
       its column corrections change bytes of the old frame before they leave.
     - high
     - The input stage fills a cut frame out to 288 beats with value 0 and
       reliability 0, so every row waits for its drain before the frame can
       start, and the cut frame's content is defined.
     - Bench run cut against the reference model, which fills the same way.
   * - T2
     - A control reset alone clears a toggle source at the next control edge,
       while the core learns of the reset only two cycles later and sees an
       edge: OVERFLOW is cleared with no write. A core reset alone clears the
       read acknowledge toggle, and a waiting read gets reset data with OKAY.
     - medium
     - A toggle source is cleared only while both domains are in reset. Each
       reset stays asserted for at least four control cycles.
     - Bench runs reset_ctrl (after a W1C write) and reset_core (during a
       read of a core-domain register).
   * - T3
     - CTRL was both sampled per frame and used live, so a control reset in
       the middle of a frame gave erasure marking that mixed two settings.
     - medium
     - The scheduler copies CTRL when a frame starts and the frame decodes with
       the copy.
     - Bench run reset_ctrl (frames keep decoding through a control reset and
       match the model).
   * - T4
     - The specification gave no floorplan, grid or boundary budgets, so the
       wire budget of the one-cycle paths between partitions could not be
       checked against the L's arms.
     - medium
     - The floorplan section derives the outline, partition sizes, channels,
       port budgets and the IR split from the synthesized areas.
     - Placement of every level; the floorplan check in CI.
   * - T5
     - The s_axil_ readies came from flops with a synchronous reset, so after
       ctrl_rst_n falls a master could still complete a handshake at the next
       control edge.
     - low
     - The readies are gated by the asynchronously asserted ctrl_rst_n, as
       rd_ready and m_axis_tvalid are by rst_n.
     - Bench assertion that no handshake completes in reset, in reset_ctrl.
   * - T6
     - A CTRL write accepted just after rst_n asserts is performed before the
       control domain can know, so SLVERR cannot be promised for it.
     - low
     - SLVERR applies to core-domain registers only. ID and CTRL complete
       normally.
     - Bench run reset_core.
   * - T7
     - A drain read and a correction, or a decode read and a load, can meet on
       one word of one bank in one cycle (in different slot halves), which the
       SRAM's view does not define.
     - low
     - The arbiter never issues both. A load waits, a correction waits one
       cycle. This was replaced after the second review (U2): a read and a
       write may meet on one word in different slot halves, and nothing
       waits.
     - Assertion in bank_arbiter in every bench run that no read's slot half
       is written in its cycle.
   * - T8
     - Several register outcomes were open: OVERFLOW set and cleared in one
       cycle, a PERF clear with a new maximum, and when an iteration ends.
     - low
     - Set wins over clear, an update wins over a PERF clear, and an iteration
       ends at its column half's barrier.
     - Bench runs overflow and registers; FIGURE iteration_cycles.
   * - T9
     - Fewer than eight Chien lanes cannot keep the 20-cycle cadence, and a
       buffer that dropped reliabilities would leave revision B's guard no
       input without changing a frozen macro.
     - low
     - Eight lanes is stated as the minimum. The local buffers carry each
       symbol's reliability through to the Chien lanes and cp_commit.
     - Revision B's guard run on the frozen check processor.

Second review of the specification
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The floorplan text derived H from the west half and gave margins that
       left CP2 and CP3 2.2 um short of the lower east quarter, and its
       utilization figures did not match the stated targets.
     - high
     - The derivation follows the floorplan script: the lower half (south
       strip, the taller partition outline, north strip) sets H. Utilization
       is cells and macros over the core, with the core sizes stated.
     - Placement of the top; the floorplan check (utilization, channels).
   * - U2
     - A correction held for a drain read of its word, then for a held
       neighbour, is written at t + 4 or t + 5, and processor 3's last
       correction lands at 148, when the next half-iteration already reads.
     - medium
     - A bank may read and write one word in one cycle when the write leaves
       the read's slot half alone. Corrections are always written at t + 2
       and loads never wait for reads.
     - Assertion in bank_arbiter that no read's half is written in its
       cycle; bench run bank_conflict; the ordering model's variant with
       this rule.
   * - U3
     - An output stage that waits for a whole row before sending it frees a
       row buffer too late for a third drain row in a half-iteration, and the
       frame grows to about 990 cycles.
     - medium
     - None in the specification: the output stage frees a buffer as its
       last beat leaves and the store claims the next row at once. The
       workload run measures the sustained frame.
     - FIGURE frame_cycles in the workload run (889).
   * - U4
     - A core reset that starts while the control reset's release is still
       passing the core's synchronizer clears the acknowledge toggle, and the
       control side sees an edge.
     - medium
     - A toggle source is cleared only when both domains are in reset and
       its own domain has been in reset for three control cycles.
     - Bench run reset_core and reset_ctrl; the control port's unit bench
       with overlapping resets.
   * - U5
     - The channel wire count used one track pitch for all layers and
       undercounted the fix wires.
     - low
     - Corrected to about 530 wires a channel against about 180 a processor.
     - Global routing overflow of the top.
   * - U6
     - The IR budget took the SRAM current at 0.63 V and the limits at 0.7 V.
     - low
     - Both at the typical corner, 0.7 V.
     - The ir check at each level.
   * - U7
     - A push and an OVERFLOW clear close together, and a STATUS read cut by a
       control reset, had no outcome that firmware could see.
     - low
     - The order of a close push and clear is free, and a cut STATUS read
       loses its entry, which SEQUENCE shows.
     - Bench run overflow and reset_ctrl.

Symbol store input hold budget
------------------------------

The store's inputs were given a hold budget of 60 ps in place of 40 ps
(specification, section Boundary budgets). The change was reviewed from the
requirements and the plan alone, with the plan's own numbers.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The store's port groups miss the plan's 5 ps target (about 36 ps of
       spread at SS and 28 ps at FF after routing). A store output launched
       from a group 6 ps early changes 34 ps after the mean arrival, 6 ps
       before the 40 ps that a check processor's input accepts.
     - high
     - None yet. The spread is the store's open setup item, and its cause is
       traced in the run record Top: why m_axis_tready misses setup. The
       section Clock trees now gives the measured spread instead of the
       target alone, and the 60 ps is derived from it.
     - Flat timing across the boundary at FF in both modes (lane_data and
       drn_ paths into the check processors and the top); not yet run on a
       build with the 60 ps budget.
   * - S2
     - In scan shift, chains 8 and 9 reach the store's scan_in pins from top
       pins with no register between, and the plan names nobody for their
       hold.
     - medium
     - The top's shift SDC gives every scan input a minimum delay of 0 ps
       from the mean arrival, so the top's hold repair holds the store's
       scan_in to the store's requirement. The plan now says so.
     - Flat timing in shift mode at FF.
   * - S3
     - Not every path into the store has hundreds of ps of setup to spare:
       CP3's fix_ bus is the path that the top's 532 ps was sized on, and
       the short fix_ paths across the main channel need about two hold
       buffers a bit, which the sizes do not count.
     - low
     - The claim is replaced by what holds the 20 ps on each kind of path.
       The hold buffers fall inside the top's placed cells that the targets
       check counts.
     - Flat timing setup at SS on the fix_ paths; the top's cell count in
       scripts/check_targets.tcl.
   * - S4
     - The budget table lists setup only, the section Clock trees still gave
       the 5 ps target as met, and the flat run was cited without a figure.
     - low
     - The section Clock trees is corrected. The flat figures are quoted in
       the README with the run that made them once it has run.
     - README.
