Make signoff 7
==============

``make signoff`` from a clean clone of 175c0c5 (the lane with the hold check on ``clk_sel`` and
``lane_en`` in shift, finding C-1, and the flow of a661ab4), build folder empty, plain
environment, started 04:25 UTC on 29 December. The top's flow ended 09:10 and the last step
(the clock-mux run on all eight routed lanes) at 10:20 UTC ("signoff: 13 passed, 3 failed").
Excerpts: ``runs/excerpts/make_signoff_7.txt``.

- Lane: flow passes, and its netlist is lane-route-6's (sha256 5544c2698f3013b8). Sign-off
  failed on the record check alone, since the recorded figures were still those of the lane
  before C-1 (exceptions 17 against 15, excepted endpoints 1944 against 1952). With the record
  renewed from this lane (``signoff run signoff/lsa_lane.toml -j 4 --record``, lock compared),
  the same build gave SIGNOFF PASS, 28 checks. Targets, scan shift, four-state, both clock-mux
  SDF runs and the all-lanes clock-mux run pass.
- Top: flow to GDS passes (five ECO rounds). **SIGNOFF FAIL**, 27 passed: slack, levels (the
  lane's own report said FAIL, on the record) and record (wire length 288,960 um against
  296,590 um recorded, outside 2%). Electrical passes (no pin over the slew limit), hold +2.9 ps,
  power 454.9 mW.
- The slack miss is one input path in hs and hr at SS, **-4.1 ps** at ``u_linectl.pos_q[13]``
  from ``pos_value[13]``: three hold buffers (``HB4xp67``, 0.35 ns together) sit on the port's
  path, and the capture flop's clock comes through the line controller's sample gate 74 ps
  before the mean arrival that the port budget counts from. Flat timing reads the same endpoint
  at -6.0 ps. ``pos_q[25]`` has +0.1 ps.
- Top targets: ``clk_core`` skew **110.0 ps at SS and 105.5 ps at FF** (limit 100 ps), with
  the latest late arrival at the scan lockup latch ``scan_lockup_16_1`` (593.9 ps at SS, also
  the insertion figure) and the earliest at 483.9 ps. Flat hold is met in every mode at FF,
  shift at +5.1 ps, so C-1's lane closes the flat shift hold miss of make-signoff-6 (-11.4 ps).
  Lane clocks meet their skew and insertion targets.

So 175c0c5's flow signs off the lane but not the top, which misses setup by 4.1 ps at one port
register and the skew by 10 ps at a lockup latch. The lockup latch's clock path was not traced
in this session. Release 1.1 (f6d0a1b) stays the signed-off release.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-6 (74a560d)
     - make-signoff-7 (175c0c5)
   * - Top setup, sign-off
     - +9.2 ps
     - -4.1 ps (``pos_q[13]``)
   * - Top hold, sign-off
     - +8.0 ps
     - +2.9 ps
   * - Worst slew pin
     - 320.7 ps (fail)
     - under 320 ps (pass)
   * - ``clk_core`` skew, SS and FF
     - 100.5 and 93.5 ps
     - 110.0 and 105.5 ps
   * - Flat hold in shift at FF
     - -11.4 ps
     - +5.1 ps
