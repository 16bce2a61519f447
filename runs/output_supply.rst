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

4. Not run
==========

The log (run 100) reproduces run 96 in every flow figure, since its
netlist and scripts gave the same databases: it still does not route in
its outline.
