Top route 12
============

Run top-route-12 continues the top's build of make-signoff-2 (``runs/make_signoff_2.rst``,
commit a6003bf), whose flow had stopped in its fourth ECO round on a script error. It is not a
clean-checkout result: its first three ECO rounds are make-signoff-2's, and later flow texts
were copied into that build for each step below. It ran in steps, each from the database
of the step named, with the ECO sessions on 4 threads and the detailed routes on 12 (6 in steps
4 to 6), beside other runs on the machine:

1. The fourth round again, with ``flow/eco.tcl`` of 5557249 (the SLVT driver fixed), then the
   finish, GDS and ``signoff``.
2. The fourth round once more from the third round's database, with the flow of 47ce4b8 (driver
   copies for far clock loads and macro clock pins, duplicate global-route guides dropped).
3. The fifth round of c6e8c92 and 47ce4b8 (setup and hold alone, no clock-net change), the
   finish, GDS and ``signoff``.
4. and 5. The fourth round from the third's database with the flow of d80dc7b (copies at their
   loads' centre), then the fifth round, the finish, GDS and ``signoff``.
6. The fourth round from the third's database with the flow of f6d0a1b (a driver at its
   largest size split), then the fifth round, the finish, GDS and ``signoff``.

The excerpts are in ``runs/excerpts/top_route_12_round4_first.txt`` and
``runs/excerpts/top_route_12_rounds.txt``.

The first fourth round: sign-off fails on clocks and slew
---------------------------------------------------------

At its start 28 register clock pins were over 54 ps at TT on four nets, the worst 66.8 ps at
``u_hub.bus_start`` on the hub's balance net ``clock_balance_net2836``. The round left the two
ICGx5 region gates of column 1 (54.1 to 58.3 ps, under sign-off's 60 ps) as they were, resized the
hub's balance buffer from BUFx12f to BUFx16f, and gave the five far registers of ``net2592``
(``u_linectl.pos_q``, 58 um from their BUFx12f) a BUFx8 of their own. Its detailed route left no
violation, and the round's own report, routed and extracted, read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS before, estimated, routed (ps)
     - Hold at FF before, estimated, routed (ps)
   * - hr
     - +13.5, +16.4, +20.1
     - +4.0, +10.0, +5.2
   * - shift
     - +4,467.5, +4,467.5, +4,466.3
     - +1.3, +10.0, -13.6
   * - hs
     - -3.0, +16.4, +20.1
     - +10.0, +10.0, +5.2

The shift hold misses were the five ``u_linectl.pos_q`` registers from their ``pos_value``
inputs: the new BUFx8 put 33.3 ps more into their clock at FF, and the session's estimate held
no wires for its net. ``signoff`` on this layout gave **SIGNOFF FAIL, 28 passed, failed clocks
and electrical**. Slack passed in every mode and corner (setup +23.5 ps, hold +6.1 ps), where the
flow's own report had read -13.6 ps at the ``pos_q`` registers; the two were not compared path
by path. It failed on:

- ``port_skew`` of ``clk_core`` at SS, TT and FF: the same five registers at 53.4 to 55.1 ps
  from the mean of the 179 port registers, against 50 ps. The buffer that mended their slew, at
  most 55.1 ps at TT and so already under sign-off's limit, made this miss.
- clock-pin slew at TT: 62.3 ps at ``u_hub.bus_start``, two pins over 60 ps. The hub's balance
  net drives sixteen flops around its buffer and ``u_map1``'s clock pin 4 um from it, whose 25 fF
  (the SRAM's Liberty) is as much as forty flops' clock pins; the larger buffer took 4.5 ps off.
- slew at ``hold3336/A``: 363.1 ps at SS against 320 ps.

The global routes' guides
-------------------------

The fifth round's first try, on the first fourth round's layout, never routed: the kernel
stopped its detailed route at 35 GB as its first pass began, with other runs beside it. Its three sessions had written databases of 1.1, 2.2 and 4.3 GB. The
guides had piled up round by round: 249,362 after the detailed route, 275,537 after the first
ECO round, 2,097,549 after the third (252,653 of them distinct; one net held 4,175 copies of 85)
and 15,033,122 after the fourth. An incremental global route saves the routes of the nets that
it routes again beside their earlier guides instead of in their place. Since 47ce4b8 the ECO
sessions and the detailed route drop exact copies, and each session of the rounds below found
6,084 to 6,097 copies made by its own incremental routes, and none left by the one before. The
second fourth round's detailed route peaked at 15.7 GB against 18.2 GB for the first, and its
databases stayed at 110 MB.

The second fourth round: driver copies
--------------------------------------

From the same third-round database, the repair of 47ce4b8 gave ``net2592``'s five far registers
a copy of their BUFx12f driver beside it, on the same input, so that no stage is added, and gave
``u_map1``'s clock pin a copy of the hub's balance buffer; the two ICGx5 nets stayed as they
were. The route left no violation. Routed and extracted, setup came to +17.1 ps in hr and hs,
and hold to -4.5 ps in hr, +4.7 ps in hs and -15.5 ps in shift, against +10.0 ps estimated.

The fifth round
---------------

The fifth round changed no clock net. Its sessions, on the fourth round's extracted wires,
added or resized 7 cells in hr and 12 in hs, none in shift, and raised hold to +10.0 ps on
their estimate. Its detailed route left no violation (22 minutes, 15.5 GB). Routed and
extracted:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS before, estimated, routed (ps)
     - Hold at FF before, estimated, routed (ps)
   * - hr
     - +17.1, +17.1, +27.3
     - -4.5, +10.0, +9.0
   * - shift
     - +4,466.7, +4,466.7, +4,465.5
     - -15.5, +10.0, +4.9
   * - hs
     - +17.1, +17.1, +27.3
     - +10.0, +10.0, +9.4

``signoff`` on this layout gave **SIGNOFF FAIL, 27 passed, failed clocks, electrical and
record**. Setup is +31.9 ps and hold +8.1 ps in every mode and corner, no route violation, DRC,
LVS, power and IR as before. The hub's balance net is off the list. It failed on:

- the five ``u_linectl.pos_q`` registers, now fed by the driver's copy beside the driver over the
  same 58 um: clock-pin slew 62.8 ps at TT, and their ``clk_core`` arrival 51.9 ps from the port
  registers' mean at FF (50 ps);
- slew at ``hold3336/A``: 359.8 ps at SS. A BUFx6f that an electrical repair of an earlier round
  had put at the port ``sensor3_data[0]`` drives 107 um of wire to this hold cell. The fifth
  round's electrical repair on the routed wires found the violation (RSZ-0034, one slew
  violation) and did not mend it, and the long-wire repair, which puts a repeater on such a
  run, ran only with the clock-pin repair;
- the record: setup +31.9 ps against top-route-11's recorded +9.0 ps, more than the 20 ps that
  the record check allows. The record check compares a run with ``runs/signoff.csv``, so a
  rebuilt layout passes it only where its figures come within those bounds of the recorded
  layout's.

Both misses of the flow are fixed at their causes in the flow after 47ce4b8: the copy goes to
the far loads' centre, on the driver's inputs, so that the long wire moves to the net before it;
and the fifth round runs the long-wire repair without the clock-pin repair.

Steps 4 and 5: the copy at its loads' centre, and the long wires in the fifth round
------------------------------------------------------------------------------------

From the third round's database once more, with the flow of d80dc7b, and with the detailed
routes on 6 threads beside make-signoff-3 (``runs/make_signoff_3.rst``). The fourth round made
the same two copies, now at their loads' centre: ``net2592``'s at its five far registers and the
hub's at ``u_map1``'s clock pin. Its route left no violation; routed and extracted, setup came to
+25.5 ps in hr and hs, and hold to -5.1 ps in hr, +3.0 ps in hs and -18.7 ps in shift. The fifth
round's first session put one repeater on a long wire (``net5528``, 283.6 ps over 107.2 um), and
its sessions raised hold to +10.0 ps on their estimate. Its route left no violation. Routed and
extracted:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS before, estimated, routed (ps)
     - Hold at FF before, estimated, routed (ps)
   * - hr
     - +25.5, +25.5, +10.0
     - -5.1, +10.0, +9.2
   * - shift
     - +4,468.7, +4,468.7, +4,463.6
     - -18.7, +10.0, +9.2
   * - hs
     - +14.0, +14.0, +10.0
     - +10.0, +10.0, +9.2

``signoff`` on this layout gave **SIGNOFF FAIL, 28 passed, failed clocks and electrical**; the
record check passed (setup +10.9 ps against the recorded +9.0 ps). Setup is +10.9 ps and hold
+8.5 ps in every mode and corner, with no route violation, and DRC, LVS, power and IR as
before. The five
``u_linectl`` registers and the hub's balance net are off the failing lists. It failed on:

- clock-pin slew at TT: 60.7 ps at ``entry_q[8]`` of column 1, bank 1, region 4, six pins over
  60 ps. That net's gate is an ICGx5, the largest, and none of its loads lies beyond the
  repair's reach, so it got neither a copy nor a larger size; it read 58.3 ps at TT at the fourth
  round's start.
  A repair for such a net (a second gate for half its flops, or the flops placed closer) has not
  been written;
- ``port_skew`` of ``clk_core`` at SS: ``u_hub.access_address[7]`` 51.1 ps from the port
  registers' mean (50 ps). It hangs on the hub's access gate, whose clock net also feeds the
  balance buffer and, since this round, that buffer's copy at ``u_map1``'s clock pin; how much of
  the 51.1 ps the copy added was not measured;
- slew at ``hold3336/A``: 359.3 ps at SS, the same wire as in step 3. The fifth round's long-wire
  repair did not take it: its guide runs down the 4 um channel beside lane 2, and its centre
  line lay 0.1 um inside the lane's outline, so the run was taken for one over the lane. Since
  6be28fa a run counts as inside only 1 um in; a first session of that script on the fourth
  round's database, where the fifth round starts, finds it (361.5 ps) and ``rd_data[212]``
  (303.9 ps) and gives each a repeater in the channel. No route has been run with it.

Step 6: a region gate at its largest size split, and the fifth round again
-------------------------------------------------------------------------

From the third round's database once more, with the flow of f6d0a1b: a clock driver at its
largest size whose loads all lie within reach gets a copy, on its inputs, for the loads further
than half the farthest one, placed at their centre. This step ran from a worktree of that
commit with its build folder linked to this run's, the ECO sessions on 4 threads and the
detailed routes on 6, beside make-signoff-4 (``runs/make_signoff_4.rst``) and a CI run; it
started at 21:55 UTC and its sign-off ended at 23:55.

The fourth round's first session found the same 28 pins on four nets (the file that
``flow/eco_clock.tcl`` wrote was the same). It copied the two far-load drivers as in step 4,
and split both ICGx5 region gates: bank 1 region 3 side 1's copy took 10 of its 13 loads, and
region 4's 12 of 13, each placed at their loads' centre. The long-wire repair put repeaters on
``net5516`` (366.5 ps over a 107.2 um run) and ``net5529`` (285.5 ps). After the round's
detailed route, ``flow/eco_clock.tcl`` run alone on its database (TT, extracted) found **no
register clock pin over 54 ps, worst 52.5 ps**; at the same point of step 4, six pins of region
4 had gone on to 60.7 ps at sign-off.

The round's own report and the fifth round's, routed and extracted:

.. list-table::
   :header-rows: 1

   * - Mode
     - Round 4: setup at SS before, routed; hold at FF before, routed (ps)
     - Round 5: setup at SS estimated, routed; hold at FF estimated, routed (ps)
   * - hr
     - +13.5, +25.0; +4.0, -4.0
     - +25.0, +17.9; +10.2, +9.0
   * - shift
     - +4,467.5, +4,465.9; +7.2, -14.0
     - +4,465.9, +4,466.2; +10.2, +9.0
   * - hs
     - +16.4, +25.0; +10.0, +3.0
     - +16.2, +17.9; +10.2, +9.0

``signoff run signoff/lsa.toml -j 4`` on this layout gave **SIGNOFF PASS, 30 passed** (not
applicable: frozen, antenna, rebuilt, faults), the record check 18 of 18:

- setup +18.3 ps (``pos_value[0]`` to ``u_linectl.pos_q[0]``, hs at SS) and hold +9.4 ps over every
  mode and corner;
- clock-pin slew at TT 55.2 ps at worst (column 1, bank 1, region 7), no pin over 60 ps;
- ``clk_core`` port skew 49.1 ps at SS, 47.2 at TT and 47.4 at FF, each at
  ``u_hub.access_address[7]`` (limit 50 ps): the margin is 0.9 ps. On step 5's layout (a probe
  with sign-off's parasitics, hs at SS) that register's clock passes a leaf buffer, the hub's
  access gate (ICGx4) and two BUFx12f, and reaches it at 540 ps against 450 ps at the gate's
  clock pin;
- no pin over the slew limit (worst 293.3 ps at SS, ``u_column0.u_gate_hop.u_cell/SE``);
- routing, DRC, LVS, equivalence, power (454.1 mW), IR drop and the die goal pass.

This layout is a continued build: its first three ECO rounds are make-signoff-2's, of a6003bf,
and it is not the block's signed-off layout of record. It shows that the split closes the last
clock-pin miss; a clean checkout of f6d0a1b is make-signoff-4.

What is left
------------

Sign-off failed on clocks after each of this run's first three layouts (steps 1, 3 and 5), by
less each time, and passed after step 6. Each repair here was measured on the layout that
showed the miss, on a build that a clean checkout does not reproduce.
