======
Runs
======

1. Table of runs
================

Each row is one run of the flow on one level at 694 ps, at the slow
corner with 5% derates and the constraints' uncertainty. Runs 1 to 15 end
at placement, on ideal clocks. From run 16 on, slack is read at the last
stage the run reached, behind the clock tree, on the global routes or on
extracted wires after detailed route. Slack is in ps and area in um2
(cells and macros). Overflow counts gcell edges short of tracks at the
end of global route, and DRC the router's violations. The RTL column
gives the commit that was the newest when the run read its inputs. The
following table lists them in order.

===  ==========  =======  ==============  =======  ========  ====  ============  ======  =======
Run  Level       RTL      Stage reached   WNS      TNS       Hold  Overflow      DRC     Area
===  ==========  =======  ==============  =======  ========  ====  ============  ======  =======
1    cfe_log     3a58afc  placement       -35.3    -3,621    16    none          none    63,492
2    cfe_log     3a58afc  placement       -26.8    -1,090    23    none          none    62,546
3    cfe_reader  d59a633  placement       -75.4    -29,318   -7    none          none    12,460
4    cfe_reader  69d0cbb  placement       27.1     0         -6    none          none    12,491
5    cfe_top     588bae2  placement       -935.0   -100,295  -7    none          none    196,337
6    cfe_log     383f2e3  placement       -49.9    -6,355    22    none          none    63,065
7    cfe_log     383f2e3  global route    -597.0   -882,102  22    172 edges     none    63,065
8    cfe_reader  a490593  placement       0.2      0         -6    none          none    12,448
9    cfe_top     a490593  placement       -22.0    -22       -7    none          none    196,337
10   cfe_log     cc1eda0  placement       -31.7    -1,180    23    none          none    63,009
11   cfe_log     cc1eda0  global route    -1124.8  -681,466  23    11 edges      none    63,009
12   cfe_reader  cc1eda0  placement       -0.1     0         -4    none          none    12,440
13   cfe_top     cc1eda0  placement       -183.9   -8,517    -7    none          none    196,276
14   cfe_log     fb5ad92  placement       -51.6    -10,299   1     none          none    63,047
15   cfe_reader  fb5ad92  placement       -0.1     0         -4    none          none    12,440
16   cfe_log     aa9d260  global route    -37.4    -1,915    36    36,122 (cut)  none    63,594
17   cfe_log     9e15a5a  detailed route  -507.6   -868,859  0     56,992        111k    none
18   cfe_log     941fe43  detailed route  -551.7   -1.17M    -10   73            86k     none
19   cfe_log     fd2bc1a  routed, GDS     -514.5   -833,993  2     73            60,278  65,693
20   cfe_reader  d9dffbe  routed          -105.5   -6,956    0     none          0       none
21   cfe_reader  8343f0b  routed          -7.7     -75       8     none          0       13,335
22   cfe_reader  8f4415d  routed, ECO     -10.4    -210      6     none          0       none
23   cfe_reader  942a10d  routed, GDS     -2.0     -2        4     none          0       13,276
24   cfe_top     5ba5028  clock tree      -74.9    -34,136   3     none          none    none
25   cfe_top     4b244ae  routed, GDS     -148.8   -45,787   -4    1,904         18,035  198,617
26   cfe_log     cd2d7e9  routed, GDS     -692.1   -1.11M    -5    17,597        617k    65,684
27   cfe_top     cd2d7e9  global route    -100.1   -6,571    -5    3,274         none    196,675
28   cfe_log     cd2d7e9  global route    -551.7   -1.17M    -10   73            none    none
29   cfe_log     a72800d  routed, GDS     -543.7   -710,107  3     83            43,224  65,575
30   cfe_reader  06a1ad3  routed, GDS     -0.6     -1.5      4     none          0       13,331
31   cfe_top     9397319  routed, GDS     -112.0   -32,669   -13   2,100         23,852  199,208
32   cfe_log     ed4bad7  routed, GDS     -553.8   -713,069  3     83            42,838  65,575
33   cfe_reader  cde1dc4  routed, GDS     7.3      0         4     none          0       13,321
34   cfe_top     cde1dc4  global route    -111.9   -14,151   none  1,735         none    none
35   cfe_top     c20978f  routed, GDS     -401.9   -146,472  4     1,784         12,322  197,787
36   cfe_reader  c20978f  routed, GDS     -1.8     -12       1     none          0       none
37   cfe_top     c20978f  global route    -346.1   -146,344  none  13,210        none    none
38   cfe_top     c20978f  routed, GDS     -407.1   -215,320  -25   12,203        25,323  none
39   cfe_top     c20978f  routed, GDS     -461.4   -267,760  -10   12,158        15,441  none
40   cfe_top     c20978f  routed, GDS     -447.3   -267,452  4     11,846        24,521  none
41   cfe_top     a5f3ee6  routed, GDS     -398.8   -103,629  4     1,375         4,812   196,471
42   cfe_top     b98b2e5  global route    -388.1   -99,039   -21   4,597         none    none
43   cfe_top     b98b2e5  global route    -344.5   -55,974   -42   2             none    none
44   cfe_top     b98b2e5  global route    -371.0   not read  -7    not read      none    none
45   cfe_top     b98b2e5  global route    -344.5   not read  -47   not read      none    none
46   cfe_top     b98b2e5  routed, GDS     -403.1   -79,943   -1    12            0       none
47   cfe_top     b98b2e5  routed, GDS     -406.3   -76,295   3     4             0       none
48   cfe_top     2986d8b  routed, GDS     -404.0   -87,791   2     11            0       197,213
49   cfe_log     ca4bf97  detailed route  n/a      n/a       n/a   83            478k    none
50   cfe_log     ca4bf97  routed, GDS     -565.9   -720,239  3     83            41,574  65,575
51   cfe_top     ca4bf97  routed, GDS     -419.5   -85,979   -0.0  11            0       none
52   cfe_top     ca4bf97  placement       62.9     0         29    none          none    196,303
53   cfe_top     ca4bf97  routed, GDS     -421.6   -82,058   3     16            0       196,987
54   cfe_log     c0bc938  global route    -328.3   -501,497  -0.2  32,284        none    65,113
55   cfe_log     c0bc938  global route    -428.7   -506,049  -3.3  16,428        none    65,070
56   cfe_log     c0bc938  global route    -496.1   -506,682  -2.0  0             none    59,596
57   cfe_log     c0bc938  global route    -218.1   -83,826   1.5   0             none    60,513
58   cfe_log     c0bc938  global route    -180.9   -30,227   1.3   0             none    60,456
59   cfe_log     c0bc938  routed, GDS     -74.7    -16,057   9.3   0             0       61,859
60   cfe_reader  c0bc938  routed, GDS     8.6      0         2.9   none          0       none
61   cfe_top     c0bc938  routed, GDS     -143.8   -2,476    0.4   911           0       none
62   cfe_reader  ab4c8f4  routed, GDS     2.6      0         4.2   none          0       none
63   cfe_log     ada5e10  global route    -232.8   -119,797  7.3   0             none    none
64   cfe_reader  ada5e10  routed          -9.8     -23       -4.4  none          0       none
65   cfe_log     ada5e10  routed          -17.6    -48       9.5   0             0       none
66   cfe_reader  ada5e10  routed          6.2      0         -4.4  none          0       none
67   cfe_log     ada5e10  routed          -10.3    -90       3.0   0             0       none
68   cfe_reader  ada5e10  routed          1.3      0         1.6   none          0       none
69   cfe_log     ada5e10  routed          -37.3    -277      7.1   0             0       none
70   cfe_log     ada5e10  routed          -25.3    -334      8.1   0             0       none
71   cfe_reader  ada5e10  routed          0.2      0         2.1   none          0       none
72   cfe_log     ada5e10  routed          2.4      0         5.5   0             0       61,812
73   cfe_reader  ada5e10  routed, GDS     1.0      0         3.6   none          0       7,514
74   cfe_log     ada5e10  routed, GDS     2.9      0         5.4   0             0       none
75   cfe_reader  14b17e0  routed          1.2      0         2.8   none          0       none
76   cfe_log     9b599c8  routed, GDS     2.9      0         5.4   0             0       61,859
77   cfe_reader  80a81ef  routed, GDS     1.0      0         3.6   none          0       7,514
78   cfe_top     14b17e0  routed, GDS     -121.4   -1,031    2.7   not read      0       none
79   cfe_top     9b599c8  routed, GDS     -105.3   -473      2.8   1 edge        0       none
80   cfe_log     045298e  routed, GDS     2.5      0         11.5  0             0       61,841
81   cfe_reader  045298e  routed, GDS     8.1      0         1.7   none          0       7,534
82   cfe_top     045298e  routed, GDS     18.5     0         10.4  0             0       none
83   cfe_top     06ff51b  routed, GDS     2.4      0         7.9   13 edges      0       none
84   cfe_top     06ff51b  routed, GDS     9.6      0         2.6   13 edges      0       none
85   cfe_top     6674486  routed, GDS     6.0      0         4.9   13 edges      0       none
86   cfe_reader  4b8d371  routed, GDS     3.9      0         -0.1  none          0       13,388
87   cfe_log     4b8d371  global route    -646.5   -1.19M    1.1   7,708 edges   none    64,756
88   cfe_log     4b8d371  global route    -414.0   -791,436  -19   21,705 edges  none    64,294
89   cfe_log     4b8d371  global route    -699.5   -901,823  -50   26,928 edges  none    64,985
90   cfe_log     4b8d371  detailed route  -995.7   -329,386  -108  3,039 edges   15,257  64,536
91   cfe_log     4b8d371  global route    -1120.6  -1.42M    -281  24,987 edges  none    64,748
92   cfe_log     4b8d371  global route    -936.2   -579,762  1.1   2,611 edges   none    64,619
93   cfe_reader  4b8d371  routed, GDS     -0.3     -0.3      3.5   none          0       13,308
94   cfe_log     8b163a2  routed, GDS     -944.4   -537,524  -13   3,864 edges   10,904  67,453
95   cfe_top     8b163a2  routed, GDS     -620.8   -52,620   1.6   42 edges      6       none
96   cfe_log     8ea471d  routed, GDS     -931.8   -619,671  -23   3,753 edges   63,695  67,644
97   cfe_top     8ea471d  routed, GDS     -764.4   -68,510   2.9   130 edges     4       199,933
98   cfe_reader  72123b2  clock tree      -89.6    -87,224   1.2   none          none    none
99   cfe_reader  fc369e7  routed, GDS     1.0      0         4.2   none          0       13,430
100  cfe_log     22e5d23  routed, GDS     -931.8   -619,671  -23   3,753 edges   63,695  67,644
101  cfe_top     e2ba891  detailed route  -709.9   -89,034   -21   not read      28      none
102  cfe_reader  e5c9d68  routed, GDS     5.1      0         4.3   none          0       13,429
103  cfe_top     e5c9d68  routed, GDS     -757.8   -69,735   6.3   47 edges      4       199,873
104  cfe_top     492fdca  routed, GDS     -726.8   -65,237   5.6   7,808 edges   72,673  200,488
105  cfe_reader  7efd416  routed, GDS     -0.9     -0.9      3.2   none          0       13,614
106  cfe_reader  7efd416  routed, GDS     -4.5     -5.3      3.2   none          0       not read
107  cfe_reader  7efd416  routed, GDS     2.5      0         3.2   none          0       13,616
108  cfe_top     7efd416  routed, GDS     -738.8   -66,178   1.2   166 edges     0       not read
109  cfe_reader  0d06ee1  routed, GDS     4.2      0         5.4   none          0       13,248
110  cfe_top     0d06ee1  routed, GDS     -713.4   -70,979   0.7   929 edges     5,701   200,429
111  cfe_top     0d06ee1  routed, GDS     -890.3   -128,401  1.7   664 edges     0       199,786
112  cfe_top     0d06ee1  routed, GDS     -890.3   -128,400  1.7   664 edges     0       199,787
113  cfe_top     0d06ee1  routed, GDS     -860.8   -118,851  0.8   674 edges     0       not read
114  cfe_top     0d06ee1  routed, GDS     -878.0   -119,701  1.2   619 edges     0       not read
115  cfe_top     0d06ee1  routed, GDS     -852.7   -103,232  1.2   619 edges     0       199,871
116  cfe_log     55df12f  global route    -1295.9  -1.09M    -167  3,753 edges   none    not read
117  cfe_log     55df12f  detailed route  -975.5   -623,067  -97   3,753 edges   31,845  not read
118  cfe_log     55df12f  global route    -1264.3  -1.15M    -49   6,339 edges   none    not read
119  cfe_log     55df12f  global route    -951.8   -681,716  -45   5,642 edges   none    not read
120  cfe_log     55df12f  detailed route  -2147.7  -657,845  -12   7,039 edges   12,242  not read
===  ==========  =======  ==============  =======  ========  ====  ============  ======  =======

Runs 10 to 13 followed a setup uncertainty of exactly 21 ps (3% of the
period rounded up, which the limits ask for) and the top's scan port
constraints of ``top_scan_ports.rst``. Run 13's worst ends are the
records of the north-east reader crossing the south-east reader and the
configuration bus to the far reader; they are not yet diagnosed. Runs 14
and 15 come from the CI script; early sign-off on both partitions passes
lock, placement, exceptions and constrained, and fails only sdc, for want
of port entries in the partitions' sign-off configurations. Run 2 allowed SLVT in every repair and ended with 40% SLVT, over the cap
(see ``slvt_cap.rst``). Runs 16 to 19 are described in
``log_routing.rst``: run 16 has full-height centre columns and was
stopped in global route, runs 17 and 18 were stopped in detailed route
after five passes (their DRC counts are at that pass), and run 19 is the
log's first routed database and GDS. Run 20 is the reader's first route,
whose lane input clock gate took its enable from the ``ret_valid`` port;
run 21 loads that register every cycle; run 22 adds the ECO stage; run 23
moves 10% of the record and head budgets from the reader to the top. Run
24 is the top's clock tree on views of the routed reader (run 22) and of
the log's global route (run 18), made by hand in a scratch folder; its
worst ends were the north-west reader's records and the head to the
south-west reader, which run 23's budgets answer. Run 25 is the top on
the views of runs 19 and 23, after the fixes that ``top_routing.rst``
records. Runs 26 and 27 place the lane pins of the log and the readers
face to face, an uncommitted change that ``top_routing.rst`` describes
and that was not landed; run 27 stopped after its global route, read
before repair. Run 28 is run 19's floorplan again, to its global route,
at six threads. Run 29 is the log with its placement repair priced for
slack over area (``log_routing.rst``, section 4), with the settings of commit a72800d.
Run 30 is the reader with its grid, hold budgets and ECO of
``reader_signoff.rst``; sign-off reads its setup at -3.0 ps. Run 31 is
the top on the views of runs 29 and 30, its GDS merged by the script of
commit 49f2d7a. Run 32 is the log again with the settings of run 29 on
a new machine; its detailed route stops at a time limit, so its figures
differ a little from run 29's. Run 33 is the reader with the routed ECO
steps of ``reader_signoff.rst``, section 5. Run 34 is the top on the
views of runs 32 and 33, stopped in detailed route when the views were
found to have been written without wires (its slack is read before
repair at global route). Run 35 is the top on views written with the
final extraction read; its worst ends are now the log's own returns,
which its views carry at up to 1,355 ps from the log's clock pin. Run 36
is the reader on a wider outline, a trial in a scratch checkout that was
not landed (``reader_signoff.rst``, section 6). Runs 37 to 40 are trials
of the top's routing with settings that were changed by hand on commit
c20978f and are recorded in ``top_routing.rst``, section 6: run 37 (the
north readers' records and credits kept straight over the south
readers) was stopped in detailed route and not landed, and runs 38 to 40
are the steps to run 41, whose settings landed. Run 37's slack is read before
repair at global route. Runs 42 to 47 are the steps to run 48 on the views
of runs 32 and 33, with settings changed by hand on commit b98b2e5 and
landed in commit 2986d8b, as ``top_routing.rst``, section 7, records:
the reset and scan ports moved into the west strips that open to the
east, with setup repair kept off the log's own paths (42, stopped in
detailed route), a driver below each north record pin (43), a tenth of
the period of useful skew in the clock tree (44, not kept), setup repair
at global route within that scope (45), repair on extracted wires within
it and denser M7 straps over the partitions (46), the log's reset input
out of the scope and Vt swaps in the ECO (47), and held credit port
buffers (48). The slack of runs 42 to 45 is read on global routes before
any hold repair, the top's hold being repaired on extracted wires. Run 49
capped the log's detailed route at six iterations, a trial that was taken
out, and run 50 is the log's detailed route of run 32 again, with its time
limit (``log_routing.rst``, section 7). Runs 51 to 53 are the top on the
views of runs 50 and 33: run 51 with the settings of run 48, run 52 to
detailed placement only on views written from the partitions' placed
databases (runs 32 and 33, in a scratch checkout), which the trial
netlist's placement bound names, and run 53 with a hold margin of 10 ps
(``top_routing.rst``, section 8). Runs 54 to 58 are the log with
architecture changes that were not landed, on commit c0bc938's RTL and
flow with the changes that ``log_routing.rst``, section 8, describes: a
return register on every lane return (54), with the far groups' return
registers fenced at the centre (55), one lane a reader (56), and both
(57 and 58, the second with setup repair at global route), and run 58
routed (59). The area of runs 54 to 58 is read at placement. Runs 60 and
61 are the reader with one lane and the top on the views of runs 59 and
60, also not landed. Run 62 is the reader of run 33 with 10 ps of hold
of its own on the credit inputs (an input ``-min`` of -10 ps), a trial
for the top's narrow hold there, whose top and sign-off runs were not
repeated, so it is not landed either. Runs 63 to 79 carry one lane a
reader with the return register, and the fixes that each run called for,
through every level (``log_routing.rst``, section 9, and the design
review's section 8). Runs 63 to 74 read that change as it stood,
uncommitted, on commit ada5e10, and runs 75 and 78 on commit 14b17e0 with
the uncommitted changes named below. Runs 76, 77 and 79 read the files of
the commits named. Run 78 is the top on the views of runs 74 and 77, and
run 79 on those of runs 76 and 77. The area of runs 63
to 71, 74 and 75 was not read. Run 75 kept 10% of the slew limit in hand
in the reader's design rule repair, which did not reach the scan enable
tree that sign-off had found over the limit in run 73, so it was not
kept; run 77 repairs that tree on the routed wires. Runs 80 to 82 place
the log's and the readers' lane pins face to face on one top track each
(``top_routing.rst``, section 9), with the routed ECO's register swaps
and scan input hold repair; run 82 is the top on the views of runs 80
and 81. Runs 80 to 82 were made again on a new machine at commit
06ff51b, with the same figures and final DEFs, and whole sign-off ran on
them there (``signoff.rst``, section 1). Runs 83 to 85 are the top on the
views of runs 80 and 81 with the partitions' M7 straps at 0.608 um, which
the deck's maximum width of M7 asks for (``top_routing.rst``, section
10): run 83 with the ECO of run 82, and runs 84 and 85, on commit 06ff51b
with the change uncommitted and on commit 6674486, with the routed hold
repair kept to a setup target of 8 and 6 ps. Runs 63 to 85 ran at
the thread counts that CI pins (log 8, reader 4, top 8). Runs 19 and 23 ran at
the thread counts that CI pins (log 8, reader 4). Runs 1 and 3 to 9 hold SLVT under 22% of the
logic cells. Hold is read before the clock tree and its repair. The top's
area counts the partitions as blocks. Runs 86 to 92 are of two lanes a
reader (RTL 4b8d371): runs 87 to 92 are the log's floorplan candidates
(``log_floorplan.rst``), run at 8 threads but run 87 (4) and runs 91
and 92 (6), each in a build folder of its own with ``LOG_LAYOUT`` naming
the arrangement; run 90's detailed route was stopped after 12 minutes.
Run 93 is the reader at its two-lane outline, run 94 the log carried
through the flow and sign-off (``log_floorplan.rst``, section 5), and
run 95 the top on their views, whose timing into and out of the log
carries the log's misses.
Run 96 is the log with 13 scan chains (``log_floorplan.rst``, section
6), on the flow of commit 9a21d2d. The reader's database rebuilt on that
flow at 4 threads gives run 93's figures (setup -0.25 ps and hold +3.52
ps in the flow, the same record output worst), and is the start of the
clock-raise ECO (``eco.rst``).
Run 97 is the top on run 96's views and the reader's, on the flow of
commit 81edd4c, whose routed ECO leaves hold to its own repair on the
router's wires.
Runs 98 to 103 carry the reader's output arbitration, the assertions'
stand-down in shift mode and the top's grid within M7
(``output_supply.rst``). Run 98 is the reader on the new RTL, read at its
clock tree and not carried further; run 99 clocks the map macros two tree
levels higher, and run 102 adds M5 straps at 2.7 um. Run 100 is the log
on the same netlist and gives run 96's figures. Run 101 is the top with
its M7 strap pairs at an offset of 2.0 um, stopped in its routed ECO,
with its slack read before repair at global route and its router
violations at the end of detailed route; run 103 is the top at 3.1 um
on the views of runs 100 and 102. Their global route figure is the last
before repair.
Run 104 is the top with its M6 straps kept 1 um off the partitions' west
and east edges, a try at the shorts of run 103's east channel. Its tree
met twice the hold misses of run 103, and its hold buffers crowded the
east readers' channel, so it was not kept (``output_supply.rst``,
section 5). The reader's clock-raise rounds are not flow runs and are in
``eco.rst``.
Runs 105 to 110 carry the lane's skip on the late map bit and the reader
pins kept off the top's channel straps (``output_supply.rst``, section 7).
Runs 105 to 108 had the skip alone in the RTL of their working tree, on
top of commit 7efd416; it landed with the output arbiter's change in
commit 0d06ee1. Run 105 is the reader with three threshold swap passes in
its routed ECO, and run 106 with five, whose swaps moved the port
budgets' reference register and left the record and request outputs
short. Run 107 adds the closing round of commit cd7522d, and run 108 is
the top on its views. Run 109 is the reader on commit 0d06ee1 with the
flow of commit cd7522d, and run 110 the top on its views, whose tree
clocks the readers about 70 ps later than run 103's against the log;
its hold buffers on the log's returns crowd the east channel.
Runs 111 to 115 are the top on the same views with the log's clock pin
fed from the trunk by a chain of its own (``top_routing.rst``, section
11): run 111 on commit 5d91654, run 112 with distinct net names and the
port buffers restored (commit aeff162), run 113 with the feed from the
trunk's end at the die centre, run 114 with the trunk ended above the
log's pin, and run 115 with the feed trimmed on the extraction in the
routed ECO (commit 358b02c). Runs 113 and 114 were read and not kept.
Runs 116 to 120 repeat the log's global route of run 100, with fewer
repairs on the global routes (116 and 117), with the lane registers
fenced at their own group (118), with the SRAMs clocked two tree
levels higher (119) and with the quarter arrangement turned over
(120), and none was kept (``log_floorplan.rst``, section 7). Runs 117
and 120 went on to detailed route. Runs 100, 109 and 115, with the
reader's ECO rounds, were built again together from a clean checkout by
``make`` (commit a6f7224) and gave the same flow figures
(``signoff.rst``, section 19).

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
``log_routing.rst``         the log's centre columns opened, no setup repair
                            after placement, its first detailed route, and
                            the return register and one lane a reader tried
``top_routing.rst``         the top's clock gates, hold cap, pins on M7 over
                            the readers, south channel and 12 um channels;
                            aligned lane pins tried and not landed, then
                            landed on the one-lane partitions; M7 straps
                            within the deck's width, the routed hold
                            repair kept to a setup target, and the log's
                            clock fed apart from the balanced tree
``reader_signoff.rst``      the reader's strap offset, record, credit and
                            return hold budgets, exact extraction in the ECO,
                            and the useful-skew trial taken out
``log_floorplan.rst``       the log's row of record macros at two lanes: three
                            arrangements at global route, the quarter one
                            chosen; routes without the repairs on the global
                            routes, lane register fences, SRAM clocks and the
                            quarter turned over tried and not kept
``eco.rst``                 the clock-raise ECO rounds on the reader
``output_supply.rst``       the reader's output arbitration and map macro
                            clock, assertions in shift mode, the top's grid
                            within M7 and the reader's M5 pitch
==========================  =====================================================

3. Pictures
===========

``cfe_log.place.png``, ``cfe_reader.place.png`` and ``cfe_top.place.png``
show each level after detailed placement, and ``cfe_log.route.png``,
``cfe_reader.route.png`` and ``cfe_top.route.png`` each level routed, on
runs 100, 109 and 115, made by the flow's picture targets from the
placed and final DEFs. The routed log is covered by its M6 returns.
``cfe_log.congestion.png`` shows the log's routing demand over capacity
by 5.4 um tile at its first global route (run 7): blue under half, green
near half, yellow to red at and over capacity, macros darkened.
``cfe_log.lanes_one.route.png`` shows run 59, the log with one lane a
reader and the return register, routed with no violation. The flow's
picture target made it from that run's final DEF, and it was renamed.

4. RTL freeze
=============

The RTL is frozen at commit 282856d (``Load the top's input register
whenever in_ready is high``), the last commit that changed ``rtl/``.
Runs 32 to 41 and the whole sign-off runs of ``signoff.rst``, section 3,
are on this RTL. The following table gives each level's synthesis of the
frozen RTL (``build/LEVEL/synth_area.txt``) and its outline.

==========  ======  =====================  ===========  =================
Level       Cells   Area (um2)             Macro area   Die (um)
==========  ======  =====================  ===========  =================
cfe_log     44,801  58,671 (6,385 cells)   52,286       615.44 x 190.08
cfe_reader  29,127  10,994 (5,490 cells)   5,504        205.2 x 95.04
cfe_top     2,144   317                    none         1,052 x 210.4
==========  ======  =====================  ===========  =================

After the freeze, an RTL change needs a reason from a report, a review or
a failing test, and its commit names it. The log's returns, which missed
setup at sign-off by 504.5 ps because every cut through the log carried
about 2,250 of them over M6 alone (``log_routing.rst``), gave such a
reason, and commit ba908ae made the change: one lane a reader, a return
register on every lane return, and the fixes that runs 63 to 74 asked
for, each named in the commit with its report line. It changes only the
log's RTL, the package's LANES and comments of the reader, and it is the
RTL of runs 74 to 79. The following table gives each level's synthesis
of it.

==========  ======  =====================  ===========  =================
Level       Cells   Area (um2)             Macro area   Die (um)
==========  ======  =====================  ===========  =================
cfe_log     31,548  56,887 (3,517 cells)   53,370       615.44 x 190.08
cfe_reader  18,972  6,120 (3,311 cells)    2,809        205.2 x 95.04
cfe_top     2,146   317                    none         1,052 x 210.4
==========  ======  =====================  ===========  =================


With two lanes a reader again, the RTL is frozen at commit 8b163a2
(``Log: a clear that misses frees its bank in its check cycle``), the
last commit that changed ``rtl/``. It sets LANES to 2 (commit 4b8d371)
and changes the log's clear schedule for the lap-aliased keys that the
testbench's ``alias_burst`` run showed stopping the input, and leaves
the reader's files as they were at 4b8d371. Runs 93 on are on this RTL. The following table gives each level's synthesis of it.

==========  ======  =====================  ===========  =================
Level       Cells   Area (um2)             Macro area   Die (um)
==========  ======  =====================  ===========  =================
cfe_log     55,337  60,442 (7,072 cells)   53,370       615.44 x 190.08
cfe_reader  28,978  10,984 (5,366 cells)   5,618        212.382 x 95.04
cfe_top     2,144   317                    none         1,052 x 210.4
==========  ======  =====================  ===========  =================
