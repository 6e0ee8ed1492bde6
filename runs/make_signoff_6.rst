Make signoff 6
==============

``make signoff`` from a clean clone of 74a560d (the flow of a661ab4, with the ECO's clock skew
balance), build folder empty, plain environment, started 20:01 UTC on 28 December beside run
lane-route-6 and a CI run; the top's flow ended 01:12 and the last step at about 01:45 UTC on
29 December ("signoff: 13 passed, 2 failed"). Excerpts: ``runs/excerpts/make_signoff_6.txt``.

- Lane: flow, SIGNOFF PASS (28 checks; the lock was not applicable in this step, since the
  clone had no locked limits beside it), targets, scan shift, four-state, both clock-mux SDF runs and
  the all-lanes clock-mux run pass. The lane's netlist is again release 1.1's (sha256
  329e811d8369cec2). ``signoff run signoff/lsa_lane.toml --release -j 4`` on the same build,
  with the lock compared: SIGNOFF PASS, 29 checks.
- Top: flow to GDS passes (five ECO rounds); **SIGNOFF FAIL**, 29 passed, electrical failed on
  one pin over the slew limit at SS: ``wire1103/A`` at 320.7 ps against 320 ps. Setup +9.2 ps,
  hold +8.0 ps, power 454.7 mW. The net was not traced in this session.
- Top targets: ``clk_core`` skew **100.5 ps at SS** (0.5 ps over) and **93.5 ps at FF** (met),
  insertion 576.4 ps at SS and 381.0 ps at FF (miss); flat hold in shift at FF -11.4 ps at 28
  endpoints (miss); flat setup +9.2 ps, flat shift hold at SS +24.7 ps; the rest pass.
- The top's scan shift on all 18 chains, four-state on both netlists and the lane view check
  pass.

So a661ab4's flow does not sign off the top from a clean checkout either, and it misses the
skew at SS by 0.5 ps, where the continued build top-route-16 met it by 0.6 ps. Release 1.1
(f6d0a1b) stays the signed-off release. The top's ``--release`` run was started and stopped
unfinished once the plain sign-off had failed; the flat timing of this top with the reference
registers of 27284aa and with lane-route-6's lane was not run.

After the run, the flat timing of this run's layouts was run again with the reference registers
of 27284aa, whose first text stopped on an error (the wrapped register list lost its namespace,
"invalid command name parse_key_args") and is fixed in the commit that records this. Flat hold
in shift at FF then reads **-9.4 ps at 2 endpoints**, both the clock select synchronizers of
lanes 7 and 6 from ``u_apb.u_rate.q`` (finding C-1); the APB outputs no longer miss, and lane 5's
enable synchronizer reads +0.4 ps. Every other flat figure is as in the target script's run.
The same flat timing with lane-route-6's lane was started and not finished in this session.
