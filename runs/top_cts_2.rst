Top clock tree 2
================

The top's clock tree and the repair after it, rebuilt on the placement of the signed-off
lane's views (lane route 4), with the flow of this record's commit on four threads. Each
build below started from the same placement (top placement at REGIONS 8); the last one
also from the floorplan with the chain ports moved (see below).

Balancing the tree
------------------

Top clock tree 1 left the top's registers 193 to 729 ps apart at the slow corner. The tree
builder's options alone did not help, judged by the per-group arrivals of
``scripts/clock_groups.tcl`` (hs, slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree builder options
     - Ungated registers (ps)
     - Column chain gates, medians (ps)
     - All registers (ps)
   * - insertion delays off (top clock tree 1)
     - 364 to 478
     - 489 to 682
     - 228 to 731
   * - ``-balance_levels``, insertion delays on
     - 286 to 482
     - 448 to 648
     - 272 to 737
   * - ``-balance_levels``, insertion delays off
     - 229 to 476
     - 482 to 673
     - 229 to 712
   * - ``-balance_levels``, every gate net left to the builder
     - 289 to 705
     - 592 to 650
     - 289 to 706

(In these four rows the least figure of 228 and 229 ps belonged to APB registers that the
probe of that time counted in by mistake; the script as committed counts the named clock
only.) The gated registers come late because the builder takes a gate's clock pin for a
sink at its last level and the gate's own subtree, up to four levels for the column chains'
170 flops, comes on top. Moving every late gate up the tree was tried first: with two gates
a net, 57 gates moved and the whole tree slowed by 150 ps, and the passes oscillated. The
flow now balances after the builder (``flow/clock_balance.tcl``, from ``flow/cts.tcl``
where ``CTS_BALANCE`` is set):

1. each gated subtree's leaf groups are delayed to the 90th percentile of that subtree
   (22 subtrees, 31 buffers);
2. gates still late by more than 30 ps move up the tree, one to a net, and move back where
   that left them further from the target (5 tried, 3 kept; the column 3 chain's gate, tapped
   to a leaf buffer, came 147 ps late there instead of 47);
3. the root's groups, the registers of one tree net or one gate, are delayed by chains of
   ``BUFx2`` to the 75th percentile of their medians (four passes, 461 buffers);
4. the lanes' ``clk_core`` tree gets the chain that puts the middle of the lane's own
   insertion (176 to 229 ps in its slow view) at the same target (one buffer).

The balance log (``runs/excerpts/top_cts_2_balance.txt``)::

    clock balance core_clock pass 1: 192 groups from 375.3 to 557.0 ps, target 500.2 ps
    clock balance core_clock pass 4: 192 groups from 479.7 to 540.3 ps, target 499.7 ps

Result at the end of the stage, ``scripts/clock_groups.tcl`` on ``5_1_cts.odb`` of the last
build (chain ports moved)
(``runs/excerpts/top_cts_2_groups_ss.txt`` and ``_ff.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - All top registers (ps)
     - Median
     - 5th to 95th percentile
     - Lanes' ``clk_core`` pins
   * - slow (late)
     - 472.4 to 547.3
     - 501.7
     - 484.4 to 524.9
     - 286.9 to 288.2
   * - fast (early)
     - 249.9 to 304.6
     - 272.6
     - 253.4 to 296.4
     - 167.9 to 168.9

With the lane's own 176 to 229 ps, the lanes' ``clk_core`` registers come about 463 to 517 ps
after the port at the slow corner, inside the top's spread, so the spread across both levels
is about 85 ps before routing. Not met: the insertion at the top's registers (about 500 ps
against 350 ps), since the balance delays the early groups rather than speeding up the late
ones. The column 3 chain's gate stays the latest (545 ps).

Hold repair
-----------

.. list-table::
   :header-rows: 1

   * - Build
     - Hold repair
     - Result
   * - plain buffers (the platform bars the delay cells ``HB*xp67``)
     - hr: 3,194 endpoints, 7,729 buffers
     - ``DPL-0034 Detailed placement failed on the following 1 instances: hold10414``
   * - delay cells in every mode
     - hr 3,677, shift 1,676, hs 59
     - hr setup -210.7 ps on 321 sensor inputs
   * - delay cells in hr and hs, plain buffers in shift
     - hr 3,677, shift 5,625, hs 57
     - hr -226.1 ps, hs -366.8 ps (chain ports)
   * - the same, chain ports moved
     - hr 9 (with 204 cells resized), shift 4,758, hs 76
     - hr -79.9 ps, hs -194.5 ps
   * - the same, chain ports with 200 ps outside in hs and hr
     - hr 3, shift 4,595, hs none
     - after all three: hs -1.8 ps, hr -200.4 ps on 296 sensor inputs and 2 lane inputs

The column chains' adder paths are about 40 ps between flops 40 to 70 ps apart at the fast
corner, and the sensor inputs need about 120 ps at the fast corner (the lane's hold time
of 60 ps at a pin that the top's tree reaches 100 ps after the port). A delay cell
``HB4xp67`` gives 110 ps at the slow corner for about 30 at the fast one. The shift mode
times no functional path for setup, so its hold repair put chains of them on the sensor
inputs that then missed the 440 ps left by the hr-to-hs bound::

    1000.0 1000.0   max_delay
    560.0  560.0 v input external delay
    109.3  671.6 v hold8165/Y (HB4xp67_ASAP7_75t_R)
    ...
    -210.7   slack (VIOLATED)

The flow frees the delay cells (``HOLD_CELLS``) for the hold repair of the functional modes
only, whose setup check bounds them. That did not settle the sensor inputs: after the shift
mode's plain buffers, 296 of them still miss the hr-to-hs bound in hr by up to 200.4 ps::

    560.0  560.0 v input external delay
     32.1  594.6 v hold8729/Y (BUFx2_ASAP7_75t_R)
    108.1  702.7 v hold6673/Y (HB4xp67_ASAP7_75t_R)
    ...
      0.5 1202.5 v u_lane1/sensor_data[14] (lsa_lane)
   1000.0 1000.0   max_delay
   -200.4   slack (VIOLATED)

The bound counts from the input's own edge, while the hold that these buffers serve counts
from the lane clock pin's arrival at the fast corner, so both cannot hold with these buffers;
the miss stays open (see signoff/pending).

Chain ports
-----------

All 36 chain ports stood east of ``clk_core`` on the north edge, so lane 0's chain output
crossed about 440 um of the die: the worst path in hs was ``u_lane0`` to ``scan_out[0]``,
683 ps against 500 (-183.0 ps), of which 363 ps inside the lane. The floorplan now puts each
column's chain ports over the channel next to it (columns 0 and 1) or just west of
``clk_core`` (columns 2 and 3); the floorplan check's north order follows. That left hs at
-194.5 ps, ``u_lane7`` to ``scan_out[14]`` (657 ps against 470)::

    155.1 ^ u_lane7/clk_hs (lsa_lane)
    371.4  526.5 v u_lane7/scan_out[0] (lsa_lane)
     81.4  607.9 v wire284/Y (BUFx16f_ASAP7_75t_SL)
      0.0 1000.0   clock network delay (propagated)
   -186.8   slack (VIOLATED)

The mean-arrival reference gives no latency to a clock whose registers are all inside
hardened blocks, so the lane's whole clock tree counts against the port budget. In the
functional modes the chain ports carry no data, and their budget outside the block is now
200 ps (it was half the period); the chain ports keep 4 ns of the 10 ns shift period.
