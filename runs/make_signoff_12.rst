Make signoff 12
===============

``make signoff`` from a clean clone of 0d79b19, whose RTL is 0aecce3's (every mend of findings
C-2 to C-5, Design review, Findings during closure), build folder empty, plain environment,
started 02:10 UTC on 31 December. Excerpts: ``runs/excerpts/make_signoff_12.txt``.

The top's flow ended at 08:32 UTC; the top's scan shift simulation passed on all
chains of the final netlists (3,993 s).

- Lane: flow passes (3,335 s); netlist byte for byte lane-route-7's (sha256 f9f79a4a017c18cb).
  **SIGNOFF PASS**, 29 checks: setup +29.3 ps, hold +2.0 ps, die 7,551.3 um2, record within 2%,
  every figure the same as in make-signoff-11. Lane targets, scan shift of both chains, the
  four-state test, the clock-mux SDF runs at SS and at FF, and the clock-mux test on all eight
  lanes as the routed lane netlist (17,266 s) pass.
- Top, to the end of the second ECO round: every figure is make-signoff-11's. After the tree's
  repair setup +12.9 ps at SS and hold +2.7 ps at FF (hs); after the global route's repair
  -0.5 ps and -32.6 ps; detailed route with no violation. First ECO round's route: 9,911
  violations to none in 41 minutes. Second round (sessions as in make-signoff-11): 10,160
  violations to none in 57 minutes.
- Third round's sessions, each from the extracted wires: hr from +13.3 / +8.4 ps to +13.3 /
  +10.0 ps, hs from +13.3 / +8.9 ps to +13.3 / +10.0 ps, shift met with hold +10.0 ps. Its route
  started with 11,257 violations and ended its 20 passes (the top's bound) with 2: a spacing and a
  short between VSS and the signal nets ``net4483`` and ``rd_data[550]`` on M4 at (298.7, 109.1)
  um.
- Fourth round's sessions: hr from +13.0 / +0.3 ps to +13.0 / +10.1 ps, hs from +13.0 / +9.4 ps
  to +13.0 / +10.1 ps, shift met with hold +10.1 ps. Its route started with 11,997 violations and
  ended its 20 passes with 2 at the same place: a spacing and a short between VDD and the signal
  nets ``net5074`` and ``rd_data[554]`` on M3 and M4 at (298.9, 109) um.
- Fifth round: its route started with 13,833 violations and ended its 20 passes with 1, a
  spacing on M3 between VSS and ``net1432`` at (298.8, 110.2) um. Top flow to GDS passes
  (19,567 s).
- Top sign-off: **SIGNOFF FAIL**, 27 passed; failed: routing, electrical and record.

  - routing: that one spacing on M3, VSS against ``net1432`` at (298.793, 110.177) um.
  - electrical: 15 pins over the slew limit at FF in every mode, the worst 325.7 ps against
    320 ps at ``_30312_/C``, all of them loads of one net, ``net6184`` (93 pins), which the
    ECO's long-wire repeater ``wire6204`` (BUFx24) drives. The same pin reads 293.1 ps at SS.
  - record: five figures moved beyond 2% of make-signoff-4's record (synthesized cells 18,470
    against 20,048, cell area 3,492.3 against 3,638.8 um2, wire length 271,920 against
    296,590 um, timed endpoints 28,107 against 27,424, excepted endpoints 1,597 against 1,405).
    The record was not renewed, since the run does not sign off.
  - Passed: slack (setup +11.3 ps, hold +7.1 ps over hs, hr and shift at every corner), DRC,
    LVS, equivalence, bench, gate simulation, mutants, power (455.5 mW), IR drop, clocks,
    crossings, levels (the lane's report) and the goals (die 72,857 um2).
- Top targets (``scripts/targets.sh lsa``): 24 passed, 5 failed. ``clk_core`` skew across both
  levels 95.9 ps at SS and 91.8 ps at FF (limit 100 ps, met); insertion at the top's flops 606.8 ps
  at SS (``scan_lockup_16_31``) and 404.2 ps at FF (``scan_lockup_16_0``), limit 350 ps (miss,
  R-1). Flat timing of both netlists is met in every mode: setup +9.9 ps at SS, hold +22.3 ps at
  SS and +8.0 ps (hs, hr) and +7.5 ps (shift) at FF. The top's utilization at the floorplan is
  50.93% of 8,985.1 um2 against 52.0% +/- 1.0 (miss, 0.07 points under the band; 52.5% in
  top-route-9). Lane clocks meet their skew (17.1 ps) and insertion (512.1 ps) targets; SLVT
  share 18.5%.

- View check (``scripts/view_check.sh``, the lane's views against flat timing of both levels):
  FAIL, 6 items over the 5 ps bound in hs and hr: ``scan_out[0]`` at ``u_lane5`` at FF, 5.3 ps
  (setup) and 5.4 to 5.5 ps (hold) apart, in one lane of eight; and the hold of ``rd_weight[11]``
  at SS, the view 5.6 ps more than flat timing at ``u_lane3`` (254.9 against 249.3 ps of slack),
  in five lanes of eight. Every other sampled pin is within 5 ps.
- The four-state test on both final netlists (``xprop_netlists``) passes.
- Picture of the routed top: ``runs/pictures/lsa_route_make_signoff_12.png`` (written from this
  run's ``final.def`` by ``flow/image.py``, layers M2 to M7).

Where the route stops
---------------------

All three leftovers lie within 1.5 um of one another, just above lane 6's north-east corner
(the lane ends at 299.376, 108.27 um), among the top logic's column registers packed at the
east end of the spine (``u_column1`` to ``u_column3`` code and delay registers, SDFHx1, with
small inverters and gates between them). Each round destroys every signal wire and routes the whole
top again along the kept global routes (``flow/eco.tcl``), so the spot is routed afresh in each
round and ends differently; with 20 passes it ended clean in the detailed route and the first two
rounds, and not in the last three. Not mended in this run.

So the layout of the mended RTL is not signed off at the top, and the block is not.

Routing the leftover nets again
-------------------------------

After this run the flow gained a stage after the fifth ECO round (``6_clean``, ``make reroute``):
the signal nets that the round's route leaves in violations lose their wires and are routed
again along their global routes, the rest kept, and the stage fails unless the new route ends
with none (``scripts/route_clean.sh``, which fails on this run's fifth-round report, listing 1
violation, and on a missing report, and passes on an empty one). Run on a copy of this run's
``6_eco5.odb`` and its report, with the flow's 12 threads, it removed the wires of ``net1432``
and routed: 13 violations after the first pass, 1 after the second and third, none after the
fifth (about 15 minutes). That database was not finished, signed off or kept; the top's
electrical miss at FF (``net6184``) is not touched by this stage and stays open.

``make signoff`` ended "signoff: 13 passed, 3 failed" (top_signoff, top_targets, view_check).
