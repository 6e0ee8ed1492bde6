Make signoff 11
===============

``make signoff`` of 0aecce3, the RTL with every mend of findings C-2 to C-5 (Design review,
Findings during closure), from an empty build folder in a plain environment. The lane's flow was
started first on a clone of bbc584e, whose lane sources are the same as 0aecce3's (the mend of
C-5 is in the top alone); ``make signoff`` of 0aecce3 then ran in the same clone and build,
found the lane's flow done and went on. Excerpts: ``runs/excerpts/make_signoff_11.txt``.

This record was written while the run was in the top's second ECO round's route (19:45 UTC);
what follows is all that had finished.

- Lane: flow passes; netlist byte for byte lane-route-7's (sha256 f9f79a4a017c18cb).
  **SIGNOFF PASS**, 29 checks: setup +29.3 ps, hold +2.0 ps, die 7,551.3 um2, record within 2%.
  Lane targets, scan shift of both chains, the four-state test, and the clock-mux SDF run at SS
  pass.
- Top: synthesis 18,481 cells (the count of the synthesis report, before the scan chains);
  after the tree's repair setup +12.9 ps at SS and hold +2.7 ps at FF (hs); after the global
  route's repair -0.5 ps and -32.6 ps; detailed route with no violation. First ECO round's
  sessions: hr from -26.8 / -21.6 ps to +8.2 / +10.0 ps, hs from -24.9 / +7.2 ps to +12.9 /
  +10.0 ps, shift met. The round's route started with 9,911 violations and ended with none
  after 77 minutes (17:35 to 18:52 UTC). Second round's sessions: hr from +39.5 / -25.5 ps to +29.6 / +4.6 ps,
  hs from -13.8 / +8.5 ps to +9.2 / +10.1 ps, shift met with hold +10.1 ps. Its route started
  with 10,160 violations.
- Not finished when written: the top's second ECO round and any after it, GDS, the top's sign-off, its targets, scan
  shift, the flat four-state test, the view check and the clock-mux tests at FF and on the routed
  lane netlist. So the top of this layout is not signed off, and the block is not.

The run ended with its session in the second ECO round's route, and its build was not kept.
Run make-signoff-12 (``runs/make_signoff_12.rst``) is ``make signoff`` of the same RTL again from
an empty build folder.
