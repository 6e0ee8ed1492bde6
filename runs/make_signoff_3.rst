Make signoff 3
==============

``make signoff`` from a clean checkout of commit 47ce4b8 (the flow of make-signoff-2 with the
fixed SLVT driver, a fifth ECO round that changes no clock net, driver copies beside their
drivers for far clock loads and macro clock pins, and duplicate global-route guides dropped), in a
folder of its own with an empty build directory, started at 17:21 UTC at the flow's fixed thread
counts. The machine was shared with run top-route-12's steps and two CI runs. **It was stopped
by hand at 20:34 UTC, 3 h 12 min in, in the detailed route of the top's third ECO round**, once
its clock-pin repair had shown that it could not reach sign-off's limit (below). What follows is
read from ``build/signoff_steps/result`` and the flow's logs at the stop. Two earlier starts of
the same kind, of 5557249 and c6e8c92, were stopped by hand in their lane flow once run
top-route-12 had shown how their fourth ECO round ends (``runs/top_route_12.rst``).

The lane
--------

The lane's steps passed, beside the top's flow:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane_flow (``make DESIGN=lsa_lane gds abstract``)
     - pass
     - 2,897
   * - lane_signoff
     - pass: SIGNOFF PASS, 29 passed (the record check 18 of 18); not applicable: frozen, antenna,
       rebuilt, levels, faults
     - 437
   * - lane_targets, lane_scan_shift, xprop
     - pass
     - 3, 23, 3
   * - sdf_ss, clock_mux_sdf_ss (lane 0 with routed delays at SS)
     - pass
     - 13, 2,905
   * - sdf_ff, clock_mux_sdf_ff
     - pass
     - 18, 3,262
   * - clock_mux_routed (all eight lanes as the rebuilt lane's netlist)
     - stopped after 2 h 24 min, unfinished
     - -

The lane's final netlist is again byte for byte that of run lane-route-5 (sha256
329e811d8369cec2).

The top
-------

The top's flow started at 18:10 UTC. The route of the clock nets ended at 18:38, global route
at 18:44 and the detailed route at 19:07 with no violation; the first two ECO rounds took 35 and
31 minutes and left no route violation. The first round's figures before its repairs equal
make-signoff-2's, whose stages up to there ran on the same texts.

The sessions' own figures (setup at SS, hold at FF, in ps, on the extracted database), and the
register clock pins over 54 ps at TT found at the start of each round:

.. list-table::
   :header-rows: 1

   * - Round
     - hr before, after
     - shift hold before, after
     - hs before, after
     - Clock pins over 54 ps at TT, at its start
   * - 1
     - -22.9 / -31.0, +17.4 / +10.0
     - -19.0, +10.0
     - -71.5 / +10.0, +9.2 / +10.0
     - 86 on 11 nets, worst 120.4
   * - 2
     - -22.7 / -3.6, +18.9 / +10.0
     - +1.1, +10.0
     - -2.5 / +10.0, +18.9 / +10.0
     - 48 on 7 nets, worst 144.9
   * - 3
     - -7.5 / +8.2, +14.5 / +10.1
     - -3.4, +10.1
     - -1.5 / +10.1, +8.5 / +10.1
     - 45 on 7 nets, worst 127.1

In the first round five clock nets got a copy of their driver beside it for their far loads, and
six drivers were resized. A copy beside its driver keeps the long wire: the copy of column 2's
chain-clock leaf buffer drove 15 of its 16 registers, all far, and they came to 144.9 ps at TT.
In the second round four drivers went one size up, and in the third all seven nets were left,
their drivers (the copies and four ICGx5 region gates of column 1) at their largest size. The
top could not have passed sign-off's clock-pin limit of 60 ps, so the run was stopped. Flow
d80dc7b places each copy at its loads' centre, fed from the driver's inputs; it has not been
rebuilt from a clean checkout.
