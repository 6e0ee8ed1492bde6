Top route 11
============

Run top-route-11 starts from top-route-10's routed database after its second ECO round
(``6_eco2.odb``, flow of 045288f, ``runs/top_route_10.rst``) and runs the third and fourth ECO
rounds, the finish, the GDS and ``signoff``, with the lane's Liberty views written again with
early clock-to-output arcs (d9ac9f1) from lane-route-5's layout. It repairs what top-route-10 left
open: 16 register clock pins over the 60 ps clock-pin slew limit at TT, 11 pins over the 320 ps
slew limit at SS, and the lane view's optimistic output hold (R-2).

The ECO sessions ran on 4 threads and the detailed routes on 12, with the lane's views frozen
(``BLOCK_VIEWS_FROZEN=1``), in a build folder of its own. The third round ran on the flow of
5657d49 and the fourth on that of dc8dc8a, which adds the setup margin (below). A rebuild from
dc8dc8a runs all four rounds on that text, from a route made by it, so it will not give this
run's layout.

The lane's views: early clock-to-output arcs
---------------------------------------------

Flat timing of top-route-10 missed hold by 20.0 ps in shift at FF on lane outputs into the top,
where sign-off, timed by the lane's views, met it; ``scripts/view_check.sh`` found the lanes'
outputs 7.2 to 23.7 ps optimistic for hold at every lane, and no input off.

Flat, without derates, the early arrival at ``u_lane0/rd_data[0]``'s load came 22.5 ps under the
late one at SS (319.6 against 342.1 ps from the lane's clock pin), while the view gave 342.6 ps
for both. Path by path, the early path takes the low end of the kit's pin capacitance ranges on
every clock net of the lane (14.2 against 19.4 fF on one leaf net), and the model's one table per
arc holds the late arrival, which the timer took for hold too. A second, unconditional arc with
the early values was set aside by the timer; two arcs under always-true ``when`` conditions on
the clock pin are both kept, the later taken for setup and the earlier for hold (a probe on
top-route-10's FF view: hold 9.5 ps lower, setup unchanged).

``flow/abstract.tcl`` now measures the early arrival at each output too and writes each
clock-to-output arc twice (d9ac9f1). The late tables are unchanged line for line; the early ones
lie 18.4 to 26.7 ps under them at SS, 11.9 to 17.9 ps at TT and 8.0 to 12.5 ps at FF. Against
flat timing of top-route-10, every sampled pin of every lane agrees within 4.8 ps in hs, hr and
shift at SS and FF, the outputs' hold within 1.1 ps (``runs/excerpts/lane_views_early_arcs.txt``).

What top-route-10 left
----------------------

Clock-pin slew, 16 pins over 60 ps at TT, on three kinds of net:

- ``clknet_2_0__leaf_u_column0.hop_clock``: a BUFx12f at (105.4, 113.9) um drove eight flops
  beside it and two, ``u_column0.bus_target_out[1]`` and ``[2]``, 93 um east along the spine,
  through 92.9 um of M4 (90.7 ps);
- ``clock_balance_net2805``: a balance BUFx8 drove twelve flops and the output buffer SRAM's two
  clock pins (25 fF each), 61 fF in all (77.9 ps);
- two of column 1's region gate nets, ICGx4 with 13 flops each (60.3 ps).

Slew, 11 pins over 320 ps at SS: ten inputs of hold cells on the sensor ports' chains, and
``wire5154/A``. Each is the one load of a net from a cell in the south strip (or in the spine) to
one in the spine (or in the strip), 107 um apart across a lane. The first two ECO rounds had cut
these nets with hold cells and repeaters, and the ECO's incremental global route took the new
nets round the lanes on M2 and M3, through a channel between two lanes or along the die's west
edge: 140 to 184 um of wire for 107 um between the pins (``net5839``: 69.6 um of M2 and 109.9 um
of M3, 380.4 ps). The ECO's electrical repair had read these nets from placement, straight over the
lane, and left them.

ECO, third round
----------------

``flow/eco_clock.tcl`` reads the round's routed database at TT alone, extracts it, and lists the
register clock pins over 54 ps (``ECO_CLOCK_SLEW_PS``): 59 pins on 8 nets, worst 90.7 ps. The
round's first session (hr) then

- split the far registers of two nets onto a buffer of their own at their centre (the hop clock's
  two flops, 48.1 um and more from the driver; five of ``net2591``'s ten, 45 um and more), and gave
  the driver of six nets the next size (the two balance BUFx8 to BUFx12f, four region gates ICGx4
  to ICGx5);
- put a repeater (BUFx12f) at the middle of the channel run of each of 13 one-load nets whose
  extracted slew exceeded 280 ps (``ECO_WIRE_SLEW_PS``), 284.0 to 429.1 ps; the runs on the die's
  west edge, where no row lies, got theirs in the channel between lanes 0 and 2.

The first try of the round had two faults, both mended before the run that counts: a repeater for
every load of a multi-load net in the east column (its near loads' signal then went 75 um to the
run's middle and back, 622.7 ps in the next round), and a repeater of an east-column run moved to
the nearest channel. A long-wire repeater now goes only on a net of one load, and to a channel only
where its run lies outside the core's rows.

Figures in ps from ``build/lsa/reports/6_eco3_timing.txt`` (``runs/excerpts/top_route_11_eco.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Routed, before the round (setup SS, hold FF)
     - Estimate
     - Routed and extracted after the round
   * - hr
     - +0.1, +5.8
     - +5.0, +10.0
     - -4.4, +7.5
   * - shift
     - +4,395.5, -2.8 (the new views)
     - +4,395.5, +10.0
     - +4,395.0, +7.5
   * - hs
     - -0.2, +10.0
     - +2.1, +10.0
     - -4.4, +7.5

The round's detailed route took the violations to 0 in eight passes (11306 1344 1065 100 15 10 10
0). Its routed setup came 6.5 ps under its estimate (4.6 ps in the first try), on
``out_ready``'s path into the output registers, which runs through three hold cells after the port
and a BUFx2 driving 19.5 fF (worst ``u_output.skid_data_q[34]``). The setup repair of each session now keeps
8 ps over its estimate (``ECO_SETUP_MARGIN_PS``, dc8dc8a).

ECO, fourth round
-----------------

On the third round's routed database, 17 register clock pins on 4 nets were over 54 ps at TT, worst
58.6 ps: under the limit of 60 ps. The first session gave two of them a larger driver, split one,
and left one region gate, already ICGx5, as it was; one wire got a repeater. One resize stopped with
EST-0104 (the estimator's parasitics out of step with the edits before it); the session read the
parasitics again and the edit went through on the second try (``eco_edit``).

Figures in ps from ``build/lsa/reports/6_eco4_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Routed, before the round (setup SS, hold FF)
     - Estimate
     - Routed and extracted after the round
   * - hr
     - -4.4, +7.5
     - +11.6, +9.5
     - +12.7, +8.7
   * - shift
     - +4,395.0, +9.5
     - +4,395.0, +9.5
     - +4,398.6, +8.7
   * - hs
     - +11.6, +9.5
     - +11.6, +9.5
     - +12.7, +8.7

The hr session changed 42 cells in its repair, 2 in its second electrical repair and 1 in its last
hold repair; the shift and hs sessions changed none. The round's detailed route took the
violations to 0 in seven passes (11626 1344 906 59 5 5 0).

Sign-off
--------

``signoff run signoff/lsa.toml -j 6 --record`` on the fourth round's finished layout, with
``signoff/pending`` without the rows ``lsa:clocks`` and ``lsa:electrical``: **SIGNOFF PASS, 29
checks passed** (``runs/excerpts/top_route_11_signoff.txt``, 2,176 s). Against top-route-10:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-10
     - top-route-11
   * - slack
     - setup +0.2 ps, hold +5.1 ps
     - setup +9.0 ps, hold +5.9 ps, in hs, hr and shift at SS, TT and FF
   * - clocks
     - clock-pin slew 90.7 ps at TT, 16 of 3,970 pins over 60 ps
     - clock-pin slew 56.8 ps at TT (``u_linectl.u_map_shift_sync.stage1_meta[2]``), none over;
       ``clk_core`` port skew 48.5 ps at SS against 50 ps
   * - electrical
     - 11 pins over 320 ps at SS, worst ``wire5154/A`` 429.1 ps
     - none over; worst 313.4 ps at SS, the line controller's sample gate's test enable
   * - cells, wire
     - 24,981 standard cells, 296,490 um
     - 25,050 standard cells, 296,586 um

Routing (0 violations, 0 shorts), DRC, LVS, equivalence with the RTL and the synthesized netlist,
gate simulation, the bench, coverage, mutants, crossings, macros, power (454.1 mW at SS) and IR
(VDD 1.36%, VSS 1.50%), the die goal (72,919 um2) and the lane level's verdict all pass.
``signoff run signoff/lsa.toml -j 6 --release`` on the same layout, in a folder of its own:
**SIGNOFF PASS, 30 checks passed** (the release bars; its ``record`` check compares the figures with
``runs/signoff.csv`` of the run above).

Targets, views and tests
------------------------

``scripts/targets.sh lsa`` (``runs/excerpts/top_route_11_targets.txt``): 20 passed, 9 failed.

- Flat setup is met, +0.5 ps in hs and hr at SS (-12.2 ps in top-route-10), and flat hold in hs
  and hr at FF, +6.4 ps (-0.5 ps).
- Flat hold in shift at FF misses by 16.0 ps at 37 endpoints (-20.0 ps at 39 in top-route-10). The
  ten that the report lists are ``u_apb``'s registers to ``apb_prdata``, ``apb_irq``,
  ``apb_pready`` and ``apb_pslverr``, whose budget the flat session counts from another register
  than the top's constraints, as in top-route-8 and 10; sign-off meets them. The lane outputs into
  the top are no longer among them.
- ``clk_core`` skew across both levels 165.9 ps at SS and 148.4 ps at FF, insertion at the top's
  flops 611.3 and 415.8 ps (R-1, unchanged: this run did not touch the tree's trunk).
- Lane clocks: skew 21.6 ps, insertion 519.8 ps at SS (limits 80 and 595 ps). SLVT 18.67% of
  25,050 cells. Utilization, spine and channels as in top-route-10.

``scripts/view_check.sh`` (``runs/excerpts/top_route_11_view_check.txt``): **PASS**, every sampled
pin of every lane within 5 ps of flat timing in hs, hr and shift at SS and FF, 296 pin checks,
largest difference 4.5 ps (``scan_out[0]`` hold in hr at FF); at the other outputs the view's hold
margin lies 0.3 to 3.1 ps under flat, on the safe side. In top-route-10 it failed on 56 lines.

The four-state test on this run's and lane-route-5's netlists passes, and its run without
``rst_core_n`` fails on ``out_valid`` and ``out_last`` as it must.
The scan shift simulation of this run's netlist with the lanes' passes on all 18 chains (14,151
scan flops, 7,764 cycles, 3,389 s beside the sign-off run), and its negative check, two scan
inputs swapped in chain 16, fails as it must (``runs/excerpts/top_route_11_scan_shift.txt``).

Hand-off views
--------------

``make handoff`` (flow of dc8dc8a) built the lane's views from lane-route-5's layout
(``runs/excerpts/top_route_11_handoff.txt``): 245 pins and 1,043 arcs in each Liberty view, the 482
clock-to-output arcs now late and early, and each mode's SDC read back in a new session with the
same slack (setup +22.3 ps, hold +14.0 ps in hs and hr; +4,543.6 and +20.5 ps in shift).

The top's part, from this run's layout with those lane views, was run after this record was
first written, each step of ``make handoff``'s top part on its own (the lane's part was not run
again), and its figures are in ``runs/excerpts/top_route_11_top_views.txt``. Each mode's SDC
reads back with the same slack (+13.5 ps setup at SS and +5.9 ps hold at FF in hs and hr; +4,550.9
and +7.2 ps in shift). The Liberty views hold 633 pins and 3,378 arcs, 246 clock-to-output arcs
each written late and early.

A new check times the top's views in a one-instance wrapper with each mode's clocks, case
analysis and derates against flat timing of both levels (``VIEW_LEVEL=lsa
scripts/view_check.sh``, 392 port checks). Its first run, on views written by the flow of
a6003bf, failed on 34 lines. On 32 of them the view timed a scan output in hs and hr, where the
layout holds it at 0 by its gate on ``test_mode`` and flat timing finds no path: the views now
write those 44 clock-to-output arcs under ``test_mode`` (``flow/abstract.tcl``), and were written
again. With them the check fails on two lines, both at lane 0's chain output ``scan_out[0]`` in
shift:

.. code-block:: text

   FAIL top_view_check_setup_shift_FF scan_out[0]: -6.5 ps (view 557.5 ps, flat 563.9 ps)
   FAIL top_view_check_hold_shift_SS scan_out[0]: -5.1 ps (view 820.1 ps, flat 825.3 ps)
   INFO 32 port checks without a timed path on either side

Every other sampled port lies within 4.2 ps of flat (the largest at the sensor inputs, 2.3 to
4.2 ps). Timed with the lanes as their views, the top's own view adds at most 0.4 ps at
``scan_out[0]``, so the difference lies in lane 0's view at its chain output and in what it
drives at the top; it shrinks to 2.9 ps at lane 3's chains and about 0 at lane 7's. The paths
(setup in shift at FF) show why: lane 0's output buffer, a BUFx2, drives 23.4 fF of top wire to
the scan output gate at the port. Flat, that wire takes 42.6 ps and the slew grows from 60.9 to
136.0 ps; through the lane's view, whose output is a table driver without the buffer's
resistance, the same wire takes 32.7 ps and ends at 112.0 ps, and the port sees the path 6.9 ps
early. A repeater on that wire, or a stronger output buffer in the lane, would shorten it; neither
was made. It is listed as a miss (``signoff/pending``, top_view). Its check fails as it must on a view with one output's
late clock-to-output tables moved by 20 ps (``VIEW_LEVEL=lsa scripts/test_view_check.sh``: the difference
moves by 21.0 ps, the derate included).

Noticed and left alone
----------------------

- The ECO's databases grow from round to round (``6_eco2.odb`` 85 MB, ``6_eco3.odb`` 145 MB,
  ``6_eco4.odb`` 620 MB); the finish and sign-off read the last one without trouble. Not traced.
- The long-wire repair counts only loads that are no hardened block's pin, as ``signoff`` does:
  on top-route-10's routed database a probe of the third round's first session, counting every
  load, found 23 sensor nets into lane pins at 280.1 to 374.4 ps at SS after their channel runs,
  above the largest data pin slew of the lane views' check tables (280 ps), which the timer then
  extrapolates; and the ``test_mode`` net, a static level, at 1,087.5 ps at the lanes' pins.
- The incremental global route of an ECO routes new nets through the channels on M2 and M3
  rather than over the lanes on M7; a probe that opened M7 over the lanes to it, as the first
  route does, moved some of 105 such nets onto M7 and left the others in the channels. The
  repeaters above mend the slew; the routes were not changed.
