Top route 13
============

Run top-route-13 continues a copy of make-signoff-4's top (``runs/make_signoff_4.rst``) from its
third ECO round's database with the flow of e9f967f: each group of a clock driver's far loads
gets a copy of its own, and where every load of a driver is far, the group nearest the driver
stays on it. It is not a clean-checkout result: its first three rounds are make-signoff-4's
(f6d0a1b). It ran from a worktree of that commit with its build folder linked to a copy of
make-signoff-4's build (the lane and the top up to the third round), the ECO sessions on 4
threads and the detailed routes on 6, beside make-signoff-4's sign-off and tests and a CI run.
The excerpts are in ``runs/excerpts/top_route_13.txt``.

The fourth round
----------------

At its start ``flow/eco_clock.tcl`` found the same four pins as make-signoff-4's fourth round:
``eco_clock_copy_4_net`` at 60.1, 59.9 and 58.3 ps at TT and one pin of a region gate at 54.1
ps. ``eco_clock_copy_4`` is a first-round copy of a balance buffer, BUFx16f since the second
round, placed at x = 233 um between its seven ``u_linectl`` registers, four at x = 187 um and
three at 288 to 298 um. The round split its loads into those two groups: the east group got a
copy of its own at its centre (``eco_clock_copy_10``, 3 of 7 loads), and the west group stayed
on the copy. The region gate was split as in make-signoff-4. The long-wire repair put repeaters
on ``rd_data[212]`` (297.3 ps over a 107.7 um run), ``net3423`` (311.6 ps) and ``net5536``
(285.5 ps).

After the round's detailed route, ``flow/eco_clock.tcl`` run alone on its database (TT,
extracted) found 6 register clock pins over 54 ps on one net, worst 55.5 ps, all on the region
gate of column 1, bank 1, region 7, side 1; none on ``eco_clock_copy_4_net`` or its new copy. In
make-signoff-4 that gate read 55.5 ps too at the same point, and the copy's net was the one left
at its largest size.

The round's own report, routed and extracted (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before, routed
     - Hold before, routed
   * - hr
     - +8.5, +2.3
     - +9.8, +6.4
   * - shift
     - +4,437.9, +4,450.2
     - +10.0, +6.9
   * - hs
     - +8.5, +2.3
     - +10.0, +6.9

The fifth round, finish and sign-off
------------------------------------

The fifth round (setup and hold alone) and its route ran from 02:11 to 02:53 UTC, the finish and
GDS to 02:56. The round's own report, routed and extracted: setup +18.1 ps at SS in hs and hr,
hold -3.8 ps in hr and -1.3 ps in hs at FF, +8.1 ps in shift. Sign-off read hold otherwise.

``signoff run signoff/lsa.toml -j 4 --out`` a folder of its own (02:56 to 03:24 UTC) gave
**SIGNOFF PASS, 30 passed** (not applicable: frozen, antenna, rebuilt, faults), the record check
18 of 18:

- setup +21.0 ps (``u_column1``'s code delay to ``u_column0.return_rdata_out[3]``, hs at SS);
  hold +1.9 ps in hr at FF (``sensor6_data[0]`` into lane 6), +4.2 ps in hs, +10.6 ps in shift;
- clock-pin slew at TT 54.6 ps at worst (column 1, bank 1, region 7), no pin over 60 ps;
- ``clk_core`` port skew 46.8 ps at SS at ``u_hub.access_address[7]``;
- no pin over the slew limit (worst 313.3 ps at SS, ``eco_wire5772/A``);
- routing, DRC, LVS, equivalence, power (454.2 mW), IR drop and the die goal pass.

The flow's own report and sign-off disagree on hold here by up to 5.7 ps, the report being the
more pessimistic; the two were not compared path by path. Hold at sign-off is 5.5 ps less than
make-signoff-4's (+7.4 ps). This is a continued build, so it does not stand for a clean
checkout of e9f967f.
