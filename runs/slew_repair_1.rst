Slew repair 1
=============

Trials of the electrical repair on routed wires (``flow/slew_repair.tcl``, stage ``6_slew``) on
copies of databases from a clean build of 6cce7fb (the mended RTL), 1 January, 4 threads. None of
these databases is a finished top: the stage has not run on the fifth ECO round's database, and
no layout made with it has been signed off.

Lane, with a test limit
-----------------------

On the lane's routed database (``6_route``, the lane's last stage before its finish), with the
guard at 60% so that the limit reads 128 ps in place of 320 ps and the repair has work to do
(the lane's own nets are all under 320 ps):

- First session (hr): 2,802 pins over 128 ps on 233 nets; the net repair added 352 buffers and
  resized drivers, 513 cells new or resized, the wires of 403 nets removed. The shift and hs
  sessions that follow marked 12 nets each, drivers whose input net the first session changed,
  and changed nothing.
- Detailed route of the changed nets alone, the other nets keeping their wires: 2,150, 246, 221,
  15, 2, 2 and 0 violations in seven passes (24 minutes). Routing every net again instead, as an
  ECO round does: 3,945, 796, 665, 20, 5, 5 and 0.
- The routed result extracted again: 27 pins over 128 ps on 14 nets (from 2,802 on 233). Setup
  in hr +29.3 ps before and +30.7 ps after; hold at FF +12.0 ps before and +4.7 ps after, the
  same after the route of every net. Since then the stage repairs the endpoints that its net
  repairs take below zero setup or hold slack (not in these trials).

Extraction and the incremental route
------------------------------------

A routed database written by a session that had extracted its wires was not routed
incrementally: with no netlist change, only an incremental global route, the detailed router's
first pass read 144,741 and 173,420 violations by its 30% mark (two trials), against 9 for the
same session without the extraction. The stage therefore extracts in a session of its own that
writes no database. A route of the lane's database with the wires of 428 nets removed and no
other change stopped in its first pass on ``DRT-1231`` (a pin without an access point,
``u_framing.opened[1]``'s scan enable pin); the stage's routes above did not meet it.

Top, before its ECO
-------------------

On the top's routed database before its first ECO round (``6_route``), with the stage's own
settings (304 ps, margin 20%): the hr session marked 26 nets over 304 ps (42 pins: the lanes'
``test_mode``, ``clk_sel`` and ``rst_sensor_n`` nets, 17 ``sensor_data`` bits behind the input
ports, two read-side nets, a ``map_shift`` bit and one net of the top's logic); its net repairs
added 30 buffers, 32 cells new or resized in all. The shift and hs sessions found none over.
That database misses setup and hold before its ECO (-26.8 and -21.6 ps in hr), so the stage's
timing repair was not tried on it. The detailed route of the changed nets alone read 863 and then
19 violations, and stopped in its third pass on ``DRT-1231`` at
``u_column2.gen_chain_middle.column_q[19]``'s scan input.
Since then the stage routes every net again when its route stops on ``DRT-1231``.

Top, after its first ECO round, with ``make``
---------------------------------------------

The stage as committed in c41993b, run by ``make`` (``SLEW_FROM=6_eco``, route at 4 threads) on a
copy of the first ECO round's routed database (``6_eco``), whose hold still missed (-25.5 ps in hr,
which the later rounds repair):

- hr session: 50 pins over 304 ps on 35 nets; the net repairs, and a hold repair of 17 endpoints
  that were below zero (19 hold buffers), changed 60 cells and removed the wires of 55 nets.
  Estimated after the session: setup +34.5 ps, hold +0.4 ps. The shift and hs sessions marked 2
  nets each and changed nothing.
- Detailed route of the changed nets alone: 1,306, 16, 14, 1, 1 and 0 violations in six passes
  (28.5 minutes at 4 threads), no ``DRT-1231``, no antenna violation.
- Routed and extracted (``6_slew_timing.txt``): setup +38.9 ps, hold +0.8 ps in hr and hs, hold
  +1.3 ps in shift.
- Pins over the slew limit on the stage's route, extracted again: 6 over 320 ps (8 over 304 ps),
  against 50 over 304 ps before. Four are the inputs of hold cells on single-load nets that the
  session marked: three were given one buffer each and still read over, and one was left
  unchanged by the net repair, whose Steiner estimate runs straight, where the router takes these
  wires around the lanes. Two, ``u_lane6/sensor_data[8]`` and ``u_lane4/sensor_data[14]``, were
  under 304 ps before the stage and over 320 ps after it; what moved them was not traced. Both
  are weaknesses of the stage, listed: a single-load net whose route detours is not mended by
  it, and nets can come over the limit during the stage, which no later step repairs. On the fifth round's database every round's long-wire
  repair (single-load runs over 200 ps at SS) has run, and hold is met before the stage, so less
  of either is expected there; that has not been run.

A trial that did not land: the same run with each single-load marked net also split by length,
at half the length of its global route. The net repair then buffered the two nets it had left
(35 nets, 64 cells changed), the route of the changed nets read 2,105, 27, 30, 1, 1 and 0
violations (29 minutes), setup +38.7 ps and hold +0.7 ps routed; but 6 pins still read over
320 ps and 13 over 304 ps (against 6 and 8 without the split), now mostly the inputs of the new
repeaters, so the split was taken out again. In both runs ``u_lane6/sensor_data[8]`` and
``u_lane4/sensor_data[14]``, on nets that the stage did not change (each driven by an ECO hold
cell, BUFx2, with the same two loads before and after), came from under 304 ps to over 320 ps:
the route of the changed nets moved something on or beside their wires, which was not traced.

A second pass, as a trial: the committed stage run again by ``make`` on the routed result of the
trial with the split (``SLEW_FROM`` naming a copy of it, route at 8 threads). The hr session marked
12 nets (13 pins over 304 ps) and changed 13 cells; hs and shift marked one net each and changed
nothing; the route of the changed nets read 646 and then no violations (14.6 minutes). Extracted
again: 3 pins over 320 ps and 6 over 304 ps (from 6 and 13), setup +38.5 ps and hold +0.5 ps in
hr. The three left are inputs of repeaters on single-load nets that go round the lanes. A second
pass is therefore not in the flow: it halves what is left there, but does not end it.

Top, after its third ECO round, with ``make``
---------------------------------------------

The stage as committed, by ``make`` on a copy of the clean build's third-round database
(``6_eco3``, the same route as make-signoff-12's third round, which began with 11,257 violations
and ended with 2), route at 4 threads, stopped by the end of the session:

- hr session: hold +0.3 ps and setup +13.0 ps before; 39 pins over 304 ps on 25 nets (the lanes'
  ``test_mode`` and ``clk_sel`` nets among them); 30 cells changed; hold and setup unchanged on
  its estimate. hs session: hold read -12.5 ps on the hr session's changes; it marked one net and
  its hold repair put one cell in, +9.4 ps after. shift: hold +9.9 ps, nothing changed.
- The route of the changed nets read 1,191 and then 18 violations and stopped in its third pass
  on ``DRT-1231`` at ``u_column1.gen_chain_middle.column_q[4]``'s scan input, as the trial on the
  database before the ECO did at ``u_column2``'s. The stage then removed every wire and began the
  route of every net, which had not ended at this record. On the top the fallback is therefore
  the likely path, and with it a route of every net after the sessions' estimates, whose hold an
  ECO round's experience shows can move by several ps.
- The route of the changed nets again, by hand on the same copy, after the wires of the one net
  of the pin that ``DRT-1231`` had named (``_03078_``, at ``column_q[4]``'s scan input) were
  removed as well (``flow/route_clear.tcl`` with ``ROUTE_CLEAR=access``, from the hs session's
  database): no ``DRT-1231``; it ended its 20 passes with 2 violations (48 minutes at 4 threads),
  the spacing and short at (298.7, 109.1) um between VSS and ``net4483`` and ``rd_data[550]`` that
  the third round's own route had left, which stage ``6_clean`` routes again. The stage now takes
  this step before its fallback (4805a71).

Every session of this record read the extraction once into the session of both corners; the
fast corner's figures in it are therefore short (run make-signoff-13), and the stage now reads
the extraction into each corner by name (049bf9e).
