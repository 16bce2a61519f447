==========================
Log, first global route
==========================

The log was routed globally on M2 to M6 from its first placement (run 7,
RTL 383f2e3), to check the crossbar's cut budget of the design review.
The router's final report reads:

::

  Layer   Resource   Demand   Usage (%)   Total congestion
  M2       2335759   594492      25.45%        10
  M3       2942539  1219502      41.44%        17
  M4       2173286   853295      39.26%       117
  M5       3832289  1559795      40.70%         3
  M6       2944018  1869008      63.48%        25
  Total   14227891  6096092      42.85%       172

  49% of the die asks for more than detailed routing can fill, up to 158%
  near (328.3, 65.0) um.
  Global routing finished with congestion.

The cut budget counts, at each vertical cut 5.4 um apart, the horizontal
wires of the route guides that cross it, a net's pieces on one track line
joined, against the horizontal tracks there: M6 over the whole height less
its straps (2,776 tracks), and M2 and M4 where no macro stands.

================================  ========
Figure                            Value
================================  ========
Busiest cut (x)                   172.8 um
Wires across it                   4,107
Horizontal tracks there           3,913
Share used                        104.9%
Cuts over 100%                    5 of 113
Tiles over 100% (5.4 um)          714 of 4,104
================================  ========

The busiest cuts stand at the inner columns of S0 and S3 (172.8, 199.8,
415.8 to 437.4 um), where the returns of both lanes of a side pass over
the record macros together with the group's own write data and select
wires; the design review counted 2,580 to 2,836 wires at a cut against
about 2,546 M6 tracks. The congestion map (``cfe_log.congestion.png``)
shows the middle channel red along its whole length and the centre
around the header and table columns worst.

Timing on the global routes falls from -49.9 ps to -597 ps (TNS
-882,102 ps). The worst ends are returns from S3 to the west edge
(``ret_record[1933]``, -597 ps) and bank addresses of S3 from the
centre (-532 ps): the detours around the crowded middle channel lengthen
the long wires that placement had timed straight.

A second global route (run 11, RTL cc1eda0, after the log's grant and
clear paths were shortened) left 11 gcell edges short instead of 172, all
on M4, but 50% of the die still asks for more than detailed routing can
fill (up to 156% near 288.4, 169.9 um, by the centre's input pins). Its
busiest cut, at 275.4 um beside the header columns, carries 5,216 wires
over 5,013 tracks (104.1%), and 691 tiles are over capacity. Timing on its
global routes reads -1,125 ps, again on the returns and bank addresses of
the far groups. The congestion map is that of run 7.

Next steps, in the order they are expected to pay: route the returns on
M6 only and keep M2 and M4 over the middle channel for the slice outputs;
give the placer room in the middle channel (a density cap there); and
reconsider the gaps between groups, which now hold little logic. The
overflow stands open in signoff/pending until routing closes.
