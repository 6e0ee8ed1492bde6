Make signoff 8
==============

``make signoff`` from a clean clone of a3de7f1, the first commit with all three RTL mends (swath
parity realignment, ``rd_enable`` from the line controller, the ``MAP_SHIFT`` filter), build
folder empty, plain environment, started 15:31 UTC on 29 December. An earlier start from efab77d
was stopped after 20 minutes, in the lane's synthesis, because Icarus could not elaborate that
commit's line controller (the four-state step would have failed); a3de7f1 rewrites the same
logic. The bench of a3de7f1 has none of the new tests, which came later (5f00a3b, 8e35e17).
Excerpts of the lane's items are in ``runs/excerpts/lane_route_7.txt``.

- Lane: flow passes (3,447 s). **SIGNOFF FAIL**, 26 passed: electrical (21 pins over the slew
  limit at SS, the worst 381.9 ps on one fanout buffer's net), goals (die 7,624.3 um2, at most
  7,560) and record (wire length 99,186 um against 95,918 um recorded). Setup +20.1 ps, hold
  +7.2 ps, mutants pass with lane survivor 93 new (``doc/verification.rst``). Targets, scan
  shift, four-state and both clock-mux SDF runs pass.
- Top: the flow was in its third ECO round's route when this record was written (about 19:30 UTC), on
  the lane above, whose outline is 72.036 x 105.840 um against release 1.1's 71.712 x 105.300 um.
  Its sign-off and targets had not run.

Both lane failures come from the lane flow and are answered by f17d386 (run lane-route-7): the
core is fixed at release 1.1's size, and the electrical repair runs again after the global route
stage's timing repair. Since this run's top stands on a lane that no longer comes out of the
flow, its figures, if the run finishes, describe the top's flow on the mended RTL and not a
deliverable layout.
