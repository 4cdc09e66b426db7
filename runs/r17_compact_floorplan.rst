r17: compact derivative, floorplan candidates judged after repair on global routes
==================================================================================

The compact derivative (``fld_compact``) keeps the arrangement of 1.1 in a
core of 167.4 x 137.43 um (die 171.72 x 141.75 um, 24,341 um2), as the plan
derives it. The runs were made from commit 8166071 and the changes that
commit 3e826f9 then held, each one from synthesis to the routed layout
(about 80 seconds on 8 threads). Each candidate was judged on its layout
after repair on global routes (``5_route_global``), before detailed
routing, by the channel densities of the floorplan check, the congestion
map and the worst paths. Detailed routing ran on all of them but decided
nothing.

Projection from 1.1
-------------------

Before the outline was fixed, ``make compact-channel-census`` counted the
cells of each channel by unit on the placed 1.0 and routed 1.1 layouts and
set them against the free rows of the planned floorplan. A synthesized gate
counts for the unit of the first register or macro that it feeds. From
``channel_projection.txt``::

    channel     ref rows   placed   routed  ref % plan rows proj routed
    pair 0,1      1138.5    542.7    580.0  50.9%     914.0      63.5%
    pair 2,3      1138.5    538.3    630.7  55.4%     914.0      69.0%  over
    pair 4,5      1138.5    548.0    580.6  51.0%     914.0      63.5%
    pair 6,7      1138.5    493.3    528.8  46.4%     914.0      57.9%
    central       4371.2   2340.5   2461.4  56.3%    3775.9      65.2%
    east          2222.8   1004.0   1095.7  49.3%    2016.4      54.3%
    west band     2202.8    280.1    309.3  14.0%    1993.8      15.5%
    north band    1246.4    607.1    626.5  50.3%     394.8     158.7%  over
    south band    1357.9    541.4    588.8  43.4%     462.8     127.2%  over
      pair 2,3   u_err_report 342, gen_bank[3] 113, gen_bank[2] 90, hold 35, clock 25
      north band u_err_report 385, u_ring 86, u_core_regs 82, repair 29, clock 16
      south band u_alloc 154, gen_bank[4] 97, gen_bank[6] 94, gen_bank[5] 77, hold 49

With 2 um bank halos the pairs projected 63.7% to 76.0% (a floorplan with
``bank_pin_halo`` 2.0), and the 1 um halos on the pin faces bring three of
them under 66%. Pair 2,3 stays over by the 342 um2 of the error report that
1.1 placed there, and the 3.9 um bands cannot take the units of 1.1's 10 um
bands. The west band, at 15%, has room for them. We let global placement
find their places first, since the error report, the ring unit and the
register file are not bank traffic and the placer was free to move them.

Candidates
----------

.. list-table:: Densities after repair on global routes (cells over free rows, fill left out)
   :header-rows: 1

   * - Candidate
     - Pairs
     - Central
     - East
     - Core
     - WNS (ps)
   * - A: released placement settings
     - 53.4% to 54.3%
     - 62.0%
     - **67.1%**
     - 60.7%
     - +27.9
   * - B: east channel 1.2 um wider, pairs 0.6 um narrower
     - 53.4% to 54.6%
     - 62.0%
     - **68.9%**
     - 60.9%
     - +36.1
   * - E: A with a placement density of 0.55
     - 53.1% to 54.5%
     - 62.5%
     - **69.6%**
     - 61.4%
     - +40.8
   * - C: east channel capped at 55%
     - 57.2% to 59.0%
     - **67.4%**
     - 43.0%
     - 61.1%
     - +27.2
   * - D: capped at 62%
     - 56.5% to 57.6%
     - **66.7%**
     - 47.6%
     - 61.1%
     - +34.0
   * - F: capped at 72%
     - 55.5% to 58.4%
     - 64.7%
     - 53.0%
     - 61.0%
     - +50.0
   * - G: capped at 80%
     - 54.7% to 56.9%
     - 64.0%
     - 57.9%
     - 60.9%
     - +22.9

WNS is the functional mode at SS on global routes after repair. Every
candidate routed globally with no edge over capacity.

In A the placer spread the error report (697 um2) and the register file
over the central channel and the bands by itself, and the pair channels
stayed near 54%. The channel over the rule was the east channel, which was
at 59% after placement: repair then put about 120 um2 of hold cells at the
pins of its seven queue macros. Widening it (B) drew more logic into it,
and a lower density target (E) changed little, because the core as a whole
sits at 61%. A partial placement blockage over the channel during global
placement, lifted before legalization, holds it down. Its effect is strong
and not linear in the cap (55% gave 43%, 62% gave 48%), so the cap was set
between the two values that bracketed the rule, and F was the first with
every channel under 66%. G moved the east channel back up without a gain in
the central channel, and its worst path read 27 ps less. F was kept.

The congestion map of the kept layout after its clock-tree fixes (below) is
``runs/r17_congestion.png``, made by ``make compact-congestion-map
CONGESTION_IMAGE=runs/r17_congestion.png CONGESTION_WIDTH=700``. It is
OpenROAD's heat map of its own global route of the stage's DEF, with the
flow's layer adjustments. The macros read red because they block M1 to M4
over their whole area. The east channel and the pair channels' edges at the
bank pins are the busiest rows, at about 80% of their tracks in places, and
the layers as a whole are at 22%::

    Layer         Resource        Demand        Usage (%)
    M2              418650         63087           15.07%
    M3              468404        136630           29.17%
    M4              481215        116286           24.17%
    M5              461920         85180           18.44%
    M6              486898        116811           23.99%
    M7              336054         65084           19.37%
    Total          2653141        583078           21.98%

Clock tree of F
---------------

A whole sign-off of F failed on two checks (its record is in r18):

- ``clocks``: port skew 50.1 ps against 50 at SS. The tree builder balances
  gated branches coarsely. The branches of the East queues, the merge and the
  register file reached their port registers 30 to 60 ps ahead of the
  others (``u_merge`` down to 241 ps against a mean of 307 ps after the
  tree), and ``u_core_regs.err_status_clear[7]`` came out 50 ps ahead once
  routed. The tree's own report gave 92 ps of skew against 35 ps in 1.0.
- ``electrical``: 107 pins over the slew limit, all on the ``scan_en`` tree,
  up to 0.67 ns at clock gates' enable pins. Placement had sized an inverter
  of that tree at the north edge x8, and repair in the later stages, where
  both modes hold ``scan_en`` constant, shrank it to x1.

Tried on the tree, each to the tree stage, with the port registers' largest
distance from their mean at SS after the tree (F: 43.0 ps):

.. list-table::
   :header-rows: 1

   * - Change
     - Farthest from mean (ps)
   * - ``-useful_skew 0``
     - 43.0
   * - ``-max_skew 15``
     - 43.1
   * - ``-sink_clustering_size 24``
     - 45.5
   * - ``repair_clock_tree``, judged by skew, 4 or 8 rounds
     - 34.8
   * - a clock buffer on each port register more than 20 ps ahead of the
       mean, three rounds
     - 29.1

The last is kept (``port_clock_window``): 46 registers on 5 leaf nets got a
buffer in the first round, and 17 on 3 nets a second and a third. The routed
layout reads 27.8 ps in the flow's report and 30.3 ps in sign-off. The
``scan_en`` tree now keeps the sizes that placement gave it
(``scan_enable_keep``, 595 buffers and inverters). Both are settings of the
derivative, and the released levels rebuild byte for byte.

Worst paths
-----------

At placement (``make compact-path-classes``, ideal clocks)::

    slack     ends   class                                   worst path
    -41.7     670    gen_bank[*].u_bank.res_entry[*]         gen_bank[6].u_bank.r_tag[3] -> res_entry[22]
    -28.2     3      u_alloc.fifo_count[*]                   u_alloc.read_ptr[0] -> fifo_count[2]
    2.8       24     gen_bank[*].u_bank.skid_count[*]        u_alloc.read_ptr[0] -> gen_bank[3].skid_count[2]

1.0 read +1.4, -14.5 and +8.0 ps on the same classes at placement. The tree
and repair close them: after repair on global routes the layout reads
+36.1 ps, and sign-off +58.3 ps (r18).

Not done
--------

- The bands are not channels of the rule. By the census, which leaves tap
  cells out, the south band holds 70.8% of its 463 um2 of rows in the kept
  layout and the west band 65.1%. Both routed with no overflow.
- The candidates differ in their placement only, since the census showed
  that no other arrangement of the same outline was needed. A second
  arrangement of the macros was not tried.
- The effect of the cap was bracketed by four values, not derived.
