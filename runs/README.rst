======
Runs
======

1. Table of runs
================

Each row is one run of the flow on one level at 694 ps, at the slow
corner with 5% derates and the constraints' uncertainty, on ideal clocks
(no clock tree yet). Slack is in ps and area in um2 (cells and macros).
Runs before routing have no DRC count. The RTL column gives the commit
that was the newest when the run read the RTL. The following table lists them in order.

===  ==========  ========  ===============  =======  ========  ====  ===========  ====  ======
Run  Level       RTL       Stage reached    WNS      TNS       Hold  Overflow     DRC   Area
===  ==========  ========  ===============  =======  ========  ====  ===========  ====  ======
1    cfe_log     3a58afc   placement        -35.3    -3,621    16    none         none  63,492
2    cfe_log     3a58afc   placement        -26.8    -1,090    23    none         none  62,546
3    cfe_reader  d59a633   placement        -75.4    -29,318   -7    none         none  12,460
4    cfe_reader  69d0cbb   placement        27.1     0         -6    none         none  12,491
5    cfe_top     588bae2   placement        -935.0   -100,295  -7    none         none  196,337
6    cfe_log     383f2e3   placement        -49.9    -6,355    22    none         none  63,065
7    cfe_log     383f2e3   global route     -597.0   -882,102  22    172 edges    none  63,065
8    cfe_reader  a490593   placement        0.2      0         -6    none         none  12,448
9    cfe_top     a490593   placement        -22.0    -22       -7    none         none  196,337
10   cfe_log     cc1eda0   placement        -31.7    -1,180    23    none         none  63,009
11   cfe_log     cc1eda0   global route     -1124.8  -681,466  23    11 edges     none  63,009
12   cfe_reader  cc1eda0   placement        -0.1     0         -4    none         none  12,440
13   cfe_top     cc1eda0   placement        -183.9   -8,517    -7    none         none  196,276
14   cfe_log     fb5ad92   placement        -51.6    -10,299   1     none         none  63,047
15   cfe_reader  fb5ad92   placement        -0.1     0         -4    none         none  12,440
===  ==========  ========  ===============  =======  ========  ====  ===========  ====  ======

Runs 10 to 13 followed a setup uncertainty of exactly 21 ps (3% of the
period rounded up, which the limits ask for) and the top's scan port
constraints of ``top_scan_ports.rst``. Run 13's worst ends are the
records of the north-east reader crossing the south-east reader and the
configuration bus to the far reader; they are not yet diagnosed. Runs 14
and 15 come from the CI script; early sign-off on both partitions passes
lock, placement, exceptions and constrained, and fails only sdc, for want
of port entries in the partitions' sign-off configurations. Run 2 allowed SLVT in every repair and ended with 40% SLVT, over the cap
(see ``slvt_cap.rst``). Runs 1 and 3 to 9 hold SLVT under 22% of the
logic cells. Hold is read before the clock tree and its repair. The top's
area counts the partitions as blocks.

2. Records
==========

The following table lists the records of the runs that decided something.

==========================  =====================================================
Record                      Decision
==========================  =====================================================
``synthesis.rst``           first full-size synthesis of each level, the
                            outlines that follow from it
``slvt_cap.rst``            repair with every threshold, then SLVT back to LVT
                            by slack until the cap holds
``log_placement.rst``       failing paths of the log and the reader at
                            placement, for pipelining
``top_scan_ports.rst``      scan ports false in functional mode; head, cfg and
                            record budgets moved for the top's wires
``log_global_route.rst``    the log's first global route, cut budget and
                            congestion map
``log_ir.rst``              the log grid's static drop against its 0.8% share
==========================  =====================================================

3. Pictures
===========

``cfe_log.place.png``, ``cfe_reader.place.png`` and ``cfe_top.place.png``
show each level after detailed placement (runs 6, 8 and 9).
``cfe_log.congestion.png`` shows the log's routing demand over capacity
by 5.4 um tile at its first global route (run 7): blue under half, green
near half, yellow to red at and over capacity, macros darkened.
