Make signoff 12
===============

``make signoff`` from a clean clone of 0d79b19, whose RTL is 0aecce3's (every mend of findings
C-2 to C-5, Design review, Findings during closure), build folder empty, plain environment,
started 02:10 UTC on 31 December. Excerpts: ``runs/excerpts/make_signoff_12.txt``.

This record was written while the run was in the top's fifth ECO round's route (08:20 UTC);
what follows is all that had finished.

- Lane: flow passes (3,335 s); netlist byte for byte lane-route-7's (sha256 f9f79a4a017c18cb).
  **SIGNOFF PASS**, 29 checks: setup +29.3 ps, hold +2.0 ps, die 7,551.3 um2, record within 2%,
  every figure the same as in make-signoff-11. Lane targets, scan shift of both chains, the
  four-state test, the clock-mux SDF runs at SS and at FF, and the clock-mux test on all eight
  lanes as the routed lane netlist (17,266 s) pass.
- Top: every figure up to the end of the second ECO round is make-signoff-11's: after the tree's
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
- Fifth round: its route started with 13,833 violations and had 130 after its eighth pass.
- Not finished when written: the fifth round's route, GDS, the top's sign-off, its targets, scan
  shift, the flat four-state test and the view check. So the top of this layout is not signed
  off, and the block is not.
