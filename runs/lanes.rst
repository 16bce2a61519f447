=====================
Choice of LANES
=====================

The requirements size the engine at about 260,000 cells and 64 macros as
placed, with LANES (scan lanes per reader) accepted from 1 to 3 once trial
synthesis gives the area. The first placement of every level at LANES = 2
(runs 6, 8 and 9 of the table of runs) gives the counts in the following
table, read from each level's ``place_vt.txt``.

==========  ======  ===========  =============  ======
Level       Copies  Placed cells  Cells in all  Macros
==========  ======  ===========  =============  ======
cfe_log     1       70,060       70,060         48
cfe_reader  4       32,793       131,172        16
cfe_top     1       11,628       11,628         0
Total                            212,860        64
==========  ======  ===========  =============  ======

The reader's flip-flops per lane (5,460, of which 4,624 in the result
buffer) and the log's slice output registers (563 per lane and group
set) scale with LANES. From them, LANES = 3 would give about 44,000
placed cells a reader and 85,000 in the log, about 273,000 in all, with
72 macros. LANES = 1 would give about 150,000 cells and 56 macros.

LANES = 2 is kept. It gives exactly the 64 macros of the requirements and
212,860 cells, 18% under the estimate. LANES = 3 comes nearer in cells
but not in macros, and its 12 lanes would put about 3,400 return wires
across each cut of the log, against a first global route at LANES = 2
whose busiest cut already asks for 105% of its horizontal tracks (the
log's first global route record). The cell shortfall is mostly in the top,
whose own logic is 11,628 cells against an estimate of 35,000. No logic is
added to reach the estimate.
