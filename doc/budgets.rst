=====================
Port timing budgets
=====================

1. Principle
============

Every port of every level is timed at the slow corner against the core
clock of 694 ps. A budget is the share of the period that the other side
of the port takes, counted from the mean clock arrival at the level's own
registers, so that the level keeps the rest for its own logic and wire. A
register-to-register path that crosses from one level to another is split
between the two levels. Their shares add to at most 95% of the period, so
that at least 5% remains for the top's wire between their pins. Where the
wire runs inside a partition, that partition takes the larger share.

Setup uncertainty (21 ps) and the 5% on-chip variation derates are applied
inside each level on top of these shares. Every port has a BUFx4 driver
and a 5 fF load in its level's constraints.

Hold budgets. Every functional port of a partition is driven from, or
drives, a register of the level beyond it, whose clock-to-output and wire
take more than 34 ps (5% of the functional period) at the fast corner. A
partition input is therefore held for 34 ps after the mean clock arrival
(input ``-min`` of 34 ps), and a partition output holds its value for
34 ps (output ``-min`` of −34 ps) in every mode, so the two sides of a
crossing meet. The reader's return inputs (``ret_*``) are held for
only 13 ps (2% in the sign-off configuration). The reader then pads its
own return paths, and the top keeps 21 ps for its 8 ps of hold
uncertainty and the offset between the two partitions' trees. With 34 ps
on both sides, the top's clock tree stage found 1,777 return bits short
of hold (run 27), and their buffers could stand only in the channels;
that run read the partitions' timing views without their wires. On
views with them, every return bit kept at least 7.3 ps of hold at the
top's clock tree stage with no hold buffer at all (run 37, *Top, first
routing*, section 6). The
top's own ports keep a hold budget of 0, which the
specification fixes, and so do the reader's record outputs and credit
inputs, which meet those ports, and all scan ports, whose chain ends may
join flop to flop. The partitions' sign-off configurations give the same
minimums as shares of the functional period (5%, and 2% for the returns), and the top's sign-off, which
reads the partitions' timing views, and the flat timing check judge the
real hold of each crossing. With a hold budget of 0, the first routed
reader carried two hold buffers (73 ps) on each return bit and missed
setup there by 24 ps.

2. Top ports
============

The specification fixes the budgets of the top's own ports, which the
following table gives as shares of the period taken outside the chip.

=================================  ===========  ==========  ==========
Ports                              Direction    Budget      Edge
=================================  ===========  ==========  ==========
``in_valid``, ``in_data``          input        40%         north
``in_ready``                       output       45%         north
``credN_valid``, ``credN_sub``     input        50%         south
``recN_valid``, ``recN_sub``,      output       45%         south
``recN_data``
``scan_in``, ``scan_out``          both         50%         west
``rst_n``                          input        bound       west
=================================  ===========  ==========  ==========

``rst_n`` is asynchronous and enters only the reset synchronizer. Its wire
is bounded by one period in place of a budget and has no hold check. In
functional mode no one reads the scan outputs, so their paths are false
there, and the scan inputs, which every flip-flop then deselects, get four
periods to the far readers. Both are timed in shift mode at 10 ns.
The multicycle holds because ``scan_en`` is 0 in functional mode and
reaches every scan flip-flop's SE pin, and every partition's ``scan_en``
pin, through buffers and inverter pairs alone, so every scan flip-flop
loads its D input. Each ``scan_in`` bit reaches, through such repeaters,
exactly one load, the SI pin that starts its chain or a partition's
``scan_in`` pin, so no register captures a scan input in functional mode
(*Spoonsful-CFE project checks*, section 2.2).

3. Partition budgets
====================

The partition budgets follow from the latency tables of the architecture:
each crossing is one register-to-register cycle. The following table
gives, for each interface, the share of the driving and the receiving
level, the share left to the top's wire, and the resulting delays in the
partitions' constraints.

==========================  ==================  ===========  ===========  ====  ================================
Interface                   Direction           Driver       Receiver     Wire  Partition delays
==========================  ==================  ===========  ===========  ====  ================================
``upd_*``                   top to log          40%          55%          5%    log input 45%
``upd_ready``               log to top          45%          50%          5%    log output 55%
``head``                    log to reader       35%          30%          35%   log output 65%, reader input 70%
``req_valid``, ``req_pos``  reader to log       28%          70%          2%    reader output 72%, log input 30%
``req_hold``                log to reader       62%          33%          5%    log output 38%, reader input 67%
``ret_*``                   log to reader       70%          25%          5%    log output 30%, reader input 75%
``cfg_*``                   top to reader       65%          30%          5%    reader input 70%
``ready``                   reader to top       40%          55%          5%    reader output 60%
``rec_*``                   reader to top port  30%          45% outside  25%   reader output 70%
``cred_*``                  top port to reader  50% outside  45%          5%    reader input 55%
``rst_n``                   top to both         30%          65%          5%    input 35%
``scan_in``, ``scan_out``   top to both, shift  50%          50%          none  input 50%, output 50%
==========================  ==================  ===========  ===========  ====  ================================

The returns take 70% of the period in the log. A return leaves its
group's return register, which for the far groups and group H stands in
the centre's free band at the end that faces the lane's pins, and crosses
up to about half the log on M6 before it reaches the edge that faces its
reader. The reader registers a return directly behind its pin.

The lane requests also take 70% in the log. Their queues stand in the
centre next to group H's arbiter, whose grant selects their entries and
whose copies in every group read their fronts, so the request wire from
the pins crosses half the log inside the log (*Floorplan*, section 3).
With the queues at the lane pins and 40% for the log, the grant had to
cross half the log after the arbiter, and 224 queue ends missed setup,
down to -67.5 ps (run 59), while the top on the log's view of that run
missed by 143.8 ps on the same inputs (run 61). The reader keeps 28% for
its request register's clock-to-output and the wire to its pin, and the
synthesis of the one-lane reader misses that budget by 64 ps by its
estimate of the layout (*Spoonsful-CFE reader partition*, section 17). The
two shares add to 98%, which leaves the top's wire between the facing pins
2% against the 5% of section 1. This is an open deviation from that rule.

The queue's hold register stands in the centre too, so ``req_hold``
crosses the same half of the log before its pin. The log takes 62% of its
period, which leaves the reader 33% for the wire from its pin to the
request register's load enable.

The head leaves a register at the log's centre on the north edge and runs
in the top's north band to both ends of the strip, and the reader
registers it behind its pin, so 35% of the period is left to that wire.
With a quarter, the top's first clock tree missed the south-west reader's
head by 64 ps. The records of the north readers cross the south readers on
M7 before they reach the south pins, which costs the 25% between the
reader's share and the outside's. The reader's share is only its output
register's clock-to-output and the wire to its pin; with 40% for the
reader and 15% for the top, the top's first clock tree missed the
north-west reader's records by 75 ps. The configuration decoder of the top
sits in the north band, so the top's share of ``cfg_*`` holds its wire to
the far readers and the reader registers the bus behind its pins.

4. Clock-raise revision
=======================

At 666 ps the same shares hold. The returns, whose bits share one slack
band, are to be closed at 666 ps in the base revision, so that the
revision needs no change to them. On runs 80 to 82 the returns meet 666
ps in flat timing, with +63.5 ps on the worst return, while the log's
return ports miss their budgets scaled to 666 ps by up to 13.8 ps, so
the budgets are conservative there.
