Inselberg-LSA verification
==========================

The block is verified by one self-checking bench of the top, ``lsa_tb``. It drives the eight
sensor groups, APB, ``pos_value`` and ``out_ready``, models each lane's sensor side and line
FIFO, and keeps a scoreboard of the line controller. Every header and data beat is checked
against the calibration and recipe that the bench wrote, and ``STATUS``, ``LANE_STATUS`` and
``apb_irq`` are checked against the scoreboard's flags. The bench has twelve runs, one test
each but ``framing``, which also runs the held-line phases, with about 910 us of simulated time in
all.

The lane's sign-off runs the same bench with the lane under test in place of ``lsa_lane``, and
a bench of the lane alone, ``lsa_lane_tb`` (``tb/lane/``), beside it for coverage and mutants.
That bench writes the calibration, drives the sensor group on ``clk_hs`` or ``clk_hr`` and reads
each line at the lane's ports, where the top masks ``rd_data`` with ``rd_valid`` and sends
``rd_start`` only to lanes whose ``rd_enable`` is high. In every ``clk_core`` cycle after reset
``rd_data`` must be zero while ``rd_valid`` is low. A read must drop ``rd_avail`` in cycle 1 and
deliver word k's four products, from the weight of cycle k+2, in cycle k+4. Its four runs are
``read`` (two HS swaths, reads after random gaps, refused calibration access while the lane
runs), ``rate`` (the same on ``clk_hr``), ``release`` (a waiting line released while
``rd_enable`` is low, with and without a ``rd_start``, and a ``rd_start`` in the cycle in which
``rd_enable`` falls, which reads the line whole) and ``flags`` (overflow and framing flags and
their clear). Together they take about 20 us of simulated time.

Realignment and lane enable
---------------------------

The ``framing`` run ends with two phases on lanes 0 and 1 alone. In the first, lane 1 loses word
511 of line-time 9 of a 14 line-time swath to an idle cycle and takes the sol of line-time 10 as a
swath start, so its parity runs one ahead of lane 0's. Three clean swaths of 12 line-times follow,
5 to 30 idle cycles apart. The first line of the second swath is discarded with the alignment flag,
the next one realigns the parities, and the four swaths must give 2, 4, 5 and 5 lines. In the
second phase, after ``rst_sensor_n``, the first word of lane 1's second swath lacks sol. The lane
sets its framing flag, and its parity still counts the swath start. That swath gives no line, and
the first line of the next swath is discarded because lane 0 still holds a line of the swath
before. Every later line must come out. The bench counts the lines of each swath at markers in
the next swath, and its scoreboard keeps a parity flip bit per lane as the line controller does.

Three more phases follow, in which lane 0 holds its line of line-time 7 of a swath while lane 1
gives none, and lane 1 later gives a line of the same tag. In the first, ``LANE_EN`` goes from
0x01 to 0x03 in line-time 3 of a 12 line-time swath, and a swath of 3 line-times follows. In the
second, lane 1 sees ``sensor_sol`` on word 5 of line-time 4, a framing error, and a swath of 2
line-times follows. In the third, lane 1 loses word 511 of line-time 7 of a swath of 9 to 14
line-times to an idle cycle and counts a swath start of its own. Each phase ends with swaths of 12
line-times, and the swaths must give 0, 0, 4 and 5 lines in the first two phases and 0, 4, 5 and
5 in the third, with one line discarded with the alignment flag in each. The scoreboard takes
lines committed 256 ``clk_core`` cycles or more apart as of two line-times, as the line controller
does, so a line that sums them fails the run. On the RTL before the mend (bbc584e) all three
phases fail: each sends the held line summed with lane 1's line of the later swath.

The ``enables`` run ends with 30 swaths of 8 line-times on lanes 0 and 1. A write of 0x01 to
``LANE_EN`` starts in the cycle that commits the swath's only line, and each swath is queued one
lane cycle later against ``pclk`` than the one before, over three ``pclk`` periods. The line must
come out whole, from both lanes or, if the controller sampled the new mask, from lane 0 alone.
The bench allows either outcome for a line whose header was not yet out at the write, and checks
the data of the one that came out. No header and no ``STATUS`` read may show the damaged flag.

The ``MAP_SHIFT`` crossing cannot be seen in the bench, whose zero-delay synchronizers change
all bits in one cycle. ``make map-shift`` runs the line controller alone with a synchronizer model
in which each bit of a change leaves on the first or second ``clk_core`` edge at random, times
2,000 lines so that their decision steps fall on both sides of a write (shift pairs that differ
in four or five bits), and requires every line to read all eight map entries from the row of the
old or the new shift. ``make test-map-shift`` runs it on a copy of the controller without the
agreement check and passes only when the bench fails there. Both run in CI.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 of 30 and 14 of 20. The draw follows the RTL text, so changes to the
bench never move it. At the top a mutant in lane logic sits in one lane instance, and at the
lane level in all eight copies of the lane.

Each survivor of the earlier runs now has a directed check in the bench, or an argument below
that no test at the top's ports can see it. Two of them, lanes 93 and 109, are visible only at
the lane's own ports, where the lane's bench catches them.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - Survivor
     - Place
     - What it changes
     - Answer
   * - lane 0
     - ``u_pipeline``, ``close[5]`` held at 0
     - row 7 writes its sum back into the accumulator that it closes
     - equivalent, see (a)
   * - lane 5
     - ``u_config_lane.serve``, ``!answer`` held at 1
     - an access is served again while its answer is high, so a calibration read toggles the
       answer and its data, and on ``clk_hr`` the core side takes zero
     - run ``rate``: calibration read back on ``clk_hr``
   * - lane 6
     - ``u_read.fifo_read_address[1]`` set while no read runs
     - the FIFO read address between reads
     - equivalent, see (b)
   * - lane 18
     - pixel 0 gain multiply, one carry input held at 1
     - for some carry-save bit patterns the product gains 64, so the corrected pixel is one too
       high when the product lies less than 64 below a multiple of 16384
     - run ``vectors``: one word of the bright swath with offset 4064 and gain 24575
   * - lane 93
     - ``u_read.discard``, ``!accept`` held at 1
     - a ``rd_start`` in a cycle with ``rd_enable`` low both reads the line and releases it
     - lane bench run ``release``, see (g)
   * - lane 97
     - ``u_pipeline.commit[5]`` without reset
     - a commit on its way to the write pointer survives a FIFO reset and shows a line after it
     - run ``resets``: ``rst_core_n`` three lane cycles after the word that commits a line
   * - lane 109
     - ``u_read.pipeline_enable``, ``rd_valid`` inverted
     - ``rd_data`` keeps the last product for one cycle after a read
     - lane bench run ``read``, see (c)
   * - top 16
     - ``u_lane5.u_config_core.cfg_rdata``, reset term held inactive
     - ``cfg_rdata`` shows the answer for one cycle when ``rst_core_n`` meets a capture
     - equivalent at the top, see (d)
   * - top 18
     - ``u_lane0.u_clock.u_test_hr``, ``scan_clk`` inverted at pin B1
     - the HR branch of the lane clock mux runs on the falling edge of ``scan_clk`` under
       ``test_mode``
     - equivalent, see (e)
   * - top 90
     - ``u_lane1.u_read.rd_avail`` without reset
     - ``rd_avail`` rises while the read side is held in reset
     - run ``rate``: ``rst_sensor_n`` on ``clk_hr`` with lane 1 enabled alone
   * - top 96
     - ``u_lane0.u_pipeline.acc_read_enable``, one register file's select held at 1
     - that register file is read in cycles that select another register file
     - equivalent, see (f)
   * - top 10
     - ``u_lane4``, pixel 1's saturation compare, bit 0 of ``scaled`` inverted
     - the compare ``scaled > 4095`` sees bit 0 inverted
     - equivalent, see (h)

Results of the mutants check of each level, before and after these checks:

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Survivors after
   * - Lane
     - 26 of 30
     - 17 of 20
     - 28 of 30
     - 19 of 20
     - 0, 6, 109
   * - Top
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
     - 16, 18, 95

The draw follows the RTL text, so the mend of C-5 in the line controller drew the top's mutants
anew: on 0aecce3 the bench catches 27 of 30 and 19 of 20, and the survivors are 10, 16, 18 and
96 (16 and 18 the same mutants as before, 96 the same kind as 95). One mutant of the draw sits in
the new wait counts (93, caught by run ``enables``).

With the lane's bench the lane's check catches 28 of 30 and 20 of 20, and its survivors are 0
and 6, both equivalent ((a), (b)); the main bench alone catches 18 of 20 in control logic.

The checks added about 7 us of simulated time to the twelve runs (644 us before, 651 us after).

Directed checks
~~~~~~~~~~~~~~~

- ``rate``: after the first HS swath, ``RATE`` is set and lane 1 is enabled alone. One
  calibration word is read back from each of lanes 0, 2, 4 and 6 on ``clk_hr``. Then
  ``rst_sensor_n`` falls just before a ``clk_core`` edge that comes at most 0.55 ns after a
  ``clk_hr`` edge. Lane 1 has read one line, so both FIFO pointers are 1. The read side is reset
  on the third ``clk_core`` edge after the pin and sees the write side's cleared pointer one edge
  later. No line may start in that cycle.
- ``resets``: a fifth ``rst_core_n`` phase falls three lane cycles after the ``sensor_sol`` word
  that commits a line. The reset then reaches the FIFO write side while the commit is in the
  middle of its pipeline. The line is lost, and no line may appear after the reset.
- ``enables``: the header of the ``lane 3 back`` swath, queued on a ``pclk`` edge, gives the time
  from the edge to the header. The header is sampled 11 ``clk_core`` cycles after the first
  ``rd_start``, and ``LANE_EN`` reaches a lane's core side on the second ``clk_core`` edge after
  its ``pclk`` edge, which is 1.2 ns after the ``pclk`` edge in this bench. The next swath is delayed so that a ``pclk``
  edge falls 11.2 ns before its header, which puts the clear in the cycle of column 2's
  ``rd_start``. ``LANE_EN`` is set again 20 ns later. Columns 0 to 2 read their line and column 3
  reads nothing, so the line is accepted as damaged. A line offered again would meet the next
  swath's line with an older tag.
- ``vectors``: before the bright swath, the first word that every lane weights in the last map
  row gets offset 4064 and gain 24575 in every pixel and lane. (4095 - 4064) x 24575 + 8192 lies
  31 below a multiple of 16384, and the word's sums stay far from saturation, so a carry error
  of 64 or more in the gain multiply changes the word.

Each check was shown to fail with its mutant applied by hand to a copy of the RTL file and to pass
on the RTL as it is.

Survivors that no test at the ports can see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

(a) Lane 0. With ``close[5]`` held at 0, ``close[8]`` is always 0 and row 7 of line-time t
writes its sum into accumulator (t + 1) mod 8 at word c in S8. Row 0 of line-time t + 1 opens
the same accumulator and writes the same address 64 cycles later, without reading it. The next
read of that address comes from row 1 of line-time t + 2, after that write. If the swath ends
after line-time t, the accumulator is read again only in a later swath. A row 7 word is pushed
only when row 0 opened its accumulator in the current swath (the valid flags are cleared at
every swath start, framing error and disable), and row 0 rewrites all 64 words before rows 1 to
7 read them. Reads of an accumulator before its row 0 in a swath feed only sums that row 0
overwrites. The extra write and the read in the same cycle are three words apart, so they never
share an address. The FIFO data and every port are unchanged. The check's proof cuts the
register files out, so it sees their write enable change and finds a difference.

(b) Lane 6. The bit changes only the value that ``fifo_read_address`` holds in cycles without a
read. The address reaches the FIFO's read port, which ignores it while ``fifo_read_enable`` is
low, and the last-word compare, which is gated by the same enable. Every read starts with
``accept``, which loads address 0. No port can see the change. It changes only a RAM's pins
while idle, a class that the check can set aside, but it did not set this one aside.

(c) Lane 109. With ``rd_valid`` inverted in the clock enable of the product registers, the
enable is low in the cycle after a read's last product. ``rd_data`` then keeps word 63's
product for one cycle while ``rd_valid`` is low, where the interface note (Lane partition ports)
asks for zero. Each column of the top masks a lane's ``rd_data`` with its ``rd_valid`` before the
sum, so no test at the top's ports can see it. The lane's bench checks ``rd_data`` in every
cycle and gives word 63 a weight of at least 2048, so that its product is not zero.

(d) Top 16. ``cfg_rdata`` of lane 5 differs only when ``rst_core_n`` is asserted in the cycle of
a capture. The answer data then stays on ``cfg_rdata`` for one cycle without ``cfg_ack``, and
is cleared in the next, since the request is reset with the link. ``rst_core_n`` resets the
configuration hub in the same cycle, and the hub takes return data only while it waits for an
answer on the ``cfg`` bus. The return chain carries the value to the hub within two more cycles,
well inside the 20 ns minimum of the reset. No port of the top can see it.

(e) Top 18. The inverted pin changes ``u_test_hr``'s output only while ``test_mode`` is 1, where
it becomes the inverted ``scan_clk``. Under ``test_mode`` the HR gate's enable is forced low and
the HS gate is held open by its test enable, so the lane clock is ``scan_clk`` through the HS
branch whatever the HR branch does. The flops on the HR branch (its reset and select
synchronizers, the synchronizer of the HS enable, and the HR enable) drive nothing else.
``test_mode`` is static (interface note, Block ports), and the bench changes it only while all
three resets are asserted. ``rst_sensor_n`` then clears both gate enables on the next edge of
each source clock, so both designs are in one state before any release.

(f) Top 96 (95 in the draw before). A register file is read on every accumulator read, not only
for its own two accumulators.
The pipeline takes the read data of the register file that the word's S6 accumulator index
selects, and for that word the selected file was read in S5 at the same address in both
designs. Row 0 words do not use the read data. Reads do not change the memory, and the extra
reads are three words ahead of the write, so they never share an address with it. Only power
differs. The check can set aside reads that no output uses, but it did not set this one aside.

(g) Lane 93. The mutant acts only when ``rd_start`` comes while ``rd_enable`` is low. The line
controller holds a lane's ``rd_enable`` high from the start of every line that includes the lane
until the line has ended, and it sends ``rd_start`` only to those lanes, so the two never meet at
the top. In the lane's bench a ``rd_start`` in the cycle in which ``rd_enable`` falls must read
the line whole and release it once, after its last word. The mutant releases it at the start,
and the ``release`` run fails when the lane then offers a line again.

(h) Top 10. ``scaled > 4095`` is true exactly when a bit of ``scaled`` above bit 11 is set, so
bit 0 takes no part in it: with bit 0 inverted the compare gives the same result for every
value, and no port can see it.
