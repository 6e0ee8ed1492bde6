Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the
requirements and the plan. The review worked concrete cases through it and reported each fault
with its failing case. A second pass on the plan and the requirements followed, with cases found by
reading only. The plan was fixed for every case below. The last column names the bench run,
assertion or flow run that covers the case. Runs are named after their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With accumulator (t + r) mod 8, an accumulator takes row 0 at t = a and row 7 at t = a+1,
       so it pushes a two-row line and every line is wrong.
     - high
     - Accumulator (t - r) mod 8. Row 0 opens, row 7 pushes without writing back, so the row 7
       to row 0 hand-over 64 cycles apart is safe.
     - Python model tests; bench run ``vectors`` (a distinct value per row and line-time, and the
       hand-over)
   * - 2
     - ``rst_sensor_n`` alone clears the FIFO write pointer while the read pointer keeps its
       value, so the read side sees a stale line and sends it again. ``rst_core_n`` alone does
       the same from the other side.
     - high
     - Both FIFO sides reset as one unit. Each side is held by its own reset or the other's
       synchronized reset and leaves reset only when both are clear.
     - bench run ``resets`` (each reset alone at several phases of a line push, no line sent
       twice, line numbers consistent)
   * - 3
     - Lanes leave ``rst_sensor_n`` one cycle apart around a ``sensor_sol``, so their first lines
       differ by one line-time under equal tags and a mixed line goes out unflagged.
     - high
     - Lanes start only at a swath start. The tag is swath parity and line-time index counted
       from the swath start. A lane released mid-swath gives no line until the next swath.
     - bench run ``release`` (release at random cycles around a mid-swath ``sensor_sol``, lane
       skew up to two cycles)
   * - 4
     - A core or APB reset clears a ``clk_core`` copy of the rate select during an HR swath, so
       the lanes move to ``clk_hs`` while the PHY still sends at 625 MHz.
     - high
     - ``LANE_EN``, ``RATE`` and ``MAP_SHIFT`` live on ``pclk`` and only ``rst_apb_n`` clears
       them. That reset also clears ``LANE_EN``, so its rate change meets only disabled lanes.
     - bench run ``resets`` (``rst_core_n`` in an HR swath keeps HR; ``rst_apb_n`` stops the
       lanes); clock-mux test
   * - 5
     - A lost sensor word leaves 63 words in the one-line FIFO and the lanes stall. An extra
       word shifts a line by one column under a good tag.
     - high
     - Lines are committed whole, only at a correct line-time boundary. A framing error drops
       the uncommitted line, clears the valid flags, sets a sticky flag and waits for the next
       swath start.
     - bench run ``framing`` (a word lost and a word added, in row 7 and in an earlier row)
   * - 6
     - Partial accumulators of one swath are completed by row 7 of the next and give lines that
       mix two swaths.
     - high
     - Valid flags cleared at every swath start. ``lane_en`` is applied at a swath start.
     - bench run ``framing`` (swaths separated by one idle cycle and by many)
   * - 7
     - With ``LANE_EN`` zero after reset, "every enabled lane has a line" holds, so the
       controller reads empty FIFOs and sends stale data.
     - medium
     - A line starts only when ``LANE_EN`` is not zero. Disabled lanes get no ``rd_start`` and
       add zero.
     - bench run ``enables`` (``LANE_EN`` zero, one lane masked)
   * - 8
     - The single-port calibration SRAMs are read every lane cycle in a swath, so an APB access
       either corrupts a correction or stalls ``apb_pready`` for the whole swath.
     - medium
     - Calibration access is refused with ``PSLVERR`` while the lane reads calibration.
     - bench run ``apb``
   * - 9
     - Writes between a swap request and the swap land in the bank that is about to become
       active. Between swaths there is no line boundary at all.
     - medium
     - The swap happens at the first cycle between lines, at once when idle. A pending bit is
       shown and shadow writes are refused meanwhile.
     - bench run ``apb`` (writes during a pending swap, recipe per line across a swap)
   * - 10
     - The first plan ran three partial sums, the weights, the cfg bus and each lane's read data
       along the spine: about 617 signals against about 413 tracks in 12 um.
     - high
     - One eastward partial sum, region table split by column with only the code on the spine,
       cfg read data as an OR chain: about 230 signals.
     - top global route at placement with the spine's congestion recorded in runs/; floorplan
       check
   * - 11
     - A 20 um east column gives the 16.72 um map SRAM no pin access, and a 24-region table
       would overfill it.
     - high
     - Region table in the spine. The column width follows the map SRAM with its halo and pin
       access (about 24 um), maps north of the spine with pins facing west.
     - top floorplan and placement, utilization per region, macro check
   * - 12
     - A lane core-side flop at 500 ps insertion meets the lane figure but lies 150 ps from a
       top flop at 350 ps, over the 100 ps skew limit.
     - medium
     - ``clk_core`` at most 350 ps at top flops and within 100 ps across both levels. The pin
       sits above the channel between columns 2 and 3, and the trunk runs on M6 and M7.
     - flat clock report after the tree, both levels
   * - 13
     - Mirrored lanes keep their sensor pins at one x while the south pin groups sit in two
       halves of the column, so one bus per column jogs and the two routes differ.
     - medium
     - A 4 um strip along the south edge carries the jogs and the port buffers. The plan states
       both route lengths.
     - routed port timing of all eight sensor groups

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Six lanes at 32,760 with weight 2735 give six 20-bit products of 349,994. Their sum,
       2,099,964, does not fit four 21-bit fields of an 84-bit partial sum, wraps to 2,812 and
       gives 352 where 65,535 is right.
     - high
     - The partial sum carries 22 bits per pixel (88 bits). The largest eight-lane sum,
       4,192,256, fits.
     - Python model test; bench run ``vectors`` (saturation cases)
   * - S2
     - A lane disabled for one swath misses one parity toggle, so after it is enabled again every
       line has unequal tags and is discarded.
     - high
     - A disabled lane still tracks swath starts and toggles its parity. It ignores only the
       pixel data.
     - bench run ``enables`` (a lane disabled for one swath)
   * - S3
     - ``LANE_EN`` cleared in mid-swath leaves one committed line in every FIFO. If ``LANE_EN``
       is set again before the next swath, that old line goes out under the new position.
     - high
     - Clearing ``lane_en`` stops the lane at once and empties its FIFO once a read in progress
       has ended. Only enabling waits for a swath start.
     - bench run ``enables``
   * - S4
     - ``rst_sensor_n`` during a line read either hangs a controller that counts ``rd_valid``
       or sends the rest of the line as good data.
     - high
     - The controller always completes 64 words and ``out_last``, uses zero for a missing word,
       and sets the damaged flag in the next header. The lane resets its read side with the FIFO.
     - bench run ``damaged``
   * - S5
     - Calibration access judged by ``LANE_EN`` alone is accepted while the lane still reads its
       SRAMs. Judged by the lane's applied enable, it is refused in every gap between swaths.
     - medium
     - A disable reaches the lane at once, and the lane itself accepts a calibration access only
       while it reads no calibration.
     - bench run ``apb``

Weaknesses found by reasoning
-----------------------------

- Lanes release ``rst_sensor_n`` on their own lane clocks, up to one cycle apart. A swath start
  inside that cycle leaves the lanes on different swath parities, and every later line is
  discarded as misaligned until the next ``rst_sensor_n``. The interface note asks for the
  first swath start to come at least 12 lane cycles after the release. No fix is in the design.

Review of the first full pass
-----------------------------

The first layout of both levels to GDS (run top-route-3) was reviewed against its reports. Each
finding is fixed at its cause where a fix is named, and the last column names the run or test
that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - ``clk_core`` reaches the top's flops at 552.9 ps at SS against 350 ps, and its skew over
       both levels is 111.7 ps at SS and 125.0 ps at FF against 100 ps. The tree was never
       budgeted for insertion.
     - high
     - A budget per segment in the specification (Clock budgets). The lane's two ``clk_core``
       gates are sized up (lane registers 240 to 260 ps from the pin, 250 to 280 before). Two
       tree changes were measured worse at the clock tree stage (test mux at the port, gates at
       their flops). The trunk stays open. The skew over both levels is balanced on the routed
       wires by the ECO's first session of each round (a661ab4): early groups of the tree get
       a delay chain until the late arrivals spread by at most 90 ps at SS and FF.
     - tree stage of run top-route-4; skew: run top-route-16 (a661ab4 on a copy of
       make-signoff-4's build), 99.4 ps at SS and 98.0 ps at FF, not yet from a clean checkout;
       open: insertion 567.3 ps at SS in release 1.1 (make-signoff-4; 567.9 ps in top-route-16,
       612.1 ps in top-route-10, 636.5 ps in top-route-8)
   * - R-2
     - Flat hold misses by up to 35.4 ps at FF on the sensor inputs, while the top's sign-off,
       timed by the lane's Liberty view, sees none.
     - high
     - The view's session extracted the wires but never read them back, so every arc was
       timed without wires (43 ps of the 55 ps), and the model set the derates aside (13 ps).
       The views now read their SPEF back and time each check again with the derates, over
       the pin slews that the top gives. The lane outputs' hold was then still up to 26 ps
       optimistic: the model's one clock-to-output table held the late arrival, which the timer
       took for hold too, and flat the early arrival lies 18 to 27 ps under it at SS (the kit's
       pin capacitance ranges on the lane's clock nets). Each clock-to-output arc is now written
       twice, late and early, under always-true conditions (commit d9ac9f1).
     - ``make view-check`` and ``make test-view-check``, run lane-route-5; on top-route-9 the
       inputs agree within 3 ps and the outputs' hold is 7 to 24 ps optimistic, on top-route-10
       7.2 to 23.7 ps; with the early arcs every sampled pin agrees within 4.8 ps on
       top-route-10 (``runs/excerpts/lane_views_early_arcs.txt``)
   * - R-3
     - Eight sensor references for one ``clk_hs`` and one ``clk_hr`` port leave the spread of
       the top's sensor trees out of the budget.
     - medium
     - One reference, the lane clock pin nearest the mean arrival, for all eight groups, and the
       eight pins of each sensor clock balanced by the tree.
     - run top-route-4 (sign-off and flat timing)
   * - R-4
     - Setup misses by 52.7 ps from the hub's bank register to the readback register at the
       west end of the spine.
     - high
     - The bank passes one register per column along the spine. Column j follows a swap 4 - j
       cycles late, which no access or line can see.
     - bench run ``apb`` (region writes across every line-end phase, a line admitted in the
       swap cycle) and the bank copy assertion; a fresh review of the change found no design
       fault, only that the bench had missed those two cases
   * - R-5
     - Route violations, two shorts to the supply and two M6 markers in the free strip at the
       east edge of lanes 6 and 7.
     - high
     - Every free strip between a lane's obstruction and its outline is obstructed before
       global routing. The violations came from wires that the global route had taken across a
       lane's edge, which it does only under overflow: the south strip is closed to global
       placement, the clock rules are dropped before the route, global route takes 40 rounds,
       and cells that repairs put over a lane or left deep in a channel move to the spine or
       the strip before they are legalized.
     - run top-route-8: no overflow after global route; the detailed route of the ECO ended with no violation, and sign-off's routing, LVS and DRC checks pass
   * - R-6
     - Top utilization 47.7% against 52%, die 73,787 um2 against the goal of 73,000 um2.
     - medium
     - The south strip is sized from what it holds (7 rows), the SRAM pin access to 3 um, and
       the east column from the utilization (52.5% over the top's regions).
     - run top-route-8: die 72,918.6 um2, routed to GDS (sign-off goals pass; utilization 52.5% over the top's regions)
   * - R-7
     - Chain 16's input is bounded against ``pclk`` as well as ``clk_core``, so its hold cannot
       be repaired.
     - low
     - Each chain port is constrained against the clock of the registers that it meets.
     - chain 16's hold reads +34.8 ps on top-route-3's layout with the new constraints; run
       top-route-4 after the repair
   * - R-8
     - 1,314 hold cells on the region table's scan paths, where chains change clock gate at two
       flops in three.
     - medium
     - Chains ordered by clock gate, with a lockup latch at each change of gate.
     - hold cells after the repair 3,417 (top-route-3) to 1,874 (top-route-4); scan shift
       on a repaired top and on the lane's final netlist (run lane-route-5)
   * - R-9
     - The ECO's setup repair (+8.9 ps estimated) was lost in the detailed route after it.
     - medium
     - The ECO stage reports its result on its own routed and extracted layout
       (``reports/6_eco_timing.txt``). The cause was found in run top-route-8: the extraction
       that a session reads has no wires for the nets that its repair makes, and a delay cell
       at a sensor port drove a bus wire at 904 ps of slew (hs setup +0.3 ps estimated,
       -231.2 ps routed). Every net now takes its global route's parasitics after the repairs,
       and slew and capacitance are repaired once more on them.
     - ``reports/6_eco_timing.txt`` of run top-route-8 (the ECO's estimate is now within 25 ps of its routed result in setup, -45.2 against -70.0 ps, where it was 231 ps off)
   * - R-10
     - The lane's bench could start its resets low from a random power-up state.
     - low
     - The lane is tested in the top's bench, whose resets start high since commit 2c5e62c.
     - lane gate simulation, run lane-route-5

Findings during closure
-----------------------

Faults found while the misses above were traced, by reading the reports of a run against the
requirements. Each stays open until the last column names a run that shows it fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - In shift, hold at the first stage of lane 5's enable synchronizer (from
       ``u_apb.u_lane_en.q[5]``) misses by 10.7 ps and at lane 7's clock select synchronizer by
       7.2 ps at FF in flat timing, while sign-off times neither. The lane's constraints drop the
       hold check on ``lane_en`` and ``clk_sel`` in every mode, for static levels from pclk
       registers; in shift the top drives both from its scan flops on ``scan_clk``, so the
       reason does not hold there, and the lane's view carries no hold arc on them.
     - medium
     - In shift the lane's constraints keep the hold check on both pins, counted from the mean
       ``scan_clk`` arrival with no time outside (the core inputs' rule), and the ``views`` mode
       drops it only against the functional clocks, so the view carries a hold arc on both pins
       against ``scan_clk``; the sign-off configuration gives them the core inputs' budget in
       shift. The lane is rebuilt to it: its shift hold repair takes the two pins' misses
       (73.8 and 19.2 ps at FF on release 1.1's lane) inside the lane, and the top keeps its
       whole clock-to-pin time.
     - lane SIGNOFF PASS once the record of its figures was renewed (run lane-route-6,
       make-signoff-7's lane); flat hold in shift at FF +5.1 ps on make-signoff-7's top, built
       against that lane, whose own sign-off failed on setup and the skew (run make-signoff-7)
   * - C-2
     - A one-word framing fault on one lane splits the swath parities for good: an idle cycle in
       place of word 511 before a word with ``sensor_sol`` gives that lane a swath start of its
       own, and a first word without ``sensor_sol`` gives it one fewer. Every later line is
       discarded with the alignment flag until ``rst_sensor_n``.
     - high
     - A lane also counts a first word after an idle cycle at a line-time boundary. After a
       discard for unequal tags, the line controller takes the next line whose line-time indices
       agree as equal and sets a parity flip bit per lane (interface note, Line controller).
     - bench run ``framing`` (both faults), model tests
   * - C-3
     - A ``LANE_EN`` clear between a line's start and its ``rd_start`` makes the lane release the
       line, which is sent with that lane's words as zeros and the damaged flag.
     - high
     - The lane's read side takes ``rd_enable`` from the line controller, which holds it high
       while a line that includes the lane is in progress.
     - bench run ``enables`` (30 points over three ``pclk`` periods)
   * - C-4
     - ``MAP_SHIFT`` crosses into ``clk_core`` as five separately synchronized bits, so a line
       decided in the cycle of a change can take a map row of neither shift.
     - medium
     - The line controller takes the bits only when they agree in two successive cycles.
     - ``make map-shift`` (synchronizer model with bits one cycle apart)
   * - C-5
     - A lane's FIFO keeps a committed line until it is read, across any number of swath starts,
       and the line controller told a held line from a newer one only by the 1-bit swath parity
       and the 3-bit line-time index. A line that one lane held while another lane had none was
       therefore summed, with no flag, with the other lane's line of the same line-time two swath
       starts later: after a swath with no line, when the other lane was enabled during the swath
       or lost the line to a framing error, or one swath later when a fault of C-2's first kind in
       line-time 7 gave the other lane a swath start of its own.
     - high
     - The line controller counts how long each lane's line has been available. A line that has
       waited 256 ``clk_core`` cycles when a line of another enabled lane becomes available is of
       another line-time, and the line that includes it is discarded with the alignment flag
       (interface note, Line controller).
     - bench run ``framing`` (the three cases, each failing on bbc584e), model tests
