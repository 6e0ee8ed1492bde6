Top route 6 (global route probes) and top route 7
==================================================

Run top-route-6 took the flow of top-route-5 with the south strip closed to global placement.
It was stopped at global route, which looped again, and probes on its repaired database found
the spine's capacity to be the limit. Run top-route-7 carries the fixes of both from placement
onwards.

South strip
-----------

In top-route-4 the strip under lanes 6 and 7 held the line controller's position registers,
the output stage's header registers and muxes, and column 2's partial-sum flops, up to 60 um
west of the east column. 138 nets ran from there into the east column along the 1.89 um strip,
and the first global route spilled 900 gcells over lanes 6 and 7, where the lanes leave no
horizontal track. The strip is now a soft placement blockage west of the east column, like the
channels: global placement leaves it to routing, and the port buffers and hold cells that come
later are still legalized there.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - top-route-5
     - top-route-6
   * - Cell area in the strip west of the east column
     - 205 um2 (port buffers 15, hold cells 54, repeaters 55, clock 7, logic 75)
     - 83 um2 (port buffers 15, hold cells 41, repeaters 27)
   * - Nets from the strip into the east column
     - 138
     - 26 (after placement)

The tree and repair then met setup in every mode (+30.9 ps hr, +6.1 ps hs at SS; hold -3.8 ps
in hr at FF). One hold
cell found no site within the legalizer's default reach (DPL-0036), so the repair's
legalization may now move a cell 60 um, as placement's already could.

Global route
------------

The first global route looped as in top-route-4 and 5: after 15 rounds of rip-up the router
took the double spacing off ``clknet_0_clk_hr``, started again, and then off
``clknet_0_clk_hs``. It was stopped after 16 minutes. Probes on the same database, with the
router's overflow printed after each round:

.. list-table::
   :header-rows: 1

   * - Probe
     - Clock root rules
     - M2, M3 held back
     - Overflow after 15 rounds
   * - 1
     - on
     - 40%
     - 274, then a rule taken off and the rounds started again (stopped)
   * - 2
     - off
     - 40%
     - 159 (M6 99, M4 43, M2 16)
   * - 3
     - on
     - 30%
     - 54, then a rule taken off and the rounds started again (stopped)
   * - 4
     - off
     - 30%
     - 58 (M4 40, M6 9, M2 8)

Probe 2's overflow lies in the spine at the boundaries between columns 1 and 2 and between
columns 2 and 3 (x 136 to 153 um and 216 to 233 um), with single nets pushed over lanes 2 and
3 where no horizontal track is left. Over the spine's height the horizontal tracks there were
95 to 98% used (706 to 733 of 744 at x 136 to 153 um), against 83 to 88% in top-route-3's
routed database. The nets that cross x = 142 um in the spine show why: with the strip closed,
the spine holds about 190 um2 more logic (52% of its area), and column 1's logic has spread
east over the boundary, so that lane 2 and 3 buses cross it.

.. list-table::
   :header-rows: 1

   * - Route guides across x = 142 um in the spine
     - top-route-3
     - top-route-6
   * - Lane buses (``rd_data``)
     - 1
     - 75
   * - Other lane buses (``rd_*``, ``cfg_*``, ``bus_*``)
     - 12
     - 42
   * - Repair buffers' nets
     - 89
     - 228
   * - Column registers' nets
     - 5
     - 47
   * - Clock nets
     - 25
     - 33
   * - Other
     - 233
     - 259

The router gives up a clock root's rule only after a full set of rounds, and it starts the
set again each time, so as long as overflow touches any of the 72 rule nets it does not end.
The flow now takes the rules off before global routing at the top (``ROUTE_DROP_NDR``), and
holds back 30% of M2 and M3 there instead of 40%.

Scan outputs
------------

The four-state test on the netlists (``runs/four_state_netlists.rst``) found every scan output
unknown after reset outside test mode, since each chain ends on a flop without a reset. The
top's placement now ANDs each of the 18 scan outputs with ``test_mode`` (``SCAN_OUT_GATE``), so
they read 0 outside test mode as in the RTL, and pass the chain unchanged in shift.

Top route 7
-----------

From placement with the scan output gates, the clock rules dropped and 30% of M2 and M3 held
back, the first global route ended with 49 gcells over after 15 rounds, and 69 after the
repairs at global route (hs: setup -14.7 ps at SS, hold -6.2 ps at FF). The detailed route
took the violations from 7,909 to 55 in 20 passes and stopped there::

    7909 1189 816 126 70 58 58 56 56 56 56 55 55 55 55 55 64 55 55 55

All 55 were shorts and spacing markers against the lanes' obstructions, on M2 to M6, at the
edges of lanes 0, 2, 6 and 7 (x = 72.3, 147.4 to 147.6, 227.6 to 228.2 and 299.1 to 299.2 um),
on eleven nets. Six of them ran from a hold cell in a channel, up to 54 um from the spine and
the strip, to a lane input (sensor inputs of lanes 0 and 6, ``scan_in[0]`` of lane 3): the hold
repair had put the cell on the wire over the lane, and the legalizer moved it to the nearest
free row, in the channel beside the lane. The others were nets of the spine that the global
route, short of tracks at the column boundary, had taken across a lane's corner, where the lane
leaves no horizontal track. The run was stopped after the detailed route.

Two changes answer these. A cell that a repair puts over a lane now moves first to the lane's
nearer edge that has rows, the spine or the strip (``move_off_blocks`` in
``flow/common.tcl``), before it is legalized: in the repair after the tree this moved 340 hold
cells in hr, and cells in the channels more than 10 um from the spine and the strip fell from
274 to 41. Global route takes 40 rounds of rip-up instead of 15, since the overflow still fell
by about a third a round at the fifteenth.

Top route 8
-----------

The flow of top-route-7 with both changes, from the tree's repair onwards. In the repair after
the tree, 340 of the 1,313 hold cells of hr were put over lanes and moved to the spine or the
strip. Global route ended with no overflow after 35 rounds of the first route (19.7 minutes),
and with none after the repairs at global route (hs: setup -44.7 ps at SS, a ``clk_core``
path from column 1's code delay to its read-back register; hold +5.8 ps at FF). The detailed
route took the violations to one in seven passes::

    7709 1117 764 43 8 8 1 1 1 1 1 1 1 1 1 1 1

The last one is a short on M6 with lane 2's obstructed east margin, on ``_00312_``, a net from
the spine to a repeater that the repair at global route had left in the channel between
columns 1 and 2, 50 um below the spine.

First ECO
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Routed, before
     - ECO, estimated
     - ECO, routed and extracted
   * - hr
     - -19.3 / -15.4 ps
     - +0.3 / +10.0 ps
     - -10.7 / +5.3 ps
   * - shift
     - hold -6.3 ps
     - hold +10.0 ps
     - hold +8.1 ps
   * - hs
     - -21.0 / +10.0 ps
     - +0.3 / +8.0 ps
     - -231.2 / +6.8 ps

(setup at SS / hold at FF). The hs figure is a sensor input of lane 1: the hold repair had put
a delay cell (HB4xp67) at the port ``sensor1_data[18]``, where it drove the whole bus wire over
lane 0 at 904 ps of slew. The repair session could not see it, since the extraction that it
reads has no wires for the nets that the repair makes: this is the cause that R-9 suspected.
Its detailed route ended with the same short on ``_00312_``.

The ECO now gives every net its global route's parasitics once the repairs are routed globally,
and repairs slew and capacitance once more on them, so that a new cell that drives a long wire
is buffered or sized and the session's own estimate includes the new wires. Its first session
also moves the cells that earlier stages left in a channel more than 10 um from the spine and
the strip, other than clock tree cells, to the nearer of them (126 cells, among them the
repeater of ``_00312_``).

Second ECO
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Routed, before
     - ECO, estimated on global routes
     - ECO, routed and extracted
   * - hr
     - -19.3 / -15.4 ps
     - -45.2 / +1.8 ps
     - -70.0 / +4.0 ps
   * - shift
     - hold -14.3 ps
     - hold -16.8 ps
     - hold +5.6 ps
   * - hs
     - -21.0 / +10.0 ps
     - -45.2 / +5.8 ps
     - -70.0 / +5.6 ps

The estimate is now within 25 ps of the routed result in setup, where it was 231 ps off, and
below it in hold. The
detailed route ended with no violation after 14 passes
(``runs/excerpts/top_route_8_route.txt``). Hold now meets in every mode, but setup is worse
than before the ECO: the worst path (``runs/excerpts/top_route_8_setup_hs_ss_worst.txt``)
runs from column 1's code delay register to its read-back register through five repeaters
that an earlier repair had strung down the channel between columns 1 and 2. The ECO moved three
of them out of the channel, one of them to the south strip, so the wire now runs the
channel's length twice (113 and 104 ps of wire). Its clock also arrives 74 ps later at the
start than at the end. Moving only the cells on nets with a route violation, and repairing
setup once more after the move, are the next steps. Neither was run.

A first ECO of this kind left every tap and endcap unlocked for the sessions after it, and the
second session moved 3,815 of them. It was stopped in its detailed route. The ECO now unlocks
only the cells that it locked, and moves only core cells.

The netlist that the finish wrote read each lane chain's scan output gate back at its own
input: the chain's net kept the port's name after the gate took the port, and write_verilog
wrote it as the port. Sign-off found the 16 loops (structure, equivalence) and the four-state
test found the gates' outputs unknown. The finish now renames such a net before it writes the
outputs; only the finish and the GDS ran again.

Sign-off
~~~~~~~~

``signoff run signoff/lsa.toml --record`` gives SIGNOFF OPEN with 25 checks passed
(``runs/excerpts/top_route_8_signoff.txt``): routing, DRC (0 violations), LVS, equivalence,
structure, power (454.1 mW) and IR drop (VDD 1.36%, VSS 1.50%), gate simulation, mutants, the
levels and the die goal pass. Open, each in ``signoff/pending``: setup -70.0 ps in hs and hr at
SS at 10 endpoints, clock-pin slew up to 213.6 ps at TT at 101 of the column 2 chain's flops,
8 pins over the slew limit (worst the scan clock's port net into the core clock's test mux,
839 ps), and the lane abstract that the top was built against, which comes from an earlier
abstract run of the same lane layout (its obstructions start 0.457 and 0.283 um inside the
outline, the signed-off abstract's 0.463 and 0.235 um). A first run without ``--record`` failed
the record check only, on the changed figures.

The project's own targets (``scripts/targets.sh lsa``): utilization 52.54%, SLVT 18.47%, spine
11.88 um and channels 3.984 um pass; flat setup -70.0 ps in hs and hr at SS; flat hold meets in
hs and hr (+17.6 ps SS, +6.3 ps FF) and misses by 19.1 ps in shift at FF at 27 endpoints, among
them ``u_apb.u_rate`` to the lanes' ``clk_sel`` synchronizers, which sign-off with the lane's
views does not show and which was not analysed; lane clocks meet (21.6 ps skew, 508.6 ps
insertion at SS); ``clk_core`` misses with 176.2 ps of skew and 636.5 ps of insertion at SS
(162.9 and 441.2 ps at FF). The four-state test passes on the final netlists.

Not run on this layout: the lane views against flat timing (``make view-check``) and the
hand-off views. The scan shift simulation of the top's final netlist with the lanes'
(``tests/scan/run.sh``, 3,246 s) fails on every chain: its chain tracer stops at the scan output
gates (``chain 0 ends after u_lane0/u_config_lane.answer_data[20] without reaching a scan input or
scan_out``), since it follows buffers, inverters and lockup latches only, and its negative check
could not be set up. The tracer is not yet taught the gates, and the simulation was not run
again.
