==========================
Reader, drop and setup
==========================

1. Static drop
==============

The reader's static drop at sign-off was 0.87% on VDD and 0.92% on VSS
(run 23) against its share of 0.8%, at the SRAM clock buffers by the top
edge between the map macros. The reader's nine M6 strap pairs started
0.513 um above its core's bottom edge, so the last pair stood 5.7 um
below the top edge and the cells there were fed along M5 alone. The
pairs now stand 2.9 um from both edges (``m6_offset``), and the log keeps
its offset. The sign-off ir item then passed on the same floorplan.

=====================  =====================  =====================
Rail                   Offset 0.513 um        Offset 2.9 um
=====================  =====================  =====================
VDD                    0.87%                  0.76%
VSS                    0.92%                  0.79%
=====================  =====================  =====================

The 2.9 um figures are from the whole sign-off run of the useful-skew
trial of section 3 (commit 801b4b9), whose grid and cells are those of run
30 but for 69 clock buffers.

2. Port budgets
===============

Two hold budgets were changed. The reader's record outputs and credit
inputs meet the chip's own ports, whose hold budget is 0, and they now
take 0 as well. At 34 ps every record bit carried two hold buffers (60 ps
at the slow corner), and the records missed setup by 7 ps. The returns
are held for 13 ps in place of 34 ps, so that the top keeps 21 ps of the
log's 34 ps for its own hold uncertainty and the offset between the
partitions' trees. Both are given in the port budgets document.

3. Routed ECO
=============

The ECO rounds judged setup on a selective extraction, which read the
reader's routed database at -2.2 ps where the full extraction of the
final stage read -17.6 ps. The rounds then stopped with the clock missed.
The reader now has every net priced exactly (``eco_exact``), aims at
5 ps, and gets back the input buffer of ``cfg_data[63]``, which the repair
at global route had removed and which sign-off's electrical item asked
for.

A useful-skew step was tried first. It gave each register that missed
setup, with 20 ps of setup slack after it and hold slack before it, one
more clock buffer. The flow then read +1.2 ps, but sign-off failed its
port skew item (a return register 40.3 ps from the mean arrival against
34.7 ps) and read -6.3 ps at the returns, whose extra clock delay had
cost them hold buffers. The step was taken out.

4. Result
=========

Run 30 is the reader at commit 06a1ad3. The following table gives its
sign-off figures with those of run 23.

=====================================  ===============  ===============
Figure                                 Run 23           Run 30
=====================================  ===============  ===============
Setup, flow extraction                 -2.0 ps          -0.6 ps
Setup, sign-off                        -1.4 ps          -3.0 ps
Ends missing setup at sign-off         2                4
Hold, sign-off                         passed           +5.2 ps
Static drop, worst rail                0.92%            0.79% (trial)
Router violations                      0                0
=====================================  ===============  ===============

The four ends that miss are ``cfg_sub`` into a subscriber select register
and three returns into the lane input register. Each of these registers
is clocked 27 to 45 ps before the register that the port budgets count
from, and the returns run 60 to 90 um from the input buffer to the
register. The slack item of run 30 ran alone
(``--only slack,electrical``), and electrical passed; the whole run on
run 30 is not recorded.

::

  FAIL  slack        35 of 36 items passed
    fail setup/func/SS: -0.003011 ns (at least 0), cfg_sub[1] to u_config.sub_select_q[9]$_SDFF_PP0_/D; 4 of 25961 endpoints miss

5. Hold trim and threshold swap
===============================

Run 30's ECO rounds stopped at -0.6 ps in the flow's extraction, with
64.8% of the cell area free, for three reasons read in its log and paths:

- the returns that missed carried three hold buffers each (86 ps at the
  slow corner) and kept 17 ps of hold at the fast corner on routed wires,
  while setup repair takes no hold buffer out;
- the worst end behind the configuration port (``cfg_sub`` into
  ``sub_select_q``) runs through three gates that the rounds did not
  size;
- the rounds judge the port budgets from the reference register chosen
  before the extraction, and the final stage, which chooses it again,
  read the reader 2.4 ps worse; sign-off read it 2.4 ps worse again.

A higher price of area for the rounds (20% for 1% of the period, commit
ed4bad7) changed nothing (-0.66 ps). The ECO stage now has two steps
that a level may ask for (commit b92b3c4): before the rounds, the hold
buffer nearest to each register input that an input port feeds through
a chain of buffers and that misses the target is taken out where that
end keeps 16 ps of hold or more; after them, the logic cells on the worst
path to each end still short of the target take their SLVT twins, which
have the same footprint, on fresh extraction, while the worst slack
gains. The reader aims at 8 ps (commit cde1dc4, run 33).

=====================================  ===============  ===============
Figure                                 Run 30           Run 33
=====================================  ===============  ===============
Hold buffers taken out                 none             190
Cells swapped to SLVT                  none             125
Setup, flow extraction                 -0.6 ps          +7.25 ps
Hold, flow extraction                  +4.1 ps          +3.75 ps
Setup, sign-off slack item             -3.0 ps          passed
SLVT share of the cells                6.3%             6.6%
Router violations                      0                0
=====================================  ===============  ===============

The sign-off slack and electrical items of run 33 ran alone
(``--only slack,clocks,electrical``). Clocks and electrical passed, and slack passed
every timing item; it failed only on the pending row of run 30's miss,
which nothing fails under any more and which was then removed.

6. Wider outline, not landed
============================

The reader's starting utilization is 64.2% against its 62%, since its
cells grew after the outline was derived. A trial gave the reader a die
of 212.76 um in place of 205.2 um (the top's die would grow by 15.12 um),
with every other setting of run 33, in a scratch checkout. Its starting
utilization was 61.9%, and the project's check passed. Its routed ECO
then ended at -1.81 ps in the flow's extraction (TNS -11.95 ps), at
record outputs and subscriber selects, with 373 hold buffers trimmed and
404 cells swapped to SLVT, where run 33 ends at +7.25 ps. The wider
outline was not landed, and the utilization miss stays listed.

7. Whole run
============

The whole sign-off run of run 33 (``signoff run signoff/cfe_reader.toml
--record``) ended in SIGNOFF PASS, with 27 items passed and none open:
setup +2.6 ps and hold +4.0 ps at the worst corners, DRC, LVS, gate-level
runs, mutants, coverage, clocks and electrical among them.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS cfe_reader: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
