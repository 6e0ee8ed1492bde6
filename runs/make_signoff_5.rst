Make signoff 5
==============

``make signoff`` from a clean clone of de41153 (the flow of e9f967f), build folder empty, plain
environment, started 04:01 UTC on 28 December beside runs top-route-14 to 17 and the hand-off
views of release 1.1, ended 09:06 UTC ("signoff: 14 passed, 2 failed", 5 h 5 min).

- Lane: flow, SIGNOFF PASS (29 checks), targets, scan shift, four-state, both clock-mux SDF runs
  and the all-lanes clock-mux run pass.
- Top: flow to GDS passes; **SIGNOFF FAIL**, 29 passed, electrical failed: one pin over the slew
  limit, ``eco_wire5767/A`` at 322.0 ps at SS (limit 320 ps). It is the fifth round's repeater on
  ``rd_data[212]`` (324.3 ps over a 107.7 um run), placed at the run's middle, (147.91, 55.01) um,
  and legalized to (145.58, 1.62) um at the channel's south end, the fault that a661ab4 fixes
  by placing the repeater at the run's end nearer the driver (run
  top-route-15 failed on the same net). Setup +2.1 ps, hold +8.3 ps, clock-pin slew 53.2 ps,
  ``clk_core`` port skew 46.1 ps, power 454.2 mW.
- Top targets: ``clk_core`` skew 133.7 ps at SS and 115.6 ps at FF, insertion 582.7 ps at SS
  (miss); flat hold -15.0 ps in shift at FF (25 endpoints); flat setup +1.8 ps; the rest pass.
- Scan shift on all 18 chains, four-state on both netlists and the lane view check pass.

So e9f967f's flow does not sign off the top from a clean checkout; release 1.1 (f6d0a1b) stays
the signed-off release, where the same repeater read 317.7 ps. ``make signoff`` of a661ab4 has not
been run.
