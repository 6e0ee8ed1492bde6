Make signoff 9
==============

``make signoff`` from a clean clone of 0b971a1 (the mended RTL, the lane flow of f17d386, the top
ECO of 53232b6), build folder empty, plain environment, started 20:24 UTC on 29 December.
Excerpts: ``runs/excerpts/make_signoff_9.txt``.

- Lane: flow passes (3,413 s), netlist byte for byte lane-route-7's (sha256 f9f79a4a017c18cb).
- Top: stopped at 21:39 in its clock-first route, after synthesis, placement and the tree, when
  bb33adc (below) changed the ECO.

The run went on as ``make signoff`` of bb33adc, in a new clone whose build folder took the lane's
build and the top's stages to the tree from the first. bb33adc changes only the ECO's scripts and
splits one procedure of ``flow/common.tcl`` in two, which the earlier stages call with the same
commands in the same order, so their inputs are the same in content; the clone's files were
dated before the copied build and the three changed files after it, so that make redid the ECO
and every stage after it, and nothing before.

- Lane sign-off in that build: **SIGNOFF PASS**, 29 checks (setup +29.3 ps, hold +2.0 ps, die
  7,551.3 um2, record within 2%). Lane targets, scan shift, four-state and the clock-mux SDF run
  at SS pass.
- Top: routed with no violation; stopped at 00:06 on 30 December in its third ECO round's route,
  when the sessions' own figures showed the fault that 5eb0015 mends (below). Its sign-off and
  targets did not run.

The ECO's reading of the port budgets
-------------------------------------

make-signoff-7's top failed sign-off at one port register, ``u_linectl.pos_q[13]`` from
``pos_value[13]``, -4.1 ps in hs and hr at SS, where the ECO's last round had read +14.2 ps on
its own extraction. A session on that routed top (hs, both corners, as the ECO's report reads
it) gave the same +14.2 ps with the flow's extraction, with the cut resistances that sign-off sets
before its extraction, and with sign-off's own ``SS.spef``: the wires were not the cause. The
difference is the port budget's launch reference. The constraints take the register nearest the
mean clock arrival once, from the delays of the moment they are read; the ECO read the mode
before the extraction, on unwired delays, and took ``scan_lockup_16_142`` (533.8 ps at SS),
while sign-off, which reads its parasitics first, took a register at 552.1 ps. The 18.3 ps
between them is the difference in slack. With the mode read after the extraction, the same
session reads -7.0 ps at that endpoint and +5.6 ps of hold at FF (sign-off -4.1 and +2.9 ps; the
two-corner session takes the register nearest the mean at both corners, sign-off at one).

bb33adc reads each ECO session's mode after the parasitics, and the round's report after its
extraction. It also made the sessions after a round's first wrong: reading the mode sources the
platform's wire values again, after which the resizer found no estimated parasitics
(``EST-0027``, two or three warnings in every shift and hs session, none in the first), and
those sessions read their setup 9 to 87 ps under the previous session's figure and repaired on
it:

.. list-table::
   :header-rows: 1

   * - Round
     - hr (first session) after
     - hs before
     - hs after
     - next round's hr before (extracted)
   * - 1
     - -2.7 ps
     - -70.0 ps
     - -122.6 ps
     - -103.2 ps
   * - 2
     - +7.3 ps
     - -2.2 ps
     - -37.5 ps
     - +5.8 ps
   * - 3
     - +8.8 ps
     - -78.4 ps
     - -67.9 ps
     - (stopped)

5eb0015 sets the parasitics again after the mode in each session and in the report. Since the
rounds' sessions of this build had repaired on those figures, the build was not carried on;
make-signoff-10 runs the ECO again from this build's routed top with 5eb0015.

The skew across both levels
---------------------------

The same session on make-signoff-7's routed top with sign-off's ``SS.spef`` measured the late
arrival of ``clk_core``'s active edge at each of the top's 3,834 registers: from 530.7 ps to
593.9 ps at SS (``scan_lockup_16_1``, then ``u_linectl.pos_q`` and ``line_tag_q`` at 591.7 to
593.1 ps), 63.2 ps. The targets script put the spread over the flops of both levels at 110.0 ps
with the latest at 593.9 ps, so the earliest late arrival, 483.9 ps, lies in a lane. The ECO's
skew balance does not reach it: it counts SRAM clock pins as registers, so its latest arrival is
the map SRAM's (617.2 to 617.8 ps by its own figures in this run, 620.6 ps at ``u_map1`` in
make-signoff-7's targets), its floor (527.2 and 527.8 ps at SS in this run's second and third
rounds) lies within 6 ps of the top's earliest register, and it delayed 3 and 1 groups there;
for the lanes it reports "no chain at the top delays them", 75 ps under that floor at SS. Not
changed in this run.
