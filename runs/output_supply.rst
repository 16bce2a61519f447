====================================================
Output arbitration, shift assertions and supply grid
====================================================

1. Reader output and map macro clock
====================================

A fresh lane head requested the reader's output before its map bit was
known, and a result whose bit turned out 0 could win the round-robin and
leave the output cycle unused while the other lane's record waited. The
testbench's ``output_skip`` case took 15 cycles from transfer to record
where the lane path gives 14, and ``output_rate`` left ``rec3_valid`` low
in 1,000 of 2,001 cycles. Commit 72123b2 counts a lane's request in the
arbiter only when its head is settled or its late map bit is 1, and both
cases pass (14 cycles, no idle cycle).

The late bit then chose the winner, and through the marker grant every
subscriber's cursors, in the cycle it arrived. Run 98 read -89.6 ps behind
the clock tree, on the map macros' read data into the subscribers'
``issue_q``, with the macros clocked at 271 ps against a mean register
arrival of 207 ps: the macros hung on the leaf nets, up to 81 um from
their clock pins. Commit fc369e7 takes their clock two tree levels higher
(``sram_clock_lift``), which clocks them at 203 ps, and run 99 met 694 ps
in the flow. Its whole sign-off run failed only the drop item, 0.852% on
VSS against 0.8% (5.96 mV at the rows beside the map macros and at the
east port buffers). Commit e5c9d68 gives the reader's M5 straps the log's
pitch of 2.7 um (run 102). Its whole sign-off run ends in SIGNOFF PASS
with 27 items, setup +3.5 ps, hold +3.9 ps and 0.35% of static drop on
VSS (``signoff.rst``, section 8).

The following table gives the reader's figures at 694 ps, at the slow
corner, with hold at the fast corner. Slack is in ps. Run 93's column is
its database rebuilt on commit f295a74, which gives run 93's figures.

============================  =========  =========  =========  =========
Figure                        Run 93     Run 98     Run 99     Run 102
============================  =========  =========  =========  =========
Placement, setup              +12.9      -43.1      -43.1      -43.1
Clock tree, setup             -28.5      -89.6      -27.5      -33.9
Global route, before repair   -17.0      -91.3      -30.7      -43.8
Final, setup                  -0.25      none       +1.01      +5.05
Final, hold                   +3.52      none       +4.21      +4.34
Sign-off drop, VSS            0.79%      none       0.852%     0.349%
============================  =========  =========  =========  =========

Run 98 was not carried past the tree. The placement slack moved with the
new netlist, on the configuration's ready flag into the credit flags and
on the head into the stale flags, and the flow's repairs behind the tree
recover it.

2. Assertions in shift mode
===========================

With ``scan_en`` high the macros are held off, so the table word that the
log's bypass holds differs from the macro's read word, and
``a_bypass_word`` fired two edges after a shift that began right after
two updates of one table word (``shift_start``, and 80 failures in the
log-alone bench ``make sim-log-shift``). Every module with assertions now
keeps a flag, set by ``scan_en`` and cleared by reset, that disables its
assertions from the first cycle of a shift until the reset that follows.
The flag is read only by assertions, and synthesis gives the same
netlists as before (log 12,235 and reader 12,694 registers).

3. Top grid within M7
=====================

The top's grid ended on M9, with its supply pins there, against the
top's supply layer of M7. Commit e2ba891 runs the top's M7 straps over
the whole top at 5.4 um, with the supply pins on every one, and joins the
partitions by V6 cuts alone (2,052 a net over the log, 351 to 360 over
each reader). In run 101 a VSS strap stood 0.19 um inside the west
readers' east edge, and the detailed route ended with 28 violations,
most at x 213 um and 838 um, where the readers' M6 pin wires meet the
strap's V6 cuts. Commit c03ac85 offsets the pairs to 3.1 um, 1.3 um or
more from each side channel's edges (run 103).

4. East channel shorts
======================

Run 103's router leaves 4 violations (10 before its routed ECO), all at
the west edge of the east readers, in the 4.81 um channel beside the log.
The following lines condense ``eco_drc_check.rpt``::

  Short  net:VSS net:net5135     (838.389, 67.520) - (838.440, 67.552) on M6
  Short  net:net4389 u_reader3   (838.554, 89.152) - (838.955, 89.184) on M6
  Short  net:net5586 u_reader2   (838.554, 186.112) - (838.955, 186.144) on M6
  Short  net:net4410 net:net15876 (838.656, 89.269) - (838.688, 102.315) on M7

Each net reaches a reader's configuration or scan pin (``cfg_data[19]``,
``scan_out[1]``, ``cfg_data[46]``, ``scan_out[2]``, ``cfg_data[54]``), an
M6 rectangle of 0.4 um at the reader's edge. These pins are placed by the
pin placer in the part of the edge that the lane pins leave, and unlike
the lane pins they do not keep clear of the top's channel straps. Each
overlaps one of the top's M6 straps in the channel in height, or lies
within 0.1 um of it, and those straps end 0.114 um from the reader, beside an M5 strap that the grid adds at
x 838.32 um for the channel's rails. The router can then reach such a
pin only from M7, through a V6 cut inside the pin's 0.4 um, and the cut's
M6 landing meets the reader's blockage or the strap's end.

5. Tries on the east channel
============================

Run 104 (commit 492fdca) kept the top's M6 straps 1 um off every
partition's west and east edge by a halo on the partitions' grid. The
grid moved only a few strap ends, but the placement, the scan order and
the tree's reference register moved with them. The clock tree stage met
3,024 hold misses, worst -118.8 ps on the input registers, and added
13,699 hold buffers (6,105 on run 103), 747 of them at the west mouth of
the channel between the east readers. The following table compares it
with run 103.

=====================================  ============  ============
Figure                                 Run 103       Run 104
=====================================  ============  ============
Hold buffers at the clock tree stage   6,105         13,699
Global route, gcell edges short        47            7,808
Router violations after the ECO        4             72,673
Setup on extracted wires (ps)          -757.8        -726.8
=====================================  ============  ============

Commit c6fe8f8 takes the grid back to run 103's. A routed ECO was then
tried on run 103's database, outside the flow: it cut back the 14 strap
ends in the channels that lie on a partition pin's track, with their 28
cuts, and routed the 56 nets of those pins again. The router ended with
no violation in 6 s, but VSS fell into 14 pieces (``PSM-0069``), since
the cut ends held the only V5 cuts to the M5 strap at x 838.32 um that
feeds the channel's rails. The ECO was not landed. A lasting repair
keeps the readers' configuration and scan pins off the top's strap
tracks, as the lane pins are, which changes the reader's layout and
needs every level laid out and signed off again.

6. Not run
==========

The log (run 100) reproduces run 96 in every flow figure, since its
netlist and scripts gave the same databases: it still does not route in
its outline.

7. Lane skip and reader pins (runs 105 to 110)
==============================================

A fresh head whose late map bit was 0 used to wait a cycle before it was
skipped, so a lane scanning unselected entries picked in 8 cycles of 9
(testbench case ``skip_rate``: 2,037 cycles against a bound of 1,812 on
commit 7efd416). The lane now skips it in its first cycle on the late
bit. The same runs keep the reader's configuration, head and scan pins
0.4 um off the top's M6 strap pairs in the channels, which caused the
four shorts of section 4.

The skip put one more load on the macro's late bit. Run 107 met 694 ps
with a closing ECO round, but the clock-raise round ended 20.4 ps short
behind the output arbiter (``eco.rst``, section 6). Commit 0d06ee1
therefore resolves the round-robin for each value of the lanes' late
bits and lets the bits select the result. The following table compares
the reader on both netlists.

================================  ===========  ===========
Figure                            Run 107      Run 109
================================  ===========  ===========
Setup at placement (ps)           -41.6        -19.4
TNS at placement (ps)             -20,356      -2,300
Setup, flow, extracted (ps)       +2.5         +4.2
Hold, flow, extracted (ps)        +3.2         +5.4
Sign-off slack item, setup (ps)   +0.4         +2.9
Sign-off slack item, hold (ps)    +0.5         +5.3
Revision round 1 at 666.7 ps      -20.4        -8.2
================================  ===========  ===========

Runs 105 and 106 show why the closing round is needed. Threshold swaps
change the registers' clock pin loads, and the constraints then take
another register as the port budgets' reference. In run 106 that took
18 ps of common clock path from the request outputs (``req_pos[21]``,
+13.8 ps in the swap pass, -4.5 ps in the final timing).

On the top, the pins cured the east channel. Run 108 (top on run 107's
views) ends its route with no router violation and no wiring fault.
Run 110 (top on run 109's views) ends with 5,701, all at x 800 to 850 um
in the east channel, on M3, M5 and M7. Its clock tree delivers the
readers' clock pins at 1,213 to 1,251 ps at the slow corner, against
1,160 to 1,186 ps on run 103, while the log's pin stays at 684 ps. The
reader's view of run 109 gives a minimum clock tree path about 48 ps
shorter than run 107's (147 against 195 ps at the first load point of
the slow view), which probably moved the pins; that was not tested. The
log's returns into the readers then miss hold by more, and the hold
repairs put 16,981 buffers into the top, 5,287 of them in the east
channel on ``ret_record`` alone. The channel's global route ends 929
gcell edges short. The cause, the log's clock pin balanced by the log's
latest register, and the feed that replaced it are in
``top_routing.rst``, section 11.
