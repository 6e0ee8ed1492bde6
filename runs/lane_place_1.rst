Lane placement 1
================

First run of the lane partition through placement at full size, from commit 1ad0d6a (RTL of
6be0d2d), with four OpenROAD threads.

Synthesis gave 18,025 cells, 1,315 flops and 9 macros, against an estimate of 20,000 and a
ceiling of 40,000 (``lane_place_1_synth.txt``). Cell area came to 2,095 um2 against the
2,600 um2 that the plan assumed, so the lane was sized again from the scan netlist at 54%:
71.7 x 105.3 um in place of 74 x 108 um (``lane_place_1_floorplan.txt``).

ABC mapped 45.6% of the cells to SLVT, over the 35% limit. The placement stage now swaps the
SLVT cells with the most slack to LVT until the share is 35.0% (1,356 swaps). Setup WNS did not
move.

The first placements stopped on four unconstrained endpoints. They were the first
synchronizer stages behind ``clk_sel`` and ``lane_en``, whose only constraint was a
``set_max_delay`` with no arrival at the pin. The constraints now give the asynchronous lane
inputs a zero input delay, so the bound applies, and the stage passed.

Worst setup path in hs, from ``lane_place_1_hs_setup.txt``::

    Startpoint: rd_weight[7] (input port clocked by clk_core)
    Endpoint: u_read.product_sum[1][13]$_DFF_P_
                          400.0  400.0 v input external delay
         32   63.6   53.3   25.6  437.2 v _20777_/Y (BUFx12f_ASAP7_75t_SL)
                                 870.1   data arrival time
                                 938.2   data required time
                                  68.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - hs
     - +68.1
     - -11.3
   * - hr
     - +68.1
     - -11.3
   * - shift
     - +5,518.5
     - -11.3

The ten worst paths all start at ``rd_weight``, whose 400 ps share of the period goes to the
top. Hold misses are before hold repair and with ideal clocks. Global routing, the clock tree,
routing and DRC were not run.
