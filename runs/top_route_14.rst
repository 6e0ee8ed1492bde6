Top routes 14 to 17: the clock skew balance on the routed top
=============================================================

Runs top-route-14 to 17 repeat make-signoff-4's fifth ECO round (``runs/make_signoff_4.rst``)
on copies of its build, from its fourth round's database, with a new step in the round's first
session: the skew balance of ``clk_core`` on the routed wires (``balance_clock_skew`` in
``flow/eco.tcl``). They are not clean-checkout results: the lane and the top up to the fourth
round are make-signoff-4's (f6d0a1b). Each ran from a worktree of de41153 with the flow files of
the change copied in, its build folder linked to a copy of make-signoff-4's build (with the lane's
sign-off folder), the ECO sessions on 4 threads and the detailed route on 6 (12 in the Makefile),
beside make-signoff-5, make-signoff-4's hand-off views and each other. Then finish and GDS,
``signoff run signoff/lsa.toml -j 4`` and ``scripts/targets.sh lsa`` on the copy. The excerpts
are in ``runs/excerpts/top_route_14.txt``.

Why
---

Release 1.1 misses the ``clk_core`` skew across both levels: 118.2 ps at SS and 116.0 ps at FF
against 100 ps (``scripts/targets.sh``, flat). Read per register on its layout:

- The latest sinks are the lockup latches on the hub's access clock (567.3 ps at SS, 385.0 ps at
  FF), whose active edge, the falling one, comes 27 ps after the rising one at the same pin; the
  hub's registers follow at 540 ps.
- The earliest are the region registers of columns 0 and 1 (449.1 to 465 ps at SS, 269.0 to
  280 ps at FF), in groups of twelve behind their gates, then ``u_column0``'s chain and
  read-back registers.
- The lanes' ``clk_core`` registers lie at 479.8 to 531.2 ps at SS and 296.0 to 328.7 ps at FF,
  inside the range.
- At the tree stage (placement estimates, an OpenROAD session on ``5_cts.odb``) the means of the
  top's register groups spread from 476 to 538 ps at SS: the tree's balance had left them 62 ps
  apart, and the routed wires moved the region registers 19 to 22 ps earlier and the hub's 3 to
  5 ps later.

The tree's own balance works on placement estimates, so the skew is set on the routed wires.
The new step measures the late arrival of each register's active edge at SS and FF on the
extracted wires of the round's start, takes the latest of both levels (the lanes' registers as
their pin's arrival plus their view's clock tree paths), and gives every group of the tree whose
earliest register lies more than ECO_SKEW_PS under it a chain of BUFx2 in front, as the tree
stage's balance does, while the group's latest register stays under the latest arrival. A
second pass measures again. The round's hold and setup repairs follow as before.

Top route 14: ECO_SKEW_PS 95
----------------------------

The first session, on the fourth round's routed wires: top registers from 447.2 ps at SS and
260.8 ps at FF, latest 567.2 and 371.3 ps, floors 472.2 and 276.3 ps. 90 of 200 groups got 142
buffers; the second pass found every group above its floor (top registers from 472.9 and
276.8 ps). The round's own report, routed and extracted: setup +1.3 ps at SS in hs and hr, hold
+7.4 ps at FF (make-signoff-4's fifth round: +10.5 and +9.9 ps).

Sign-off: **SIGNOFF PASS, 30 passed**. Setup +1.3 ps (the clock gate check at
``u_linectl.u_gate_sample`` from a delayed group of ``u_linectl``'s synchronizer registers, hs
and hr at SS), hold +7.7 ps (FF), clock-pin slew 53.7 ps at TT, ``clk_core`` port skew 37.7 ps
at SS and 41.2 ps at FF (46.7 ps in make-signoff-4), worst slew under 320 ps, power 454.4 mW,
IR drop, DRC, LVS, equivalence and the die goal pass.

``scripts/targets.sh lsa``:

- ``clk_core`` skew across both levels **95.9 ps at SS** (met) and **100.5 ps at FF** (miss by
  0.5 ps); insertion at the top's flops 567.6 and 385.4 ps (miss, unchanged);
- flat setup +1.3 ps, flat hold +8.3 ps in hs and hr at FF, -14.3 ps in shift at FF (24
  endpoints; make-signoff-4: -15.6 ps, 25);
- every other target as in make-signoff-4.

At FF the flow's one extraction read the latest sink 14 ps and the earliest 8 ps under the
sign-off parasitics' flat figures, so the spread that the step aimed at 95 ps came to 100.5 ps.

Top route 15: ECO_SKEW_PS 90
----------------------------

Floors 477.2 ps at SS and 281.3 ps at FF: 112 groups got 182 buffers, and the second pass 22
more. The round's own report: setup +4.3 ps, hold +4.2 ps (hs, hr), +9.4 ps in shift.

Sign-off: **SIGNOFF FAIL**, 29 passed, electrical failed: one pin over the slew limit,
``eco_wire5768/A`` at 323.8 ps at SS (limit 320 ps). Setup +10.3 ps, hold +0.8 ps (hs and hr at
FF), clock-pin slew 55.4 ps at TT, ``clk_core`` port skew 34.9 ps at SS.

``scripts/targets.sh lsa``: ``clk_core`` skew **98.5 ps at SS and 96.5 ps at FF**, both met;
insertion 565.4 and 383.7 ps (miss); flat setup +10.3 ps, flat hold +1.1 ps in hs and hr at FF,
-17.1 ps in shift at FF (29 endpoints).

``eco_wire5768`` is the repeater that the fifth round of make-signoff-4 and of these runs puts on
``rd_data[212]``, lane 2's read-back bit, 315.9 ps over a 107.2 um run down the channel between
columns 2 and 3. The repeater went to the run's middle, (147.91, 55.29) um; the legalizer moved
it 54 um to the channel's south end, (147.04, 1.08) um, beside the net's load (the repeater
that an earlier round had put there), so it repeated nothing, and its input read 317.7 ps in make-signoff-4, 313.3 ps in top-route-13 and 323.8 ps
here. The round's second repeater, on ``net5536``, went to the spine end of its run. The
long-wire repair now puts the repeater at the run's end nearer the net's driver, where it drives
the run (``repair_channel_wires`` in ``flow/eco.tcl``).

Top route 16: ECO_SKEW_PS 90 and the repeater at the driver's end
-----------------------------------------------------------------

The flow of a661ab4, the same step with ECO_SKEW_PS 90, and the long-wire repeater at the run's
end nearer the net's driver. The first session: ``rd_data[212]``'s repeater at (147.91, 108.87)
um, the spine end of its run beside lane 2's pin, and ``net5536``'s at (147.91, 2.28) um; the skew
step as in top-route-15 (112 groups, 182 buffers, then 22). The round's own report, routed and
extracted: setup +1.8 ps, hold +6.1 ps (hs, hr), +9.1 ps in shift.

Sign-off: **SIGNOFF PASS, 30 passed** (not applicable: frozen, antenna, rebuilt, faults), the
record check 18 of 18:

- setup +9.4 ps (hs and hr at SS), hold +2.7 ps (FF);
- clock-pin slew 57.2 ps at TT at ``u_linectl.lane_mask[7]`` (limit 60 ps);
- ``clk_core`` port skew 35.8 ps at SS and 40.6 ps at FF (make-signoff-4: 46.7 ps);
- worst slew 291.1 ps at SS (``u_column0.u_gate_hop.u_cell/SE``); ``eco_wire5768/A`` is off the
  list (make-signoff-4: 317.7 ps there);
- routing, DRC, LVS, equivalence, power (454.4 mW), IR drop and the die goal pass.

``scripts/targets.sh lsa``:

- ``clk_core`` skew across both levels **99.4 ps at SS and 98.0 ps at FF**, both met (limit
  100 ps), with 0.6 ps to spare at SS;
- insertion at the top's flops 567.9 ps at SS and 385.8 ps at FF at ``scan_lockup_16_0``
  (limit 350 ps, miss, unchanged);
- flat setup +9.4 ps; flat hold +3.0 ps in hs and hr at FF, +17.9 ps at SS; -15.4 ps in shift at
  FF at 26 endpoints (miss, as in make-signoff-4);
- lane clocks 21.6 ps of skew and 507.6 ps of insertion at SS; SLVT 18.86% of 25,172 cells;
  utilization, spine and channels as before.

The earliest flops at SS are column 3's region registers (468.5 to 469.8 ps, flat, read per
register on this run's layout); the lanes' ``clk_core`` registers start at 478.4 ps. The step's
second pass added 22 buffers and was not measured again, and the detailed route after it moved
those groups a few ps more; an aim under 90 ps or a third pass would leave more than 0.6 ps at
SS, and neither was run. The step's log gives the lanes' registers from their views' shortest
clock tree path (445.2 ps at SS), which lies under their late arrivals flat (478.4 ps and more):
the step delays no lane, so the figure only informs.

Top route 17: ECO_SKEW_PS 85
----------------------------

The flow of a661ab4 with ECO_SKEW_PS 85 on the make command line, to learn whether a lower aim
leaves more than top-route-16's 0.6 ps at SS. 139 groups got 267 buffers, and the second pass 30
more. The round's own report, routed and extracted: setup +9.5 ps, hold -0.2 ps (hs, hr at FF).

Sign-off: **SIGNOFF FAIL**, 29 passed, slack failed: hold -3.5 ps in hs and hr at FF at 2 of
8,930 endpoints, worst ``u_lane4/rd_data[0]`` to ``u_column2.gen_chain_middle.column_q[0]``.
Setup +7.8 ps, clock-pin slew 54.6 ps.

``scripts/targets.sh lsa``: ``clk_core`` skew **91.6 ps at SS and 92.4 ps at FF**; flat hold
-3.4 ps in hs and hr at FF (1 endpoint), -12.2 ps in shift at FF (28 endpoints); flat setup
+11.5 ps.

The lower aim gives the skew margin but delays the capture of more groups by more, and the
round's hold repair did not take back the last 3.5 ps. The flow keeps 90 ps.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO_SKEW_PS
     - Buffers
     - Sign-off
     - Setup, hold (ps)
     - Skew SS, FF (ps)
     - Port skew SS (ps)
   * - make-signoff-4 (fifth round as built)
     - -
     - -
     - PASS
     - +13.6, +7.4
     - 118.2, 116.0
     - 46.7
   * - top-route-14
     - 95
     - 142
     - PASS
     - +1.3, +7.7
     - 95.9, 100.5
     - 37.7
   * - top-route-15
     - 90
     - 204
     - FAIL (one slew pin, 323.8 ps)
     - +10.3, +0.8
     - 98.5, 96.5
     - 34.9
   * - top-route-16
     - 90, repeater at the driver's end
     - 204
     - PASS
     - +9.4, +2.7
     - 99.4, 98.0
     - 35.8
   * - top-route-17
     - 85, repeater at the driver's end
     - 297
     - FAIL (hold -3.5 ps, 2 endpoints)
     - +7.8, -3.5
     - 91.6, 92.4
     - -

The step meets the skew across both levels on a routed top for the first time, in a continued
build; the insertion at the top's flops is unchanged by it, since it delays only early groups.
The command's own ``clock_skew_ns`` figure, which it reports but does not judge, read 136.8 to
139.2 ps in these runs and 137.4 ps in make-signoff-4; what that figure spans was not read.
None of these runs is a clean checkout of a661ab4: ``make signoff`` of it has not been run.
