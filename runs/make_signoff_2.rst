Make signoff 2
==============

``make signoff`` from a clean checkout of commit a6003bf (the flow of dc8dc8a, four ECO rounds),
in a folder of its own with an empty build directory, started at 10:03 UTC at the flow's fixed
thread counts (four a stage, twelve for the top's detailed routes). The machine was shared with
the top's hand-off views of run top-route-11, both view checks and one CI run. The lane is
rebuilt and signed off; **the top's flow stopped in its fourth ECO round on an error of the flow
script**, so every step after it failed for want of the top's layout. The steps, from
``build/signoff_steps/result``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane_flow (``make DESIGN=lsa_lane gds abstract``)
     - pass
     - 4,263
   * - lane_signoff
     - pass: SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 869
   * - lane_targets, lane_scan_shift, xprop
     - pass
     - 5, 45, 3
   * - sdf_ss, clock_mux_sdf_ss (lane 0 with routed delays at SS)
     - pass: 41 of 41 lines, shortest low pulse 475.4 ps, the bad mux caught
     - 26, 4,630
   * - sdf_ff, clock_mux_sdf_ff
     - pass: 41 of 41 lines, shortest low pulse 492.9 ps
     - 26, 5,115
   * - clock_mux_routed (all eight lanes as the rebuilt lane's netlist)
     - still running when this record was written
     - -
   * - top_flow (``make DESIGN=lsa gds``)
     - fail: ``Error: eco.tcl, 426 can't read "vt": no such variable`` in the fourth ECO round
     - 12,265
   * - top_signoff
     - fail: SIGNOFF FAIL, 6 passed, with no layout (``files.odb: there is no file
       build/lsa/final.odb``)
     - 200
   * - top_scan_shift, xprop_netlists, top_targets, view_check
     - fail: no final netlist or database of the top
     - 0 to 17

The lane
--------

The lane's final netlist is byte for byte that of run lane-route-5 (``final.v``, sha256
329e811d8369cec2), and its sign-off's record check finds its figures equal to those recorded
(18 of 18 items): setup +22.5 ps, hold +2.5 ps. The lane is therefore rebuilt from a clean
checkout and signed off again. Its flow took 71 minutes here, against 34 in run make-signoff-1, with the
machine shared.

The top
-------

The top's flow started at 11:29 UTC. Synthesis, placement, the tree and its repairs took 13
minutes, the route of the clock nets 28, global route 10 and the detailed route 32 (no
violation left). Each ECO round then took 39 to 42 minutes, most of it in its detailed route.

Each round's sessions run hr, shift and hs in turn on one database, so hr's first figure is the
routed result of the round before, and hs's first figure follows hr's and shift's edits. The
figures are the sessions' own, on the extracted database (setup at SS, hold at FF, in ps), not
``signoff``'s. The clock pins are counted by the typical-corner session at the start of each
round, on the routed result of the round before.

.. list-table::
   :header-rows: 1

   * - Round
     - hr before
     - hr after
     - hs before
     - hs after
     - Register clock pins over 54 ps at TT, at its start
     - Route violations after it
   * - 1 (on the detailed route)
     - -22.9 / -31.0
     - +17.4 / +10.0
     - -71.5 / +10.0
     - +9.1 / +10.0
     - 86 on 11 nets, worst 120.4 ps
     - 0
   * - 2
     - -10.5 / +4.5
     - +17.2 / +10.1
     - -4.4 / +10.1
     - +17.2 / +10.1
     - 26 on 4 nets, worst 62.0 ps
     - 0
   * - 3
     - -10.2 / +8.8
     - +14.0 / +10.0
     - +14.0 / +10.1
     - +14.0 / +10.1
     - 17 on 3 nets, worst 61.0 ps
     - 0
   * - 4
     - +13.5 / +4.0
     - stopped
     - -
     - -
     - 28 on 4 nets, worst 66.8 ps
     - -

Global route before them left no overflow, at -87.2 ps of setup (hs) and -19.2 ps of hold.
Each round's estimate is lost in part to its own detailed route (hr's setup from +17.4 to -10.5
ps between rounds 1 and 2, and from +17.2 to -10.2 ps between rounds 2 and 3), where run
top-route-11 kept its rounds' repair. The clock pins over 54 ps did not fall after the second
round: at the start of round 4 the hub's ``clock_balance_net2836`` (``u_hub.bank``, ``bus_start``,
``state_q`` and ``swap_pending``, up to 66.8 ps) and the region gates of column 1, bank 1,
regions 3 and 4 stayed above it, against the limit of 60 ps at sign-off.

The error
---------

The fourth round's clock-pin repair met ``net2592``, whose driver is ``wire2605``, a
``BUFx12f_ASAP7_75t_SL`` that an earlier repair had put there, and whose far registers were to
get a buffer of their own in the driver's threshold voltage. The script read the voltage as one
letter after the last underscore, which fits ``_L`` and ``_R`` but not ``_SL``, and stopped on
the unset variable. Run top-route-11 never had an SLVT driver on a clock net over the limit, so
its rounds did not reach that line. The fix reads the whole suffix and stops with its own message
where a name has none (``flow/eco.tcl``); a driver in SLVT with no far registers is left as it
is, as a gate at the end of its sizes already is, and written in the log.

The clock-pin repair did not converge on this rebuild either: the pins over 54 ps at TT went
from 86 to 26, 17 and then 28, at 62.0, 61.0 and 66.8 ps, where top-route-11 ended at 56.8 ps.
The gates of column 1, bank 1, regions 3 and 4 are ICGx5, the largest size, and stay over 54 ps.

After the fix, the same build was resumed from the third round's database (the fourth round,
the finish, GDS, the top's sign-off, targets and view check and the scan shift test), outside
``make signoff``. It had not ended when this record was written, and is not a clean-checkout
result in any case. ``make signoff`` from a clean checkout of the fixed flow has not been run.
