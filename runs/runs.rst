Runs
====

One row for each flow run that decided something. Setup WNS is at the slow corner (SS,
0.63 V, 100 C) and hold WNS at the fast corner, both with 5% derates and the locked
uncertainty, in the worst of the modes hs, hr and shift unless noted. Before the clock tree
the clocks are ideal. A dash means the stage was not reached, so the figure does not exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - lane-place-1
     - 1ad0d6a
     - ``lsa_lane``
     - placement
     - +68.1 (hs, hr); +5,518 (shift)
     - 0
     - -11.3 (ideal clocks, before hold repair)
     - -
     - -
     - die 71.7 x 105.3 um, 18,558 cells, 54.4%
   * - top-place-1
     - 4dff7bd (RTL 81e8388), REGIONS 16
     - ``lsa``
     - global route (5 rip-up rounds)
     - -44.6 (hs, hr); +5,202 (shift)
     - -44.6
     - -100.7 (lane views before their tree)
     - 89,477 (spine 11,717)
     - -
     - die 327.6 x 228.7 um, 27,342 cells and 8 lanes, 52.0% of the top's regions
   * - top-place-2
     - 4dff7bd, REGIONS 8
     - ``lsa``
     - global route (5 rip-up rounds)
     - +11.2 (hs, hr); +5,046 (shift)
     - 0
     - -101.1 (lane views before their tree)
     - spine 5,418, lanes 30,678
     - -
     - die 322.7 x 228.7 um, 20,918 cells and 8 lanes, 47.7% of the top's regions
   * - lane-route-1
     - 3dfca82
     - ``lsa_lane``
     - GDS and sign-off
     - +18.1
     - 0
     - +4.9
     - 0
     - 0
     - 19,601 cells, 55.8%; IR drop 4.27% (miss)
   * - lane-route-2
     - b175cfb
     - ``lsa_lane``
     - GDS and sign-off
     - +18.0
     - 0
     - -0.9 (shift, one endpoint)
     - 0
     - 0
     - 19,624 cells, 55.8%; IR drop 0.62%; one net at 420 ps slew
   * - lane-eco-1 (failed)
     - b175cfb
     - ``lsa_lane``
     - ECO, new route and sign-off
     - -39.4
     - -909.6
     - -1.3
     - -
     - 1,000 rule and 12,000 deck errors
     - set aside
   * - lane-route-3
     - a834ab6
     - ``lsa_lane``
     - GDS and sign-off
     - +13.6
     - 0
     - +0.006
     - 0
     - 0
     - 20,853 cells, 57.1%; IR drop 0.62%; one net at 534 ps slew
   * - lane-route-4
     - 1913408
     - ``lsa_lane``
     - GDS and sign-off, SIGNOFF PASS
     - +16.8
     - 0
     - +6.4
     - 0
     - 0
     - 20,884 cells, 57.1%; IR drop 0.62%
   * - top-cts-1
     - a834ab6
     - ``lsa``
     - clock tree and repair
     - -370.3 (hs, placement estimate)
     - -1,659
     - -12.5
     - -
     - -
     - clk_core at the top's flops 193 to 729 ps; about 18,000 hold buffers
   * - top-route-1 (stopped)
     - a834ab6
     - ``lsa``
     - global route, 58 rounds, not converged
     - -370.3 (hs, placement estimate)
     - -1,659
     - -12.5
     - not cleared; 626 before the tree on the earlier placement
     - -
     - 92% of the die with the lanes
   * - top-cts-2
     - 426a60e
     - ``lsa``
     - clock tree and repair (five builds)
     - -200.4 (hr, sensor inputs), -1.8 (hs), last build, placement estimate
     - -14,865 (hr)
     - +1.8 (hs); -6.7 (hr, at the end of its own repair)
     - -
     - -
     - top registers 472 to 547 ps (SS), 250 to 305 ps (FF) on the placement estimate; 4,595 shift hold buffers
   * - top-route-2
     - 5dd539a
     - ``lsa``
     - GDS and sign-off (SIGNOFF FAIL, 20 checks passed)
     - -74.5 (hs, hr)
     - -891.5 (hs)
     - -68.4 (hs, hr, FF)
     - 41 after 15 rounds
     - 64 after 20 passes, one clock net shorted to the supply
     - 30,332 top cells and 8 lanes; flat clk_core skew 206.1 ps, insertion 669.3 ps
   * - top-cts-3
     - a6f9b5c, without the APB alignment and the new grid
     - ``lsa``
     - global route (stopped)
     - hr +6.1, hs +27.6 after the repair
     - -
     - -5.2 (hr, FF) after the repair
     - -
     - -
     - 4,132 hold cells after the repair (8,096 in top-route-2)
   * - top-route-3
     - a6f9b5c; ECO with 58fef8d
     - ``lsa``
     - ECO, GDS and sign-off (SIGNOFF OPEN, 21 checks passed)
     - -52.7 (hs, hr)
     - -235.8 (hs)
     - -9.3 (shift, FF); -3.6 (hs, hr)
     - 21 after 15 rounds
     - 7 after 20 passes, one clock net and two lane outputs shorted to the supply
     - 3,416 hold cells after the repair; flat clk_core skew 111.7 ps, insertion 552.9 ps; IR 1.23% and 1.57%
   * - make-signoff-1
     - 8aeb07a
     - both
     - ``make signoff`` from a clean checkout
     - lane +16.8; top -74.5, as in lane-route-4 and top-route-2
     - -
     - top -68.4
     - -
     - as in top-route-2
     - lane SIGNOFF PASS again
   * - lane-route-5
     - fe9694f
     - ``lsa_lane``
     - GDS and sign-off, SIGNOFF PASS
     - +22.5
     - 0
     - +2.5
     - 0
     - 0
     - views timed with wires and derates; chains by clock gate, 2 lockup latches
   * - top-route-4
     - 906c3b5
     - ``lsa``
     - global route (stopped, not converging)
     - +6.7 (hs) after the repair; -213.2 at global route, repaired to -67.3
     - 0
     - +3.7 (hr) after the repair; -345.8 at global route
     - 900 at the first route (10 in top-route-3)
     - -
     - die 72,918.6 um2, 52.5%; 1,874 hold cells after the repair (3,417 in top-route-3)
   * - top-route-5
     - 906c3b5
     - ``lsa``
     - global route (stopped, not converging)
     - -12.5 (hr) after the repair
     - -
     - +7.6 (hr) after the repair
     - four rounds without an end
     - -
     - APB pins over the east column, clock rules on
   * - top-route-6
     - this commit's flow before the global route changes
     - ``lsa``
     - global route (stopped, not converging)
     - +6.1 (hs) after the repair
     - -
     - -3.8 (hr) after the repair
     - rounds without an end; probes: 159 (rules off), 58 (rules off, 30% of M2 and M3)
     - -
     - south strip closed to global placement
   * - top-route-7
     - this commit's flow before ``move_off_blocks`` and 40 rounds
     - ``lsa``
     - detailed route (stopped)
     - -14.7 (hs) at global route
     - -149.0
     - -6.2 (hs) at global route
     - 69 after 15 rounds
     - 55 route violations, all against lane obstructions
     - scan outputs gated, clock rules dropped, 30% of M2 and M3
   * - top-route-8
     - 25e6c67
     - ``lsa``
     - GDS and sign-off
     - -70.0 (hs, hr)
     - -111.1
     - +6.3
     - 0
     - 0 route violations; DRC and LVS pass
     - die 321.9 x 226.5 um (72,918.6 um2), 25,527 standard cells and 8 lanes, 52.5% of the top's regions
   * - top-route-9
     - c42c6b8
     - ``lsa``
     - GDS and sign-off
     - -47.4 (hs, hr)
     - -86.2
     - -3.2 (hr); -1.2 (shift)
     - 0
     - 0 route violations; DRC and LVS pass
     - rebuilt from synthesis against lane-route-5's abstract; 25,608 standard cells and 8 lanes, 52.5% of the top's regions
   * - make-signoff-2
     - c42c6b8
     - both
     - ``make signoff`` from a clean checkout, stopped in the top's flow
     - -
     - -
     - -
     - -
     - lane as in lane-route-5
     - lane SIGNOFF PASS with lane-route-5's views, netlist and LEF; the top's make then rebuilt
       the lane with two of the top's settings (fixed in 736faa4)
   * - top-route-10
     - 045288f
     - ``lsa``
     - GDS and sign-off
     - +0.2 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - from top-route-9's tree: clock nets routed first, two ECO rounds; open at sign-off: clock-pin
       slew and 11 pins of slew over 320 ps
   * - release-1-0
     - 140a926
     - both
     - ``make signoff`` from a clean checkout, and ``--release`` at both levels
     - -42.6 (hs, hr)
     - -171.1 (flat)
     - -0.1 (hr)
     - 0
     - 0 route violations; DRC and LVS pass
     - lane SIGNOFF PASS (release bars too); top SIGNOFF OPEN, FAIL with the release bars
       (``runs/release_1_0.rst``)
   * - top-route-11
     - dc8dc8a (third ECO round 5657d49; lane views d9ac9f1)
     - ``lsa``
     - GDS and sign-off
     - +9.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - from top-route-10's second ECO round: third and fourth rounds repair clock-pin slew and the
       long wires along the channels; lane views with early clock-to-output arcs; SIGNOFF PASS
   * - make-signoff-2
     - a6003bf
     - both
     - ``make signoff`` from a clean checkout; the top stopped in its fourth ECO round
     - lane +22.5; top +13.5 (hr, the third round's routed result, ECO estimate)
     - -
     - lane +2.5; top +4.0 (the same)
     - 0
     - 0 route violations after three ECO rounds
     - lane SIGNOFF PASS, netlist as lane-route-5; top flow error on an SLVT clock driver
       (fixed in flow/eco.tcl); clock pins over 54 ps at TT not converging (28, 66.8 ps)
   * - make-signoff-3
     - 47ce4b8
     - both
     - ``make signoff`` from a clean checkout, stopped by hand in the top's third ECO round
     - lane +22.5; top +14.5 (hr, the third round's session estimate)
     - -
     - lane +2.5; top +10.1 (the same)
     - 0
     - 0 route violations after two ECO rounds
     - lane SIGNOFF PASS, netlist as lane-route-5; the top's clock-pin repair with driver copies
       beside their drivers left 45 pins over 54 ps at TT, worst 127.1 ps, at the largest sizes
   * - make-signoff-4 (release 1.1)
     - f6d0a1b
     - both
     - ``make signoff`` from a clean checkout to GDS, ``signoff`` at both levels, and ``--release``
       at both
     - lane +22.5; top +13.6 (sign-off)
     - 0
     - lane +2.5; top +7.4 (sign-off)
     - 0
     - 0 route violations after the detailed route and each of five ECO rounds; DRC and LVS pass
     - SIGNOFF PASS at both levels (lane 29 checks, netlist as lane-route-5; top 30), with the
       release bars too; project targets miss clk_core skew (118.2 ps) and insertion (567.3 ps)
       and flat shift hold (-15.6 ps)
   * - make-signoff-5
     - de41153
     - both
     - ``make signoff`` from a clean checkout to GDS and ``signoff`` at both levels
     - top +2.1 (sign-off)
     - 0
     - top +8.3 (sign-off)
     - 0
     - DRC and LVS pass
     - lane SIGNOFF PASS; top SIGNOFF FAIL on one slew pin (322.0 ps, the long-wire repeater
       that a661ab4 moves); skew 133.7 ps, flat shift hold -15.0 ps
   * - lane-route-6
     - 8d9db2e
     - ``lsa_lane``
     - GDS and sign-off, SIGNOFF FAIL on the record check only (exceptions 17 against 15
       recorded); SIGNOFF PASS after ``--record`` on make-signoff-7's byte-identical lane
     - +10.1
     - 0
     - +1.8
     - 0
     - 0
     - hold checked on ``clk_sel`` and ``lane_en`` in shift (finding C-1); 1,563 shift hold
       buffers against 1,548; the top not rebuilt against it
   * - make-signoff-6
     - 74a560d
     - both
     - ``make signoff`` from a clean checkout to GDS and ``signoff`` at both levels
     - top +9.2 (sign-off)
     - 0
     - top +8.0 (sign-off)
     - 0
     - DRC and LVS pass
     - lane SIGNOFF PASS; top SIGNOFF FAIL on one slew pin (``wire1103/A`` 320.7 ps); skew
       100.5 ps at SS and 93.5 ps at FF, flat shift hold -11.4 ps
   * - make-signoff-7
     - 175c0c5
     - both
     - ``make signoff`` from a clean checkout to GDS and ``signoff`` at both levels
     - top -4.1 (sign-off, ``pos_q[13]``)
     - -4.1
     - top +2.9 (sign-off)
     - 0
     - DRC and LVS pass
     - lane SIGNOFF FAIL on the record alone (PASS after ``--record``); top SIGNOFF FAIL on
       slack, levels and record; skew 110.0 ps at SS and 105.5 ps at FF, flat shift hold +5.1 ps
   * - make-signoff-8
     - a3de7f1
     - both
     - ``make signoff`` from a clean checkout; the lane to GDS and sign-off, the top's flow not
       finished when this was written
     - lane +20.1 (sign-off)
     - 0
     - lane +7.2 (sign-off)
     - 0
     - lane DRC and LVS pass
     - the mended RTL; lane SIGNOFF FAIL on its die goal (7,624.3 um2) and on slew (21 pins, worst
       381.9 ps), both from the flow
   * - lane-route-7
     - f17d386 (sign-off again on 8e35e17, bench only changed)
     - ``lsa_lane``
     - GDS and sign-off
     - +29.3
     - 0
     - +2.0
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, record renewed; fixed core outline (7,551.3 um2), electrical
       repair after the global route's timing repair; no top built on it yet
   * - make-signoff-9
     - 0b971a1, then bb33adc on its build from the top's clock-first route
     - both
     - lane GDS and sign-off; top routed, stopped in its third ECO round
     - lane +29.3 (sign-off)
     - 0
     - lane +2.0 (sign-off)
     - 0
     - top: 0 route violations
     - lane SIGNOFF PASS, 29 checks (netlist lane-route-7's); the top's ECO read its port
       budgets as sign-off does (bb33adc), and its sessions after a round's first read setup
       9 to 87 ps low for want of estimated parasitics (mended in 5eb0015)
   * - make-signoff-10
     - 5eb0015 on make-signoff-9's build from the top's routed database
     - both
     - top ECO rounds 1 to 3; ended by the end of its session in round 4's route
     - top +10.7 (ECO, after round 3)
     - not read
     - top +9.8 (ECO, after round 3)
     - 0 (make-signoff-9's route)
     - top: not read
     - no sign-off of the top; build not kept (``runs/make_signoff_10.rst``)
   * - make-signoff-11
     - 0aecce3 (the mend of C-5), clean build; the lane's flow began on bbc584e's tree, whose lane
       sources are the same
     - both
     - lane GDS and sign-off; top in its second ECO round's route when this was written
     - lane +29.3 (sign-off); top +9.2 (ECO round 2, hs)
     - 0
     - lane +2.0 (sign-off); top +4.6 (ECO round 2, hr)
     - 0
     - lane DRC and LVS pass; top: 0 after the detailed route
     - lane SIGNOFF PASS, 29 checks (netlist lane-route-7's); top not signed off; ended with
       its session in round 2's route, build not kept (``runs/make_signoff_11.rst``)
   * - make-signoff-12
     - 0d79b19 (RTL of 0aecce3), clean build
     - both
     - lane and top to GDS, sign-off of both, targets of both
     - lane +29.3; top +11.3 (sign-off)
     - 0
     - lane +2.0; top +7.1 (sign-off)
     - 0
     - lane DRC and LVS pass; top: 0 after the detailed route and rounds 1 and 2, 2 after rounds
       3 and 4, 1 after round 5 (a spacing on M3, which sign-off's routing check fails); DRC and
       LVS pass
     - lane SIGNOFF PASS, 29 checks; top SIGNOFF FAIL on routing, electrical (15 pins up to
       5.7 ps over the slew limit at FF) and record (``runs/make_signoff_12.rst``)
   * - make-signoff-13
     - 049bf9e, on a build begun empty for 6cce7fb and continued (stages up to the fifth ECO
       round unchanged); record renewed with 5a06803's pending list
     - both
     - lane and top to GDS, stage ``6_slew``, sign-off of both, targets of both
     - lane +29.3; top +13.7 (sign-off)
     - 0
     - lane +2.0; top +6.8 (sign-off)
     - 0
     - top: 1 after round 5, 0 after ``6_slew``'s route; DRC and LVS pass
     - lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 29 checks, with the record renewed, no pin
       over the slew limit (``runs/make_signoff_13.rst``)
   * - make-signoff-14
     - a74fc26, clean clone, empty build folder
     - both
     - lane and top to GDS, stage ``6_slew``, sign-off of both, targets of both
     - lane +29.6; top +20.8 (sign-off)
     - 0
     - lane +1.9; top +10.3 (sign-off)
     - 0
     - top: 0 after the detailed route, every ECO round and ``6_slew``'s route (which stopped
       once on DRT-1231 and routed the named pin's net as well); DRC and LVS pass
     - lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks, in the run itself
       (``runs/make_signoff_14.rst``)
   * - top-route-13
     - e9f967f (on make-signoff-4's build, from its third ECO round)
     - ``lsa``
     - fourth and fifth ECO rounds, GDS and sign-off
     - +21.0 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - SIGNOFF PASS, 30 checks: the far loads' groups each with a copy, clock-pin slew 54.6 ps;
       a continued build
   * - top-route-14
     - de41153 with ECO_SKEW_PS 95 (on make-signoff-4's build, from its fourth ECO round)
     - ``lsa``
     - fifth ECO round, GDS and sign-off
     - +1.3 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - SIGNOFF PASS, 30 checks; clk_core skew over both levels 95.9 ps at SS, 100.5 ps at FF
       (miss by 0.5 ps); a continued build
   * - top-route-15
     - de41153 with ECO_SKEW_PS 90 (as top-route-14)
     - ``lsa``
     - fifth ECO round, GDS and sign-off
     - +10.3 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - SIGNOFF FAIL: one pin over the slew limit (323.8 ps, a long-wire repeater legalized to its
       run's far end); skew 98.5 and 96.5 ps; a continued build
   * - top-route-16
     - a661ab4 (as top-route-14)
     - ``lsa``
     - fifth ECO round, GDS and sign-off
     - +9.4 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0 route violations; DRC and LVS pass
     - SIGNOFF PASS, 30 checks; clk_core skew over both levels 99.4 ps at SS and 98.0 ps at FF
       (met), insertion 567.9 ps (miss); a continued build
   * - top-route-17
     - a661ab4 with ECO_SKEW_PS 85 (as top-route-14)
     - ``lsa``
     - fifth ECO round, GDS and sign-off
     - +7.8 (sign-off)
     - 0
     - -3.5 (sign-off, 2 endpoints)
     - 0
     - 0 route violations; DRC and LVS pass
     - SIGNOFF FAIL on hold; skew 91.6 and 92.4 ps; a continued build
   * - top-route-12
     - 5557249, 47ce4b8, d80dc7b, f6d0a1b (on make-signoff-2's build)
     - ``lsa``
     - GDS and sign-off, four times
     - +23.5, +31.9, +10.9, +18.3 (sign-off)
     - 0
     - +6.1, +8.1, +8.5, +9.4 (sign-off)
     - 0
     - 0 route violations after each round; DRC and LVS pass
     - from make-signoff-2's third ECO round: SIGNOFF FAIL on clocks and slew after the old
       fourth round, and on the five far u_linectl registers and one long wire after the
       fourth round with driver copies and a fifth round; after the copies at their loads' centre,
       on clock-pin slew at one ICGx5 gate (60.7 ps), one port register's skew (51.1 ps) and one
       long wire (359.3 ps); with the ICGx5 gates split (f6d0a1b), SIGNOFF PASS, 30 checks
       (clock-pin slew 55.2 ps, port skew 49.1 ps), a continued build

Records
-------

- ``lane_place_1.rst``: first lane placement at full size.
- ``top_place_1.rst``: first top placement and global route; REGIONS chosen, spine overflow.
- ``top_place_2.rst``: the top at REGIONS 8, the utilization miss and the remaining overflow.
- ``lane_route_1.rst``: the lane to GDS and its first sign-off run; IR drop at the SRAMs.
- ``lane_route_2.rst``: the denser lane grid; one hold miss and one slow net.
- ``lane_eco_1.rst``: an ECO on the routed lane that did not converge.
- ``lane_route_3.rst``: hold margin per mode; only the slow net is left.
- ``lane_route_4.rst``: nets of many loads split; the lane is signed off.
- ``top_cts_1.rst``: the top's clock trees and why they leave its flops far apart.
- ``top_route_1.rst``: M7 over the lanes opened to the global router; the top's first route
  stopped at global route.
- ``top_cts_2.rst``: the top's tree balanced after the tree builder; delay cells for hold in
  the functional modes; chain ports by column.
- ``top_route_2.rst``: the top's first detailed route, GDS and sign-off run; the clock routes
  change from one global route to the next.
- ``top_route_3.rst``: where the top's hold cells came from; the scan clock's tree, the APB
  tree aligned, the sensor budgets from the lanes' pins, the denser grid and the ECO on the
  routed database; flat hold misses that the lane's view hides.
- ``make_signoff_1.rst``: ``make signoff`` from a clean checkout.
- ``lane_route_5.rst``: the lane's Liberty views timed with their wires and derates, and its
  chains ordered by clock gate; the lane is signed off again.
- ``top_route_4.rst``: the fixes of the review of the first pass at the top; the floorplan for
  the die goal and the obstructed lane margins leave the global route without convergence
  (runs top-route-4 and top-route-5).
- ``top_route_6.rst``: the south strip closed to global placement, the spine's capacity at the
  column boundaries, the clock rules dropped, cells moved off the lanes before legalization,
  the ECO's missing parasitics, and the top routed to GDS (runs top-route-6 to 8).
- ``top_route_9.rst``: the top rebuilt against the signed-off lane's abstract, clock leaves at
  their sinks, the clock muxes' select inverters beside their cells, and a clock trunk net that
  the global route took around the spine.
- ``top_route_10.rst``: the clock nets routed before the signal nets, and two ECO rounds; setup
  and hold met at sign-off.
- ``release_1_0.rst``: ``make signoff`` from a clean checkout of release 1.0 and the release
  bars at both levels.
- ``top_route_11.rst``: the lane's views with early clock-to-output arcs, and two more ECO rounds
  for clock-pin slew and the long wires along the channels; the top's SIGNOFF PASS.
- ``make_signoff_2.rst``: ``make signoff`` from a clean checkout of a6003bf; the lane signed off
  again, the top's flow stopped by a script error in its fourth ECO round.
- ``make_signoff_3.rst``: ``make signoff`` from a clean checkout of 47ce4b8; the lane signed off
  again, the top's clock-pin repair without convergence, the run stopped.
- ``make_signoff_4.rst``: ``make signoff`` from a clean checkout of f6d0a1b (cloned at e738b85
  and moved forward before the top's first ECO round).
- ``top_route_13.rst``: make-signoff-4's top continued from its third ECO round, with a copy for
  each group of a clock driver's far loads.
- ``top_route_12.rst``: make-signoff-2's top continued: the clock-pin repair that broke the port
  registers' skew, driver copies in its place, a fifth ECO round that changes no clock net, the
  global-route guides that piled up round by round, and the split of a clock gate at its
  largest size, after which the continued build gives SIGNOFF PASS.
- ``top_route_14.rst``: make-signoff-4's fifth ECO round repeated with the ECO's skew balance
  at three aims (runs top-route-14 to 17).
- ``make_signoff_5.rst``: ``make signoff`` from a clean checkout of de41153; the top fails on one
  long-wire repeater's slew.
- ``make_signoff_6.rst``: ``make signoff`` from a clean checkout of 74a560d; the top fails on one
  slew pin and misses the skew at SS by 0.5 ps.
- ``lane_route_6.rst``: the lane rebuilt with the hold check on ``clk_sel`` and ``lane_en`` in
  shift (finding C-1); its view's new hold arcs.
- ``make_signoff_7.rst``: ``make signoff`` from a clean checkout of 175c0c5; the lane signs off
  once its record is renewed, the top misses setup at one port register and the skew at a
  lockup latch, and flat hold in shift is met.
- ``make_signoff_8.rst``: ``make signoff`` from a clean checkout of a3de7f1, the mended RTL; the
  lane fails on its die goal and on slew, both from the lane flow, and the top was unfinished
  when recorded.
- ``lane_route_7.rst``: the lane of the mended RTL, after make-signoff-8's lane failed on its die
  goal and on slew; a fixed core outline and a second electrical repair at the global route.
- ``make_signoff_9.rst``: ``make signoff`` from a clean checkout of 0b971a1, carried on as that of
  bb33adc from the top's clock-first route; the lane signs off, the ECO's port budgets are read as
  sign-off reads them, and the run stopped on the ECO sessions' missing parasitics; the skew
  across both levels traced to the lanes' early registers.
- ``synth_compare_1.rst``: the top's synthesis of release 1.1's RTL beside the mended RTL's, with
  the same lane views, for the figures of the top's record that the mends move.
- ``slew_repair_1.rst``: the electrical repair on routed wires (stage ``6_slew``) tried on copies
  of the lane's and the top's databases from a clean build of 6cce7fb.
- ``lane_bench_1.rst``: the lane's mutant check with the lane's own bench, which catches the
  former survivors 93 and 109.
