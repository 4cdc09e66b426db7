r20: the derivative's clock tree balanced at its cause
======================================================

Release 1.3 closed the derivative's port skew with clock buffers in front of
63 port registers (``port_clock_window`` 20), and its sign-off read 94.1 ps
of clock skew over all registers against 50.5 ps in 1.1 (r19). This run
finds where the tree differs from that of 1.1 and fixes it there. Every
layout of the run starts from the placement of r19 (``3_place.def``
``e32cd80d3640``), so that only the tree and what follows change, and the
release settings of 1.0, 1.1 and the grade are untouched.

Cause
-----

``make clock-branches`` (new, ``flow/clock_branches.tcl``) reports the
``clk`` tree by region gate: insertion from the port to the gate and from
the gate to its registers at SS, levels, leaves, clock wire, and where the
gate stands against its registers and the ``clk`` pin. The table below
compares the routed layouts with their own extraction: 1.1 (r13), the
derivative's tree as r19 built it before the port-register buffers, and
1.3.1. Each entry gives the insertion to the gate, the mean insertion below
it with its range, the buffer levels, the leaves with their mean cluster
size, the clock wire and the gate's distance to its registers' centre
(ps, ps, um, um).

.. list-table:: ``clk`` by region gate, SS, routed
   :header-rows: 1

   * - Branch
     - Registers
     - 1.1
     - 1.3 tree, before port buffers
     - 1.3.1
   * - pair 0
     - 1,224
     - 122.4, 182.1 (173.2 to 191.9), 4-5, 82 of 15.0, 2,525, 59.7
     - 116.3, 183.7 (175.5 to 194.0), 4-5, 104 of 11.8, 2,828, 59.6
     - 132.3, 183.3 (177.0 to 192.6), 4-5
   * - pair 1
     - 1,224
     - 123.5, 177.3 (167.5 to 192.4), 3-4, 93 of 13.2, 2,691, 19.4
     - 116.5, 198.9 (183.3 to 216.0), 5-6, 87 of 14.1, 3,112, 45.0
     - 107.5, 209.7 (192.0 to 224.5), 5-6
   * - pair 2
     - 1,224
     - 122.3, 178.0 (167.8 to 189.3), 4-5, 101 of 12.1, 2,434, 61.6
     - 115.3, 183.5 (175.7 to 196.1), 4-5, 91 of 13.5, 2,497, 51.0
     - 131.8, 184.6 (177.5 to 191.3), 4-5
   * - pair 3
     - 1,224
     - 122.4, 172.4 (164.6 to 179.8), 3-4, 85 of 14.4, 2,320, 35.4
     - 116.3, 206.2 (191.6 to 225.6), 5-6, 97 of 12.6, 3,342, 36.0
     - 107.5, 209.7 (193.4 to 223.8), 5-6
   * - error report
     - 820
     - 122.9, 178.4 (168.2 to 187.5), 4-5, 46 of 17.8, 2,633, 60.8
     - 116.3, 177.1 (170.1 to 182.9), 3-4, 46 of 17.8, 1,512, 31.8
     - 159.5, 157.3 (150.8 to 162.4), 3-4
   * - data queue
     - 602
     - 123.4, 172.8 (168.5 to 181.6), 4, 45 of 13.5, 830, 78.6
     - 116.4, 181.3 (175.0 to 186.7), 4, 47 of 12.9, 961, 77.8
     - 158.2, 158.7 (153.1 to 163.6), 4
   * - credit
     - 566
     - 122.4, 167.4 (164.8 to 170.5), 3, 12 of 47.2, 901, 86.9
     - 116.3, 174.5 (172.4 to 176.8), 3, 13 of 43.5, 927, 92.1
     - 160.2, 149.7 (147.6 to 152.6), 3
   * - merge
     - 373
     - 123.0, 171.6 (157.0 to 181.4), 3-4, 28 of 13.3, 1,291, 23.5
     - 116.3, 157.4 (140.9 to 165.3), 3, 30 of 12.4, 849, 11.2
     - 187.5, 131.6 (117.3 to 137.1), 3
   * - decoder
     - 361
     - 121.5, 173.8 (168.1 to 177.8), 3, 13 of 27.8, 1,125, 23.3
     - 115.5, 180.9 (167.3 to 184.2), 3, 33 of 10.9, 1,488, 22.0
     - 161.7, 163.5 (151.6 to 171.3), 3
   * - allocation
     - 336
     - 123.5, 178.1 (159.3 to 188.4), 4, 27 of 12.4, 826, 71.8
     - 116.4, 178.6 (168.8 to 186.6), 4, 25 of 13.4, 1,165, 64.8
     - 157.9, 157.6 (149.4 to 171.2), 4
   * - order queue
     - 333
     - 123.2, 150.4 (147.7 to 152.5), 2, 38 of 8.8, 580, 30.8
     - 116.6, 147.5 (139.7 to 161.6), 2, 38 of 8.8, 579, 12.0
     - 201.8, 117.6 (115.1 to 119.3), 2
   * - home queue
     - 314
     - 123.4, 169.2 (165.1 to 172.0), 3, 27 of 11.8, 513, 78.8
     - 116.6, 181.0 (176.0 to 183.4), 3, 25 of 12.7, 550, 74.7
     - 155.6, 159.9 (155.4 to 162.4), 3
   * - unpack
     - 275
     - 123.4, 155.6 (150.4 to 159.2), 2, 12 of 22.9, 975, 15.4
     - 116.6, 178.2 (172.5 to 186.2), 3, 17 of 16.2, 1,298, 5.4
     - 158.1, 163.1 (158.0 to 165.9), 3
   * - response queue
     - 201
     - 122.8, 185.4 (177.3 to 198.4), 5, 18 of 11.4, 675, 75.4
     - 115.5, 182.8 (168.7 to 200.9), 4, 20 of 10.2, 726, 66.7
     - 161.8, 160.3 (149.8 to 179.4), 4
   * - snoop queue
     - 194
     - 122.8, 173.0 (169.1 to 179.1), 3, 19 of 10.4, 399, 71.4
     - 116.4, 178.8 (173.3 to 184.9), 3, 19 of 10.4, 438, 72.5
     - 178.0, 138.4 (134.8 to 143.3), 3
   * - ingress
     - 194
     - 122.9, 171.0 (165.8 to 174.9), 2, 9 of 21.6, 762, 20.1
     - 115.5, 179.5 (166.1 to 183.4), 3, 16 of 12.1, 908, 16.9
     - 159.1, 163.5 (149.6 to 166.6), 3
   * - core registers
     - 128
     - 121.4, 176.9 (170.4 to 194.2), 3, 9 of 14.2, 357, 86.3
     - 115.5, 133.1 (130.6 to 137.4), 2, 9 of 14.2, 223, 42.5
     - 187.6, 134.1 (129.6 to 137.4), 2
   * - no region gate
     - 118
     - 299.4 (294.2 to 303.6) from the port, 8-9 levels
     - 296.3 (286.1 to 309.2), 8
     - 319.8 (311.3 to 326.5), 9

Over all registers the routed spread is 50.4 ps in 1.1, 95.8 ps in the 1.3
tree and 41.7 ps in 1.3.1 (sign-off: 50.5, 94.1 with the port buffers, and
43.2 ps). The region gates stand in one block beside the root buffer in
every layout, 82.5 um from the ``clk`` pin in 1.1 and 73.6 um in the
derivative, so the gates' own places do not differ.

- In 1.1 every region reaches its registers between 150 and 185 ps below
  its gate, and the regions lie within 35 ps of each other.
- In the derivative the trees of pairs 1 and 3 are a level deeper and carry
  16 and 44% more wire than in 1.1. Half of each pair's 1,224 registers lie west of the
  pair's macros, about 300 in the west band and 270 in the columns of
  pairs 0 and 2, so each tree spans the die from x = 9 to 115 um. In 1.1
  pair 3 spanned x = 74 to 131 um.
- The register file, the merge and the order queue sit 11 to 42 um from the
  gate block, against 23 to 86 um in 1.1, and reach their registers 40 to
  70 ps earlier than the pairs.
- Below a held root net the builder has no place to delay a region, so it
  balances only the registers without a region gate against the regions'
  trees. In 1.1 the regions happened to be close in reach.

The east channel's placement cap and the macros on the core edges are not
the cause. The deep regions are pairs 1 and 3, whose registers sit in the
west band and the pairs' columns, and the east queues' trees are as deep as
in 1.1. The 1.3 notes named the east queues among the early branches, but
at the tree stage their port registers lie 3 to 5 ps after the port
registers' mean. Those of the merge and the order queue lie 20 ps before
it, and those of the register file 43 ps before it.

Attempts
--------

Each attempt was judged at the tree stage on the register spread over all
registers and on the port registers' spread (both with placement
estimates), and the last two were routed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Register spread
     - Port registers, farthest from mean
     - Setup at the tree
     - Result
   * - 1.3 tree, ``port_clock_window`` 0
     - 97.6 ps
     - 43.1 ps
     - +18.2 ps
     - reference
   * - delay per region to the latest region's middle arrival, one buffer
       a round at the gate's output
     - 56.9 ps
     - 33.6 ps
     - +10.1 ps
     - 154 buffers in 6 rounds. A buffer beside the gate only takes over
       the gate's long wire, so the early regions did not move
   * - the same, each buffer in front of the region's first buffer, with
       the target kept
     - 48.5 ps
     - 29.2 ps
     - +13.4 ps
     - 49 buffers in 3 rounds, port registers still 29 ps apart
   * - root net left to the builder (``root_net_held`` 0)
     - 39.6 ps
     - 11.2 ps
     - +13.5 ps
     - kept

With the root net free the builder delays the early regions ahead of their
gates (the gates of the merge, the register file and the order queue now
see ``clk`` at 188 to 202 ps, the pairs 1 and 3 at 108 ps), and the tree's
own report falls from 91.9 to 28.4 ps of skew. The tree of 1.0 and 1.1
keeps the held net, because its regions are balanced without it and its
layouts must rebuild byte for byte.

Hold after detailed routing
---------------------------

The kept tree, routed with the released margins, passed sign-off's slack
and clock checks with setup +69.0 ps but hold +4.2 ps, below the +9.1 ps
of 1.3. Repair had left every hold path at 10 ps on global routes, and
detailed routing took up to 6 ps from scan paths inside the allocation
queue (``u_alloc.fifo_entry[138]/SI`` from ``fifo_entry[6]``), whose
registers hang on different leaves of one region. A higher margin at every
stage also padded paths that the route stage settles anyway:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Setup (flow, routed)
     - Hold (flow, routed)
     - Hold repair cells
   * - 10 ps at the tree and on global routes
     - +53.3 ps
     - +4.1 ps
     - 6,013
   * - 12 ps at both
     - +26.3 ps
     - +11.3 ps
     - 6,730
   * - 16 ps at both
     - +27.0 ps
     - +14.0 ps
     - 9,278
   * - 10 ps at the tree, 12 ps on global routes
     - +58.8 ps
     - +7.8 ps
     - 6,688
   * - 10 ps at the tree, 14 ps on global routes
     - +52.6 ps
     - +11.8 ps
     - 7,785

The last was kept (``route_hold_margin`` 14). Sign-off's slack run on it
read setup +69.4 ps and hold +11.7 ps. It has 2,134 hold repair cells more
than 1.3 (5,651), and the standard-cell area rises from 7,569 to 7,699 um2
(1.7%). A post-route hold repair that would pad only the few paths that
routing moves was not tried.

Sign-off of the first 1.3.1 layout
----------------------------------

The flow of commit 828a6b5 rebuilt the derivative from the tree stage in
the working build (routed DEF ``21a4d05c99b5``, equal to the kept trial
above), ran its
project checks and the equivalence check of its routed netlist, and signed
it off in an output folder of its own::

    PASS  clocks       16 of 16 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS fld_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The port skew reads 11.4 ps in the functional mode (``u_ingress.w0_flit[6]``
at 328.9 ps against a mean of 317.4 ps) and 25.1 ps in shift mode, and the
clock skew 43.2 ps. The project checks gave SLVT 4.6% and idle power 3.7%
of full load. Record r21 signs it off from a clean checkout.

Not checked
-----------

- The trial layouts were judged by the flow's extraction and by sign-off's
  slack, clock and electrical checks alone. Only the kept layout had a
  whole sign-off run.
- The two per-region delay attempts were dropped after the tree stage and
  are not in the flow scripts.
